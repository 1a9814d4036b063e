Chip: the ECO stage made to run through on the routed database
============================================================

The ECO stage (flow/brno_rrx/6_eco.tcl) had stopped on RSZ-0074 in brno_rrx_signoff_4, so that database went to sign-off without repair. This record gives the cause, the changes of commits b5860b7, 73fe8fd, f242f99 and f034afb, and what the stage did in the two chip builds of the release run (the first at commit b5860b7, the second with the ECO and later stages again at commit f034afb on the same routed database). The figures come from the ECO's own reports, in openroad sessions with the slow and the fast corner loaded together, which are estimates; sign-off's figures are in release_1_0.

Setup repair on a routed database (RSZ-0074)
--------------------------------------------

``repair_timing`` on a database with detailed routing sets the parasitics source to detailed routing, and its rebuffering then builds each net's tree from the net's global route. Reproduced on the release build's global-route database with the global-routing source: RSZ-0075 on ``out_data_core[2]`` and ``out_data_core[1]``, then RSZ-0074 on ``out_valid_core`` at grid point (1717200, 363600), the pad net whose global route reaches one of its two loads.

The stage now keeps the source at placement: every net first gets a Steiner estimate, the extracted SPEF then replaces it, and the setup part of ``repair_timing`` is called as ``rsz::repair_setup`` with the options that the stage sets (proc ``repair_setup_steiner``). Nets that repair makes or changes are thus estimated on Steiner trees at once, and every other net keeps its extracted parasitics. On the same global-route database this repaired 34 endpoints and took setup from -0.953 to -0.552 ns (both corners in one session). On the lane's routed database, slack read the same with and without the Steiner estimates under the SPEF (+0.2801 setup, +0.0179 hold), and with the clock period cut to 7.6 ns the call took setup from -0.630 to -0.003 ns with 41 buffers, so the call repairs.

