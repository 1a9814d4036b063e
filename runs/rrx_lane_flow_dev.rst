Lane flow on a development top
==============================

Before ``rtl/lane/rrx_lane.v`` existed, the lane flow ran on a development top kept in ``build/rrx_lane_dev`` (never committed). It had the contract's ports, the traceback SRAM wrapper, 32 clock-gated context words and a small multiplier pipeline, so its timing figures mean nothing. Each stop below led to a change in the scripts, and the real RTL then ran through the same stages.

.. list-table::
   :header-rows: 1

   * - stage
     - tool's line
     - cause
     - fix
   * - synthesis
     - ``invalid command name "read_liberty"``, then ``wrong # args: should be "rename oldName newName"``
     - Yosys commands are not Tcl commands until imported, and Tcl's own ``rename`` hides Yosys's
     - ``yosys -import`` at the top, and ``yosys rename -wire`` for the register names
   * - floorplan
     - ``Error: no network has been linked.``
     - ``set_dont_use`` ran before ``link_design``
     - ``set_level_dont_use`` runs after linking and after each ``read_db``
   * - placement
     - ``traceback.macro/A_BIST_DIN[63]  0.38  2.25  -1.87 (VIOLATED)``
     - ``hilomap -singleton`` gave one tie cell for every constant, over 300 loads
     - one tie cell for each constant input
   * - placement
     - ``repair_tie_fanout`` printed nothing
     - it was given ``L_LO`` in place of ``sg13g2_tielo/L_LO``
     - the cell and port from the settings
   * - clock tree
     - ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.``
     - the tree builder's dummy loads have no master here
     - ``-dont_use_dummy_load``
   * - routing
     - ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.``
     - this OpenROAD takes the router's layers from ``set_routing_layers``
     - ``detailed_route`` without layer options

The floorplan then printed ``[INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 794.880 616.140 ) um`` and ``PINS 182 from x 524.16 to 784.80 um``, the grid passed ``[INFO PSM-0040] All shapes on net VDD are connected.`` on both nets, and the stitcher printed two chains of 1,146 flops. Pin placement, keep-out, the SRAM's Metal5 straps (408 Via4 arrays on VDD, 340 on VSS) and the TopMetal1 pins were read back from the database and matched the lane floorplan note.
