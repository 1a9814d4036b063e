Chip: the ECO with the corners' parasitics, one corner a session
================================================================

This record covers commits a430898 and c44bc68, which change the ECO stage (flow/brno_rrx/6_eco.tcl), the chip's sign-off configuration and two own checks. Both trials below ran the ECO on the routed database of the clean f034afb build (brno_rrx_signoff_5), whose stages up to the detailed route have the same inputs as both commits. Their figures are the ECO's own, in openroad sessions with one corner loaded; sign-off's figures are in release_1_1.

What the ECO saw wrongly
------------------------

Sign-off extracts the layout once and gives each corner its own SPEF file: the files of release_1_0 carry the same values with ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and ``0.88 PF`` at fast (sign-off's timing help: slow with maximum RC, fast with minimum, about 11% from nominal). The ECO read the nominal file at both corners. On release 1.0's ECO database, with the slow corner alone loaded and that nominal file, lane 0's reset release into the lane's ``rst_n`` read -0.036 ns, where sign-off measured -0.625 ns: the path drives 384, 80 and 191 fF from an ``sg13g2_sdfrbpq_1``, an ``sg13g2_o21ai_1`` and an ``sg13g2_inv_1``, and its delay follows the capacitance. At the fast corner the nominal file makes paths slower than sign-off's, so the ECO's hold repair stopped short. The ECO now writes ``6_route_slow.spef`` and ``6_route_fast.spef`` (and the same for ``6_eco``) with those units, and every session loads one corner, since with both corners loaded ``clk_half``'s latency mixed them (brno_rrx_eco_2).

On the routed database, with one corner a session and the corners' files, before any repair::

   ECO 6_eco_func_slow_before slow setup -0.340 tns -0.708 hold 0.037 slew 106 cap 40 fanout 4
   ECO 6_eco_func_fast_before fast setup 3.927 tns 0.000 hold -0.093 slew 14 cap 20 fanout 4
   ECO 6_eco_shift_slow_before slow setup 6.597 tns 0.000 hold 0.028 slew 106 cap 40 fanout 3
   ECO 6_eco_shift_fast_before fast setup 7.316 tns 0.000 hold -0.036 slew 14 cap 20 fanout 3

The slew counts include the 14 output pads' board pins, which sign-off holds to their tables (``[[timing.macro_pin]]``).

The lanes' clock against the chip registers
-------------------------------------------

Release 1.0's record put the lanes' early clock (own check ``clock-tree``) down to the ECO's fresh routing of the trunks, by comparing with brno_rrx_signoff_5. That comparison does not hold: in brno_rrx_signoff_5 the ECO had left 32 trunks open, and an open trunk drops wire from the tree. The own check's script on the routed database itself, before any ECO, with the route stage's nominal extraction, gives at slow: chip registers 1.625 to 2.994 ns, mean 2.717 ns, and the lanes 0.313 to 0.344 ns early (limit 0.25); at fast 0.039 to 0.071 ns early, within. On release 1.0's ECO database the same script gives a mean of 2.781 ns and 0.357 to 0.375 ns. The fresh trunks thus add 0.06 ns; the lanes were early as the tree was built and routed. The trunks' total length went from 27,268 to 29,102 um, nearly all of it on one net (``clknet_2_1_1_core_clk_core_regs``, 1,233 to 2,701 um), and both routings keep the trunks mostly on Metal2 and Metal3 (13,037 and 13,612 um on the routed database).

The ECO's func round now measures each lane as the own check does (arrival at its clock pin plus the view's insertion, against the chip registers' mean) and puts ``sg13g2_buf_2`` cells in series at each clock pin that is more than 0.1 ns early, up to three. With the slow corner's file the lanes were 0.398 to 0.404 ns early against a mean of 2.828 ns, and one buffer each brought them to +0.031, -0.003 and -0.023 ns. At fast the buffer adds less than half of that; the own check reads the finished chip at both corners.

Before the balance, the margins across the lanes' edges on release 1.0's ECO database (nominal file, one corner a session) left room for it: hold into the lanes +0.240 ns at fast and +0.835 ns at slow, setup out of the lanes +1.051 ns at slow, hold out of them +0.052 ns at fast.

Long nets
---------

The worst of release 1.0's 84 slew and 18 capacitance pins, as a probe session at slow listed them on its ECO database, sit on nets driven by ``sg13g2_sdfrbpq_1`` registers (the register file's ``data_low`` and ``data_high``, the sample FIFO's outputs, ``ctx_slot``, ``host_session``, a lane port's ``ctx_rdata``) and on one ``sg13g2_nor2_2`` (``restore_go[0]``); after the first trial below, the pins over at slow sat on 11 such nets. The router took them around the lanes and banks: ``u_core.registers.data_low[8]`` is 3,398 um routed against a half-perimeter of 1,051 um (681 fF of wire), ``u_core.sample_fifo.smp_i[8]`` 2,855 against 995 um, ``u_core.ctx_slot[4]`` 2,437 against 758 um. Electrical repair estimates each net that it visits on its Steiner tree, so it finds them within limits and leaves them. Commit a430898 buffered the nets still over after ``repair_design`` with a maximum wire length of 300 um, every other net held: that list held 5 nets, because ``repair_design`` had already replaced the extracted parasitics of every net it visited, and the trial left 85 slew and 24 capacitance pins at slow. Commit c44bc68 lists the nets over their limits on the extracted wires before any repair: 54 nets at slow.

