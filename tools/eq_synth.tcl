# The flow's synthesis run again with its inner stages and hints kept for
# the equivalence check. Neither changes the netlist, which is compared with
# the flow's own before the hints are used.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQ_HINTS)
}

source [file dirname [info script]]/synth.tcl

write_hints $::env(EQ_HINTS)
