set level $::env(LEVEL)
set def $::env(DEF)
set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "flow"}]
set results [open $::env(RESULTS) w]
set failures 0

proc report {status name value {limit ""}} {
  set line "$status $name $value"
  if {$status eq "FAIL"} {
    append line " limit $limit"
    incr ::failures
  }
  puts $line
  puts $::results $line
  flush $::results
}

# The body returns {passed value}. An error in the body is a failure,
# because a check that cannot run must not pass.
proc check {name limit body} {
  if {[catch {uplevel 1 $body} outcome]} {
    report FAIL $name "not run ([lindex [split $outcome \n] 0])" $limit
    return
  }
  lassign $outcome passed value
  report [expr {$passed ? "pass" : "FAIL"}] $name $value $limit
}

proc finish {} {
  close $::results
  exit [expr {$::failures > 0}]
}

# design
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
if {$level eq "zigzag_teq"} {
  if {![file exists $::env(PARTITION_LEF)]} {
    report FAIL def "no partition abstract $::env(PARTITION_LEF)" "teq_partition.lef of the placed partition"
    finish
  }
  read_lef $::env(PARTITION_LEF)
}
if {[catch {read_def $def} message] || [ord::get_db_block] eq "NULL"} {
  report FAIL def "$def not read ([lindex [split $message \n] 0])" "a placed DEF"
  finish
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  report FAIL def "design [$block getName] in $def" $level
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc setting {file pattern} {
  set handle [open $::flow/$file]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text " " text
  if {![regexp -line $pattern $text -> value]} {
    error "no match for {$pattern} in $::flow/$file"
  }
  if {[regexp {^\$(\w+)$} $value -> variable]} {
    if {![regexp -line "^\\s*set $variable (\\S+)" $text -> value]} {
      error "$variable is not set in $::flow/$file"
    }
  }
  return $value
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

proc standard_cells {} {
  lmap inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} continue; set inst }
}

