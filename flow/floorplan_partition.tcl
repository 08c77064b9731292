source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $::env(NETLIST)
link_design teq_partition
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline from the netlist's area: cells with scan flops and taps, plus
# macros, fill 63% of a 1.6:1 core
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]

set utilization 0.63
set aspect 1.6
set row 0.27
set tap_distance 25.0
set tap_area [master_area TAPCELL_ASAP7_75t_L]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set taps [expr {($height / $row) * (2 + ceil($aspect * $height / $tap_distance))}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]

# Height in pairs of rows and width on the 0.432 um grid that both the
# sites and the M5 tracks share, so mirrored copies at the top stay on
# track.
set height [expr {0.54 * round(sqrt($core_area / $aspect) / 0.54)}]
if {$height < 90.72} {
  puts "outline: height raised to 90.72 um for the SRAM columns"
  set height 90.72
}
set width [expr {0.432 * round($core_area / $height / 0.432)}]
puts [format "outline %.3f x %.3f um: cells %.0f um2, scan %.0f, macros %.0f, taps %.0f" \
  $width $height $cell_area $scan_area $macro_area [expr {$taps * $tap_area}]]

# The outline is frozen at the size that the rule above gave the netlist of
# RTL freeze. The rule's own figure stays in the log, to show drift.
set width 156.816
set height 98.28
puts [format "outline frozen at %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macros: samples flush west and mirrored so its pins face east, priors
# and extrinsics stacked flush east with pins facing west
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set samples [lindex [instances_of fakeram_256x128] 0]
set priors {}
set extrinsics {}
foreach inst [instances_of fakeram_256x64] {
  if {[string match -nocase *pri* [$inst getName]]} {
    set priors $inst
  } else {
    set extrinsics $inst
  }
}
set ram_width 16.72
set ram_height 42.0

# The upper SRAM's lowest pins sit 0.048 um above its edge, so the pair
# keeps a gap of 1.2 um, or wires to them break spacing to the lower one.
set ram_gap 1.2
set ram_top [expr {2 * $ram_height + $ram_gap}]
place_macro -macro_name [$samples getName] -location {0 0} -orientation MY -exact
place_macro -macro_name [$priors getName] -location [list [expr {$width - $ram_width}] 0] -orientation R0 -exact
place_macro -macro_name [$extrinsics getName] -location [list [expr {$width - $ram_width}] [expr {$ram_height + $ram_gap}]] -orientation R0 -exact
foreach inst [list $samples $priors $extrinsics] {
  $inst setPlacementStatus FIRM
}

# keep-outs: rows stop 1.08 um from the macros, and the band beside the
# SRAM pins, past the end caps, is kept at 40% for their buffers
set halo 1.08
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo
set band 2.16
set west [expr {$ram_width + $halo + 0.54}]
set east [expr {$width - $ram_width - $halo - 0.54}]
create_blockage -region [list $west 0 [expr {$west + $band}] $ram_top] -max_density 40
create_blockage -region [list [expr {$east - $band}] 0 $east $ram_top] -max_density 40

# pins on the north edge, west to east by interface
set order {
  blk_data* blk_valid blk_start blk_cwords* blk_pass2 blk_abort blk_room
  cfg_* clk rst_n scan_en scan_in* scan_out* lms_* sts_*
  ext_req ext_gnt ext_valid ext_tag* ext_data*
  pri_valid pri_tag* pri_data*
  dcs_ready dcs_take dcs_valid dcs_data*
}
set pins {}
foreach pattern $order {
  set matched {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $pins} {
      lappend matched $name
    }
  }
  lappend pins {*}[lsort -dictionary $matched]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $pins} {
    error "port [get_full_name $port] has no place in the pin order"
  }
}

# Pins take M3 and M5 in turn, so the top reaches them on both vertical
# layers where the spine's wires turn into the partition.
set margin 2.0
set pitch [expr {($width - 2 * $margin) / ([llength $pins] - 1)}]
set x $margin
set turn 0
foreach pin $pins {
  if {$turn % 2} {
    set layer M3
    set on_track [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
  } else {
    set layer M5
    set on_track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  }
  place_pin -pin_name $pin -layer $layer -location [list $on_track $height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr turn
}

write_db $::env(DB_OUT)
