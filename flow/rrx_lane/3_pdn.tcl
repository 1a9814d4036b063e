source flow/common/openroad.tcl
level_setup rrx_lane RM_IHPSG13_1P_256x64_c2_bm_bist
load_stage 2_floorplan constraints/rrx_lane_func.sdc

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Metal1 rails joined straight to TopMetal1 straps, which are the lane's supply pins.
# The chip crosses them with its TopMetal2 straps. Pitch and width are derived in the
# floorplan section of the plan.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 100.0 -spacing 47.8 -offset 25.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps across the SRAM's upright Metal4 pins, 20 um apart per net, so that
# every VDD! pin (lower 38.8 um) and every VDDARRAY! pin (upper 73.3 um) is crossed by
# at least one VDD strap. The TopMetal1 straps above pick them up.
set sram [lindex [macro_instances] 0]
define_pdn_grid -name sram -macro -instances [$sram getName] -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net
save_stage 3_pdn
