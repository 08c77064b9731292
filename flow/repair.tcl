source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)
read_constraints

# sign-off wants a buffer between each switching port and its logic
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap

write_db $::env(DB_OUT)
