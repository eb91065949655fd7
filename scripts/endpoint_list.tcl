# Setup endpoints under a slack

# Write each setup endpoint whose worst slack is below ENDPOINT_SLACK_MAX,
# with that slack and its worst path's startpoint, to ENDPOINT_OUT
proc write_endpoint_list {file_name slack_max} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  set out [open $file_name w]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.4f\t%s\t%s" [get_property $path slack] $start $end]
  }
  close $out
  puts "endpoint list: [llength $paths] setup endpoints under $slack_max ns in $file_name"
}

# Load one level's layout, when run on its own
if {[info exists ::env(ENDPOINT_DB)]} {
  foreach lib $::env(ENDPOINT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ENDPOINT_DB)

  # Placed data is timed with ideal clocks and estimated wires
  if {$::env(ENDPOINT_SPEF) eq "placement"} {
    read_sdc $::env(ENDPOINT_SDC)
    source $::env(ENDPOINT_RC)
    estimate_parasitics -placement
  } else {
    set ::clock_tree_built 1
    read_sdc $::env(ENDPOINT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(ENDPOINT_SPEF)
  }
  report_worst_slack -max
  write_endpoint_list $::env(ENDPOINT_OUT) $::env(ENDPOINT_SLACK_MAX)
}
