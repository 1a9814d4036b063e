Chip: lane clock branches, diodes on clock nets, electrical and antenna rounds
=============================================================================

This record covers commits bc55637, 42acf9f, c416ee3, 98a6d1e and 3e83666, which change the ECO stage (flow/brno_rrx/6_eco.tcl), and 237e18f, which sets it back. Each trial ran the ECO through make on 12 threads, on a copy of release 1.1's build up to the detailed route. The first trial's electrical round was run again on its own, by a script that reads the stage's procedures and runs its last rounds. The stages up to the detailed route read the same files in these commits as in release 1.1, so their databases are the ones that a clean build makes (release_1_1). The figures are the ECO's own, in openroad sessions with one corner loaded and the corners' scaled parasitics, unless a line names sign-off.

Lane clock branches
-------------------

Release 1.1's own check ``clock-tree`` found lane 2 0.295 ns late at slow. The func round had put one ``sg13g2_buf_2`` beside each lane's clock pin, on the root net of the chip registers' tree (``core_clk_core_regs``, driven by an ``sg13g2_buf_8``), so that net ran from the middle of the core to all three lanes: 290 um to lane 0, 490 um to lane 1 and 590 um to lane 2. Every later round routes each net with a non-default rule afresh, and once routed again the root net brought lane 2's buffer its clock 0.17 ns later than the others, with 0.568 ns of slew.

Commit bc55637 balances in two phases. In the first, every lane more than the tolerance early gets an ``sg13g2_buf_8`` beside the root net's driver, which then drives the lane's branch alone. The branch takes the root net's routing rule and is a clock net, so it is routed afresh with the trunks. In the second, a lane that is still early gets an ``sg13g2_buf_2`` beside its pin. The offsets are measured again after each phase, because taking the branches off the root net makes the chip registers earlier too. On the routed database at slow, with Steiner estimates for the new nets::

   LANE CLOCK u_core.lanes\[0\].lane: -0.398 ns from the chip registers' mean of 2.828 ns, at 0.894 ns with 0.375 ns of slew at its pin, before phase 1
   LANE CLOCK u_core.lanes\[1\].lane: -0.388 ns from the chip registers' mean of 2.828 ns, at 0.904 ns with 0.382 ns of slew at its pin, before phase 1
   LANE CLOCK u_core.lanes\[2\].lane: -0.419 ns from the chip registers' mean of 2.828 ns, at 0.873 ns with 0.360 ns of slew at its pin, before phase 1
   LANE CLOCK u_core.lanes\[0\].lane: -0.111 ns from the chip registers' mean of 2.501 ns, at 0.854 ns with 0.166 ns of slew at its pin, before phase 2
   LANE CLOCK u_core.lanes\[1\].lane: -0.048 ns from the chip registers' mean of 2.501 ns, at 0.917 ns with 0.267 ns of slew at its pin, before phase 2
   LANE CLOCK u_core.lanes\[2\].lane: -0.015 ns from the chip registers' mean of 2.501 ns, at 0.950 ns with 0.319 ns of slew at its pin, before phase 2

The mean moved from 2.828 to 2.501 ns. With a tolerance of 0.1 ns, a trial session gave lane 0 a second buffer in phase 2 and took it to +0.131 ns. At fast the lanes came about 0.09 ns later against the chip registers than at slow in release 1.1, so +0.131 ns at slow would leave little of the 0.25 ns at fast. The stage balances to 0.15 ns, and no lane gets a second buffer.

Diodes on clock nets
--------------------

Until release 1.1 the func round took every new diode on a clock net out again, because in the first release build three trunks with diodes had been routed again without the tree's rules (brno_rrx_eco_2). Since then every round routes each net with a non-default rule afresh with its rule, so the diodes now stay. In release 1.1 the trunks whose diodes were taken out (``core_clk_core_regs``, ``clknet_1_1_0_core_clk_core_regs``, ``clknet_4_4_0_core_clk_core_regs``) and the sample clock's net ``smp_clk_core`` were among the 23 nets over the ratio.

