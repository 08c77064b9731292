source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints

# Plain fillers close every row. Decap cells are left out because they
# come after routing and could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# database, DEF and netlist before extraction, which drops the router's
# patches
set base [file rootname $::env(DB_OUT)]
write_db $base.odb
write_def $base.def
write_verilog $base.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_for_timing $platform/rcx_patterns.rules
stage_reports final
