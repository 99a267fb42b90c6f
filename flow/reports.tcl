# Stage reports: timing at both corners, the stall and broadcast paths, area and utilization

proc report_stage {stage} {
  global flow_dir stall_pattern broadcast_pattern
  set dir $flow_dir/$stage
  file mkdir $dir

  # Timing summary
  set summary [open $dir/timing_summary.txt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $summary [format "%-5s %-4s wns %10.1f ps  tns %12.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
  close $summary

  # Worst paths
  report_checks -path_delay max -scene slow -group_path_count 20 -fields {fanout capacitance slew} > $dir/setup_slow.txt
  report_checks -path_delay min -scene fast -group_path_count 20 > $dir/hold_fast.txt
  report_checks -path_delay min -scene slow -group_path_count 5 > $dir/hold_slow.txt
  report_checks -path_delay max -scene slow -group_path_count 400 -format end > $dir/setup_ends.txt

  # Stall and broadcast
  # Every copy of the stall register and of the issue's broadcast register is reported, at its
  # worst path out of the register.
  foreach {name pattern} [list stall $stall_pattern broadcast $broadcast_pattern] {
    set registers [get_cells -quiet $pattern -filter "is_sequential == 1"]
    set file [open $dir/$name.txt w]
    puts $file "registers matching $pattern: [llength $registers]"
    close $file
    if {[llength $registers]} {
      report_checks -path_delay max -scene slow -from $registers -group_path_count 5 \
        -fields {fanout capacitance slew} >> $dir/$name.txt
    }
  }

  report_design_area > $dir/area.txt
  report_cell_usage >> $dir/area.txt
  check_setup -verbose > $dir/check_setup.txt
  report_check_types -violators -scenes slow > $dir/limits_slow.txt
}

# Overflow from the router's congestion report: edges over capacity and tracks missing
proc report_overflow {report summary} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr tracks [expr {$usage - $capacity}]
      }
    }
    close $file
  }
  set file [open $summary w]
  puts $file "overflow edges $edges tracks $tracks"
  close $file
  return $tracks
}
