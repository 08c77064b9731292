source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
read_db $::env(DB_IN)
read_constraints

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source [file dirname [info script]]/$::env(STITCH)
global_connect

write_db $::env(DB_OUT)
