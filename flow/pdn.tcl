source [file dirname [info script]]/common.tcl
read_db $::env(FLOORPLAN_ODB)

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! shares VDD with the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 across the whole macro, and the core grid reaches none of them.
# Metal5 straps across each macro pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
  -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/3_pdn.$net.rpt
}
check_supply_pins

write_db $::env(PDN_ODB)
