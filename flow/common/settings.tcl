# KIT
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Liberty corner suffixes, cells and SRAMs (the SRAMs' fast view is characterized at -55 C)
set cell_corner(slow)    slow_1p08V_125C
set cell_corner(typical) typ_1p20V_25C
set cell_corner(fast)    fast_1p32V_m40C
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast)    fast_1p32V_m55C

proc cell_lib {corner} {
    return $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($corner).lib
}

proc sram_lib {macro corner} {
    return $::kit_root/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
}

proc sram_lef {macro} {
    return $::kit_root/sg13g2_sram/lef/$macro.lef
}

proc sram_gds {macro} {
    return $::kit_root/sg13g2_sram/gds/$macro.gds
}

# CELLS
# Pads, latches, clock gates and bus holders are never inferred or inserted by a tool, and
# scan flops come only from scan_replace. sg13g2_dfrbp_2 is left out as in the platform.
# The delay cells (sg13g2_dlygate*) stay free for hold repair.
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set site CoreSite
set row_height 3.78

# SUPPLIES
set power_net VDD
set ground_net VSS

# LANE CLOCK EDGE
# Slew at the lanes' clk pins, in ns, the worst of the three lanes at each corner (lane 1),
# measured on the chip's global-route database with placement parasitics (brno_rrx_place_14).
# The lane's timing views are characterised with it, and the chip's check clock-tree holds the
# finished chip to it.
set lane_clock_slew {slow 0.518 typical 0.401 fast 0.331}

# ROUTING
# Signals stay on Metal1 to Metal5, and the global router works from Metal2 up because
# Metal1 holds the cell pins and the rails.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set global_route_layers Metal2-Metal5
set clock_route_layers Metal3-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set pin_layer_vertical Metal2

# Per-um wire RC of the platform's correlation (kohm and pF per um)
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# TIMING REPAIR
set setup_margin 0.0
set hold_margin 0.03
set max_utilization 80
