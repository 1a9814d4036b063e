First chip floorplan, grid and placement
========================================

``make chip-place`` on the first synthesis (with the stand-ins of that record) and on the abstract of the planned lane in ``build/brno_rrx``, because the lane flow had written no LEF yet. Every timing figure here rests on that abstract and on the stand-ins, and is an estimate.

Floorplan and grid
------------------

::

   DIE 2516 um, core 1814.88 x 1814.40 um at 350.40 351.54
   pads: pitch 93.80 um
   WORST CONTEXT READ 1524 um from u_core.lanes\[0\].lane to u_core.context_store.banks\[3\].bank.macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Every macro landed where the floorplan note puts it. The chip-wide utilization is 1,712,541 / 3,292,918 um2 = 52.0%.

Placement
---------

::

   [INFO RSZ-0038] Inserted 1256 buffers in 265 nets.
   STAGE 4_place_design wns -2.673 tns -15.807 hold -0.797
   STAGE 4_place wns -2.673 tns -15.861 hold -0.795

At the slow corner only nine endpoints fail setup, all on lane inputs: ``scan_in`` of each lane (two each) and ``scan_en`` (one each). The abstract holds every lane input to a 5.26 ns setup budget, so a lane's ``scan_out`` straight into the next lane's ``scan_in`` needs 10.5 ns, and ``scan_in`` and ``scan_en`` from their pads need the input delay, the pad and a 1.5 mm wire on top of it. These are shift paths, which are timed in func only because ``scan_en`` is left free there for hold repair. The lanes' own views will replace the budget with their real scan-port delays.

The worst register-to-register path in ``clk_core`` has 0.80 ns of slack, ``clk_half`` 7.27 ns, and the asynchronous group (reset recovery) 2.0 ns. The output port reads 0.21 ns of setup slack with ideal clocks, because ``clk_out`` then arrives at its pin without its pad's delay. With the clocks propagated through the unbuffered clock net, one corner per session, it has 3.37 ns of setup and 5.75 ns of hold slack at the slow corner and 4.57 and 5.70 ns at the fast corner.

Hold (-0.80 ns, into the bank SRAMs' inputs) is not repaired before the clock tree. The pads' pad pins break their Liberty limits on slew and capacitance under the 10 pF board load (``pad_north_03_status_0/pad 1.20 3.75 -2.55 (VIOLATED)``), which the sign-off configuration has to list as macro pins.

The routability-driven placer estimated ``Number of overflowed tiles: 31769 (26.08%)``. A global route was not part of this run, so the spine and channel widths are still unchecked by a router.

Not checked: scan stitching at the chip level, the clock tree, routing, and the lanes' real views.
