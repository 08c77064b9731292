# Worst setup and hold slack of each port that starts or ends a timed path,
# as {input_setup {PORT SLACK ...} input_hold {...} output_setup {...}
# output_hold {...}}. A port held constant or without a load has none.
proc port_slack {} {
  set found {}
  foreach {direction ports side} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
    foreach {check delay} {setup max hold min} {
      dict set found ${direction}_$check {}
      foreach port $ports {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 $side $port]
        if {[llength $paths]} {
          dict set found ${direction}_$check [get_full_name $port] [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
  return $found
}