Electrical repair is back in the stage (``repair_design`` with 10% slew and capacitance margins; ``scan_mode``'s case is lifted for it alone), since its new nets now get estimates: in brno_rrx_eco_1 they had none (EST-0027) and a ``sg13g2_buf_1`` drove 516 fF.

Antenna diodes on clock nets
----------------------------

In the first release build the func round's antenna repair put diodes on three trunk nets of the clock tree. Those nets were then routed again without the tree's non-default rules: ``clknet_1_1_0`` went from 0.224 to 0.471 pF, its branch came 0.6 ns later, and shift hold fell to -0.544 ns on 229 endpoints. Since commit 73fe8fd the stage takes every new diode on a clock net out again before routing, and those nets stay over the antenna ratio. In the second build four clock diodes were taken out.

The global router's incremental updates during repair now allow congestion in every round, since the shift round's hold repair had stopped on GRT-0232; the detailed router has the last word.

The router's stop in the later rounds (DRT-0206)
-----------------------------------------------

In both builds at commits b5860b7 and f034afb the detailed router stopped in its post-processing in the shift round with DRT-0206 (checkConnectivity). Calling it again (commit f242f99) left 32 spacing violations beside the clock trunks, so commit f034afb dropped a shift or check round whose routing stops, with the message ``ECO ... round dropped, its routing stopped``, and kept the database of the round before; only DRT-1231 (a pin without an access point) still makes the router run again.

The clean build of commit f034afb (brno_rrx_signoff_5) showed the cause: the func round's database held 32 open clock trunks, every one with the tree's ``clock_trunk`` rule, and the next round's router named 24 of them (``pin not visited``). The router of an ECO round, started on a database with a trunk's wires, rewrote those wires near the changed cells and lost their joins to the pins, though its own check passed. Since commit ec52b28 every net with a non-default rule loses its wires in each round and is routed afresh from its global route's guides, as the route stage routes it.

The ECO at commit ec52b28
------------------------

On the routed database of the clean build of f034afb (the stages up to the detailed route are unchanged by ec52b28), 12 threads, about 25 minutes::

   ECO 6_eco_func_start slow setup -0.522 tns -2.533 hold 0.006 slew 69 cap 26 fanout 4
   func round:  57 electrical buffers (34 slew, 27 capacitance, 4 fanout), setup repaired on 6 endpoints
                (1 buffer), hold repaired on 23 endpoints; 46 antenna nets before; 4 diodes on clock nets
                taken out; 123 new or resized cells, 247 nets routed again (67 with a non-default rule),
                router ended with 0 violations
   shift round: 32 hold endpoints, 2 hold buffers; 33 new or resized cells, 131 nets routed again,
                router ended with 0 violations
   check round: 19 hold endpoints; 2 new or resized cells, 71 nets routed again, router ended with
                0 violations
   ECO 6_eco_func_after slow setup -0.547 tns -3.305 hold 0.098 slew 98 cap 29 fanout 1
   ECO 6_eco_func_after fast setup 2.536 tns 0.000 hold -0.720 slew 18 cap 29 fanout 1
   ECO 6_eco_shift_after slow setup 6.618 tns 0.000 hold 0.045 slew 98 cap 29 fanout 1
   ECO 6_eco_shift_after fast setup 7.304 tns 0.000 hold -0.119 slew 18 cap 29 fanout 1
   ANTENNA 22 nets over the ratio after the ECO

Sign-off of this database is release_1_0.

A third attempt: the trunks' wires kept, their rule hidden from the router
------------------------------------------------------------------------

Release 1.0 showed the price of routing the trunks afresh: every other net is routed by then, so the trunks came out 7% longer (29,102 against 27,268 um of wire), the root's net went from 313.5 to 422.7 fF, and the chip registers clock 0.58 ns later at slow while the lanes' clock pins moved 0.15 to 0.22 ns. The third attempt, run on a copy of the same routed database and not committed, kept the trunks' wires and took the ``clock_trunk`` rule off the 67 trunks for each round's detailed router, giving it back afterwards. Its sessions also loaded one corner each (setup and electrical repair at slow, hold at fast), since the two-corner sessions had stopped repair on endpoints that sign-off passes.

::

   ECO 6_eco_func_before slow setup 0.139 tns 0.000 hold 0.006 slew 69 cap 26 fanout 4   (one corner a session)
   ECO 6_eco_func_before fast setup 3.870 tns 0.000 hold -0.083 slew 14 cap 27 fanout 4
   func round:  57 electrical buffers; no setup endpoint to repair at slow; 110 new or resized cells,
                154 nets routed again, 67 nets routed without their non-default rule; router ended
                with 0 violations
   shift round: 86 hold endpoints at fast, 7 hold buffers; router stopped with DRT-0206 on 13 trunk
                nets (``pin not visited``), round dropped
   check round: 79 hold endpoints, 7 hold buffers; router stopped with DRT-0206 on the same trunks,
                round dropped
   ECO 6_eco_func_after slow setup 0.082 tns 0.000 hold -0.358 slew 93 cap 28 fanout 1

The func round's router again rewrote trunks that it found with wires, and the next round's router found 13 of them open. The rule is therefore not the cause: the router of an ECO round breaks a trunk that it started with wires, whatever rule the trunk carries while it routes. This attempt was not taken to sign-off and is not committed.

Three attempts have now missed on the clock trunks in the ECO: keeping their wires with the rule (32 open trunks, brno_rrx_signoff_5), routing them afresh (clean, but 0.58 ns later at the chip registers, release_1_0), and keeping their wires without the rule (13 open trunks in the router's own check). The best figures are release 1.0's. The candidates not yet tried are to balance the tree again after the ECO's fresh trunks (the lanes' taps and the status registers' lead), and to keep the ECO's new cells away from the trunks so that the router has no reason to touch them.

What is open
------------

- The ECO's sessions load both corners together, which mixes a divided clock's latency across corners (the kit's notes on closing say so); sign-off reads one corner at a time, so the fast-corner hold figures above are not sign-off's.
- Electrical slew and capacitance are repaired with the extracted wires but not to zero (98 and 29 pins at the slow corner in the ECO's own count).
- Routing the trunks afresh in each round changes their wires, so the clock arrivals after the ECO are not those that the tree stage built.