proc macros {} {
  lmap inst [$::block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

proc signal_pins {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# union of a pin's shapes
proc pin_box {bterm} {
  set box {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  if {![llength $box]} {
    error "pin [$bterm getName] is not placed"
  }
  return $box
}

# which die edge a pin touches, or none
proc pin_edge {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  set edges {}
  if {$y1 == [$::die yMax]} { lappend edges north }
  if {$y0 == [$::die yMin]} { lappend edges south }
  if {$x0 == [$::die xMin]} { lappend edges west }
  if {$x1 == [$::die xMax]} { lappend edges east }
  return $edges
}

proc pins_on_edge {pattern edge} {
  set pins [signal_pins $pattern]
  if {![llength $pins]} {
    error "no pins match $pattern"
  }
  set off {}
  foreach bterm $pins {
    if {$edge ni [pin_edge $bterm]} {
      lappend off [$bterm getName]
    }
  }
  if {[llength $off]} {
    return [list 0 "[llength $off] of [llength $pins] pins off the $edge edge ([join [lrange $off 0 3] {, }])"]
  }
  list 1 "[llength $pins] pins on the $edge edge"
}

proc pin_layers {highest signal_only} {
  set top [layer_level $highest]
  set used {}
  set bad {}
  foreach bterm [$::block getBTerms] {
    if {$signal_only && [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        dict set used [$layer getName] 1
        if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top} {
          lappend bad "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set layers [join [lsort [dict keys $used]] ,]
  if {[llength $bad]} {
    return [list 0 "[llength $bad] pin shapes above $highest ([join [lrange $bad 0 3] {, }])"]
  }
  list 1 "pins on $layers"
}

# special wires and vias of the supply nets
proc supply_layers {highest} {
  set top [layer_level $highest]
  set used {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getBlockVia] getTopLayer]
          } else {
            set via [$via getTopLayer]
          }
          dict set used [$via getName] 1
        } else {
          dict set used [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  if {![dict size $used]} {
    error "no supply wiring"
  }
  set over [lmap name [dict keys $used] { if {[layer_level $name] <= $top} continue; set name }]
  set layers [join [lsort [dict keys $used]] ,]
  if {[llength $over]} {
    return [list 0 "supply wiring on $layers"]
  }
  list 1 "supply wiring on $layers"
}

# routed signal nets, if any
proc signal_wire_layers {highest} {
  set top [layer_level $highest]
  set routed 0
  set used {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        dict set used [[[$decoder getTechVia] getTopLayer] getName] 1
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        dict set used [[[$decoder getVia] getTopLayer] getName] 1
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
        dict set used [[$decoder getLayer] getName] 1
      }
    }
  }
  if {!$routed} {
    return [list 1 "no signal routes yet"]
  }
  set over [lmap name [dict keys $used] { if {[layer_level $name] <= $top} continue; set name }]
  set value "$routed routed nets on [join [lsort [dict keys $used]] ,]"
  list [expr {![llength $over]}] $value
}

proc flow_layers {variable highest} {
  if {![info exists ::env($variable)]} {
    error "$variable not given"
  }
  if {![regexp {^(M\d)-(M\d)$} $::env($variable) -> low high]} {
    error "$variable is $::env($variable)"
  }
  list [expr {[layer_level $high] <= [layer_level $highest] && [layer_level $low] >= 1}] "$variable $::env($variable)"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inst_box {inst {grow 0}} {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

proc halo_check {halo} {
  set grow [expr {round($halo * $::dbu)}]
  set keepouts [lmap inst [macros] { list [$inst getName] [inst_box $inst $grow] }]
  if {![llength $keepouts]} {
    error "no macros"
  }
  set inside {}
  foreach inst [standard_cells] {
    set box [inst_box $inst]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend inside "[$inst getName] at [lindex $keepout 0]"
      }
    }
  }
  if {[llength $inside]} {
    return [list 0 "[llength $inside] cells inside a $halo um halo ([join [lrange $inside 0 2] {, }])"]
  }
  list 1 "no cell inside a $halo um halo of [llength $keepouts] macros"
}

# scan cells by master name
proc is_flop {master} { regexp {^(S?DFF|SDF|ASYNC_DFF)} [$master getName] }
proc is_scan_flop {master} { regexp {^SDF} [$master getName] }
proc is_latch {master} { regexp {^D[HL]Lx} [$master getName] }
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }

proc flop_check {} {
  set flops 0
  set plain {}
  foreach inst [standard_cells] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
      incr flops
      if {![is_scan_flop $master]} {
        lappend plain "[$inst getName] ([$master getName])"
      }
    }
  }
  if {!$flops} {
    error "no flops"
  }
  if {[llength $plain]} {
    return [list 0 "[llength $plain] of $flops flops without scan ([join [lrange $plain 0 2] {, }])"]
  }
  list 1 "$flops of $flops flops are scan flops"
}

# Follows a net back through buffers and inverters to the port that
# drives it. Results are kept by net, since thousands of pins share a
# few buffered nets.
proc source_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        set port [source_port [[[$iterm getInst] findITerm A] getNet]]
      }
    }
  }
  dict set ::sources $name $port
  return $port
}
set sources [dict create]

proc enable_check {} {
  set count 0
  set wrong {}
  foreach inst [standard_cells] {
    set master [$inst getMaster]
    if {![is_scan_flop $master] && ![string match ICG* [$master getName]]} {
      continue
    }
    incr count
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend wrong [$inst getName]
    }
  }
  if {!$count} {
    error "no scan flops or clock gates"
  }
  if {[llength $wrong]} {
    return [list 0 "[llength $wrong] of $count SE pins not driven from scan_en ([join [lrange $wrong 0 2] {, }])"]
  }
  list 1 "$count SE pins of scan flops and clock gates driven from scan_en"
}

# Scan loads of a net, through buffers and inverters: a flop's SI, a
# latch's D, a partition's scan_in or a scan_out port.
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      }
    } elseif {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $master] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Walks chain k from scan_in[k] to scan_out[k]. Returns the flops on it
