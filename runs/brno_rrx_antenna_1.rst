Chip: antenna rounds after the setup round
==========================================

This record covers commits f43a0b6, 2bb57ae and 6d70044, which add antenna rounds to the stage after the ECO (flow/brno_rrx/6_setup.tcl) and change which diodes the ECO takes out again (flow/brno_rrx/6_eco.tcl). The trial ran on a copy of brno_rrx_signoff_6's build: the ECO's database of that run (commit 1ac5ebc, with release 1.1's lane and its old views), the stage run by openroad on 4 threads outside make, then the finish stage and ``signoff run --only antenna,slack,electrical,clocks`` (with routing too after the first round). The chip's first build with these commits and the new lane views is release_1_2.

Before
------

brno_rrx_signoff_6: 31 nets over the antenna ratio at sign-off. The ECO's func round is the only one that repairs antennas (44 nets over before it, 64 diodes inserted); its later rounds (shift hold, func hold, long nets) and the setup round route the nets that they change again with no check, and 17 of the 31 nets were nets of buffers that the ECO had added.

First round: repair_antennas on the routed database
---------------------------------------------------

After the setup round, one session checks the routed database (``check_antennas``), starts the incremental global router, runs ``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10``, takes out the diodes on clock nets as the ECO did then, and routes the changed nets again (``eco_route``)::

   ANTENNA 31 nets over the ratio before this round
   [INFO GRT-0015] Inserted 53 diodes.
   ANTENNA diode ANTENNA_249 on clock net smp_clk_core taken out
   ANTENNA diode ANTENNA_279 on clock net clkbuf_status_branch_4_net taken out
   ANTENNA 51 diodes kept
   ECO 51 new or resized cells, 96 nets to route again, 67 of them nets with a non-default rule

The detailed router took 18 minutes on 4 threads and ended with 0 violations. Sign-off then found 3 nets over the ratio: ``net1205`` (a reset fanout net, ratio 314.88 on Metal3 at ``u_core.context_store.lane[2].port.ctx_rdata[60]`` ``RESET_B``, at most 200), ``clkbuf_status_branch_4_net`` (205.07 on Metal3 at ``clkbuf_status_4/A``) and ``net4859`` (231.30 on Metal4 at ``u_core.registers.data_low[1]`` ``D``). Slack passed (setup +0.429 ns, recovery +0.181 ns at slow, hold +0.069 ns at fast), and so did electrical and clocks. routing failed only on the ``tool:`` row top_layer.

Second round
------------

On the database that the first round saved, ``repair_antennas`` stopped with a segmentation fault in ``grt::RepairAntennas::setDiodeLoc`` (from ``dbInst::getBBox``), which stopped the whole stage. It stopped the same way when run again in a session of its own, and with ``-diode_only``; with ``-jumper_only`` it ran and changed nothing. Commit 2bb57ae drops a round whose session stops, so that the database of the round before stands.

Commit 6d70044 makes two changes:

- The second round places its own diodes: one ``sg13g2_antennanp`` at each pin that ``check_antennas`` lists for a net without a non-default rule, put at the pin's cell and legalized with the other new cells by the ECO's routing procedure.
- Diodes are taken out again only on clock nets with a non-default rule (the tree's trunks), whose routing without the rule was the reason for taking them out. ``smp_clk_core`` and ``clkbuf_status_branch_4_net`` have no rule, and keep theirs.

The second round, run on the first round's database with these commits::

   ANTENNA 3 nets over the ratio before this round
   ANTENNA diode ANTENNA_SETUP_1 at u_core.context_store.lane\[2\].port.ctx_rdata\[60\]$_DFF_PN0_/RESET_B on net1205
   ANTENNA diode ANTENNA_SETUP_2 at fanout1173/A on net1205
   ANTENNA diode ANTENNA_SETUP_3 at fanout1189/A on net1205
   ANTENNA diode ANTENNA_SETUP_4 at fanout1205/A on net1205
   ANTENNA diode ANTENNA_SETUP_5 at clkbuf_status_4/A on clkbuf_status_branch_4_net
   ANTENNA diode ANTENNA_SETUP_6 at u_core.registers.data_low\[1\]$_DFF_PN0_/D on net4859
   ANTENNA 0 diodes on clock trunks taken out
   ANTENNA 6 diodes kept
   ECO 6 new or resized cells, 70 nets to route again, 67 of them nets with a non-default rule
   ANTENNA 0 nets over the ratio after 6_setup

The report lists every gate pin of a net that it finds over, so ``net1205`` got four diodes. Its routing took under 4 minutes. The stage's own reports after it (openroad, one corner a session, the corners' scaled parasitics): func setup +0.124 ns at slow, func hold +0.051 ns and shift hold +0.046 ns at fast.

Sign-off after the finish stage (``--only antenna,slack,electrical,clocks``)::

   FAIL  antenna      1 of 2 items passed
        pass nets: 0 nets break an antenna rule
        fail pending/*: nothing fails under the pending row brno_rrx:antenna: remove the row
   PASS  slack        recovery +0.180 ns at slow (core reset synchroniser into lane 2's frame unit), setup +0.429 ns, hold +0.069 ns at fast
   PASS  electrical   0 pins over in every mode and corner
   PASS  clocks

The antenna check failed only because its pending row was still in place.

What this does not show
-----------------------

- The trial ran at 4 threads, and the stage runs at 12 in make. It also ran on the old lane views. The build that the stage now serves is release_1_2.
- The first antenna round moved sign-off's recovery slack from +0.205 ns (brno_rrx_signoff_6) to +0.181 ns, and the second to +0.180 ns. The antenna rounds repair no timing, and no hold repair follows them; their slack is whatever their routing leaves, as the stage's after-reports and sign-off show.
- The second round's diodes are placed by the project's script, not by the tool's repair. check_antennas on the routed wires and sign-off's antenna check judge the result.
