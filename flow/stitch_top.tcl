set block [ord::get_db_block]
set chains 8

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "teq_partition" && [regexp {u_part(\d+)$} [$inst getName] -> index]} {
    dict set parts $index $inst
  }
}
set pitch [expr {[[[dict get $parts 2] getBBox] xMin] - [[[dict get $parts 0] getBBox] xMin]}]
set spine_middle [expr {([[[dict get $parts 0] getBBox] yMax] + [[[dict get $parts 1] getBBox] yMin]) / 2}]

proc column_of {x} {
  set column [expr {int(floor(double($x) / $::pitch))}]
  expr {max(0, min(3, $column))}
}

# Top sinks move to the tap of the column they stand in, so the chains
# below change clock leaf only at a partition and its lockup latch.
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lappend taps [$block findNet clock_tap_${column}_clk]
}
set moved 0
foreach tap $taps {
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq "teq_partition"} {
      continue
    }
    set column [column_of [lindex [center $inst] 0]]
    set target [lindex $taps $column]
    if {$target ne $tap} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "clock: $moved top sinks moved to the tap of their column"

# Top flops are cut into segments ahead of the partitions in spine order:
# the lower partition of a column takes the flops below the spine's middle
# line. The tree clocks the groups of the top's flops apart (Zigzag-TEQ
# plan, section Clock, reset, scan and modes), so each segment runs from
# the latest group to the earliest, each group in clock order, and is
# shared out among the chains in equal runs. A shift path then meets a
# later clock only where a run ends.
source [file dirname [info script]]/clock_groups.tcl
set rank [dict create]
set order {launch both other gated capture}
dict for {group names} [clock_group_members] {
  foreach name $names {
    dict set rank [string map {\\ {}} $name] [lsearch $order $group]
  }
}
set segments [dict create]
foreach flop [scan_flops] {
  lassign [center $flop] x y
  set name [string map {\\ {}} [$flop getName]]
  set group [expr {[dict exists $rank $name] ? [dict get $rank $name] : 2}]
  dict lappend segments [expr {2 * [column_of $x] + ($y > $spine_middle ? 1 : 0)}] $group $flop
}
set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ranked [llength [dict keys $rank]]
puts "scan: $ranked top flops ordered by clock group"
set runs [dict create]
dict for {index members} $segments {
  set ordered {}
  for {set group 0} {$group < [llength $order]} {incr group} {
    set flops {}
    foreach {flop_group flop} $members {
      if {$flop_group == $group} {
        lappend flops $flop
      }
    }
    lappend ordered {*}[clock_order $flops $band]
  }
  set size [expr {int(ceil([llength $ordered] / double($chains)))}]
  for {set k 0} {$k < $chains} {incr k} {
    dict set runs $index $k [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  }
}

# Each partition's scan_out reaches the next chain register through a hold
# buffer (SCAN_HOLD_CELL). The partition set lets the top count on a least
# delay of only -7 ps there, and the first register of a run is clocked
# with the latest of the top's groups (release 1.4: -11.5 ps at u_part0,
# FF). The buffer's delay also counts into the set's setup share of 23.5%,
# which a buffer of about 25 ps at FF took to 24.8% in a trial. The last
# partition's outputs go to the chip's ports and keep their own delays.
set hold_cell [[ord::get_db] findMaster $::env(SCAN_HOLD_CELL)]
set held 0
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  for {set index 0} {$index < 8} {incr index} {
    if {[dict exists $runs $index $k]} {
      set run [dict get $runs $index $k]
      if {$index > 0 && [llength $run]} {
        set buffer [odb::dbInst_create $block $hold_cell scan_hold_${k}_u_part[expr {$index - 1}]]
        [$buffer findITerm A] connect $net
        set net [scan_net scan${k}_hold_u_part[expr {$index - 1}]]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[[lindex $run 0] getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr held
      }
      set net [stitch_flops $net $run "scan$k"]
      incr count [llength $run]
    }
    set part [dict get $parts $index]
    reconnect [$part findITerm "scan_in\[$k\]"] $net
    if {$index < 7} {
      set net [output_net [$part findITerm "scan_out\[$k\]"] "scan${k}_u_part$index"]
    }
  }
  drive_port "scan_out\[$k\]" [[dict get $parts 7] findITerm "scan_out\[$k\]"]
  puts "chain $k: $count top flops and chain $k of each partition"
}
puts "scan: $held hold buffers behind the partitions' scan outputs"

remove_idle_ties
