source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/signoff_rc.tcl
source [file dirname [info script]]/signoff_hold.tcl
source $::env(TOP_HOOKS)
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints
time_inputs_apart
file mkdir $::env(REPORTS)
extract_as_signoff $platform/rcx_patterns.rules

# Ends that this run's own extraction, which is the sign-off command's,
# times below the ECO margin at a corner each get one hold buffer before
# their pin. The routing after the last hold repair moves a few ends by a
# picosecond or two, which is what this stage takes back.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set ends {}
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_ECO_MARGIN) -corner $corner] {
    set pin [$end pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $ends $name]} {
      dict set ends $name [format "%s %.1f" $corner [sta::time_sta_ui [$end slack]]]
    }
  }
}
dict for {name figure} [signoff_hold_ends $corners $::env(HOLD_ECO_MARGIN)] {
  if {![dict exists $ends $name]} {
    dict set ends $name $figure
  }
}
set file [open $::env(REPORTS)/hold_eco_ends.txt w]
puts $file "# ends below $::env(HOLD_ECO_MARGIN) ps of hold slack after routing: pin, corner or corner and mode, slack in ps"
set count 0
dict for {name figure} $ends {
  puts $file "$name $figure"
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
    -buffer_name hold_eco_$count -net_name hold_eco_$count
  incr count
}
close $file
puts "hold ECO: $count buffers"
if {$count >= 1000} {
  error "hold ECO: 1000 ends or more below the margin; the routed repair left far too much"
}

if {$count > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt
  extract_as_signoff $platform/rcx_patterns.rules
  foreach corner $corners {
    set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -group_path_count 1 -corner $corner] 0] slack]]
    puts [format "hold ECO: worst hold after the ECO at %s %.1f ps" $corner $worst]
  }
  set left [signoff_hold_ends $corners 0]
  puts "hold ECO: [dict size $left] ends below 0 ps after the ECO, each corner and mode alone"
  dict for {name figure} $left {
    puts "hold ECO: left $name $figure"
  }
}
check_routes $::env(REPORTS)
write_db $::env(DB_OUT)
