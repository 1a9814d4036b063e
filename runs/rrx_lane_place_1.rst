Lane placement: repair chains and legalization
==============================================

These were the first runs of ``make lane-place`` on the lane RTL, while its front end was still being written. The RTL changed between the two runs (11,913 cells at the first synthesis, 10,635 at the second), so the figures compare the scripts only where the same path family fails in both. Both runs used the floorplan of the lane floorplan note, at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and 250 ps of setup uncertainty.

First run
---------

Timing repair ended near zero before legalization, and the placed lane lost more than a nanosecond afterwards::

   STAGE 4_place_design wns -0.708 tns -26.400 hold -0.657
       final | ... |   -0.029 | ... | costas.integrator\[20\]_reg/D
   max displacement          149.2 u
   delta HPWL                   17 %
   STAGE 4_place wns -1.122 tns -39.339 hold -0.662

Two causes showed in the worst path (``costas.stage[0]_reg`` to ``costas.integrator[20]_reg``) and in the detailed placer's summary:

- ``repair_timing`` had strung 26 single-load buffers (``rebuffer6229`` to ``rebuffer6257``, ``sg13g2_buf_1``) in series on the path itself, 3.2 ns of delay that it then could not remove.
- ``set_placement_padding -left 1 -right 1`` ahead of ``detailed_placement`` widened every cell by two sites that global placement had not reserved, so the placer moved cells by up to 149 um and the wire length grew by 17%.

Fix
---

- ``remove_buffer_chains`` (in ``flow/common/openroad.tcl``) removes every run of three or more repair buffers in series after the first repair, and a second repair with ``-skip_buffering`` follows.
- The padding before detailed placement is gone. Global placement keeps its own padding.

Second run
----------

::

   STAGE 4_place_design wns -0.456 tns -20.741 hold -0.669
   REPAIR removing 7 chained buffers
   max displacement           54.9 u
   delta HPWL                    8 %
   STAGE 4_place wns -0.416 tns -16.815 hold -0.659

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - WNS after repair, before legalization (ns)
     - -0.029
     - -0.270
   * - WNS placed (ns)
     - -1.122
     - -0.416
   * - TNS placed (ns)
     - -39.339
     - -16.815
   * - legalization, largest move (um)
     - 149.2
     - 54.9
   * - wire length growth in legalization
     - 17%
     - 8%
   * - utilization (cells and SRAM over the core)
     - 73%
     - 68%

The worst paths of the second run still ran from ``costas.stage[0]_reg`` to ``costas.integrator[*]_reg``, through the gain shifter, a 29-bit add mapped as a ripple carry (24 alternating ``a21oi``/``o21ai`` stages, 4.5 ns) and the saturation. Its RTL was rewritten before the next run. Not checked in either run: the clock tree, routing and the shift mode.
