# Stage reports after the clock tree

# Write paths, clocks and a summary of a stage with propagated clocks
proc report_stage {stage} {
  set report_dir $::build_dir/reports
  file mkdir $report_dir

  report_checks -path_delay max -group_path_count $::path_count -scenes $::report_corner \
    -fields {fanout slew cap} -digits 3 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count $::path_count -scenes $::hold_corner \
    -fields {fanout slew cap} -digits 3 > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt

  # Report the trees at both corners
  set clocks_file $report_dir/${stage}_clocks.rpt
  file delete $clocks_file
  foreach scene [list $::report_corner $::hold_corner] {
    tee -append -file $clocks_file -quiet [list report_clock_skew -setup -scenes $scene -digits 3]
    tee -append -file $clocks_file -quiet [list report_clock_latency -scenes $scene -digits 3]
  }

  # Summarize slack and insertion
  set lines [list "stage $stage"]
  lappend lines "setup_wns_ns [format %.3f [sta::worst_slack -max -scene $::report_corner]]"
  lappend lines "setup_tns_ns [format %.3f [sta::total_negative_slack -max -scene $::report_corner]]"
  lappend lines "hold_wns_ns [format %.3f [sta::worst_slack -min -scene $::hold_corner]]"
  lappend lines "hold_tns_ns [format %.3f [sta::total_negative_slack -min -scene $::hold_corner]]"
  foreach clock {clk aclk} {
    foreach scene [list $::report_corner $::hold_corner] {
      lappend lines "${clock}_mean_insertion_${scene}_ns [format %.3f [mean_clock_arrival $clock $scene]]"
    }
  }
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [join $lines "\n"]
  close $summary
  foreach line $lines {
    puts "report: $line"
  }
}
