lassign $argv fault source target

set handle [open $source]
set text [read $handle]
close $handle

proc quote {name} {
  regsub -all {[][\\.*+?(){}^$|]} $name {\\&}
}

# applies one substitution and fails if it matched nothing
proc edit {pattern replacement {options {}}} {
  if {![regsub {*}$options -- $pattern $::text $replacement ::text]} {
    error "$::fault: no match for $pattern"
  }
}

proc place_component {name x y} {
  edit "(\n    - [quote $name] \\S+ \\+ (?:PLACED|FIXED|FIRM) \\( )-?\\d+ -?\\d+( \\))" "\\1$x $y\\2"
}

proc orient_component {name orient} {
  edit "(\n    - [quote $name] \\S+ \\+ (?:PLACED|FIXED|FIRM) \\( -?\\d+ -?\\d+ \\) )\\S+" "\\1$orient"
}

proc move_pin {name x y} {
  edit "(\n    - [quote $name] \\+ NET \[^\n\]*\n\[^\n\]*\n\[^\n\]*\n\\s+\\+ (?:FIXED|PLACED) \\( )-?\\d+ -?\\d+( \\))" "\\1$x $y\\2"
}

proc pin_layer {name layer} {
  edit "(\n    - [quote $name] \\+ NET \[^\n\]*\n\\s+\\+ PORT\n\\s+\\+ LAYER )\\S+" "\\1$layer"
}

proc add_component {line} {
  edit {\nCOMPONENTS (\d+) ;} "\nCOMPONENTS \\1 ;\n    $line"
  regexp {\nCOMPONENTS (\d+) ;} $::text -> count
  regsub {\nCOMPONENTS \d+ ;} $::text "\nCOMPONENTS [expr {$count + 1}] ;" ::text
}

# the first standard cell of a family, as placed
proc first_cell {family} {
  if {![regexp "\n    - (\\S+) ${family}x\\S+ \\+ PLACED" $::text -> name]} {
    error "$::fault: no $family cell"
  }
  return $name
}

proc route_net {name layer points} {
  edit "(\n    - [quote $name] \[^\n;\]*\\+ USE SIGNAL) ;" "\\1 + ROUTED $layer $points ;"
}

proc slvt_everywhere {} {
  edit {(\n    - \S+ (?:INV|BUF|HB|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|FA|MAJ)[0-9]*x\w+_ASAP7_75t_)L } {\1SL } -all
}

switch $fault {
  part_aspect { edit {DIEAREA \( 0 0 \) \( \d+ (\d+) \)} {DIEAREA ( 0 0 ) ( 180000 \1 )} }
  part_outline { edit {DIEAREA \( 0 0 \) \( (\d+) \d+ \)} {DIEAREA ( 0 0 ) ( \1 110000 )} }
  part_pin_south { move_pin blk_abort 51561 19 }
  part_pin_layer { pin_layer blk_abort M7 }
  part_supply_layer { edit {\n      NEW M6 (\d+ \+ SHAPE STRIPE)} "\n      NEW M7 \\1" }
  part_route_layer { route_net scan_out\[3\] M7 {( 66108 90000 ) ( 66108 98000 )} }
  part_sample_orient { orient_component u_sample_store.u_sram.u_ram N }
  part_priors_moved { place_component u_soft_store.u_prior_sram.u_ram 139096 0 }
  part_extrinsics_orient { orient_component u_soft_store.u_ext_sram.u_ram FN }
  part_halo { place_component [first_cell INV] 17064 10800 }
  plain_flop { add_component "- fault_plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60048 50220 ) N ;" }
  no_scan_enable { edit {\( \S+ SE \) } {} }
  broken_chain { edit {\( \S+ SI \) } {} }
  part_no_lockup {
    # the chain bypasses its lockup latch: every load of the latch's output
    # (the port, or the port's buffer) takes the latch's place on its input
    # net, and the latch is left off the chain
    if {![regexp {\n    - (\S+) ([^\n;]*)\( scan_lockup_3 Q \)([^\n;]*)\+ USE SIGNAL} $text -> net before after]} {
      error "$fault: no net on scan_lockup_3 Q"
    }
    set loads [string trim "$before$after"]
    if {$loads eq ""} {
      error "$fault: scan_lockup_3 Q drives nothing"
    }
    edit "(\n    - [quote $net] )[quote $before]\\( scan_lockup_3 Q \\)[quote $after]" {\1( scan_lockup_3 Q ) }
    edit {\( scan_lockup_3 D \)} [string map {\\ \\\\ & \\&} $loads]
    if {[string match "*PIN scan_out*" $loads]} {
      regexp "\n    - (\\S+) \[^\n;\]*[quote $loads]" $text -> input_net
      edit {(\n    - scan_out\[3\] \+ NET )scan_out\[3\]} "\\1$input_net"
    }
  }
  top_missing_partition {
    edit {\n    - u_part7 teq_partition} "\n    - u_part9 teq_partition"
    edit {\( u_part7 } {( u_part9 } -all
  }
  top_orient { orient_component u_part3 N }
  top_columns {
    regexp {\n    - u_part2 teq_partition \+ FIXED \( (\d+) } $text -> column1
    regexp {\n    - u_part4 teq_partition \+ FIXED \( (\d+) } $text -> column2
    edit {(\n    - u_part2 teq_partition \+ FIXED \( )\d+} "\\1$column2"
    edit {(\n    - u_part3 teq_partition \+ FIXED \( )\d+} "\\1$column2"
    edit {(\n    - u_part4 teq_partition \+ FIXED \( )\d+} "\\1$column1"
    edit {(\n    - u_part5 teq_partition \+ FIXED \( )\d+} "\\1$column1"
  }
  top_channel {
    regexp {\n    - u_part6 teq_partition \+ FIXED \( (\d+) } $text -> x
    edit {(\n    - u_part[67] teq_partition \+ FIXED \( )\d+} "\\1[expr {$x + 5000}]" -all
  }
  top_channel_cell { place_component [first_cell INV] 160056 10800 }
  top_halo { place_component [first_cell INV] 50004 98550 }
  top_sample_pin { move_pin smp_data\[0\] 300000 102972 }
  top_decision_pin { move_pin dec_data\[0\] 42 102972 }
  top_clk { move_pin clk 300000 35 }
  top_pin_layer { pin_layer clk M8 }
  top_route_layer { route_net smp_data\[0\] M8 {( 1000 102972 ) ( 9000 102972 )} }
  top_partition_chain { edit {\( u_part3 scan_in\[2\] \) } {} }
  slvt { slvt_everywhere }
  default { error "unknown fault $fault" }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
