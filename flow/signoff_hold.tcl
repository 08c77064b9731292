# Sign-off times one corner and one mode a session. The port delays count
# from the register nearest the mean clock arrival, and with both corners
# loaded the helper weighs them together and may pick another register than
# sign-off does at either (3.6 ps of input hold at FF in R9's first build).
# Hold ends below the margin are therefore found again in OpenROAD, one
# session for each corner and mode, on the extracted DEF and SPEF, with the
# partitions' own views.
proc signoff_hold_ends {corners margin} {
  set folder [file join $::env(REPORTS) extraction]
  set runs {}
  set jobs ""
  foreach corner $corners {
    foreach mode {func shift} {
      set name ${corner}_$mode
      lappend runs $name
      file delete $folder/hold_$name.txt
      append jobs "env -u CORNERS -u PARTITION_BUDGET_VIEWS -u LAYOUT_HOOKS THREADS=2 CORNER=$corner\
        SIGNOFF_MODE=$mode HOLD_ECO_MARGIN=$margin ENDS_FILE=$folder/hold_$name.txt\
        openroad -no_splash -threads 2 -exit $::flow_dir/hold_ends.tcl > $folder/hold_$name.log 2>&1 &\n"
    }
  }
  exec bash -c "$jobs wait"
  set ends {}
  foreach name $runs {
    if {![file exists $folder/hold_$name.txt]} {
      error "hold ends: no list from the session for $name, see $folder/hold_$name.log"
    }
    set file [open $folder/hold_$name.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "# end"} {
      error "hold ends: the session for $name did not finish, see $folder/hold_$name.log"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign $line pin slack
      if {![dict exists $ends $pin]} {
        dict set ends $pin "$name $slack"
      }
    }
  }
  return $ends
}
