set database $::env(DB)
set results $::env(RESULTS)
if {![file readable $database]} {
  puts "FAIL hold buffers: no file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# interface groups of the partition pins and of the chip ports
set partition_groups {rst_n rst_n blk_* blk cfg_* cfg ext_* ext pri_* pri dcs_* dcs lms_* lms sts_* sts
  scan_in* scan_in scan_out* scan_out scan_en scan_en clk clk}
set chip_groups {smp_* smp dec_* dec scan_in* scan_in scan_out* scan_out rst_n rst_n scan_en scan_en clk clk}
set sequential {SDF* DFF* ICG* DHL* DLL*}

proc group_of {name groups} {
  foreach {pattern group} $groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc is_sequential {master} {
  foreach pattern $::sequential {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc unit_of {name} {
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Ends reached from a net through combinational cells, each as
# {kind group unit}. Results are kept per net, since chains share them.
proc ends_of {net} {
  set key [$net getName]
  if {[dict exists $::ends $key]} {
    return [dict get $::ends $key]
  }
  dict set ::ends $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list chip [group_of [$bterm getName] $::chip_groups] none]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list partition [group_of $pin $::partition_groups] [$inst getName]]
    } elseif {[is_sequential [$master getName]]} {
      lappend found [list register $pin [unit_of [$inst getName]]]
    } else {
      foreach output [signal_iterms $inst OUTPUT] {
        lappend found {*}[ends_of [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::ends $key $found
  return $found
}

# starts that reach a net through combinational cells, in the same form
proc starts_of {net} {
  set key [$net getName]
  if {[dict exists $::starts $key]} {
    return [dict get $::starts $key]
  }
  dict set ::starts $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list chip [group_of [$bterm getName] $::chip_groups] none]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found [list partition [group_of [[$iterm getMTerm] getName] $::partition_groups] [$inst getName]]
    } elseif {[is_sequential [$master getName]]} {
      lappend found [list register Q [unit_of [$inst getName]]]
    } elseif {[llength [signal_iterms $inst INPUT]] == 0} {
      lappend found [list constant tie none]
    } else {
      foreach input [signal_iterms $inst INPUT] {
        lappend found {*}[starts_of [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::starts $key $found
  return $found
}

# groups of one kind among ends or starts, joined when several
proc groups {items kind} {
  set found {}
  foreach item $items {
    lassign $item item_kind group
    if {$item_kind eq $kind} {
      lappend found $group
    }
  }
  join [lsort -unique $found] "+"
}

proc units {items} {
  set found {}
  foreach item $items {
    lassign $item kind group unit
    if {$kind eq "register"} {
      lappend found $unit
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] > 3} {
    return "[llength $found] units"
  }
  join $found "+"
}

# A hold buffer is a cell that the hold repair named holdN. The class
# follows the partition or chip port at either end first, then the
# register pin that the path ends on.
set ends {}
set starts {}
set classes {}
set unit_counts {}
set class_units {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set inputs [signal_iterms $inst INPUT]
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    puts "FAIL hold buffers: [$inst getName] is not a connected buffer"
    exit 1
  }
  set end_items [ends_of [[lindex $outputs 0] getNet]]
  set start_items [starts_of [[lindex $inputs 0] getNet]]
  if {[llength $end_items] == 0 || [llength $start_items] == 0} {
    puts "FAIL hold buffers: [$inst getName] reaches no register, partition or port"
    exit 1
  }

  set to_partition [groups $end_items partition]
  set to_chip [groups $end_items chip]
  set from_partition [groups $start_items partition]
  set from_chip [groups $start_items chip]
  set end_pins [groups $end_items register]
  if {$to_partition ne ""} {
    set class "partition input $to_partition"
    if {$from_chip ne ""} {
      append class " from chip $from_chip"
    } elseif {$from_partition ne ""} {
      append class " from partition $from_partition"
    }
  } elseif {$to_chip ne ""} {
    set class "chip output $to_chip"
  } elseif {$from_partition ne ""} {
    set class "partition output $from_partition to $end_pins"
  } elseif {$from_chip ne ""} {
    set class "chip input $from_chip to $end_pins"
  } else {
    set class "top registers to $end_pins"
  }

  # the unit is the top's own side of the path
  set unit [units $end_items]
  if {$unit eq ""} {
    set unit [units $start_items]
  }
  if {$unit eq ""} {
    set unit none
  }
  dict incr classes $class
  dict incr unit_counts $unit
  dict incr class_units [list $class $unit]
}

if {$total == 0} {
  puts "FAIL hold buffers: no hold buffer in $database"
  exit 1
}

set out [open $results w]
puts $out "# hold buffers of [file tail $database] by class and unit, written by runs/hold_buffers.tcl"
puts $out [format "total %d" $total]
puts $out ""
puts $out "class                                          buffers"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $out [format "%-46s %7d" $class $count]
}
puts $out ""
puts $out "unit                                           buffers"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {
  puts $out [format "%-46s %7d" $unit $count]
}
puts $out ""
puts $out "class and unit                                 buffers"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $class_units] {
  lassign $pair class unit
  puts $out [format "%-46s %7d" "$class, $unit" $count]
}
close $out
puts "pass hold buffers $total"
