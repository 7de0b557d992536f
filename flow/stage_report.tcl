# Stage reports after the clock tree

# Pick the ports of one direction among patterns
proc ports_in_direction {patterns direction} {
  set ports {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  return $ports
}

# Write the worst setup and hold path of each group and return summary lines
# Register paths start at register and SRAM clock pins and end at register,
# SRAM and clock gate inputs.
proc report_path_groups {file_name} {
  set register_ends [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $::clock_gate_pattern"] -filter "lib_pin_name == GATE"]]
  set groups [list \
    reg2reg [list [list -from [all_registers -clock_pins] -to $register_ends]] \
    sample [list [list -from [get_ports {smp_valid smp_slot[*] smp_data[*]}]]] \
    result [list [list -from [get_ports res_ready]] [list -to [get_ports {res_valid res_data[*]}]]] \
    axi [list [list -from [ports_in_direction s_axi_* input]] [list -to [ports_in_direction {s_axi_* irq} output]]] \
    scan [list [list -from [get_ports {scan_in[*] scan_en test_mode}]] [list -to [get_ports scan_out[*]]]]]
  set lines {}
  set report [open $file_name w]
  foreach {check delay scene} [list setup max $::report_corner hold min $::hold_corner] {
    foreach {group selections} $groups {
      set worst ""
      foreach selection $selections {
        # Skip an empty object list, which find_timing_paths takes as no restriction
        if {[lsearch -exact [lmap {option objects} $selection {llength $objects}] 0] >= 0} continue
        foreach path_end [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1] {
          # Read the path end at once, since the next search frees it
          set slack [get_property $path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ends "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
          }
        }
      }
      set name ${check}_wns_${group}_ns
      if {$worst eq ""} {
        lappend lines "$name none"
        puts $report "$name none, no constrained path at $scene"
      } else {
        lappend lines "$name [format %.3f $worst]"
        puts $report "$name [format %.3f $worst] at $scene, $ends"
      }
    }
  }
  close $report
  return $lines
}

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
  lappend lines {*}[report_path_groups $report_dir/${stage}_path_groups.rpt]
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [join $lines "\n"]
  close $summary
  foreach line $lines {
    puts "report: $line"
  }
}