Output hold
-----------

``ring_dout`` misses output hold at fast (-0.086 ns in release 1.0, -0.093 ns after the trial's hold rounds): ``repair_timing -hold`` reports RSZ-0064 and inserts nothing between the ring node's register and the pad. Commit c44bc68 puts ``sg13g2_dlygate4sd1_1`` cells in series at an output pad's input while the port misses the hold margin, up to three. In a session on the trial's database at fast, two cells took ``ring_dout`` from -0.093 to +0.007 and then +0.090 ns; its setup budget is 88 ns of a 100 ns ``ring_clk`` period.

Margins
-------

In the trial a lane frame unit's path (``u_core.lanes[1].frame_unit.crc_check.preset``) was repaired to +0.038 ns in the func round and read -0.038 ns at slow after the hold rounds. The ECO now repairs setup to 0.1 ns and hold to 0.05 ns, against the flow's 0.0 and 0.03 ns.

The first trial (commit a430898)
--------------------------------

12 threads. The func round (3 lane clock buffers, 82 buffers from ``repair_design``, 12 from the long-net repair, setup and hold repair, 46 antenna nets before, 4 diodes on clock nets taken out) changed 151 cells and routed 295 nets again, 66 of them trunks; the router needed 35 minutes to reach 0 violations, against about 10 in release 1.0. The shift round changed 46 cells and routed to 0 violations. The check round then stopped on its session script, because the stage's script had been edited while the stage ran (the session script was written from the edited text); it was run again by hand from the shift round's database with 10 threads. After it, with one corner a session::

   func slow:  setup -0.038 ns, hold +0.124 ns, slew 85, capacitance 24, fanout 1
   func fast:  hold -0.093 ns (ring_dout), slew 14, capacitance 24
   shift fast: hold +0.031 ns
   39 nets over the antenna ratio

The second trial (commit c44bc68)
---------------------------------

The same database, 12 threads, 50 minutes (the func round's router 40 of them). The func round put the same three lane clock buffers in, ``repair_design`` 82 buffers (43 slew, 51 capacitance and 4 fanout misses found on its Steiner estimates), the long-net repair 40 buffers on 33 of the 54 listed nets (the other 21 are under 300 um on their Steiner trees), setup repair 2 buffers (to +0.293 ns), hold repair 1; 46 antenna nets before, 4 diodes on clock nets taken out; 181 new or resized cells, 328 nets routed again, 0 violations at the end. The shift round found 82 hold endpoints and changed 79 cells (RSZ-0064 left some); the check round found 3 and left the scan path short (RSZ-0064), and two delay cells took ``ring_dout`` from -0.093 to +0.013 ns and then past the margin. Every round's router ended with 0 violations. After it, with one corner a session::

   ECO 6_eco_func_slow_after  slow setup -0.262 tns -3.317 hold 0.176 slew 106 cap 30 fanout 1
   ECO 6_eco_func_fast_after  fast setup 4.141 tns 0.000 hold -0.107 slew 14 cap 27 fanout 1
   ECO 6_eco_shift_slow_after slow setup 6.591 tns 0.000 hold 0.169 slew 106 cap 30 fanout 1
   ECO 6_eco_shift_fast_after fast setup 7.314 tns 0.000 hold -0.107 slew 14 cap 27 fanout 1
   23 nets over the antenna ratio

Read from its reports:

- Setup: the worst func figure at slow (-0.262 ns) is a recovery path, the core reset's distribution into lane 0's context port request registers (the asynchronous path group's five worst are -0.262 to -0.248 ns). Its fanout buffers (``sg13g2_buf_2``) drive up to 665 fF on nets that the ECO routed again. The ``clk_core`` group's worst paths (+0.261 ns) start at ``scan_en``, which the flow's func constraints leave free and sign-off holds low.
- Hold: ``context_store.lane[0].port.request_data[7]`` to ``lane[1].port.request_data[25]/SCD`` at fast, the scan path of release 1.0, whose capture clock passes lane 1's write gate (0.429 ns at fast). ``repair_timing -hold`` leaves it (RSZ-0064).
- Electrical: the nets over at slow are again register nets, and ``u_core.registers.data_low[8]`` is still driven by its ``sg13g2_sdfrbpq_1``: 3,836 um routed against a half-perimeter of 1,051 um, 5.2 ns of slew at its far ``sg13g2_mux4_1`` loads. On the routed database before the ECO it was not over (0.247 pF of wire at the slow corner's scale), so it was not on the list. It got an antenna diode in the func round (``ANTENNA_205``), which made it a changed net; its wire was destroyed and the global router, working around every other routed net, took it the long way. The ECO's own rerouting thus makes the long nets; release 1.0's list (``ANTENNA_205``, ``ANTENNA_126``, ``ANTENNA_88`` among the pins over) shows the same.

Commit c44bc68 is the commit of the release run (release_1_1), which ran this ECO on its own routed database.

After the release commit
------------------------

Two changes to the ECO, each judged on the second trial's database (not yet on a run of the whole stage):

- ``mend_hold`` replaces the output-port mend: every endpoint that still misses the hold margin after ``repair_timing -hold`` gets ``sg13g2_dlygate4sd1_1`` cells at its pin (at its pad's input for an output port), one a pass, up to three passes and 30 cells, leaving the ``scan_en`` and ``scan_in`` paths, which sign-off holds low in func. In a session at fast on that database it put one cell at ``request_data[25]/SCD`` (-0.107 ns). The first version looked the instance up by the timer's name in the database, where brackets are escaped, so it found none and put no cell in; it now takes the pin's database object.
- An electrical round at slow after the check round: the nets over their limits on the extracted wires get the long-net repair and are routed again, with no antenna repair in that round.

Both were run by hand, on 4 threads, from the second trial's finished ECO database (04:25 to 05:14): the check round again with ``mend_hold``, the electrical round and the after sessions of the stage's script, with the stage's procedures. The check round's ``repair_timing -hold`` found 2 endpoints and left them (RSZ-0064); ``mend_hold`` put one cell at ``request_data[25]/SCD`` (-0.117 ns), and the round routed 74 nets again (70 trunks). The electrical round listed 20 nets over their limits and put 56 buffers on them (19 slew, 16 capacitance misses, 20 long wires); its router took 39 minutes to 0 violations. After it, with one corner a session::

   ECO 6_eco_func_slow_after  slow setup  0.071 tns 0.000 hold 0.205 slew 21 cap 17 fanout 1
   ECO 6_eco_func_fast_after  fast setup  4.127 tns 0.000 hold 0.040 slew 14 cap 16 fanout 1
   ECO 6_eco_shift_slow_after slow setup  6.593 tns 0.000 hold 0.154 slew 21 cap 17 fanout 1
   ECO 6_eco_shift_fast_after fast setup  7.315 tns 0.000 hold 0.028 slew 14 cap 16 fanout 1
   19 nets over the antenna ratio

The counts still include the 14 output pads' board pins. These are the ECO's own figures on a database that no run of the whole stage has made; sign-off has not read it. The next clean run of the commit that holds both changes is the test of them.
