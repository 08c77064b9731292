set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set chains 8

set k 0
foreach flops [chain_groups [scan_flops] $chains] {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set net [stitch_flops $net $flops "scan$k"]
  set latch [lockup $net $clock "scan_lockup_$k" [center [lindex $flops end]]]
  drive_port "scan_out\[$k\]" [$latch findITerm Q]
  puts "chain $k: [llength $flops] flops"
  incr k
}
remove_idle_ties
