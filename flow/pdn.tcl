# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The met5 straps are the block's supply pins, where the chip's straps land.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width \
  -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings
# The macro's vccd1 and vssd1 run upright on met4 at its east and west ends.
# The core's met5 straps cross them, and met4 straps of the core end at the halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check the grid is in one piece
# Cells are not legalized yet, so only the grid itself is checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
