Integration notes
=================

These notes are for the board and system teams that use Brno-RRX as the baseband chip of the relay transceiver, and for whoever places its hardened lane. The ports, registers and protocols are specified in the interface note, and the design in the plan.

Board
-----

- The south edge keeps the previous single-lander part's pinout: ``smp_data[9:5]``, ``smp_clk``, ``smp_data[4:0]``, an IOVDD and IOVSS pair, ``out_clk``, ``out_valid``, ``out_data[3:0]`` and IOVSS, from west to east. The digitizer and host routing of that part carry over.
- ``core_clk`` (117.5 MHz, 20 MHz for scan shift), ``rst_n``, ``slot_strobe`` and the ring pins are on the west edge, ``status[4:0]`` on the north edge and the scan pins on the east edge. The pad table ``pads/brno_rrx_pads.tsv`` gives every pad's position.
- Core supply enters on 12 VDD and 12 VSS pads on the west, north and east edges. The I/O ring has 11 IOVDD and 11 IOVSS pads.
- The output pads are 30 mA drivers, sized for the 10 pF board load of the host port. The status outputs are 30 mA drivers too, because the board samples them at the next core clock edge. The ring and scan outputs are 16 mA drivers. The switching current of the output port is estimated below.
- ``scan_mode`` and ``scan_en`` must be tied low on the board in normal use.

Bring-up
--------

We expect the host to bring the chip up in this order.

1. Hold ``rst_n`` low while the clocks start, and keep ``ring_din`` idle across its release.
2. Read ``ID`` over the ring (part 2) and check 0x52525801.
3. For each session, write its set-up words 0 to 7 through ``CTX_ADDR``, ``CTX_DATA_LO``, ``CTX_DATA_HI`` and ``CTX_CMD``, and set its bit in ``NEW_SESSION``. Word 7 holds the decoder's node-synchronization window and threshold, and an all-zero word 7 turns node synchronization off.
4. Write ``SCHEDULE`` for the first slot and raise ``slot_strobe``. The lanes stay frozen, with ``status[2:0]`` high, until this first swap restores them.
5. Before every later strobe, write the next slot's ``SCHEDULE``. A schedule is taken at the strobe.

Frames arrive on the output port as bursts of at most 64 words, each with a descriptor naming the lane and session. The host reassembles each frame from its lane's bursts in order and discards a burst that ends early, which only an output-port soft reset causes.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - timing
   * - sample bus
     - ``smp_data`` valid from 4 ns after each ``smp_clk`` edge until 1 ns after the next, both edges
   * - output port
     - ``out_data`` and ``out_valid`` launched on the falling edge of ``out_clk``; the host has 3 ns of setup and 1.5 ns of hold at the rising edge, into 10 pF
   * - ring
     - system-synchronous to ``ring_clk`` (10 MHz): inputs arrive at most 12 ns after the edge and are held 2 ns; ``ring_dout`` valid within 12 ns and held 2 ns
   * - ``slot_strobe``, ``rst_n``
     - asynchronous; ``slot_strobe`` is synchronized in ``clk_core``, so each of its high and low phases must last at least two ``clk_core`` cycles (interface note, Port timing)
   * - ``status[4:0]``
     - registered in ``clk_core``

Hand-off views
--------------

