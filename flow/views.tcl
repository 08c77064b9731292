source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name teq_partition_[string tolower $corner] $::env(OUT)