# and the kind of the element that drives scan_out[k].
proc trace_chain {k partitions} {
  set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set last ""
  set next_partition 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $k has [llength $loads] scan loads after [llength $flops] flops at net [$net getName]"
    }
    lassign [lindex $loads 0] kind object pin
    switch $kind {
      flop {
        if {[dict exists $::chained [$object getName]]} {
          error "chain $k meets [$object getName] twice"
        }
        dict set ::chained [$object getName] $k
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      latch {
        if {[source_port [[$object findITerm CLK] getNet]] ne "clk"} {
          error "latch [$object getName] is not clocked from clk"
        }
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set expected "u_part$next_partition"
        if {[$object getName] ne $expected || $pin ne "scan_in\[$k\]"} {
          error "chain $k enters [$object getName] $pin where $expected scan_in\[$k\] is due"
        }
        incr next_partition
        set net [[$object findITerm "scan_out\[$k\]"] getNet]
      }
      port {
        if {$object ne "scan_out\[$k\]"} {
          error "chain $k ends at $object"
        }
        if {$next_partition != $partitions} {
          error "chain $k passes $next_partition of $partitions partitions"
        }
        return [list $flops $last]
      }
    }
    set last $kind
  }
}

proc chain_check {chains partitions} {
  set ::chained [dict create]
  set ends {}
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    if {[$::block findBTerm "scan_in\[$k\]"] eq "NULL" || [$::block findBTerm "scan_out\[$k\]"] eq "NULL"} {
      error "no scan_in\[$k\] or scan_out\[$k\] port"
    }
    lassign [trace_chain $k $partitions] flops last
    lappend lengths [llength $flops]
    lappend ends $last
  }
  set ::chain_ends $ends
  if {[$::block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    error "more than $chains scan inputs"
  }
  set loose {}
  set total 0
  foreach inst [standard_cells] {
    if {[is_flop [$inst getMaster]]} {
      incr total
      if {![dict exists $::chained [$inst getName]]} {
        lappend loose [$inst getName]
      }
    }
  }
  set spread "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
  if {[llength $loose]} {
    return [list 0 "[llength $loose] of $total flops on no chain ([join [lrange $loose 0 2] {, }])"]
  }
  set value "$chains chains hold all $total flops, $spread"
  if {$partitions} {
    append value ", each through u_part0 to u_part[expr {$partitions - 1}]"
  }
  list 1 $value
}

proc lockup_check {} {
  if {![info exists ::chain_ends]} {
    error "chains not traced"
  }
  set missing {}
  set k 0
  foreach last $::chain_ends {
    if {$last ne "latch"} {
      lappend missing "chain $k ends in a $last"
    }
    incr k
  }
  if {[llength $missing]} {
    return [list 0 [join $missing {, }]]
  }
  list 1 "[llength $::chain_ends] chains end in a lockup latch clocked from clk"
}

proc macro_check {name master orient side} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  set flush [expr {$side eq "west" ? [$box xMin] == [$::die xMin] : [$box xMax] == [$::die xMax]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set offset 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set offset [expr {$offset + ([$pin xMin] + [$pin xMax]) / 2.0 - $center}]
      incr pins
    }
  }
  set facing [expr {$offset > 0 ? "east" : "west"}]
  set value "[[$inst getMaster] getName] [$inst getOrient] at x [um [$box xMin]] to [um [$box xMax]], pins facing $facing"
  set wanted [expr {$side eq "west" ? "east" : "west"}]
  list [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orient && $flush && $facing eq $wanted}] $value
}

