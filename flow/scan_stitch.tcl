proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order in bands of rows, so neighbours on a chain stay close
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A shift path is a bare clock-to-Q, so a link between two clock gates or
# taps carries their skew and took most of the hold buffers. The flops of
# one clock net therefore stay together on a chain, groups in order of
# their centres along x, each group in serpentine order.
proc clock_order {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex [center $flop] 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $net $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $item 2] $band]
  }
  return $ordered
}

# Cuts the ordered flops into count chains of equal length.
proc chain_groups {flops count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ordered [clock_order $flops [expr {10 * $dbu}]]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    lappend groups [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  }
  return $groups
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Hangs the flops on the chain after net; returns the net behind the last.
proc stitch_flops {net flops tag} {
  foreach flop $flops {
    reconnect [$flop findITerm SI] $net
    set net [output_net [$flop findITerm QN] "${tag}_[$flop getName]"]
  }
  return $net
}

# lockup latch, open while the clock is low, behind net
proc lockup {net clock name location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# The output port's net loses its old drivers (the RTL ties scan_out low),
# then takes iterm as its driver.
proc drive_port {port iterm} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        $driver disconnect
      }
    }
  }
  reconnect $iterm $net
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr used [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
