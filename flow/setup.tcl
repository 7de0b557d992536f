# Libraries and corners

source flow/settings.tcl
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Read the run-time SRAM view at every corner
# The macro has a typical view only, so the SDC derates its cells by 10%.
set sram_lib $build_dir/lib/${sram_master}_TT_1p8V_25C.lib
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}

# Read physical views
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram_master.lef

# Keep the repair away from probe and low-power cells
proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Load a stage database with its constraints and wire model
proc load_stage {odb sdc} {
  read_db $odb
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  apply_dont_use
}
