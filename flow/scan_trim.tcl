source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/signoff_rc.tcl
source [file dirname [info script]]/signoff_hold.tcl
source $::env(TOP_HOOKS)
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints
time_inputs_apart
file mkdir $::env(REPORTS)

# The scan links of the partitions named in SCAN_TRIM_PARTS get the smaller
# hold cell in place, where the link's setup share binds and its least delay
# leaves room (R9: u_part3 at 23.8% against 23.5%, with 92.4 ps of least
# delay against -7). The cell is narrower, so it stays legal where it
# stands, and only its two nets are routed again.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_TRIM_CELL)]
set count 0
global_route -start_incremental
foreach part $::env(SCAN_TRIM_PARTS) {
  foreach inst [$block getInsts] {
    if {![string match "scan_hold_*_$part" [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr count
  }
}
puts "scan trim: $count cells now $::env(SCAN_TRIM_CELL)"
if {$count != 8 * [llength $::env(SCAN_TRIM_PARTS)]} {
  error "scan trim: expected 8 scan link cells for each of $::env(SCAN_TRIM_PARTS)"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/trim_drc.rpt

# hold of the trimmed links as sign-off times it
extract_as_signoff $platform/rcx_patterns.rules
set left [signoff_hold_ends $corners 0]
dict for {name figure} $left {
  puts "scan trim: below 0 $name $figure"
}
if {[dict size $left]} {
  error "scan trim: [dict size $left] hold ends below 0 after the trim"
}
check_routes $::env(REPORTS)
write_db $::env(DB_OUT)
