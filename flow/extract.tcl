# Parasitics of the routed database by corner

source flow/setup.tcl
source flow/parasitics.tcl
read_db $build_dir/droute.odb
extract_corners $build_dir/droute
