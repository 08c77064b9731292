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

# Splits the flops into count groups of equal size by x, each in
# serpentine order.
proc chain_groups {flops count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lrange $by_x [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    lappend groups [serpentine $group [expr {10 * $dbu}]]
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
