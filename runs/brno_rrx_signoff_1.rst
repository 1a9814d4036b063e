Chip: first whole sign-off run
==============================

``make signoff-chip THREADS=8`` (``signoff run signoff/brno_rrx.toml --record -j 8``) on the finished chip of brno_rrx_route_6: 7_finish.odb and brno_rrx.gds from ``make chip-finish`` (fill cells, extraction, GDS merge with the lane's own GDS, seal ring, metal fill), on the scripts of commit b3f48d8. It ran from 22:21 to 23:14. The lane's views and its sign-off (rrx_lane_signoff_2) are unchanged.

Verdict: ``SIGNOFF FAIL``, with every check that failed either on the pending list as it stood before the run, or failing only because a pending row no longer had anything under it::

   SIGNOFF FAIL brno_rrx (not signed off): 7 passed; failed: gatesim, structure, placement, macros, grid, power, ir, corners, parasitics, constrained, exceptions, levels, record; open: equiv, rtl, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, sdc

Each of the thirteen "failed" checks printed only ``nothing fails under the pending row ...: remove the row``: they pass on the chip, and their rows are gone from signoff/pending. The eleven open checks are listed there again with this run's figures. A second whole run on the new pending list was started at 23:15 (brno_rrx_signoff_2).

Checks that pass
----------------

lock, size, design, bench, coverage (99.23% of lines, 97.81% of branches), mutants (93.3%, control 95.0%), gatesim, structure, placement, macros, grid, power, ir, corners, parasitics, constrained, exceptions, levels, goals and record. Figures::

   ir_drop_pct 0.247 (VDD and VSS over their pad pins, static)
   power_mw 56.67 (macros 28.42, pads 9.74, clock 6.36)
   utilisation_pct 73.2 (standard-cell and macro area over the core area)
   wire_length_um 2,336,379, vias 162,076, router_violations 781
   setup_slack_ns -2.402, hold_slack_ns -0.373

What is open
------------

* routing: 299 shorts and markers of five spacing rules, all at channel A's mouth (the router's violations); ``top_layer`` counts the 34 signal ports on the bond pads (TopMetal2) as nets above Metal5, which no chip with bond pads can avoid: a ``tool:`` row, with the own check ``top-layer`` in its place.
* lvs: 43 shorts, from the same violations; the rest of the 25 items pass.
* drc: spacing at the same place (M2.b 102, M3.b 12, M4.b 15, M5.b 2, V4.b 1); Metal2 to Metal5 coverage under 25% in some 800 um windows over the lanes, which have no fill of their own; global Activ and GatPoly density, which the fill step leaves out on purpose (its Activ step ran for over 27 minutes on this die); pSD.k (4) at the east ends of three banks. 1,275 markers where a bond pad meets its pad cell are noted and not counted by sign-off.
* antenna: 159 nets over the ratio (no repair in the route stage).
* slack, worst path per mode and corner (``python3 scripts/worst_paths.py build/signoff/brno_rrx``)::

   mode   corner           check  slack (ns)  startpoint -> endpoint
   func   fast_1p32V_m40C  setup       3.748  scan_en -> u_core.ring_node.hold[39]$_DFF_PN0_
   func   fast_1p32V_m40C  hold       -0.031  u_core.context_store.bank[0].bank.bank_data[26]$_DFF_PN0_ -> u_core.context_store.bank[0].bank.sram.macro
   func   slow_1p08V_125C  setup      -2.402  u_core.clocks_resets.lane_resets[2].chip_release$_DFF_PN0_ -> u_core.ctx_save[2]$_DFF_PN0_
   func   slow_1p08V_125C  hold       -0.156  smp_data[7] -> u_core.sample_capture.q_capture[7]$_DFF_NN0_
   func   typ_1p20V_25C    setup       2.086  scan_en -> u_core.ring_node.hold[39]$_DFF_PN0_
   func   typ_1p20V_25C    hold       -0.048  u_core.context_store.bank[0].bank.bank_data[26]$_DFF_PN0_ -> u_core.context_store.bank[0].bank.sram.macro
   shift  fast_1p32V_m40C  setup       7.319  slot_strobe -> u_core.swap_sequencer.strobe_sync_cell.stage1$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       -0.085  u_core.sample_fifo.acknowledge_sync.data_in$_DFF_PN0_ -> u_core.sample_fifo.acknowledge_sync.stage1$_DFF_PN0_
   shift  slow_1p08V_125C  setup       6.592  slot_strobe -> u_core.swap_sequencer.strobe_sync_cell.stage1$_DFF_PN0_
   shift  slow_1p08V_125C  hold       -0.373  u_core.sample_fifo.acknowledge_sync.data_in$_DFF_PN0_ -> u_core.sample_fifo.acknowledge_sync.stage1$_DFF_PN0_
   shift  typ_1p20V_25C    setup       7.032  slot_strobe -> u_core.swap_sequencer.strobe_sync_cell.stage1$_DFF_PN0_
   shift  typ_1p20V_25C    hold       -0.170  u_core.sample_fifo.acknowledge_sync.data_in$_DFF_PN0_ -> u_core.sample_fifo.acknowledge_sync.stage1$_DFF_PN0_

  Besides these, 427 of 9,416 setup endpoints miss in func at the slow corner (171.6 ns in all), recovery misses by 0.085 ns (the chip reset's synchronizer into the output divider's clock-select register) and ``status[4]``'s output setup by 0.331 ns.
* clocks: the output divider's clock-select register (``func_clk``) is clocked 2.45 ns before the mean of clk_core's port registers at the slow corner, and its clock pin sees 977.9 ps of slew; clk_sample's capture registers spread by 1.42 ns.
* electrical: 1,542 pins over their slew limit, 204 over capacitance and one fanout of 10 at the slow corner. The chip has no repair after detailed routing.
* sdc: the SDC's delays on scan_en, scan_in, scan_out and status (func) and on the functional ports in shift sit 3.5 to 4 ns away from the ranges that the configuration gives them against the pin edge.
* crossings: 617 crossings in func without a ``[[crossing]]`` entry, among them the ring bridge's between clk_core and clk_ring.
* equiv: only the lanes' six scan_in pins differ from the synthesized netlist; ``[[inserted]]`` takes no instance pin (a trial run with ``u_core.lanes*.lane/scan_in*`` under ports stopped with "matches no port of the final netlist"), so this is a ``tool:`` row.
* rtl: 503 of 2,922 registers, the resets of the three lane release flops and 51 macro inputs differ from the RTL, with most of the lanes' inputs unmatched. equiv, which compares the same final netlist with the synthesized one, finds every register equal, so the difference lies between the RTL and synthesis as sign-off reads them; the cause was not looked into in this run.

Own checks on the same database
-------------------------------

Flat timing (``make flat-timing``) fails with the setup and hold of the table in doc/plan/own_checks.rst (func at the slow corner: -2.445 ns setup, -0.178 ns hold). The clock-tree check fails by about 0.03 ns at both corners (lane 1 early at the slow corner, lane 2 late at the fast one). The scan shift through the finished netlists and the new ``top-layer`` check pass.
