source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $::env(NETLIST)
link_design zigzag_teq
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Two rows of four partitions on either side of the spine. Channels and
# spine keep the partitions on the 0.432 um site and M5 track grid and the
# rows in pairs.
set partition [$db findMaster teq_partition]
set width [expr {[$partition getWidth] / double($dbu)}]
set height [expr {[$partition getHeight] / double($dbu)}]
set channel 8.208
set pitch [expr {$width + $channel}]
set die_width [expr {4 * $width + 3 * $channel}]

# The spine is 40 um for its buses, and taller where the top's own cells,
# scan flops included, would fill more than a quarter of it: at 30% the
# decoder lanes left the spine's middle short of tracks.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_growth [expr {([[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]) \
  * [[$db findMaster SDFHx1_ASAP7_75t_L] getHeight] / double($dbu * $dbu)}]
set cell_area [expr {$cell_area + $flops * $scan_growth}]
set spine [expr {max(39.96, 0.54 * ceil($cell_area / ($die_width * 0.25) / 0.54))}]

# The upper row is mirrored, so its pins start at the spine's upper edge.
# That edge must lie on the M4 track grid, as the lower row's pin edge
# does, or the router finds no way into the short M3 pins there.
while {[um [expr {$height + $spine}]] % [um 0.048]} {
  set spine [expr {$spine + 0.54}]
}
puts [format "spine %.2f um for %.0f um2 of top cells" $spine $cell_area]

# frozen at RTL freeze, from the rule above
set spine 48.6
puts [format "spine frozen at %.2f um" $spine]
set die_height [expr {2 * $height + $spine}]
set spine_low $height
set spine_high [expr {$height + $spine}]
set spine_middle [expr {$height + $spine / 2}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $width $height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# partitions column by column, even ones R0 below the spine, odd ones MX
# above it, so every port faces the spine
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "teq_partition"} {
    if {![regexp {u_part(\d+)$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no index"
    }
    dict set parts $index $inst
  }
}
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $parts $index]
  set x [expr {($index / 2) * $pitch}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows stop a row pair short of the partitions, whose edges the rails
# would otherwise overlap. The channels keep no rows, so they stay plain.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $spine_low] || [$box yMin] >= [um $spine_high]} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# Spine port registers stay at the pins of their partition: each
# partition gets a strip of rows along its pin edge that holds the
# registers wired to its pins, directly or through buffers. Registers that
# serve both partitions of a column, and the rest of the spine's logic,
# are placed freely. A column's instance path is the common prefix of its
# port registers.
proc prefix_of {name} {
  set cut [string last . $name]
  expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}
}
proc registers_on {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && $next ne $net && [$other getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on $next [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc port_registers {part} {
  set found {}
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {clk scan_en} || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach inst [registers_on $net 3] {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}
set columns {}
set owners [dict create]
for {set index 0} {$index < 8} {incr index} {
  foreach inst [port_registers [dict get $parts $index]] {
    dict lappend owners $inst $index
  }
}
for {set index 0} {$index < 8} {incr index} {
  set registers {}
  dict for {inst indexes} $owners {
    if {$indexes eq $index} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "no spine registers found for u_part$index"
  }
  set area 0.0
  set counts [dict create]
  foreach inst $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts [prefix_of [$inst getName]]
  }
  dict set columns [expr {$index / 2}] [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

  # a third full, scan flops included, over the row pair kept free at the edge
  set strip [expr {max(3.24, 0.54 * ceil((1.3 * $area / ($width * 0.35) + 0.54) / 0.54))}]
  set x [expr {($index / 2) * $pitch}]
  set region [odb::dbRegion_create $block "spine_pins_$index"]
  if {$index % 2} {
    odb::dbBox_create $region [um $x] [um [expr {$spine_high - $strip}]] [um [expr {$x + $width}]] [um $spine_high]
  } else {
    odb::dbBox_create $region [um $x] [um $spine_low] [um [expr {$x + $width}]] [um [expr {$spine_low + $strip}]]
  }
  foreach inst $registers {
    $region addInst $inst
  }
  puts [format "u_part%d: %d port registers of %s in a strip of %.2f um" $index [llength $registers] \
    [dict get $columns [expr {$index / 2}]] $strip]
}

# Clock: a trunk from the lower-left corner along the spine to its middle,
# then an H-tree of two levels to one tap a column at the x of the
# partitions' clk pins. The buffers are fixed; the tree below each tap is
# left to clock tree synthesis.
set clock_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set clk_pin [[$partition findMTerm clk] getBBox]
set pin_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $dbu}]

proc legal_place {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um $y] < [$box yMin] || [um $y] >= [$box yMax] || [um $x] < [$box xMin] || [um $x] + $width > [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    set left [expr {[$box xMin] + $site * ((([um $x] - $width / 2) - [$box xMin]) / $site)}]
    # step past the taps already in the row
    set taken {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other isPlaced] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set left [expr {$left + $site}]
          set clear 0
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    return
  }
  error "no row for [$inst getName] at $x $y"
}
proc clock_buffer {name driver x y {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell $::clock_cell
  }
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $driver
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  legal_place $inst $x $y
  return $net
}

set root [[$block findBTerm clk] getNet]
set sinks [$root getITerms]
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend tap_x [expr {$column * $pitch + $pin_x}]
}
set middle [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set net [clock_buffer clock_root $root 3.0 $spine_middle]
set trunk_step [expr {($middle - 3.0) / 3}]
foreach stage {1 2} {
  set net [clock_buffer clock_trunk_$stage $net [expr {3.0 + $stage * $trunk_step}] $spine_middle]
}
set net [clock_buffer clock_middle $net $middle $spine_middle]
set left [clock_buffer clock_branch_0 $net [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] $spine_middle]
set right [clock_buffer clock_branch_1 $net [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}] $spine_middle]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set branch [expr {$column < 2 ? $left : $right}]
  lappend taps [clock_buffer clock_tap_$column $branch [lindex $tap_x $column] $spine_middle]
}

