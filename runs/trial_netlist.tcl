# netlist and DEF of a routed stage, laid out as the flat checks read a
# sign-off run's, for judging trials before sign-off; the parasitics are
# extracted from the DEF by flow/extract_rc.tcl
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(DB_IN)
set out $::env(OUT)
file mkdir $out/layout $out/parasitics
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
write_def $out/layout/final.def
