# share of the period that the top takes outside each partition interface,
# measured on the flat design of both levels
set corner $::env(CORNER)
set mode $::env(MODE)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

set instances {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend instances u_part$index
}
if {[info exists ::env(INSTANCES)]} {
  set instances $::env(INSTANCES)
}

# every input before the first read, so a missing one fails at once
set inputs [list $part_dir/layout/final.v $top_dir/layout/final.v $top_dir/parasitics/$corner.spef \
  $part_dir/parasitics/$corner.spef $::env(TOP_SDC)]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL port budget $mode $corner: no file $input"
    exit 1
  }
}

# libraries of the corner
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL port budget $mode $corner: no library $group $vt"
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

foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "FAIL port budget $mode $corner: no instance $instance"
    exit 1
  }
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

# The partition constraints carry the same uncertainty as the top, and an
# output check there subtracts it once more, so it is added back below.
set period [get_property [get_clocks clk] period]
set setup_uncertainty 27.0
set hold_uncertainty 8.0

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc stop {text} {
  puts "FAIL port budget $::mode $::corner: $text"
  exit 1
}

# mean clock arrival at each copy's rising-edge registers, macros aside
foreach instance $instances {
  dict set late_sum $instance 0.0
  dict set early_sum $instance 0.0
  dict set count $instance 0
}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {![dict exists $count $instance] || [get_property [get_property $pin instance] is_memory]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![timed $late] || ![timed $early]} {
    stop "no clock arrival at $name"
  }
  dict set late_sum $instance [expr {[dict get $late_sum $instance] + $late}]
  dict set early_sum $instance [expr {[dict get $early_sum $instance] + $early}]
  dict incr count $instance
}

# arrival at each copy's clk pin, read at the tree's first buffer inside
foreach instance $instances {
  set registers [dict get $count $instance]
  if {$registers == 0} {
    stop "$instance has no clocked register"
  }
  set mean_late [expr {[dict get $late_sum $instance] / $registers}]
  set mean_early [expr {[dict get $early_sum $instance] / $registers}]
  dict set reference_late $instance $mean_late
  dict set reference_early $instance $mean_early
  # the tree may fan out from the pin to more than one buffer
  set clock_loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
  if {[llength $clock_loads] == 0} {
    stop "$instance/clk has no load inside"
  }
  set clock_late -1e30
  set clock_early 1e30
  foreach load $clock_loads {
    set late [get_property $load arrival_max_rise]
    set early [get_property $load arrival_min_rise]
    if {![timed $late] || ![timed $early]} {
      stop "no clock arrival at [get_full_name $load]"
    }
    set clock_late [expr {max($clock_late, $late)}]
    set clock_early [expr {min($clock_early, $early)}]
  }
  puts [format "clock %s %s %s pin early %.1f late %.1f registers %d mean early %.1f late %.1f" \
    $mode $corner $instance $clock_early $clock_late $registers $mean_early $mean_late]
}

# arrival at the output of each column tap and partition pin tap
foreach name [lsort [lmap tap [get_cells -quiet {clock_tap_* clock_pins_tap_*}] { get_full_name $tap }]] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  puts [format "tap %s %s %s early %.1f late %.1f" $mode $corner $name \
    [get_property $output arrival_min_rise] [get_property $output arrival_max_rise]]
}

# Each port is read at the leaf pin next to it inside the copy: the port
# buffer's input for an input and its output for an output. The short wire
# between buffer and port is counted outside, which errs on the safe side.
set interfaces {
  reset rst_n
  blk blk_*
  cfg cfg_*
  ext ext_*
  pri pri_*
  dcs dcs_*
  lms lms_*
  sts sts_*
  scan_en scan_en
  scan_in scan_in*
  scan_out scan_out*
}

proc boundary_pin {instance port direction} {
  set net [get_nets -quiet $instance/[string map {[ \\[ ] \\]} $port]]
  if {[llength $net] != 1} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == $direction"
}

foreach {interface pattern} $interfaces {
  foreach instance $instances {
    set late_reference [dict get $reference_late $instance]
    set early_reference [dict get $reference_early $instance]
    foreach direction {input output} {
      set setup_share -1e30
      set hold_share 1e30
      set setup_pin {}
      set hold_pin {}
      set timed_pins 0
      set constant_pins 0
      set unread_pins 0
      set untimed_pins {}
      set ports [get_pins -quiet $instance/$pattern -filter "direction == $direction"]
      foreach port $ports {
        set port_name [string range [get_full_name $port] [string length $instance/] end]
        set leaves [boundary_pin $instance $port_name [expr {$direction eq "input" ? "input" : "output"}]]
        if {[llength $leaves] == 0} {
          if {$direction eq "input"} {
            incr unread_pins
            continue
          }
          stop "$instance/$port_name has no driver inside"
        }
        set port_setup -1e30
        set port_hold 1e30
        foreach leaf $leaves {
          if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
            continue
          }
          foreach edge {rise fall} {
            if {$direction eq "input"} {
              set late [get_property $leaf arrival_max_$edge]
              set early [get_property $leaf arrival_min_$edge]
              if {[timed $late]} {
                set port_setup [expr {max($port_setup, $late - $late_reference)}]
              }
              if {[timed $early]} {
                set port_hold [expr {min($port_hold, $early - $early_reference)}]
              }
            } else {
              set late [get_property $leaf required_max_$edge]
              set early [get_property $leaf required_min_$edge]
              if {[timed $late]} {
                set port_setup [expr {max($port_setup, $period + $early_reference - $setup_uncertainty - $late)}]
              }
              if {[timed $early]} {
                set port_hold [expr {min($port_hold, $late_reference + $hold_uncertainty - $early)}]
              }
            }
          }
        }
        if {$port_setup == -1e30 && $port_hold == 1e30} {
          if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
            incr constant_pins
          } else {
            lappend untimed_pins $port_name
          }
          continue
        }
        if {$port_setup == -1e30 || $port_hold == 1e30} {
          stop "$instance/$port_name is timed for one of setup and hold only"
        }
        incr timed_pins
        if {$port_setup > $setup_share} {
          set setup_share $port_setup
          set setup_pin $port_name
        }
        if {$port_hold < $hold_share} {
          set hold_share $port_hold
          set hold_pin $port_name
        }
      }
      if {[llength $ports] == 0} {
        continue
      }
      set counts "pins [llength $ports] timed $timed_pins constant $constant_pins unread $unread_pins untimed [llength $untimed_pins]"
      if {$timed_pins == 0} {
        if {$constant_pins > 0 && $constant_pins + $unread_pins == [llength $ports]} {
          puts "share $mode $corner $instance $interface $direction constant $counts"
          continue
        }
        stop "$instance $interface $direction has no timed pin ($counts)"
      }
      puts [format "share %s %s %s %s %s setup %.1f ps %.1f %% %s hold %.1f ps %.1f %% %s %s" \
        $mode $corner $instance $interface $direction \
        $setup_share [expr {100.0 * $setup_share / $period}] $setup_pin \
        $hold_share [expr {100.0 * $hold_share / $period}] $hold_pin $counts]
      foreach port [lrange $untimed_pins 0 3] {
        puts "untimed $mode $corner $instance/$port"
      }
    }
  }
}

puts "pass port budget $mode $corner"
