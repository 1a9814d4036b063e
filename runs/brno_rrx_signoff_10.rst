Chip sign-off 10: the flow of 015ee81 to the end, and a driver buffer at an SRAM's corner
=========================================================================================

``make signoff THREADS=11`` of commit 21a1258 (the flow and RTL of 015ee81, which release_1_4_stopped had stopped in the detailed route) ran in a fresh clone with an empty build folder and HOME from 11:07 to 14:34. From 11:41 it ran under ``nice -n 15`` beside the builds of the two chip repairs, so its stage times say little. Every stage it shares with release_1_4_stopped gave the same figures (placement wns -0.500 ns, global route after func repair -0.869 ns, shift hold +0.033 ns). The detailed route ended with 0 violations after 29 passes.

Result
------

::

   SIGNOFF PASS rrx_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   FAIL  electrical   13 of 19 items passed, 68 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.context_store.bank[0].bank.sram.macro/A_DOUT[59] 124.9 fF (at most 64), u_core.context_store.bank[3].bank.sram.macro/A_DOUT[62] 117.6 fF (at most 64)
   OPEN  routing      5 of 6 items passed, 548 s
   SIGNOFF FAIL brno_rrx (not signed off): 27 passed; failed: electrical; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Slack passed at every mode and corner (func setup +0.255 ns at slow, hold +0.051 ns at fast), clock slew 90.644 ps at typical, IR drop 0.215%, power 56.896 mW, DRC and LVS pass. Every own check passed, flat timing with func setup +0.255 ns and hold +0.005 ns. ``make lane-reset-paths`` gave +3.756, +3.763 and +3.398 ns for lanes 0, 1 and 2 at slow on sign-off's parasitics, against release 1.3's +0.268 ns for lane 0.

The lanes' clock pins on the routed chip (own check ``clock-tree``)::

   corner    pin slew          views' slew   lane mean against the chip registers' mean
   slow      0.398 to 0.405    0.518         -0.010 to +0.003 ns
   typical   0.248 to 0.257    0.401         +0.041 to +0.053 ns
   fast      0.160 to 0.173    0.331         +0.065 to +0.076 ns

The routed tree gives the lanes a sharper edge than the placement parasitics had given when the views were characterised. The check fails only on a slower edge than the views', so it passes here. With ``lane_clock_slew`` at typical set to 0.150 ns in a scratch copy of the settings, the same check on this chip printed ``clock pin slew 0.249 ns, views characterised at 0.150 ns, outside 0.05 ns above it`` for each lane and ``CLOCK TREE FAIL`` with exit status 1, so the slew test has been seen to fail.

Cause of the electrical miss
----------------------------

Each of the three SRAM pins drove one ``sg13g2_buf_8`` (``driverbuf_a6_*``) 470 to 780 um away, legalized beside the bank macro's origin (x 1,404.9 um, its pins at x 1,841 to 2,167 um). The setup stage puts a driver buffer on each net that is still over a limit on the extracted wires, at the location of the driver's instance. For a 784 um macro that is its corner, far from its read data pins on the east end of its bottom edge. In the setup round and again in each of the six antenna rounds the net got a new buffer at that corner (``DRIVER BUFFER driverbuf_a1_15169 after u_core.context_store.bank\[3\].bank.sram.macro``, and so on), and the SRAM pin kept the long wire every time. The stage's own last report counted the three pins (``cap 17``: the 14 board pins and these three).

Commit 8fa69ba places a driver buffer after a macro at the driving pin, and a standard cell's as before.
