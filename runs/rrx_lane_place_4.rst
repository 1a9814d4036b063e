Lane placement on the rewritten front end
=========================================

The front end's loop filters were rewritten after the runs of the earlier records. This run placed a frozen copy of the lane RTL as it stood then (9,398 cells, 1,938 flops and 71 clock gates at synthesis) with the scripts of the previous record, unchanged, in ``build/rrx_lane_dev/latest``::

   PINS 182 from x 524.16 to 784.80 um
   SCAN chain 0: 969 flops, context_port.start_values_reg to context_port.decoder_read_data\[53\]_reg
   SCAN chain 1: 969 flops, viterbi.metrics.words\[31\].value\[6\]_reg to viterbi.decisions.read_data\[63\]_reg
   STAGE 4_place_design wns -0.433 tns -5.525 hold -0.653
   REPAIR removing 0 chained buffers
   STAGE 4_place wns -0.004 tns -0.032 hold -0.652

.. list-table::
   :header-rows: 1

   * - figure
     - earlier RTL (place_3)
     - rewritten front end
   * - cells at synthesis
     - 9,695
     - 9,398
   * - placed cells
     - 10,941
     - 10,510
   * - WNS placed (ns)
     - -0.115
     - -0.004
   * - TNS placed (ns)
     - -0.538
     - -0.032
   * - utilization
     - 64.7%
     - 64.8%
   * - chains
     - 927 and 927
     - 969 and 969

The loop filters no longer appear among the worst paths. What is left within 0.2 ns of failing:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - slack (ns)
   * - port ``scan_en``
     - ``SCE`` of the clock gates ``viterbi.metrics.words[*].gate.gate``
     - 20
     - -0.004 to 0.0
   * - port ``ctx_slot[1]``
     - ``context_port.decoder_read_data[*]_reg``
     - 18
     - 0.04 and up
   * - ``costas.integrator[*]_reg``
     - ``costas.integrator[*]_reg``
     - 18
     - 0.18 and up

The ``scan_en`` paths are the gating checks of the clock gates, reached 3.0 ns after the clock by the port budget and then through the 2,009-load buffer tree of ``scan_en``. They are timed in func only because ``scan_en`` is left free there. ``ctx_slot[1]`` passes 19 cells (4.9 ns, six of them repair buffers) in the context port before ``decoder_read_data``, within the 5.26 ns that the lane keeps of the port's cycle, so the chip side must not take more than its 3.0 ns. ``scripts/check_floorplan.tcl`` passed on this database (utilization 0.648). The same RTL went on through the clock tree and routing in ``rrx_lane_route_2``.
