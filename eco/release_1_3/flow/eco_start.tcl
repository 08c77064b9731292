source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
write_verilog $::env(VERILOG_OUT)
