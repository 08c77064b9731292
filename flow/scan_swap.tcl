source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
read_db $::env(DB_IN)
read_constraints

# Every flop becomes the scan flop of its size. SDFH adds SE and SI and
# keeps D, CLK and QN, so the swap is a new instance on the same nets and
# in the same region.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  incr swapped
}

# clock gates take scan_en as their test enable, so shift reaches every
# flop behind them
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}

remove_idle_ties

puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
write_db $::env(DB_OUT)
