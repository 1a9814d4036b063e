Chip tree stage 3: a long-wire buffer of the tree builder cut the tree in two
=============================================================================

The first clean build with the two chip repairs (commit f97037f, ``make signoff THREADS=11`` in a fresh clone with an empty build folder and HOME, from 11:40) stopped in the chip's tree stage at 12:13::

   STATUS mean of 2944 clk_core registers 2.58 ns
   Error: 5_cts.tcl, 701 no tree point early enough for status_core\[0\]$_DFF_PN0_

The lane and the chip's placement had finished (placement wns -0.422 ns, against -0.500 ns for commit 015ee81). Commit 33eba35 read the stop as every tree point arriving too early at the register and let the latest early point serve. Its clean build (from 12:20) stopped at the same line at 12:53, so that reading was wrong.

Cause
-----

A copy of the stage with diagnostic lines, run on that build's placement, printed::

   DIAG register status_core\[0\]$_DFF_PN0_ clock net clkbuf_slew_1_net ... root net2547 target 2.18311
   DIAG tree nets on this root: 4
   DIAG candidate clknet_leaf_24_core_clk_core_regs driver clkbuf_leaf_24_core_clk_core_regs arrival 3.002347
   DIAG candidate net2547 driver wire2548 arrival 2.608941
   DIAG candidate clknet_leaf_25_core_clk_core_regs driver clkbuf_leaf_25_core_clk_core_regs arrival 2.967049
   DIAG candidate clknet_leaf_27_core_clk_core_regs driver clkbuf_leaf_27_core_clk_core_regs arrival 2.939173

The tree builder's long-wire repair (``-repair_clock_nets``) had inserted one buffer on a clock net of this placement (``RSZ-0047 Found 1 long wires``, ``RSZ-0048 Inserted 1 buffers in 1 nets``), named ``wire2548``. The builds of commit 015ee81 had none. Every later step of the stage finds the tree's buffers by their ``clkbuf`` prefix, so the walk from the status register towards the root stopped at that buffer's output net. The register's tree then held four nets, all later than the 1.88 ns that a tree point must reach to feed the register through its 1.4 mm branch in time.

Fix
---

Commit 4829f0a notes the ``wire*`` buffers that placement left, and after the tree builder it renames each new one into the ``clkbuf`` prefix, so the rest of the stage sees one tree. The fallback of commit 33eba35 is taken out again. The stage of the release build then printed::

   CLOCK WIRE BUFFER wire2548 renamed clkbuf_wire2548
   STATUS status_core\[0\]$_DFF_PN0_ at 2.20 ns, target 2.18 ns, on a branch of sg13g2_buf_4 1399 um long from clknet_0_core_clk_core_regs

The release build continued in the same clone after the stop at 33eba35, so its lane and chip placement come from that build, whose inputs are the same by content (release_1_4_stopped_2).

.. list-table::
   :header-rows: 1

   * - build
     - tree stage
   * - commit f97037f, empty folder
     - stopped, ``no tree point early enough``
   * - commit 33eba35, empty folder
     - stopped at the same line
   * - commit 4829f0a, the same folder
     - wns -0.405 ns, tns -2.610 ns, every status register within 0.05 ns of its target
