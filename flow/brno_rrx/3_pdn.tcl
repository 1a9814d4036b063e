source flow/brno_rrx/chip.tcl
load_stage 2_floorplan $chip_sdc

# SUPPLY NETS
# Cells, SRAMs and lanes join VDD and VSS. The pads' own ring nets were joined with the pads.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# A TopMetal1 and TopMetal2 mesh over Metal1 rails, inside a core ring that takes the
# supply from the pad ring on the west, north and east edges. Widths and pitch are derived
# in the chip floorplan note. The ring's TopMetal2 segments (north and south) run the whole
# core side, so their two nets stand 5 um apart, the kit's TopMetal2 space beside a line wider
# than 5 um over a run of more than 50 um (TM2.bR), and are 8.5 um wide, so that the ring keeps
# its outer edge and its straps to the pads. TopMetal1 has no such rule.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 8.5} -spacings {2.0 5.0} \
    -core_offsets {4.5 4.5} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps across the SRAMs' upright Metal4 pins, 20 um apart per net as in the lane,
# picked up by the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells [list $context_sram $frame_sram] -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANE GRID
# The lane's grid ends at its TopMetal1 straps. The core grid's TopMetal2 straps cross them.
define_pdn_grid -name lane -macro -cells rrx_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net
save_stage 3_pdn
