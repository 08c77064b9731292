source [file dirname [info script]]/setup.tcl
read_physical
read_def $::env(EXTRACT_DEF)
read_spef $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set file [open $::env(ENDS_FILE) w]
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_ECO_MARGIN)] {
  set pin [$end pin]
  if {[get_property $pin is_port]} {
    continue
  }
  puts $file [format "%s %.1f" [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
}
puts $file "# end"
close $file
