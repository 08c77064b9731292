source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)

# Fill, taps and decaps have supply pins only, so the netlist for timing
# leaves them out. The netlist with supplies keeps them for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
write_verilog -include_pwr_gnd $::env(OUT_SUPPLY)
