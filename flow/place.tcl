# Repair and detailed placement

source flow/setup.tcl
load_stage $build_dir/place_global.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports and repair_design skip nets held constant by case analysis, yet
# scan_en and test_mode fan out across the die. Both are freed while the ports
# are buffered and the nets repaired, and held again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Check every cell reaches the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/place.odb
write_def $build_dir/place.def
