# Clock spread report

# Write the register latency spread of each clock and the SRAM clock pin
# latencies at both report corners
proc report_clock_spread {stage} {
  set lines {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach scene [list $::report_corner $::hold_corner] {
      set values {}
      dict for {pin corners} $pins {
        lappend values [dict get $corners $scene]
      }
      lappend lines "${clock}_latency_min_${scene}_ns [format %.3f [expr {[tcl::mathfunc::min {*}$values] * 1e9}]]"
      lappend lines "${clock}_latency_max_${scene}_ns [format %.3f [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]"
      lappend lines "${clock}_latency_mean_${scene}_ns [format %.3f [mean_clock_arrival $clock $scene]]"
    }
  }

  # Read the SRAM clock pins from the same arrivals as the registers
  # Each pin is listed with the earliest register of the module that owns
  # its macro (a bank pipeline or the shape port).
  lassign [::clock_arrival::measure clk] name clk_pins means
  foreach pin [get_pins *u_macro/clk*] {
    set pin_name [get_full_name $pin]
    set owner [string range $pin_name 0 [string first .u_sram $pin_name]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach scene [list $::report_corner $::hold_corner] {
      set latency [dict get $arrivals clk $scene]
      set earliest ""
      dict for {register corners} $clk_pins {
        if {[string first $owner [get_full_name $register]] != 0} continue
        set value [dict get $corners $scene]
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
      }
      if {$earliest eq ""} {
        error "report: no register of $owner for $pin_name"
      }
      lappend lines "sram_clock_${scene}_ns $pin_name [format %.3f [expr {$latency * 1e9}]]"
      lappend lines "sram_owner_${scene}_ns $pin_name [format %.3f [expr {$earliest * 1e9}]]"
    }
  }

  set report [open $::build_dir/reports/${stage}_clock_spread.txt w]
  puts $report [join $lines "\n"]
  close $report
  puts "report: clock spread in $::build_dir/reports/${stage}_clock_spread.txt"
}
