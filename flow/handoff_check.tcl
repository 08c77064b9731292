source [file dirname [info script]]/setup.tcl
set level $::env(LEVEL)
set view $::env(VIEW)
set label "$level $view [file tail $::env(FILE)]"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

foreach input [list $::env(FILE) {*}$::env(INPUTS)] {
  if {![file readable $input]} {
    fail "no file $input"
  }
}

# the level's netlist over the kit's LEFs and, at the top, the partition's
proc read_level {netlist} {
  read_physical
  read_verilog $netlist
  link_design $::level
}

# pin names of a LEF master without its supplies
proc lef_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  lsort $names
}

switch $view {
  lef {
    # the partition's abstract under the top's routed DEF, against the
    # partition's typical Liberty view
    puts "view begin"
    read_physical
    set master [[ord::get_db] findMaster teq_partition]
    if {$master eq "NULL"} {
      fail "no teq_partition macro"
    }
    read_liberty $::env(LIBERTY)
    set liberty_pins [lsort [lmap pin [get_lib_pins */teq_partition/*] { get_name $pin }]]
    set pins [lef_pins $master]
    if {$pins ne $liberty_pins} {
      set missing {}
      foreach name $liberty_pins {
        if {$name ni $pins} {
          lappend missing $name
        }
      }
      set extra {}
      foreach name $pins {
        if {$name ni $liberty_pins} {
          lappend extra $name
        }
      }
      fail "pins differ from the Liberty view: missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
    }

    # every signal pin has a shape on the spine edge, the master's top edge
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
      if {![llength $boxes]} {
        fail "pin [$mterm getName] has no shape"
      }
      foreach box $boxes {
        if {[$box yMax] != $height} {
          fail "pin [$mterm getName] is not on the top edge"
        }
      }
    }
    if {![llength [$master getObstructions]]} {
      fail "no obstructions"
    }

    read_def $::env(DEF)
    puts "view end"
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      incr copies
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
      }
    }
    if {$copies != 8} {
      fail "$copies partition instances in the DEF, not 8"
    }
    puts "pass $label: [llength $pins] pins, 8 instances connected"
  }

  liberty {
    puts "view begin"
    read_liberty $::env(FILE)
    puts "view end"
    set cells [get_lib_cells -quiet */teq_partition]
    if {[llength $cells] != 1} {
      fail "no teq_partition cell"
    }
    read_physical
    set pins [lef_pins [[ord::get_db] findMaster teq_partition]]
    set liberty_pins [lsort [lmap pin [get_lib_pins */teq_partition/*] { get_name $pin }]]
    if {$pins ne $liberty_pins} {
      fail "pins differ from the LEF: [llength $liberty_pins] against [llength $pins]"
    }
    puts "pass $label: [llength $pins] pins"
  }

  spef {
    puts "view begin"
    read_level $::env(NETLIST)
    read_spef $::env(FILE)
    puts "view end"

    # A driver without a net or without a load needs no parasitics: unread
    # inputs and the unused sum and carry outputs of adders. Every other
    # one must have them in full.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set missing {}
    set part 0
    foreach line [split $report \n] {
      if {[regexp {Found (\d+) partially unannotated} $line -> part]} {
        continue
      }
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set object [get_pins -quiet $name]
      if {![llength $object]} {
        set object [get_ports -quiet $name]
      }
      if {![llength $object]} {
        fail "unannotated driver $name is not in the netlist"
      }
      set net [get_nets -quiet -of_objects $object]
      if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend missing $name
      }
    }
    if {[llength $missing] || $part} {
      fail "[llength $missing] drivers with loads have no parasitics ([lrange $missing 0 4]), $part in part"
    }
    puts "pass $label: every driver with a load annotated"
  }

  sdc {
    # plain SDC only, with every port's delays given as numbers
    set in [open $::env(FILE)]
    set text [read $in]
    close $in
    set commands [regsub -all -line {^\s*#.*$} $text ""]
    regsub -all {\{[^\}]*\}} $commands {{}} commands
    set patterns {
      {(^|\n)\s*source\s} "a source command"
      {\$|::|env\(} "a variable"
      {(^|\n)\s*proc\s} "a proc"
      {\[expr\s} "an expression"
      {_arrival\s} "a call of the sign-off helper"
    }
    if {![info exists ::env(REFERENCE)]} {
      lappend patterns {-reference_pin} "a reference pin"
    }
    foreach {pattern what} $patterns {
      if {[regexp -- $pattern $commands]} {
        fail "holds $what"
      }
    }
    puts "view begin"
    read_level $::env(NETLIST)
    read_spef $::env(SPEF)
    read_sdc $::env(FILE)
    puts "view end"

    # A port bound by set_max_delay alone (the asynchronous reset) has no
    # delays to give.
    set given {}
    regsub -all {\\\n\s*} $text " " joined
    foreach line [split $joined \n] {
      if {[regexp {^set_(input|output)_delay \S+ .*-(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction side port]} {
        dict set given $direction $port $side 1
      }
      if {[regexp {^set_max_delay .*-(from|to) \[get_ports \{([^\}]+)\}\]} $line -> end port]} {
        set direction [expr {$end eq "from" ? "input" : "output"}]
        dict set given $direction $port min 1
        dict set given $direction $port max 1
      }
    }
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
      foreach port $ports {
        set name [get_full_name $port]
        foreach side {min max} {
          if {![dict exists $given $direction $name $side]} {
            fail "$direction $name has no -$side delay"
          }
        }
      }
    }

    # Port slack beside that of the level's own constraints, as the session
    # that wrote the file timed them with sign-off's timer. Each port and
    # the worst of all inputs and of all outputs must agree within 1 ps, and
    # a port timed on one side only differs.
    set own {}
    set in [open $::env(FIGURES)]
    foreach line [split [read $in] \n] {
      switch -- [lindex $line 0] {
        worst {
          dict set own worst [lindex $line 1] [lindex $line 2]
        }
        port {
          dict set own port [lindex $line 1] [lindex $line 2] [lindex $line 3]
        }
      }
    }
    close $in

    source [file dirname [info script]]/port_slack.tcl
    set differ {}
    set compared 0
    dict for {name ports} [port_slack] {
      set worst ""
      set listed [expr {[dict exists $own port $name] ? [dict get $own port $name] : {}}]
      foreach port [lsort -unique [concat [dict keys $ports] [dict keys $listed]]] {
        set plain [expr {[dict exists $ports $port] ? [format %.2f [dict get $ports $port]] : "none"}]
        set before [expr {[dict exists $listed $port] ? [dict get $listed $port] : "none"}]
        if {$plain eq "none" || $before eq "none" || abs($plain - $before) > 1.0} {
          lappend differ "$name $port $plain against $before"
        }
        incr compared
        if {$plain ne "none" && ($worst eq "" || $plain < $worst)} {
          set worst $plain
        }
      }
      if {$worst eq "" || ![dict exists $own worst $name] || ![string is double -strict [dict get $own worst $name]]} {
        fail "no $name slack to compare"
      }
      set before [dict get $own worst $name]
      puts "slack [file tail $::env(FILE)] $name $worst ps, own constraints $before ps"
      if {abs($worst - $before) > 1.0} {
        lappend differ "worst $name $worst against $before"
      }
    }
    if {[llength $differ]} {
      fail "[llength $differ] port slacks differ from the level's own constraints by more than 1 ps: [join [lrange $differ 0 4] {, }]"
    }
    puts "pass $label: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs constrained,\
      $compared port slacks within 1 ps of the level's own constraints"
  }

  default {
    fail "unknown view"
  }
}
