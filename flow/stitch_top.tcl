set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# Top flops are dealt to the chains in x order, and each chain's share is
# cut into segments ahead of the partitions in spine order: the lower
# partition of a column takes the flops below the spine's middle line.
set flops [lmap item [lsort -integer -index 0 [lmap inst [scan_flops] { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
set shares {}
set position 0
foreach flop $flops {
  dict lappend shares [expr {$position % $chains}] $flop
  incr position
}

for {set k 0} {$k < $chains} {incr k} {
  set segments [dict create]
  if {[dict exists $shares $k]} {
    foreach flop [dict get $shares $k] {
      lassign [center $flop] x y
      set index [expr {2 * [column_of $x] + ($y > $spine_middle ? 1 : 0)}]
      dict lappend segments $index $flop
    }
  }
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  for {set index 0} {$index < 8} {incr index} {
    if {[dict exists $segments $index]} {
      set segment [serpentine [dict get $segments $index] [expr {10 * $dbu}]]
      set net [stitch_flops $net $segment "scan$k"]
      incr count [llength $segment]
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
remove_idle_ties
