# Parasitics of the routed database by corner

source flow/setup.tcl
source flow/parasitics.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "droute"}]
read_db $build_dir/$stage.odb
extract_corners $build_dir/$stage