``make handoff`` writes the views of both levels into one folder per level, ``build/handoff/rrx_lane`` and ``build/handoff/brno_rrx`` (``HANDOFF_DIR`` moves them). It depends on the final files of each level, so after ``make signoff`` it rebuilds no stage whose input digests are unchanged. The lane's GDS, LEF and Liberty are those of its own flow, copied. The chip's LEF and Liberty are written from its finished database, one corner in each OpenROAD session, because with several corners loaded every view takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - present run
   * - GDS
     - ``rrx_lane.gds``; ``brno_rrx.gds`` with seal ring and fill
     - the finish stage of each level (``flow/rrx_lane/7_finish.tcl``, ``flow/brno_rrx/7_finish.tcl``), copied
     - release_1_1 (both levels, commit c44bc68)
   * - LEF
     - ``rrx_lane.lef``, ``brno_rrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the slow session of ``flow/rrx_lane/views.tcl`` and ``flow/brno_rrx/views.tcl``
     - release_1_1 (both levels, commit c44bc68)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` with the ``func`` constraints and propagated clocks, one corner a session, in the same scripts
     - release_1_1 (both levels, commit c44bc68)
   * - netlist
     - ``rrx_lane.v``, ``brno_rrx.v``
     - the finish stage's ``7_finish.v``, copied
     - release_1_1 (both levels, commit c44bc68)
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics`` and ``adjust_rc`` in ``flow/common/handoff_spef.tcl``
     - release_1_1 (both levels, commit c44bc68)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/``, copied
     - 

Note these limits of the views:

- The platform has one extraction model (``IHP_rcx_patterns.rules``, nominal). The typical SPEF is that extraction, and the slow and fast SPEFs scale every capacitance by 1.12 and 0.88, the spread at which sign-off times the corners. Resistance is the same in all three. The kit also carries minimum, nominal and maximum OpenRCX rules made with open tools, but on the lane they give 220, 249 and 277 pF of net capacitance against 94 pF from the platform's model, so we do not use them.
- Since commit 98df5eb each of the lane's Liberty views reads the lane's extraction with its own corner's capacitance (x1.12 at slow, x0.88 at fast); the views of releases 1.0 and 1.1 read the nominal SPEF at every corner. The chip's use the SPEF of their own corner.
- ``write_timing_model`` gives each input a scalar setup and hold constraint, taken at one input slew. The lane's slow view is characterised at 0.6 ns on every data input and gives each data input pin ``max_transition : 0.6``, so a chip that uses it must deliver each lane input with a slew of 0.6 ns or less at slow. Its typical and fast views are characterised with an ``sg13g2_buf_4`` driving the pin, at which a hold constraint is largest; setup read through them at a slower edge is optimistic (runs/rrx_lane_views_1.rst). The clock pin has no driving cell in any view, because ``write_timing_model`` would add that cell's delay to every arc, and each view takes the chip's clock slew at its corner as an input transition instead (table below).
- The chip's SPEF covers its own nets. A flat analysis reads each lane's SPEF as well, once for each lane instance with ``read_spef -path``.
- The chip's Liberty view has no arcs for ``out_valid`` and ``out_data``, because ``clk_half``, which launches them, is generated inside the chip, and the arcs of ``out_clk`` refer to ``out_clk`` itself. Their timing is the output-port row above, taken from the SDC.
- Where an SDC file counts port delays from the mean clock arrival at the registers, it reads ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. A reader without that file must put the arrival figures in their place.

The hand-off of the release 1.1 databases (``make handoff`` after the release's ``make signoff``) took 30 s of wall time and wrote 166 MB for the chip and 55 MB for the lane.

The lane in the chip
--------------------

The lane (804.96 x 630 um) is placed three times. Every one of its 182 signal ports lies on Metal2 at its south edge, at a pitch of 1.44 um, from 524.16 to 784.80 um of the lane's own x. The chip turns each lane so that these ports face the spine, where the chip's port-corner registers stand.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - origin (um)
     - ports, chip x (um)
     - port edge, chip y (um)
   * - ``u_core.lanes[0].lane``
     - N
     - 473.28, 1,527.12
     - 997.44 to 1,258.08
     - 1,527.12
   * - ``u_core.lanes[1].lane``
     - FN (mirrored in x)
     - 1,282.56, 1,527.12
     - 1,302.72 to 1,563.36
     - 1,527.12
   * - ``u_core.lanes[2].lane``
     - N
     - 350.40, 835.38
     - 874.56 to 1,135.20
     - 835.38

The lane's supply pins are eight TopMetal1 straps for each of VDD and VSS across its whole height, which the chip's TopMetal2 straps cross.

The lane's Liberty gives its clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, characterised at the clock slew below, which is the chip's at the lanes' ``clk`` pins (lane 1, the slowest, on the global-route database of run brno_rrx_place_14 with placement parasitics).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` slew in the views (ns)
   * - slow
     - 0.518
   * - typical
     - 0.401
   * - fast
     - 0.331

The slew figures stand in ``lane_clock_slew`` (flow/common/settings.tcl), which both the views and the own check ``clock-tree`` read. The check fails where a lane's ``clk`` pin on the finished chip, with sign-off's parasitics, is more than 0.05 ns slower than its views' edge. Until release 1.3 the views had a sharp edge at ``clk``, and their insertion was 0.19 ns shorter at slow (1.551 and 1.569 ns latest), 0.12 ns at typical and 0.08 ns at fast.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to the lane's registers, earliest (ns)
     - latest (ns)
   * - slow
     - 1.416 rising, 1.454 falling
     - 1.741 rising, 1.757 falling
   * - typical
     - 0.892 rising, 0.931 falling
     - 1.103 rising, 1.125 falling
   * - fast
     - 0.609 rising, 0.621 falling
     - 0.749 rising, 0.754 falling

