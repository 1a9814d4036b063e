Chip placement on the lane's own views
======================================

``make chip-place`` once the lane flow had written ``rrx_lane.lef`` and its three Liberty views, which the chip then read in place of the abstract. The views come from a lane that is not signed off, and the wire parasitics are estimated from placement, so the figures are estimates.

The lane's views removed the abstract's failures on the lanes' scan ports, and left three endpoints failing at the slow corner::

   status[1] (output) 7.260 7.789 -0.529 (VIOLATED)
   u_core.lanes[2].lane/scan_en (rrx_lane) 4.207 4.436 -0.229 (VIOLATED)
   status[3] (output) 7.260 7.321 -0.061 (VIOLATED)

The status register drove its pad over about 2 mm of wire (1.58 ns from the flop into 0.34 pF, then 6.2 ns in the 16 mA pad). The north lanes touched the core's north edge, so no cell could sit in front of the five status pads, and the wire ran around lane 0. Two changes followed:

- The floorplan keeps a 30 um strip of rows along the north edge, above the north row.
- After global placement, every register that drives an output pad is moved to the core edge in front of its pad (``PORT REGISTER status_core\[1\]$_DFF_PN0_ to 738.0 2133.3``), and the legalizer finds it a site there.

::

   STAGE 4_place wns -0.044 tns -0.044 hold -0.711

.. list-table:: Before and after, slow corner, ideal clocks
   :header-rows: 1

   * - figure
     - lanes at the north edge
     - 30 um strip and port registers
   * - WNS (ns)
     - -0.529
     - -0.044
   * - TNS (ns)
     - -0.819
     - -0.044
   * - failing endpoints
     - 3
     - 1 (``scan_en`` into lane 2, against the lane's own 3.0 ns input budget)
   * - worst chip register endpoint (ns)
     - 
     - 0.281 (scan enable of a CRC register in lane 2's frame unit)
   * - worst functional data input (ns)
     - 
     - 0.912 (a frame buffer's read register, after the SRAM's access time)
   * - output port setup and hold, propagated clocks, slow corner (ns)
     - 
     - 3.33 and 6.80
   * - bank 3 read register to a lane read stage (ns)
     - 
     - 4.12 arrival, 3.68 slack

Hold (-0.71 ns) is left to the repair after the clock tree. The routability-driven placer reported ``Number of overflowed tiles: 39888 (33.32%)``. A trial global route on this placement (ten congestion iterations, in ``build``) ended with overflow::

   Total          1973185        272999           13.84%            14 / 10 / 7073
   [WARNING GRT-0115] Global routing finished with congestion.

Of the 6,000 congested tiles, 4,612 are vertical crossings of the bank column, where the SRAMs leave no vertical track, and 769 run through the east pads, where there is none either. The spine itself is within capacity (2 tiles). Nets between the two bank channels, and between the channels and the rest of the core, have no vertical path but the spine, and the router takes the shorter illegal one. With the lane's layer adjustments (a third of Metal2) an earlier placement overflowed by 11,635. A placement with the bank column moved 30 um west, leaving a corridor at the core's east edge, overflowed by 6,988, so the corridor was not kept. The detailed router was not run.
