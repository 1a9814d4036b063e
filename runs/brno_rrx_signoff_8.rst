Chip: setup stage with clock leaves, trunk diodes and repair in the antenna rounds (brno_rrx_signoff_8)
=====================================================================================================

The setup stage of commit 97cc114 ran on a copy of release 1.2's build folder (runs/release_1_2.rst), from its ECO database on: make's digests rebuilt only the setup stage and finish, since nothing before them had changed. Before the chip's sign-off began, the clone was brought to commit 8aa46f5, which changes only the sign-off configurations (the installed kit's cell Liberty at every corner, both levels). This is not a release.

Two runs of a setup stage before it were stopped by hand after their first sessions (commits 0a84c71 and 148689d), each as soon as the next commit held more of the same changes; their logs were not kept.

Setup stage (97cc114)
---------------------

::

   CLOCK LEAF u_core.lanes[1].frame_unit.shift[17]$_DFF_PN0_/CLK at 0.154 ns on clknet_3_6__leaf_u_core.lanes\[1\].frame_unit.shift_clk from clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk
   CLOCK LEAF clkbuf_3_6__f_u_core.lanes\[1\].frame_unit.shift_clk moved 310.1 um, from (1433.8, 672.8) to the centre of its 4 loads (1477.4, 406.4) um
   ANTENNA 55 nets over the ratio before round 1
   ROUND 1: 60 diodes, 0 driver buffers, 0 fanout buffers, 115 cells and nets changed in all
   ANTENNA 3 nets over the ratio before round 2
   ROUND 2: 3 diodes, 1 driver buffers, 0 fanout buffers, 20 cells and nets changed in all
   ANTENNA 0 nets over the ratio before round 3
   ROUND 3: 0 diodes, 0 driver buffers, 0 fanout buffers, 0 cells and nets changed in all
   ECO 6_setup_func_slow_after slow setup 0.080 tns 0.000 hold 0.032 slew 22 cap 16 fanout 1
   ANTENNA 0 nets over the ratio after 6_setup
   ECO 6_setup_func_fast_after fast setup 4.096 tns 0.000 hold -0.025 slew 14 cap 15 fanout 1

The first round's 60 diodes include the two clock trunks' (``clknet_3_1_0_core_clk_core_regs`` and ``clknet_4_4_0_core_clk_core_regs``). Round 2's driver buffer went on ``_00061_``, the net that release 1.2's sign-off found at 547 fF. Two nets stayed over their limits and got no buffer: the timer names them ``u_core.context_store.lane[1].port.request_data[30]`` and ``u_core.sample_fifo.smp_i[6]``, the database with escaped brackets, and the driver-buffer procedure looked them up by the timer's name and skipped them without a word. Commit 6b57f99 corrects that lookup and makes a missing net an error.

The stage repaired no hold. Its fast hold, -0.025 ns, is a scan path into lane 2's context port (``u_core.context_store.lane[0].port.request_data[15]`` to ``u_core.context_store.lane[2].port.request_data[25]`` at SCD), whose capture clock through ``u_core.context_store.lane[2].port.write_gate`` came 0.1 ns later after the trunk ``clknet_3_1_0_core_clk_core_regs``, which feeds that gate's neighbour, was routed again with its diode.

Sign-off
--------

``signoff run signoff/brno_rrx.toml --record -j 11`` at 8aa46f5. The lane's sign-off was run again at the same time (``make signoff-lane THREADS=3``, to re-sign the lane with the kit's Liberty), and a run empties its folder first, so the chip's LVS found no lane report while it ran and ended in an error (``inside/rrx_lane: nothing shows that this macro is clean``). The chip's run was stopped by hand in DRC, to give its cores to the next build, so it has no verdict.

The lane: ``SIGNOFF PASS rrx_lane: 27 passed``, setup +0.008 ns at slow and hold +0.005 ns, with the kit's Liberty.

The chip's checks that finished:

- antenna: no net over the ratio. The check fails only because the pending row brno_rrx:antenna has nothing under it.
- clocks: clock slew within 150 ps at typical. The check fails only because the row brno_rrx:clocks:slew/* has nothing under it.
- slack fails on hold alone. Setup is met with the kit's Liberty: func +0.260 ns at slow (lane 0's ``rst_n`` from its release register), output setup +0.403 ns, recovery +0.594 ns. Lane 1's frame unit path, -0.032 ns on the flow's extraction after release 1.2's setup stage, is no longer among the worst. Hold: func and shift at fast -0.025 ns (the scan path above; 21 endpoints, 0.189 ns in all), and func and shift at typical -0.003 ns (lane 2's ``ctx_wdata[55]`` into ``u_core.context_store.lane[2].port.request_data[55]``).
- electrical, open: at slow 8 slew pins on the net of ``u_core.context_store.lane[1].port.request_data[30]`` (2.805 ns against 2.507 ns) and 2 capacitance pins, that register's Q (433.1 fF) and ``u_core.sample_fifo.smp_i[6]``'s Q (305.7 fF), against 300 fF: the two nets that the driver buffers skipped.
- routing, open: only the ``tool:`` row top_layer, unchanged.
- Pass: size, design, placement, structure, crossings, bench, grid, parasitics, equiv, corners, constrained, sdc, exceptions, coverage, rtl, macros, gatesim, power, ir, mutants.

Not run: DRC, the rest of the project checks, and the own checks.

What it led to
--------------

Commit 6b57f99 (the lookup, and hold rounds after the antenna rounds: shift at fast, func at fast with the ECO's mend) and commit 3012805 (func hold at typical too), built in the next run.
