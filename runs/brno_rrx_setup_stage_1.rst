Chip: post-route stages from one procedure file, and the shift hold round (brno_rrx_setup_stage_1)
=================================================================================================

The ECO and setup stages now take their procedures and settings from flow/brno_rrx/post_route.tcl, which both stage scripts source. Before, the setup stage parsed the ECO's script and evaluated each of its top-level ``proc`` and ``set`` commands. This run was meant to show that the change leaves the databases as they were, and to find where the setup stage's shift hold round spends its time (31 of the stage's 73 minutes in release 1.3).

Build
-----

The flow of commit 985a12c, which equals release 1.3's, was built from an empty folder through the route stage in a build folder of its own. Its route stage took 128 minutes on 12 threads (33 passes, ending with 0 violations) beside other chip builds, against 54 minutes in release 1.3. The routed database was copied (the same MD5) into a second build folder, where make ran the ECO and setup stages with the new scripts, under ``nice -n 10`` and on the 12 threads that mk/chip.mk sets for them:

::

   make -o build/brno_rrx/6_route.odb chip-setup LANE_VIEW=build/rrx_lane/rrx_lane

``-o`` keeps make from rebuilding the route stage. The new file changes the ECO's input digest, so the ECO runs again in any existing build folder. The first build stopped during its ECO's first extraction and left no ECO database, so the ECO of this run is the only one. ``make -n`` with the same arguments listed the ECO and setup stages and nothing else.

Same commands as before
-----------------------

Both stage scripts, at commit 985a12c and with the change, were run in openroad with ``exec`` replaced by a stub that keeps each session's script and writes the files that the stage reads back (extracted SPEF, the clock leaf list, the round counts). The ECO writes 17 session scripts and the setup stage 24, and every one of them is the same byte for byte before and after the change. So are the openroad command lines and the files that the stage scripts write themselves. The only difference in the output is the setup stage's line ``SETUP ROUND 14 procedures read from the ECO's script``, which is gone. The comparison was repeated with a session that stops in the ECO's func and shift rounds, in the setup stage's antenna rounds 2 and 6 and in its shift hold round, with the same result. A scan of every session script found no command word that names nothing (it fails on a script with one procedure name misspelt).

The ECO's first reports of this run::

   ECO 6_eco_func_slow_before slow setup -1.652 tns -33.955 hold -0.063 slew 103 cap 34 fanout 1
   ECO 6_eco_shift_fast_before fast setup 7.230 tns 0.000 hold -0.091 slew 14 cap 19 fanout 1
   ECO 144 new or resized cells, 329 nets to route again, 67 of them nets with a non-default rule

Func setup at slow before repair is -1.652 ns, the figure that brno_rrx_cts_2 records for release 1.3, which is as far as this run could be compared with it.

The shift hold round
--------------------

The round loads the database of the antenna rounds in shift mode at the fast corner, repairs hold to the ECO's margin of 0.05 ns with ``repair_timing -hold`` and then calls the ECO's routing procedure. That procedure legalizes the new and resized cells with every other cell locked, and takes the wires off three kinds of net before the global and detailed routers run:

- the nets of every new or resized cell;
- every net whose pins changed;
- every net with the tree's non-default rule, 67 clock trunks across the whole chip, whether the repair touched them or not.

The detailed router keeps every other wire, and its first passes route only the nets that have none. Its later passes repair the markers that this leaves, ripping up any net near them. In brno_rrx_signoff_9, whose finished database release 1.3 repeated, the round's hold repair changed 92 cells, and its router stood at 185 violations from its 6th to its 10th pass before it ended with 0 on its own, after 35 minutes.

The ECO's own shift round runs the same procedure on the func round's database, and this run's ECO shows where such a round spends its time. Violations after each router pass:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - nets routed again (trunks)
     - violations after each pass
     - router time
   * - ECO func
     - 144
     - 329 (67)
     - 4,147, 425, 256, 26, then 16, 14, 14 (guides tiles), 0 (stubborn tiles)
     - 22 min 13 s, of which the last pass 12 min 6 s (1 h 26 min of CPU)
   * - ECO shift
     - 55 (1 hold buffer, for 53 endpoints)
     - 177 (67)
     - 1,239, 153, 98, 9, 4, 4, 0
     - 7 min 9 s
   * - ECO check
     - 6
     - 78 (67)
     - 982, 73, 33, 1, 1, 0
     - 1 min 42 s

The first passes clear most of the markers within a few minutes. The remainder are a few shorts and spacing markers (15 of the 16 after the func round's 4th pass on Metal5), and the router's passes over the tiles of the nets that carry them take far longer per marker: the func round's last pass took 12 minutes for 14 markers. In brno_rrx_signoff_9, 185 markers held through five passes, which at such rates would account for most of the shift hold round's time. The route stage of this build took 3 to 9 minutes a pass between 300 and 50 violations.

The check round changed 6 cells and routed 11 nets besides the trunks, yet its first pass left 982 violations, so most of the first markers of a round come from routing the 67 trunks again through the finished wiring. What is not settled is which nets carry the markers that stall, as the 185 did in the setup stage's shift hold round: that round's own nets, or the trunks. The trunks also tie the rounds together. Each antenna round before the hold rounds routes them afresh, which moves clock arrival (routing them afresh cost 0.58 ns at the chip registers in release 1.0, brno_rrx_eco_2), and that can push scan paths under the hold margin for the shift round to repair. The rule itself fixes a real fault, since a round that kept the trunks' wires left 32 of them open (brno_rrx_signoff_5), so it cannot simply be dropped. No change to the flow is proposed from this run.

Not run
-------

- The setup stage of this run had not reached its shift hold round when this record was written. Its summary lines (``ECO`` and ``ANTENNA``) have not been compared with release 1.3's, and the round's nets, their places and the router's passes were not read.
- The finish stage and sign-off were not run on this build.
