source [file dirname [info script]]/../flow/setup.tcl
set results $::env(RESULTS)
if {![file readable $::env(DB_IN)]} {
  puts "FAIL top paths: no file $::env(DB_IN)"
  exit 1
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

# hold slack through each partition pin in the top's own timing, as its
# repair reads it, with the top's hold buffers on that path
set out [open $results w]
puts $out "# hold through partition pins in the top's own timing of [file tail $::env(DB_IN)], written by runs/top_paths.tcl"
foreach port $::env(PORTS) {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $port]]
  if {[llength $pin] != 1} {
    puts "FAIL top paths: no pin $port"
    exit 1
  }
  foreach view_corner $corners {
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -corner $view_corner] 0]
    if {$path_end eq {}} {
      puts "FAIL top paths: no path through $port at $view_corner"
      exit 1
    }
    set buffers 0
    foreach point [[$path_end path] pins] {
      if {[regexp {^hold[0-9]+/Y$} [get_full_name $point]]} {
        incr buffers
      }
    }
    puts $out [format "%-24s %s hold slack %6.1f ps, top hold buffers %d" $port $view_corner \
      [expr {[$path_end slack] * 1e12}] $buffers]
  }
}
close $out
puts "pass top paths"
