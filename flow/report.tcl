# Placement reports

source flow/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
load_stage $build_dir/$stage.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# Report setup at the slow corner
report_checks -path_delay max -group_path_count $path_count -scenes $report_corner \
  -fields {fanout slew cap} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 200 -scenes $report_corner \
  -format end > $report_dir/${stage}_setup_ends.rpt

# Report hold at the fast corner
report_checks -path_delay min -group_path_count $path_count -scenes $hold_corner \
  -fields {fanout slew cap} -digits 3 > $report_dir/${stage}_hold.rpt

# Report slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt

# Report area
tee -file $report_dir/${stage}_area.rpt -quiet report_design_area
set cell_area 0.0
set fixed_area 0.0
set buffer_count 0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cell_count
  if {[string match *buf* [$master getName]]} {
    incr buffer_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Summarize the placement estimate
set summary [open $report_dir/${stage}_summary.txt w]
puts $summary "stage $stage"
puts $summary "cells $cell_count"
puts $summary "buffers $buffer_count"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max -scene $report_corner]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max -scene $report_corner]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min -scene $hold_corner]]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min -scene $hold_corner]]"

# Estimate congestion by global routing
set routing_log $report_dir/${stage}_congestion.log
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $routing_log -quiet [list global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $report_dir/${stage}_congestion.rpt]

# Time again with the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $path_count -scenes $report_corner \
  -fields {fanout slew cap} -digits 3 > $report_dir/${stage}_setup_routed.rpt
puts $summary "routed_setup_wns_ns [format %.3f [sta::worst_slack -max -scene $report_corner]]"
puts $summary "routed_setup_tns_ns [format %.3f [sta::total_negative_slack -max -scene $report_corner]]"
puts $summary "routed_hold_wns_ns [format %.3f [sta::worst_slack -min -scene $hold_corner]]"
close $summary
