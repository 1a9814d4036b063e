Chip: detailed routing
======================

The route stage of commit 8d0fc4b on the clock tree of brno_rrx_route_3, run by hand in a build folder of its own (``openroad -threads 8``), in parallel with the stopped antenna repair of brno_rrx_route_4. The stage is the same as there up to the repair at global route, and gives the same figures (34 of overflow, -1.163 ns after setup repair with both corners loaded, 4 hold buffers). It then starts the detailed router without antenna repair.

The detailed router's violations by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - finished at
   * - 0
     - 19,773
     - 16:15
   * - 1
     - 9,952
     - 16:25
   * - 2
     - 9,768
     - 16:35
   * - 3
     - 3,529
     - 16:48
   * - 4
     - 2,684
     - 17:03
   * - 5
     - 2,307
     - 17:12
   * - 6
     - 1,897
     - 17:20
   * - 7
     - 1,748
     - 17:30
   * - 8
     - 1,505
     - 17:45

Each iteration took 8 to 15 minutes on 8 threads, and after the third the count fell by a fifth to a seventh an iteration, so at this pace the router would need many more hours.

What is not done
----------------

The run was in its 9th iteration, which had taken over 30 minutes, when this record was written, and the router allows 64. No routed database exists yet, so the chip has no extraction, no GDS from a route, no timing from routed parasitics and no sign-off run. The violations were not yet broken down by place or rule (the router writes its report at the end). The global route left its overflow at the foot of channel A's mouth and at the east end of channel B, and those are the first places to look.
