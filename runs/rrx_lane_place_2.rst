Lane placement: ABC delay target
================================

The third placement ran on a frozen copy of the lane RTL (``LANE_RTL_DIR`` pointing at a copy in ``build``, 9,695 cells and 1,854 flops at synthesis), after the fixes of the previous record. Synthesis now asked ABC for 6 ns of logic (``abc -D 6000``) in place of the 8.51 ns period, because ABC sees neither wires nor the scan mux. To tell that change from the RTL's own, the same RTL was placed a second time with ``-D 8510``.

::

   -D 6000:  9695 cells, 269481.9 um2
             STAGE 4_place_design wns -0.504 tns -6.890 hold -0.692
             STAGE 4_place wns -0.196 tns -5.142 hold -0.691
   -D 8510:  9695 cells, 269324.0 um2
             STAGE 4_place_design wns -0.431 tns -9.834 hold -0.689
             STAGE 4_place wns -0.123 tns -1.031 hold -0.675

.. list-table::
   :header-rows: 1

   * - figure
     - ``-D 8510``
     - ``-D 6000``
   * - cells at synthesis
     - 9,695
     - 9,695
   * - WNS placed (ns)
     - -0.123
     - -0.196
   * - TNS placed (ns)
     - -1.031
     - -5.142
   * - utilization
     - 64.7%
     - 64.7%

The two netlists differ by 158 um2, and the 73 ps between the placed results is within what placement alone moves. ABC still maps the long adders as ripple carries, because the adder alone meets either target in its own delay model. The gain of 0.22 ns over the second run came from the RTL, not from the target. We keep ``-D 6000`` since it states the logic budget of a stage, and note that it changes nothing measurable here.

Long paths
----------

Every endpoint within 0.3 ns of failing in the ``-D 6000`` run belongs to one of these groups (start and end registers of ``rrx_lane``). The flow does not change the RTL, so they stand here for its next revision.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst slack (ns)
   * - ``gardner.post[1]_reg``
     - ``gardner.interval_next[*]_reg``
     - 13
     - -0.196
   * - ``costas.stage[0]_reg``
     - ``costas.integrator[*]_reg``
     - 23
     - -0.16
   * - ``costas.stage[0]_reg``
     - ``nco.pending_offset[*]_reg``
     - 23
     - -0.10
   * - port ``ctx_slot[1]``
     - ``context.decoder_read_data[*]_reg``
     - 28
     - within 0.3
   * - port ``smp_valid``
     - ``nco.carry[*]_reg``, ``nco.phase_low[*]_reg``
     - 4
     - within 0.3
   * - port ``scan_en``
     - clock gates ``viterbi.metrics.words[*].gate.gate`` (gating check)
     - 20
     - within 0.3

The three register groups are the two loop filters, which share one shape: a mux on the stage register selects the gain, a barrel shifter scales the error, one adder (29 bits in the Costas loop, 21 bits in the Gardner loop) adds it, and a saturation compare and a mux end the cycle. ``nco.pending_offset`` takes the Costas filter's saturated sum, so it shares that path. The port paths start 3.0 ns late by their budget.
