Chip flow on a development core
===============================

Before ``brno_rrx_core`` existed, the chip flow ran from synthesis to placement on a development core kept in ``build/brno_rrx_dev`` (never committed). It held the clock and reset unit, the output port's divider, three lanes, four banks and three frame buffers, with a few registers between them, so its timing figures mean nothing. The run tested the scripts, and each stop below led to a change in them.

.. list-table::
   :header-rows: 1

   * - stage
     - tool's line
     - cause
     - fix
   * - floorplan
     - ``[ERROR PAD-0117] No instances matched sg13g2_IOPad*``
     - the platform's bond-pad command names instances by the master's name, ours are ``pad_*``
     - the generator writes ``place_bondpad ... pad_*``
   * - floorplan
     - ``[ERROR MPL-0041] Couldn't place u_core.lanes\[1\].lane. Found overlap with other macros``
     - the macro placer moved lane 0 by 0.44 um to put its pins on tracks
     - the north lanes stand 4 um apart
   * - grid
     - ``[ERROR PDN-0215] Unable to snap strap on TopMetal1 to grid, no routing grid defined for layer.``
     - tracks were made only on the signal layers
     - TopMetal1 and TopMetal2 tracks at the kit's pitches
   * - grid
     - ``[WARNING PDN-0178] Remaining channel (1287.8400, 438.2600) - (1297.4400, 650.3800) on Metal1``, then ``[ERROR PDN-0179] Unable to repair all channels.``
     - a 10 um column of rows between two frame buffers, which no strap crossed
     - rows are cut 10 um beside every macro, which closes the 20 um gaps
   * - placement
     - ``[ERROR EST-0104] inconsistent parasitics state``
     - parasitics were estimated before the tie cells were inserted
     - estimate after ``repair_tie_fanout``

The floorplan then printed ``DIE 2510 um, core 1809.60 x 1806.84 um at 350.40 351.54`` and ``WORST CONTEXT READ 1521 um from u_core.lanes\[0\].lane to u_core.banks\[3\].bank.macro``, the grid passed ``check_power_grid`` on both nets (``[INFO PSM-0040] All shapes on net VDD are connected.``), and placement ended with ``STAGE 4_place``. The pads were read back from the database: every edge holds its 20 pads at 93 or 94 um steps, 4 corners, 80 bond pads, and I/O fillers of 1,068 um in all, which closes every gap.

Constraints
-----------

``signoff run --early`` on that netlist, with a configuration kept in ``build`` for the purpose, passed ``constrained`` (19 of 19) and ``exceptions`` (3 of 3) in both modes. ``sdc`` failed on two kinds of item:

- ``derate/func: u_core.lanes[0].lane ...: derated 5%, with a typical view only``, because the lane's abstract is one Liberty file for every corner. It goes away with the lane's own views.
- ``input_delay``, ``output_delay`` and ``load`` on every port that the locked limits do not name (status, scan and, in shift, all ports): ``no [[timing.port]] gives input_ns``. The chip's sign-off configuration must give those ports their budgets, as the constraints state them.
