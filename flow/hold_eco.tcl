source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints

# Ends that the sign-off command's extraction times below the hold margin
# that the flow's own extraction gives them each get one hold buffer before
# their data pin (Zigzag-TEQ run record, section Release 1.4 clock plan).
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set count 0
set file [open $::env(HOLD_ECO_ENDS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {[llength $pin] != 1} {
    error "hold ECO: no pin [lindex $line 0]"
  }
  insert_buffer -buffer_cell [lindex $line 1] -load_pins $pin -buffer_name hold_eco_$count -net_name hold_eco_$count
  incr count
}
close $file
puts "hold ECO: $count buffers"

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt
check_routes $::env(REPORTS)
write_db $::env(DB_OUT)
