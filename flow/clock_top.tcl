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
detailed_placement

# The floorplan's trunk and H-tree buffers are fixed, and the tree is built
# from the clk root around them. Trees on the tap nets alone (-clk_nets)
# balance each gated branch on its own and stack it under its tap, which
# put gated registers near 940 ps. From the root, gated branches are
# balanced against the rest, and the partitions' clk pins carry their own
# insertion from their timing views, so the spine registers meet the
# partitions' registers.
estimate_parasitics -placement
build_clock_tree $::env(CLOCK_SKEW) $::env(CLOCK_SLEW)

# The spine's registers are balanced to the partitions' now, and the clk
# pins move to their own tree, which the middle buffer drives from here on.
# Tree buffers that drove only partition pins are removed.
proc prune_clock_net {net} {
  set block [ord::get_db_block]
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
set block [ord::get_db_block]
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_part$index] findITerm clk]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet clock_pins_tap_[expr {$index / 2}]_clk]
  prune_clock_net $old
}
set middle [[[$block findInst clock_middle] findITerm Y] getNet]
foreach side {0 1} {
  set branch [$block findInst clock_pins_branch_$side]
  $branch setDoNotTouch 0
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $middle
  $branch setDoNotTouch 1
}
odb::dbNet_destroy [$block findNet clock_pins_clk]

# The pins' tree crosses the spine's crowded middle, where in a trial a detour
# of one branch put its pins 8 ps after the others. Double width and spacing keep
# its wires short and on the upper layers.
create_ndr -name clock_pins -width *2 -spacing *2
foreach net {clock_middle_clk clock_pins_branch_0_clk clock_pins_branch_1_clk clock_pins_tap_0_clk
    clock_pins_tap_1_clk clock_pins_tap_2_clk clock_pins_tap_3_clk} {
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