if {$level eq "teq_partition"} {
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]

  # outline
  check aspect "1.5 to 1.7" {
    set aspect [expr {double($width) / $height}]
    list [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "%.3f (%s x %s um)" $aspect [um $width] [um $height]]
  }
  check aspect_setting "1.5 to 1.7" {
    set aspect [setting floorplan_partition.tcl {^set aspect (\S+)}]
    list [expr {$aspect >= 1.5 && $aspect <= 1.7}] "aspect $aspect in floorplan_partition.tcl"
  }

  # pins
  check pin_side "north edge" { pins_on_edge * north }
  check pin_layers "M1 to M6" { pin_layers M6 0 }
  check supply_layers "M1 to M6" { supply_layers M6 }
  check route_layers "M1 to M6" { signal_wire_layers M6 }
  check layer_setting "M1 to M6" { flow_layers SIGNAL_LAYERS M6 }
  check clock_layer_setting "M1 to M6" { flow_layers CLOCK_LAYERS M6 }

  # macros
  check sample_sram "flush west, MY, pins east" {
    macro_check u_sample_store.u_sram.u_ram fakeram_256x128 MY west
  }
  check priors_sram "flush east, R0, pins west" {
    macro_check u_soft_store.u_prior_sram.u_ram fakeram_256x64 R0 east
  }
  check extrinsics_sram "flush east, R0, pins west" {
    macro_check u_soft_store.u_ext_sram.u_ram fakeram_256x64 R0 east
  }
  check halo "no cell in the halo" {
    halo_check [setting floorplan_partition.tcl {^\s*tapcell .*-halo_width_x (\S+)}]
  }

  # Utilization counts every standard cell, taps included, and the macros
  # over the die, which is also the core. It is held only once the outline
  # is frozen, because until then the outline follows the cell area.
  set cells 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {100.0 * ($cells + $macro_area) / (double($width) * $height)}]
  set value [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
    [expr {$cells / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {double($width) * $height / $dbu / $dbu}]]
  if {[info exists ::env(OUTLINE_FROZEN)] && $::env(OUTLINE_FROZEN) eq "1"} {
    check utilization "61.0 to 65.0% (outline frozen)" {
      list [expr {$utilization >= 61.0 && $utilization <= 65.0}] "$value, outline frozen"
    }
  } else {
    report report utilization "$value, outline not frozen, so not held to 63 +- 2%"
  }
  check utilization_setting "0.63" {
    set target [setting floorplan_partition.tcl {^set utilization (\S+)}]
    list [expr {$target == 0.63}] "utilization $target in floorplan_partition.tcl"
  }

  # scan
  check scan_flops "every flop a scan flop" { flop_check }
  check scan_enable "SE from scan_en" { enable_check }
  check scan_chains "8 chains from scan_in\[k\] to scan_out\[k\] holding every flop" { chain_check 8 0 }
  check lockup_latches "a lockup latch at every chain end" { lockup_check }
  check chain_setting "8" {
    set chains [setting stitch_partition.tcl {^set chains (\S+)}]
    list [expr {$chains == 8}] "chains $chains in stitch_partition.tcl"
  }
} elseif {$level eq "zigzag_teq"} {

  # partitions in two rows of four
  set parts {}
  foreach inst [macros] {
    if {[regexp {^u_part([0-7])$} [$inst getName] -> index] && [[$inst getMaster] getName] eq "teq_partition"} {
      dict set parts $index $inst
    }
  }
  check partitions "u_part0 to u_part7" {
    set names [lsort [lmap inst [macros] { $inst getName }]]
    list [expr {$names eq {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}}] \
      "[llength $names] macros ([join $names {, }])"
  }
  check orientation "u_part0, 2, 4, 6 R0 and u_part1, 3, 5, 7 MX" {
    set wrong {}
    dict for {index inst} $parts {
      set wanted [expr {$index % 2 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        lappend wrong "u_part$index [$inst getOrient]"
      }
    }
    if {[dict size $parts] != 8} {
      error "[dict size $parts] partitions"
    }
    list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "lower row R0, upper row MX"}]
  }
  check columns "u_part(2c) below u_part(2c+1), columns in order from the left" {
    set wrong {}
    for {set column 0} {$column < 4} {incr column} {
      set lower [[dict get $parts [expr {2 * $column}]] getBBox]
      set upper [[dict get $parts [expr {2 * $column + 1}]] getBBox]
      if {[$lower xMin] != [$upper xMin] || [$lower yMax] > [$upper yMin]} {
        lappend wrong "column $column not stacked"
      }
      if {$column == 0} {
        continue
      }
      set previous [[dict get $parts [expr {2 * $column - 2}]] getBBox]
      if {[$lower xMin] <= [$previous xMax]} {
        lappend wrong "column $column not right of column [expr {$column - 1}]"
      }
    }
    list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "4 columns in order, lower row below upper row"}]
  }
  check channels "12 um" {
    set widths {}
    for {set column 1} {$column < 4} {incr column} {
      foreach row {0 1} {
        set left [[dict get $parts [expr {2 * $column - 2 + $row}]] getBBox]
        set right [[dict get $parts [expr {2 * $column + $row}]] getBBox]
        lappend widths [expr {[$right xMin] - [$left xMax]}]
      }
    }
    set widest [tcl::mathfunc::max {*}$widths]
    list [expr {$widest <= 12 * $dbu}] "[um [tcl::mathfunc::min {*}$widths]] to [um $widest] um"
  }
  check channel_setting "12 um" {
    set channel [setting floorplan_top.tcl {^set channel (\S+)}]
    list [expr {$channel <= 12.0}] "channel $channel um in floorplan_top.tcl"
  }
  check plain_channels "no cell in a channel" {
    set channels {}
    for {set column 1} {$column < 4} {incr column} {
      foreach row {0 1} {
        set left [[dict get $parts [expr {2 * $column - 2 + $row}]] getBBox]
        set right [[dict get $parts [expr {2 * $column + $row}]] getBBox]
        lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
      }
    }
    set inside {}
    foreach inst [standard_cells] {
      foreach channel $channels {
        if {[overlaps [inst_box $inst] $channel]} {
          lappend inside [$inst getName]
        }
      }
    }
    list [expr {![llength $inside]}] "[llength $inside] cells in the channels[expr {[llength $inside] ? " ([join [lrange $inside 0 2] {, }])" : ""}]"
  }
  check halo "no cell in the halo" {
    halo_check [setting floorplan_top.tcl {^\s*cut_rows .*-halo_width_x (\S+)}]
  }

  # pins
  check sample_pins "left edge" { pins_on_edge smp_* west }
  check decision_pins "right edge" { pins_on_edge dec_* east }

  # The corner region is taken as 20 um from the lower-left corner along
  # either edge, inside the footprint of u_part0.
  check clk_corner "within 20 um of the lower-left corner" {
    set bterm [$block findBTerm clk]
    if {$bterm eq "NULL"} {
      error "no clk port"
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    set edges [pin_edge $bterm]
    set near [expr {$x1 - [$die xMin] <= 20 * $dbu && $y1 - [$die yMin] <= 20 * $dbu}]
    list [expr {$near && ([lsearch $edges south] >= 0 || [lsearch $edges west] >= 0)}] \
      "at ([um $x0], [um $y0]) on the [join $edges ,] edge"
  }
  check pin_layers "signal pins on M1 to M7" { pin_layers M7 1 }
  check route_layers "M1 to M7" { signal_wire_layers M7 }
  check layer_setting "M1 to M7" { flow_layers SIGNAL_LAYERS M7 }
  check clock_layer_setting "M1 to M7" { flow_layers CLOCK_LAYERS M7 }

  # scan
  check scan_flops "every flop a scan flop" { flop_check }
  check scan_enable "SE from scan_en" { enable_check }
  check scan_chains "8 chains from scan_in\[k\] through u_part0 to u_part7 to scan_out\[k\] holding every top flop" {
    chain_check 8 8
  }
  check chain_setting "8" {
    set chains [setting stitch_top.tcl {^set chains (\S+)}]
    list [expr {$chains == 8}] "chains $chains in stitch_top.tcl"
  }
} else {
  report FAIL level $level "teq_partition or zigzag_teq"
}

finish
