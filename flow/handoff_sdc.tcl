suppress_message STA 1212
source [file dirname [info script]]/setup.tcl
read_physical
read_def $::env(DEF_IN)
read_spef $::env(SPEF)

# the level's own constraints in this mode and at this corner, read as
# sign-off reads them, with the tree built
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
source $::env(SDC)

# worst slack of each port and of all inputs and all outputs
source [file dirname [info script]]/port_slack.tcl
set figures [open $::env(FIGURES) w]
dict for {name ports} [port_slack] {
  set worst ""
  dict for {port slack} $ports {
    puts $figures [format "port %s %s %.2f" $name $port $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $figures [format "worst %s %s" $name [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
}

# clock arrival at every macro, the SRAMs in the partition and the
# partitions at the top
foreach cell [get_cells *] {
  if {![get_property $cell is_macro]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    puts $figures [format "clock_pin %s early %.1f late %.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $figures

set raw $::env(OUT).raw
write_sdc -no_timestamp $raw

# source latency of each clock, early and late
set source_latency {}
set in [open $raw]
set lines [split [read $in] \n]
close $in
foreach line $lines {
  if {[string match "set_clock_latency*" $line]} {
    if {![regexp {^set_clock_latency -source( -(min|max|early|late))? (\S+) \[get_clocks \{(\S+)\}\]$} $line -> - side value clock]} {
      error "clock latency in a form that is not converted: $line"
    }
    foreach time [expr {$side eq "" ? {early late} : $side in {min early} ? "early" : "late"}] {
      dict set source_latency $clock $time $value
    }
  }
}

# A reference pin is a register's clock pin inside the level, which an
# abstract of the level does not have. The timer takes a maximum delay from
# the late arrival at that pin and a minimum delay from the early one, at
# either end of the path, and allows no common-path credit against the
# port's own register. A delay against the clock alone starts from the
# clock's source latency of the same side, so each delay is moved by the
# pin's arrival less that latency and then times exactly as before.
set out [open $::env(OUT) w]
set kept {}
set arrivals {}
set moved 0
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {![string match "*-reference_pin*" $line]} {
    lappend kept $line
    continue
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $line -> command value clock fall side add pin objects]} {
    error "reference pin in a form that is not converted: $line"
  }
  set time [expr {$side eq "max" ? "late" : "early"}]
  set arrival [get_property [get_pins $pin] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $pin"
  }
  dict set arrivals $clock $pin $time $arrival
  set latency [expr {[dict exists $source_latency $clock $time] ? [dict get $source_latency $clock $time] : 0.0}]
  set shift [expr {$arrival - $latency}]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  lappend kept [format "%s %.4f -clock \[get_clocks {%s}\]%s -%s %s%s" $command [expr {$value + $shift}] $clock $fall $side $add $objects]
  incr moved
}

dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    puts $out [format "# %s, mode %s, corner %s: port delays against the arrival of %s at %s, the register nearest the mean of %.1f ps" \
      $::env(LEVEL) $::env(MODE) $::env(CORNER) $clock $pin [mean_clock_arrival $clock]]
    foreach time {early late} {
      set latency [expr {[dict exists $source_latency $clock $time] ? [dict get $source_latency $clock $time] : 0.0}]
      puts $out [format "# %s %.1f ps, of which %.1f ps source latency" $time [dict get $times $time] $latency]
    }
  }
}
puts $out [join $kept \n]
close $out

# The same constraints with their reference pins, for a timer that takes
# them on the level's own netlist as sign-off does.
if {[info exists ::env(REFERENCE_OUT)]} {
  set out [open $::env(REFERENCE_OUT) w]
  puts $out "# $::env(LEVEL), mode $::env(MODE): port delays against the clock arrival at a register nearest the mean"
  foreach line $lines {
    if {![string match "#*" $line] && $line ne ""} {
      puts $out $line
    }
  }
  close $out
}
file delete $raw
puts "handoff sdc $::env(LEVEL) $::env(MODE) $::env(CORNER): $moved delays moved"
