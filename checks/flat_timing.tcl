# flat timing of the top with every partition as its own routed netlist
set corner $::env(CORNER)
set mode $::env(MODE)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

# libraries of the corner
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL library $group $vt $corner: no file"
      exit 1
    }
    # the platform holds a later copy of one view, so take the oldest release
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_256x64.lib

# both levels, linked flat
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design zigzag_teq

set instances {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend instances u_part$index
}

# parasitics of the top and of each copy
read_spef $top_dir/parasitics/$corner.spef
foreach instance $instances {
  read_spef -path $instance $part_dir/parasitics/$corner.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# the sign-off timer takes the inputs of a gate that one net drives one by one
if {[info exists ::env(TOP_HOOKS)]} {
  source $::env(TOP_HOOKS)
  time_inputs_apart
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set figures {}
set setup [worst max]
set hold [worst min]
lappend figures $setup $hold
puts "flat $mode $corner setup $setup hold $hold"

# worst slack of paths through each partition's ports
foreach instance $instances {
  set pins [get_pins $instance/*]
  set setup [worst max -through $pins]
  set hold [worst min -through $pins]
  lappend figures $setup $hold
  puts "port $mode $corner $instance setup $setup hold $hold"
}

# a negative or missing figure fails the run
foreach figure $figures {
  if {$figure eq "none" || $figure < 0} {
    puts "FAIL flat timing $mode $corner"
    exit 1
  }
}
puts "pass flat timing $mode $corner"
