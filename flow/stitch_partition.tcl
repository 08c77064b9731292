set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set chains 8

# The latch launches on the falling edge, so its way out is the short half
# of the period. It is placed at its scan_out pin, and the last flop has
# the half period up to the latch for the longer wire.
proc beside_port {name} {
  set block [ord::get_db_block]
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set inset [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  list [expr {max([$core xMin], min([$core xMax] - $inset, $x))}] [expr {max([$core yMin], min([$core yMax] - $inset, $y))}]
}

set k 0
foreach flops [chain_groups [scan_flops] $chains] {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set net [stitch_flops $net $flops "scan$k"]
  set latch [lockup $net $clock "scan_lockup_$k" [beside_port "scan_out\[$k\]"]]
  drive_port "scan_out\[$k\]" [$latch findITerm Q]
  puts "chain $k: [llength $flops] flops"
  incr k
}
remove_idle_ties
