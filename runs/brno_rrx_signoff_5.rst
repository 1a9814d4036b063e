Chip: clean build of commit f034afb to sign-off, with open clock trunks
======================================================================

``make signoff THREADS=11`` ran in a fresh clone of commit f034afb with an empty build folder, from 20:53 to 23:37 (2 hours 44 minutes wall time on the 15-core machine, 11 threads for sign-off, 12 for the detailed router and the ECO, 4 for the other stages). The lane was built and signed off first (SIGNOFF PASS rrx_lane, 27 checks, setup +0.153 ns, hold +0.023 ns, power 9.33 mW); the chip went through every stage to GDS.

The chip's stages
-----------------

::

   STAGE 6_global_route wns -0.741 tns -6.878 hold -1.960       (before repair, both corners in one session)
   STAGE 6_groute_func wns -1.184 tns -12.104 hold -0.894
   detailed route: 18,875 violations after pass 0, 0 after pass 18; 57 min 16 s on 12 threads
   ANTENNA 47 nets over the ratio after detailed routing
   ECO func round: 57 electrical buffers, setup 6 endpoints, hold 23; 4 diodes on clock nets taken out;
       123 new or resized cells, 180 nets routed again, router ended with 0 violations
   ECO shift round: 5 hold buffers; router stopped with DRT-0206, round dropped
   ECO check round: router stopped with DRT-0206, round dropped
   ECO 6_eco_func_after slow setup -0.208 tns -0.900 hold -0.155 slew 97 cap 29 fanout 1
   ECO 6_eco_shift_after fast setup 7.304 tns 0.000 hold -0.261 slew 18 cap 29 fanout 1

The verdict::

   SIGNOFF FAIL brno_rrx (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, clocks;
   open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, faults, record

Sign-off's lines that decide it::

   FAIL  routing  fail opens: 32 of 16326 signal nets open: clknet_1_0_0_core_clk_core_regs (clkbuf_status_3/A
                  on Metal1 at 1511.085 2175.180 um does not reach clkbuf_status_1/A), ... and 27 more
                  rules/Min_Area/Metal2: 27, Metal3: 34, Metal4: 2, Metal5: 1; rules/Short/Metal2: 9 (all on clock nets)
   FAIL  lvs      fail opens: 32 opens: clknet_3_1_0_core_clk_core_regs is in 6 pieces, ...
   FAIL  drc      M2.d 27, M3.d 34, M4.d 2, M5.d 1 (minimum metal area)
   FAIL  parasitics  32 of 16292 loaded nets have no or partial parasitics (unrouted or open?): core_clk_core_regs, ...
   FAIL  clocks   port_skew/func/slow_1p08V_125C/clk_core: 1.0133 ns (at most 0.5), status_core[1]$_DFF_PN0_/CLK
                  at 1.13, mean 2.143; 5 of 5 port registers over (typical: 0.632 ns)
   OPEN  slack    setup/func/slow -0.0808 ns (lanes[1].frame_unit.shift[6] to pol_flip, 1 endpoint);
                  hold/func -0.162 (slow), -0.207 (typical), -0.206 ns (fast), context_store.lane[0].port.read_pending[0]
                  to lane[1].port.request_data[40]/SCD; output_hold/func/fast -0.0845 ns at ring_dout;
                  shift hold as func
   OPEN  electrical  slow: 84 slew pins (worst 5.519 ns at _09720_/A0), 18 capacitance pins (worst 783.9 fF at
                  u_core.registers.data_low[8])
   OPEN  antenna  21 nets (worst ratio 766.74 at bank 3's read_data[58] on Metal3)

Own checks: reset-xcheck, context-read (6 edges for all 96 reads), chip-utilization (52.29%), scan-shift-final (lane 969 and 969 flops, chip 4,374 and 4,373, 256 bits intact through each), clock-tree (every lane within 0.1 ns of the chip registers' mean at both corners) and top-layer pass. flat-timing fails: func setup -0.392 ns at slow, hold -0.196 (slow), -0.234 (typical), -0.226 ns (fast), in both modes, with 66 nets unannotated.

Diagnosis
---------

Every open net is a clock trunk with the tree's non-default rule. A probe on the func round's database (6_eco.odb) read their wires: the trunks that the next round's router named (24, ``pin not visited``) all carry the ``clock_trunk`` rule, and the wires of most of them differ from those in 6_route.odb although no pin of theirs changed (two had the same count of wire items up to their first via, the rest had different counts). The func round's router read the route stage's database without a complaint, ended with 0 violations and passed its own connectivity check. The router of an ECO round, started on a database that holds a trunk's wires, therefore rewrote the trunks near the changed cells, and what it wrote back lost the pieces that join them to their pins. The global router was not the cause: in a replay of the shift round on that database, no trunk's guides changed between the start and the end of the incremental global route, and only one net outside those that repair changed got new guides.

The port skew is the clock plan's lead for the status registers (doc/plan/chip_floorplan.rst), built at about 1.0 ns ahead of the register mean where 0.35 to 0.43 ns was planned; sign-off's bar is 0.5 ns.

What this run decided
---------------------

The ECO routes every net with a non-default rule afresh in each round (commit ec52b28), so that the router never starts on a trunk's wires. The stages up to the detailed route were kept, since that commit changes only the ECO, and the ECO, finish and sign-off ran again on them (release_1_0).
