Lane placement: resizing after legalization
===========================================

This run placed the same frozen RTL as the ABC record (9,695 cells, 1,854 flops), with one change in ``flow/rrx_lane/4_place.tcl``. In the earlier runs repair reached zero slack, and legalization then gave back about 0.2 ns::

       final | ... |    0.001 | ... | gardner.interval_next\[6\]_reg/D
   max displacement           52.5 u
   delta HPWL                    7 %
   STAGE 4_place wns -0.196 tns -5.142 hold -0.691

The legalizer moves the buffers that repair dropped on top of other cells, and the critical nets grow with them. Now a pass of ``repair_timing -skip_buffering`` (resizing and pin swaps only) follows legalization, and a second legalization places the resized cells::

       final |       1 |      23 |       37 | ... |   -0.115 | ... | gardner.interval_next\[6\]_reg/D
   max displacement            5.7 u
   delta HPWL                    0 %
   STAGE 4_place wns -0.115 tns -0.538 hold -0.691

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS placed (ns)
     - -0.196
     - -0.115
   * - TNS placed (ns)
     - -5.142
     - -0.538
   * - failing endpoints
     - 56
     - 9
   * - largest move of the last legalization (um)
     - 52.5
     - 5.7
   * - utilization
     - 64.7%
     - 64.7%

All nine failing endpoints are ``gardner.interval_next[*]_reg``, from ``gardner.post[1]_reg`` (the Gardner loop filter of the ABC record). Hold (-0.691 ns, the traceback SRAM's inputs at the fast corner) is repaired after the tree.

``scripts/check_floorplan.tcl`` passed on this database: utilization 0.647 (213,925 um2 of cells and 93,181 um2 of SRAM over 474,647 um2), no cell in the SRAM's keep-out, all 182 signal ports on the east half of the south edge on Metal2, TopMetal1 supply pins only, the SRAM in R0, and two chains of 927 flops from ``scan_in`` to ``scan_out`` with every scan enable on ``scan_en``. Run on a copy with the SRAM in MX, ``bit_end`` moved to the west edge and one flop's scan input cut, it failed with 8 misses (orientation, placement status, north edge, keep-out, pin side, chain 0's end, coverage and chain lengths) and exit code 1.

``signoff run --early`` on this database, with a configuration in ``build`` that adds the lane's port entry of the lane floorplan note, passed ``sdc`` (20 of 20), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3) in both modes. Without the port entry ``sdc`` fails on every port (``no [[timing.port]] gives input_ns``), so the lane's own sign-off configuration needs it.
