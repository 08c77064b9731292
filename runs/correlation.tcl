source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/signoff_rc.tcl
source $::env(TOP_HOOKS)
set out $::env(OUT)
set extraction $::env(EXTRACTION)
set inputs [list $::env(DB_IN) $::env(SIGNOFF_SETUP) $::env(SIGNOFF_HOLD)]
if {$extraction eq "file"} {
  lappend inputs $::env(SPEF)
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL correlation: no file $input"
    exit 1
  }
}
read_db $::env(DB_IN)

# netlist without physical cells, as the flat checks read a sign-off run's
file mkdir $out/layout $out/parasitics
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# extraction under test, written out for the flat clock pin check
set rules $platform/rcx_patterns.rules
switch $extraction {
  signoff {
    extract_as_signoff $rules
    file copy -force [file join $::env(REPORTS) extraction routed.spef] $out/parasitics/SS.spef
  }
  own {
    extract_for_timing $rules
    write_spef $out/parasitics/SS.spef
  }
  file {
    read_spef $::env(SPEF)
    file copy -force $::env(SPEF) $out/parasitics/SS.spef
  }
  default {
    puts "FAIL correlation: EXTRACTION is signoff, own or file, not $extraction"
    exit 1
  }
}
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

# Constraints as sign-off reads them in func: scan_en stays held by its
# case analysis, which read_constraints would free for the repair. They
# come after the extraction, so that the port delays take their reference
# register from extracted wires, as at sign-off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$::env(SHARED_INPUTS) eq "apart"} {
  time_inputs_apart
}

proc start_of {path_end} {
  string map {\\ {}} [get_full_name [get_property $path_end startpoint]]
}
proc end_of {path_end} {
  string map {\\ {}} [get_full_name [get_property $path_end endpoint]]
}
proc on_partition {name} {
  regexp {^u_part[0-9]+/} $name
}

# worst slack at every end, setup at SS and hold at FF
set slacks [open $out/slacks.txt w]
foreach {side scene} {max SS min FF} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
    set end [end_of $path_end]
    set start [start_of $path_end]
    set slack [expr {[$path_end slack] * 1e9}]
    dict set worst $side $end [list $slack $start]
    puts $slacks [format "slack %s %s %.6f %s %s" $side $scene $slack $end $start]
    incr count
  }
  if {$count == 0} {
    puts "FAIL correlation: no $side ends at $scene"
    exit 1
  }
  puts "ends $side $scene $count"
}

# Where the two sides' worst paths to one of the compared ends start
# apart, this session times the end again from sign-off's start, so that
# both sides price the same path.
proc sign_off_ends {file side} {
  set ends {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      dict set ends [lindex $fields 5] [list [lindex $fields 4] [lindex $fields 6]]
    }
  }
  close $input
  return $ends
}

proc worst_ends {ends count} {
  set kept {}
  dict for {end figures} $ends {
    lassign $figures slack start
    if {![on_partition $end] && ![on_partition $start]} {
      lappend kept [list $slack $end]
    }
  }
  lmap item [lrange [lsort -real -index 0 $kept] 0 [expr {$count - 1}]] { lindex $item 1 }
}

proc start_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  get_cells -quiet [string map {[ \\[ ] \\]} [file dirname $name]]
}

proc end_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports -quiet $pattern]
  }
  get_pins -quiet $pattern
}

set worst_count 100
foreach {side scene file} [list max SS $::env(SIGNOFF_SETUP) min FF $::env(SIGNOFF_HOLD)] {
  set reference [sign_off_ends $file $side]
  set flow [dict get $worst $side]
  foreach end [lsort -unique [concat [worst_ends $reference $worst_count] [worst_ends $flow $worst_count]]] {
    if {![dict exists $reference $end] || ![dict exists $flow $end]} {
      continue
    }
    set start [lindex [dict get $reference $end] 1]
    if {$start eq [lindex [dict get $flow $end] 1] || [on_partition $start]} {
      continue
    }
    set from [start_object $start]
    set to [end_object $end]
    set path_end {}
    if {[llength $from] == 1 && [llength $to] == 1} {
      set path_end [lindex [find_timing_paths -from $from -to $to -path_delay $side -scenes $scene] 0]
    }
    if {$path_end eq {}} {
      puts $slacks "unfound $side $scene $end $start"
      continue
    }
    puts $slacks [format "from %s %s %.6f %s %s" $side $scene [expr {[$path_end slack] * 1e9}] $end $start]
  }
}
close $slacks
puts "pass correlation session $extraction"
