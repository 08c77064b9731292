# The top's registers by what they meet at the partitions' and the chip's
# data ports. Works on the top alone, the partitions as macros, and on both
# levels linked flat. Returns a dict of group name to register instance
# names; groups are capture (fed from a partition output or a chip data
# input), launch (feeding a partition input or a chip data output), both,
# gated (behind a clock gate, neither of the above) and other. The clock,
# reset and the scan chain are left aside.
proc clock_group_members {} {
  set sources {}
  set sinks {}
  foreach pin [get_pins u_part*/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|scan_in|scan_out)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend sources $pin
    } else {
      lappend sinks $pin
    }
  }

  lappend sources {*}[get_ports {smp_data* smp_type* smp_valid}]
  lappend sinks {*}[get_ports {dec_data* dec_type* dec_valid}]

  set capture {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_part* $cell]} {
      dict set capture $cell 1
    }
  }
  set launch {}
  foreach pin [get_fanin -to $sinks -startpoints_only -flat] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_part* $cell]} {
      dict set launch $cell 1
    }
  }
  set gated {}
  set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
  if {[llength $gates]} {
    foreach pin [get_fanout -from [get_pins -of_objects $gates -filter "direction == output"] -endpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        dict set gated [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }

  set groups [dict create capture {} launch {} both {} gated {} other {}]
  foreach cell [get_cells -quiet -filter "is_sequential == 1 && is_clock_gate == 0" *] {
    set name [get_full_name $cell]
    if {[string match u_part* $name] || [get_property $cell is_memory]} {
      continue
    }
    if {[dict exists $capture $name] && [dict exists $launch $name]} {
      dict lappend groups both $name
    } elseif {[dict exists $capture $name]} {
      dict lappend groups capture $name
    } elseif {[dict exists $launch $name]} {
      dict lappend groups launch $name
    } elseif {[dict exists $gated $name]} {
      dict lappend groups gated $name
    } else {
      dict lappend groups other $name
    }
  }
  return $groups
}