Electrical and antenna rounds
-----------------------------

The trial of commit 84a6cd6 (brno_rrx_eco_3) ended with one electrical round at slow and left 7 slew and 3 capacitance pins and 19 antenna nets in a partial sign-off. Each pin over was on a net from a weak driver to a buffer that the round had put about 250 um away, for example an ``sg13g2_o21ai_1`` with 4.9 ns of slew at its ``sg13g2_buf_8`` (``wire5257``). Of the 19 antenna nets, 15 were signal nets into registers, muxes and delay cells, three were the trunks above and one was the sample clock's net. The stage now ends with two rounds at slow. Each lists the nets over their slew or capacitance limit on the extracted wires and the nets over the antenna ratio on the routed wires, buffers the first kind with a maximum wire length, puts diodes on the second kind, and routes the changes.

The first trial (commit bc55637)
--------------------------------

Commit bc55637 also cut the long-net repair's maximum wire length from 300 to 100 um, on the reasoning that the nets a round routes again came out up to 3.6 times their half-perimeter. The func round then put 168 buffers on 47 of the 54 listed nets (40 on 33 at 300 um), besides 82 from ``repair_design``, 2 from setup repair and 57 diodes. It changed 313 cells and routed 456 nets again, and its router took 73 minutes, partly beside a clean build on 4 threads. The shift round (84 cells) and the check round took 2 minutes each. The check round found hold at fast -0.118 ns, and the hold mend took the scan path into lane 1's request register from -0.129 to +0.041 ns and ``ring_dout`` from -0.093 to +0.013 ns, then past the margin, with four delay cells.

At the start of the first electrical round::

   ECO 6_eco_electrical_1 slow setup -0.108 tns -1.013 hold 0.210 slew 100 cap 29 fanout 1
   ECO electrical round 1: 16 nets over their limits, 31 nets over the antenna ratio

The slew count includes the 14 output pads' board pins. The worst path is the recovery path of release 1.1, from ``core_sync.stage2`` through a hold delay cell (0.721 ns) and a chain of ``sg13g2_buf_2`` fanout buffers into lane 0's context port, where three of the buffers drive 0.402, 0.471 and 0.628 pF, so the round's list holds those nets.

The round stopped at once: ``repair_antennas`` came before ``repair_design``, which then ended with ``[ERROR EST-0104] inconsistent parasitics state``. Commit 42acf9f puts the diodes in after the buffers, as the func round does. Run again from the check round's database, the round warned ``RSZ-0065 max wire length less than 1447u increases wire delays``, put 159 buffers on 16 nets and 67 diodes in, and changed 227 cells. Its router went from 12,825 violations to 1,875 in eight passes, the later ones of 10 to 15 minutes each with the machine's load near one thread, and was stopped after 55 minutes. Commit c416ee3 sets the length back to 300 um.

The second trial (commit c416ee3)
---------------------------------

With the length back at 300 um, the func round put the 40 long-net buffers of release 1.1 in again, with 82 from ``repair_design``, 2 from setup repair, 1 hold buffer and 57 diodes. It changed 185 cells, routed 328 nets again and took about 45 minutes. The shift round then found 293 endpoints with hold violations (87 in the first trial), changed 357 cells and routed 736 nets again, and the check round mended ``ring_dout`` with two delay cells. At the start of the first electrical round::

   ECO 6_eco_electrical_1 slow setup -1.676 tns -98.236 hold 0.143 slew 80 cap 27 fanout 1
   ECO electrical round 1: 15 nets over their limits, 51 nets over the antenna ratio