# The partitions' clk pins get a tree of their own, fed beside the middle
# buffer from the trunk, so that all eight arrive together within the
# partition set's latency bracket. Its buffers stand on the row above the
# H-tree's, each placed from the pins' coordinates so that the left half is
# the mirror image of the right: the taps' outputs over the column pins, the
# branches' outputs midway between their taps' inputs, and the root's
# output midway between the branches' inputs. It stays unconnected until
# the clock step, so that placement does not time it.
set pin_row_y [expr {$spine_middle + 0.27}]
set column_pin_x {}
for {set column 0} {$column < 4} {incr column} {
  set box [[[$block findInst u_part[expr {2 * $column}]] findITerm clk] getBBox]
  lappend column_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set pins_middle_x [expr {([lindex $column_pin_x 1] + [lindex $column_pin_x 2]) / 2}]

proc pin_offset {master pin mirrored} {
  set box [[$master findMTerm $pin] getBBox]
  set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$mirrored} {
    set offset [expr {[$master getWidth] - $offset}]
  }
  return [expr {$offset / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# places a buffer with the named pin's centre at x on the row at y, mirrored
# left of the tree's middle; fails rather than step aside
proc pin_tree_buffer {name driver cell pin x y} {
  set block [ord::get_db_block]
  set mirrored [expr {$x < $::pins_middle_x - 1.0}]
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $driver
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um $y] < [$box yMin] || [um $y] >= [$box yMax]} {
      continue
    }
    set site [$row getSpacing]
    set left [expr {[um [expr {$x - [pin_offset $cell $pin $mirrored]}]] - [$box xMin]}]
    set left [expr {[$box xMin] + $site * round($left / double($site))}]
    set orient [$row getOrient]
    if {$mirrored} {
      set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    return $inst
  }
  error "no row for $name at $x $y"
}

set pin_cell [$db findMaster $::env(PIN_TAP_CELL)]
set branch_cell [$db findMaster $::env(PIN_BRANCH_CELL)]
set pins_root [odb::dbNet_create $block clock_pins_clk]
$pins_root setSigType CLOCK
set tap_input_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_pin_x $column]
  set mirrored [expr {$x < $pins_middle_x - 1.0}]
  lappend tap_input_x [expr {$x - [pin_offset $pin_cell Y $mirrored] + [pin_offset $pin_cell A $mirrored]}]
}
# The inner half of each branch crosses the spine's busier middle, so the
# branch stands a share of the way from its outer tap's input towards its
# inner one
set share $::env(PIN_BRANCH_SHARE)
set branch_x [list [expr {[lindex $tap_input_x 0] + $share * ([lindex $tap_input_x 1] - [lindex $tap_input_x 0])}] \
  [expr {[lindex $tap_input_x 3] + $share * ([lindex $tap_input_x 2] - [lindex $tap_input_x 3])}]]
set branch_input_x {}
foreach x $branch_x {
  set mirrored [expr {$x < $pins_middle_x - 1.0}]
  lappend branch_input_x [expr {$x - [pin_offset $branch_cell Y $mirrored] + [pin_offset $branch_cell A $mirrored]}]
}
set pins_feed [pin_tree_buffer clock_pins_root $pins_root [$db findMaster $::env(PIN_ROOT_CELL)] Y \
  [expr {([lindex $branch_input_x 0] + [lindex $branch_input_x 1]) / 2}] $pin_row_y]
set pin_branches {}
foreach side {0 1} {
  lappend pin_branches [[pin_tree_buffer clock_pins_branch_$side [[$pins_feed findITerm Y] getNet] $branch_cell Y \
    [lindex $branch_x $side] $pin_row_y] findITerm Y]
}
for {set column 0} {$column < 4} {incr column} {
  set branch [[lindex $pin_branches [expr {$column / 2}]] getNet]
  pin_tree_buffer clock_pins_tap_$column $branch $pin_cell Y [lindex $column_pin_x $column] $pin_row_y
}
foreach name {clock_pins_root clock_pins_branch_0 clock_pins_branch_1 clock_pins_tap_0 clock_pins_tap_1 clock_pins_tap_2 \
    clock_pins_tap_3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set box [[$inst findITerm Y] getBBox]
  puts [format "%s at %.3f %.3f %s, output at x %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getOrient] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}

# Each tap takes its column's partitions and spine registers; other sinks
# go to the nearest tap once they have places (global placement).
foreach iterm $sinks {
  set inst [$iterm getInst]
  set column 0
  if {[regexp {u_part(\d+)$} [$inst getName] -> index]} {
    set column [expr {$index / 2}]
  } else {
    dict for {candidate prefix} $columns {
      if {[string first "$prefix." [$inst getName]] == 0} {
        set column $candidate
      }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $column]
}

# pins: the sample link and test inputs on the left edge, the decision
# link and scan outputs on the right, both at the spine's height; clk at
# the lower-left corner on M7, which climbs over u_part0 to the spine
proc edge_pins {patterns x low high layer} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set step [expr {($high - $low) / ([llength $names] + 1)}]
  set y [expr {$low + $step}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
edge_pins {rst_n scan_en scan_in* smp_valid smp_type* smp_data*} 0 $spine_low $spine_high M4
edge_pins {dec_valid dec_type* dec_data* scan_out*} $die_width $spine_low $spine_high M4
place_pin -pin_name clk -layer M7 -location {3.0 0} -force_to_die_boundary

write_db $::env(DB_OUT)