These arcs are those of the views built from commit 015ee81 (run release_1_4_stopped). The chip's clock-tree stage takes the lane's insertion delay as the mean of the slow and of the fast view's latest arcs (1.749 and 0.752 ns), and joins each lane's ``clk`` at the point of the ``clk_core`` tree that arrives that much ahead of the chip registers' mean arrival. The ECO adds an ``sg13g2_buf_2`` at a lane's ``clk`` pin only where the lane comes more than 0.25 ns ahead of the chip registers' mean at slow. On the finished chip of release 1.4 (run release_1_4, commit 38ae18f, own check ``clock-tree`` with sign-off's parasitics) no lane needed one, and the three lanes lie +0.013 to +0.038 ns from the chip registers' mean at slow, +0.061 to +0.084 ns at typical and +0.082 to +0.103 ns at fast. Their ``clk`` pins see 0.382 to 0.398 ns of slew at slow, 0.236 to 0.257 ns at typical and 0.152 to 0.176 ns at fast, a sharper edge than the views', so on that chip the views give the lanes' insertion somewhat long. An integrator who moves a lane or its clock buffer changes these figures and must run the check again.

An integrator must not change these:

- The lane's orientation in the chip. Only N and FN keep its ports facing the spine.
- The lane's views without the chip's clock-tree stage. A lane with another insertion delay needs the chip's tree joined again, since its ``clk`` is joined by arrival.
- The port budgets between the levels: 3.0 ns of the 8.26 ns for the chip's side, 5.26 ns for the lane's, both counted from the mean register arrival of each level.
- The split of the 3% IR-drop limit: 1.5% for the chip level and 1.5% inside the lane. The lane's figure assumes chip TopMetal2 straps about 75 um apart over it.
- The south edge's pad order, which the board inherits, and the output pad cell (see below).
- Each Liberty view must come from a session that holds only its own corner.

Switching on the south edge
---------------------------

The six output-port pads (``sg13g2_IOPadOut30mA``) share the south edge's I/O supply with the eleven sample inputs: one IOVDD pad and one IOVSS pad between the two groups, and one IOVSS pad at the east end. ``out_valid`` and ``out_data`` change at the falling edge of ``out_clk``, so at that edge up to six outputs fall together into IOVSS, or ``out_clk`` falls while the other five rise from IOVDD.

We estimate the current from the pad's Liberty edge (10 to 90%) at 10 pF, interpolated between its 6 and 14 pF points:

- the current of one output is I = C dV/dt, with dV = 0.8 VIO over the edge time t;
- it is taken to rise within one edge, so di/dt = I / t, summed over the outputs that switch together;
- each supply pad is taken to have 5 nH to the board (a bond wire of about 3 mm at about 1 nH/mm, and about 2 nH of package lead). This is an assumption, because no package has been chosen. Falling edges return through both south IOVSS pads (2.5 nH), rising ones draw through the single IOVDD pad (5 nH). The I/O ring's rails join the other 19 I/O supply pads as well, which we do not count.

.. list-table::
   :header-rows: 1

   * - corner
     - VIO (V)
     - fall, rise at 10 pF (ns)
     - I per output (mA)
     - six falling: di/dt (mA/ns), IOVSS bounce (V)
     - five rising: di/dt (mA/ns), IOVDD droop (V)
   * - slow
     - 3.0
     - 2.55, 2.44
     - 9.4
     - 22, 0.06
     - 20, 0.10
   * - typical
     - 3.3
     - 1.67, 1.62
     - 16
     - 57, 0.14
     - 50, 0.25
   * - fast
     - 3.6
     - 1.22, 1.18
     - 24
     - 116, 0.29
     - 103, 0.52

A current pulse that peaks at twice its mean within half the edge gives four times these figures (1.2 V of bounce and 2.1 V of droop at the fast corner). Its peak, 47 to 49 mA, matches the 46 to 48 mA that the kit's drive-strength simulation gives for this pad at the fast corner, so the true figure may lie nearer that bound.

We chose the 30 mA pad because at the slow corner, into 10 pF, its edges take 2.4 to 2.5 ns against 3.5 to 3.7 ns for the 16 mA pad and 13 to 14 ns for the 4 mA pad, and the host samples one core period (8.51 ns) after the launch. The 16 mA pad would halve the fast corner's di/dt (0.17 V of bounce, 0.24 V of droop), at the cost of the slow edges.

Known risks:

- The kit's I/O documentation (its README, the drive-strength and input-performance notes and the per-corner datasheets) gives no rule for simultaneous switching or for outputs per supply pad, so these figures cannot be held to a limit of the pads.
- The 10 pF load is above the pad's Liberty limit at every corner (2.63 pF slow, 4.53 pF typical, 9.69 pF fast). Sign-off holds the pad to the range of its tables (up to 30 pF) instead.
- ``smp_clk`` and the sample bits use the same IOVDD and IOVSS pads, and ``smp_clk`` is asynchronous to ``out_clk``. The kit does not characterize how much supply bounce the input pad tolerates, so a false ``smp_clk`` edge at a falling ``out_clk`` is not excluded. The board should decouple IOVDD to IOVSS right at the three south supply pads, and the package should keep their bond wires short.