The recovery path is the same as in the first trial, but its launch clock now reaches ``core_sync.stage2`` at 3.383 ns against 2.555 ns there. The trunk ``clknet_1_1_0_core_clk_core_regs``, routed afresh in each round, came back with 0.576 pF (0.360 pF in the first trial at the same point), and its load ``clkbuf_1_1_1_core_clk_core_regs`` took 1.292 ns instead of 0.269 ns::

     3    0.576    0.207    0.204    1.034 ^ clkbuf_1_1_0_core_clk_core_regs/X (sg13g2_buf_8)
     3    0.238    0.211    1.292    2.325 ^ clkbuf_1_1_1_core_clk_core_regs/X (sg13g2_buf_8)

That trunk runs 220 um to ``clkbuf_1_1_1``, which carries half the chip's tree, and 1,533 um to ``clkbuf_status_4``, the clock buffer of a status register beside the north pads. The tree hangs all five status buffers on trunks near the root (``clknet_1_0_0``, ``clknet_1_1_0`` and ``clknet_1_1_1``, 1,217 to 1,593 um from their drivers), so each of those trunks carries half or a quarter of the tree behind a long wire whose route changes from round to round. The second trial was stopped there, 65 minutes in.

Far clock sinks
---------------

Commit 98a6d1e gives each trunk that has sinks more than 1,000 um from its driver, and also a nearer one, an ``sg13g2_buf_8`` beside the driver for the far sinks, with the trunk's rule on its net. On the routed database this takes the five status buffers off the three trunks. The chip registers' mean at slow then moves from 2.828 to 2.618 ns, and the lanes, still on the root net, are 0.178 to 0.208 ns early. A branch buffer for each lane would move the mean on to 2.291 ns and leave the lanes 0.099 to 0.195 ns late, with more at fast, so the lanes are now balanced only when more than 0.25 ns early, and none is.

The third trial (commit 98a6d1e)
--------------------------------

The func round put the three far-sink buffers in and no lane buffer, and the lanes stood 0.178 to 0.208 ns early at slow on Steiner estimates for the new nets. ``repair_design`` (82 buffers), the long-net repair (40) and setup repair (2) ran as before, and ``repair_antennas`` put 56 diodes in. Its global router then disabled the rule of the trunk ``clknet_1_0_0_core_clk_core_regs`` and stopped::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_core_clk_core_regs
   [ERROR GRT-0183] Net clknet_5_23_0_core_clk_core_regs: heap underflow during 3D maze routing.

Commit 3e83666 took the rule off the far branch's net, and the fourth trial stopped at the same place with the same message on the same net. ``clknet_5_23_0`` is a trunk of its own (driver at 955, 784 um, one sink 30 um away and five about 700 um north), untouched by the change. We did not find the cause in this session.

Outcome
-------

No trial of these commits ran the ECO through, so the stage was set back to the rounds of commit 84a6cd6, whose trial is in brno_rrx_eco_3 and whose last full run is release 1.1's. The figures of release 1.1 stand. What the trials found:

- The status registers' clock buffers hang 1.2 to 1.6 mm from trunk drivers near the root. Each round routes those trunks afresh, and one came back 0.216 pF heavier and moved half the chip's tree by 1.0 ns in the second trial. The same kind of change on the root net made lane 2 late in release 1.1. Taking the far sinks off the trunks moves the chip registers' mean by 0.21 ns at slow, and the lanes then need no buffer. That fix needs the global router to get past GRT-0183 first, or the tree to be built with the status buffers off the upper trunks at the clock-tree stage.
- Diodes kept on clock nets did not stop any round in the two trials that got past the func round. The second trial's heavier trunk did have a diode, and whether the diode caused its detour was not settled.
- The electrical and antenna rounds never routed to the end. Diodes must go in after ``repair_design`` (EST-0104), and a 100 um wire limit costs more than it gains (RSZ-0065, a router that had not converged after 55 minutes).
- With a func round of about 185 cells the router takes about 45 minutes on 12 threads. The shift and check rounds take 2 to 7 minutes, and a round with 227 new cells near the spine, 67 of them diodes, started from 12,825 violations.

Not checked: no sign-off ran on any of these databases, and the own checks ``clock-tree`` and ``flat-timing`` were not run on them.
