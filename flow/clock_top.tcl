source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
read_constraints

# Clock gates that the placer left far from their registers make long
# gated branches, and the tree balances every register to the longest.
# Each gate more than 60 um from the centre of its registers moves there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] gate_x gate_y
  if {hypot($x - $gate_x, $y - $gate_y) > 60 * $dbu} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
}
puts "clock gates moved to their registers: $moved"

# A gate that drives many registers gets a tree of its own behind it, and
# the tree builder balances every other branch to the deepest of these.
# Synthesis gives the smallest gate everywhere, so gates with many
# registers are sized up before the tree is built.
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$loads >= $::env(CLOCK_GATE_LOADS)} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    incr sized
  }
}
puts "clock gates sized up to $::env(CLOCK_GATE_CELL): $sized"
detailed_placement

# The floorplan's trunk and H-tree buffers are fixed, and the tree is built
# from the clk root around them, so that gated branches are balanced
# against the rest (trees on the tap nets alone put gated registers near
# 940 ps). The clk pins move to their own tree first, whose root the
# trunk feeds beside the middle buffer, with every net of it held. The tree
# builder then takes each pin's arrival through that tree, with the
# partition's insertion from its view, as the point to balance the top's
# registers to; in a trial where it could buffer the pins' tree it delayed
# the pins by 58 ps instead.
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_part$index] findITerm clk]
  $iterm disconnect
  $iterm connect [$block findNet clock_pins_tap_[expr {$index / 2}]_clk]
}
set feed [[[$block findInst clock_middle] findITerm A] getNet]
set root [$block findInst clock_pins_root]
$root setDoNotTouch 0
[$root findITerm A] disconnect
[$root findITerm A] connect $feed
$root setDoNotTouch 1
odb::dbNet_destroy [$block findNet clock_pins_clk]
set pin_nets [list [$feed getName] clock_middle_clk clock_pins_root_clk clock_pins_branch_0_clk clock_pins_branch_1_clk]
for {set column 0} {$column < 4} {incr column} {
  lappend pin_nets clock_pins_tap_${column}_clk
}
set_dont_touch [get_nets $pin_nets]

# Each group of the top's registers may get a latency on its clock pins
# against the partitions' mean register arrival at SS, which the tree
# builder turns into skew (Zigzag-TEQ plan, section Clock, reset, scan and
# modes). Where the tree lands as a whole is the builder's own choice, so
# the groups' arrivals against the partitions' are printed for the record.
source [file dirname [info script]]/clock_groups.tcl
source $::env(TOP_HOOKS)
set groups [clock_group_members]
set group_pins {}
foreach {group latency} $::env(CLOCK_GROUP_LATENCY) {
  set pins [get_pins -quiet -of_objects [get_cells [dict get $groups $group]] -filter "is_register_clock == 1"]
  dict set group_pins $group $pins
  if {[llength $pins] && $latency != 0} {
    set_clock_latency $latency $pins
  }
}
estimate_parasitics -placement
build_clock_tree_to_latencies $::env(CLOCK_SKEW) $::env(CLOCK_SLEW)

estimate_parasitics -placement
set insertion_file [open $::env(PARTITION_VIEWS)_slow.insertion]
regexp {late (\S+)} [read $insertion_file] -> insertion_late
close $insertion_file
set reference $insertion_late
foreach index {0 1 2 3 4 5 6 7} {
  set reference [expr {$reference + [get_property [get_pins u_part$index/clk] arrival_max_rise] / 8.0}]
}
foreach {group latency} $::env(CLOCK_GROUP_LATENCY) {
  set pins [dict get $group_pins $group]
  if {[llength $pins]} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    puts [format "clock group %-8s %5d registers latency %+6.1f mean arrival %+6.1f ps on the partitions' at SS" \
      $group [llength $pins] $latency [expr {$sum / [llength $pins] - $reference}]]
  }
}


# The pins' tree crosses the spine's crowded middle, where in a trial a detour
# of one branch put its pins 8 ps after the others. Double width and wide
# spacing keep its wires short, on the upper layers and away from their
# neighbours. The H-tree's middle net keeps the rule that it had when it fed
# the pins.
create_ndr -name clock_pins -width *2 -spacing *$::env(PIN_SPACING)
foreach net [lrange $pin_nets 1 end] {
  assign_ndr -ndr clock_pins -net $net
}
file mkdir $::env(REPORTS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hold is repaired once the clock nets have global routes: on placement
# estimates the spine's tree reads about 50 ps later against the
# partitions' pins than it comes out routed.
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports cts

write_db $::env(DB_OUT)
