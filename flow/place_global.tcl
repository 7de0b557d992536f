# Global placement

source flow/setup.tcl
load_stage $build_dir/floorplan.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place timing driven
# Routability is judged afterwards from global routing with the layer
# adjustments, so the placer does not inflate cells for it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
