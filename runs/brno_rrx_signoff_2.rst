Chip: second whole sign-off run, on the rewritten pending list
=============================================================

``make signoff-chip THREADS=8`` again on the same finished chip (brno_rrx_route_6) and configuration as brno_rrx_signoff_1, with the pending list of commit 6994d2f, from 23:15 to 00:02. Its figures equal those of the first run (setup -2.402 ns, hold -0.373 ns, 56.67 mW, the same three mutant survivors).

Verdict::

   SIGNOFF OPEN brno_rrx (not signed off): 19 passed; open: equiv, rtl, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt, faults, record

Every check that fails is on the pending list, each row with its figure.

After the run
-------------

The sign-off configuration got ``[[crossing]]`` entries for the ring bridge and the sample FIFO (two-stage synchronizers; the core's ready flag as a reset-like flag; the FIFO words, the core's reply and the ring node's request word as qualified data), from the drafts that the crossings check wrote and the RTL of ``rrx_ring_bridge``, ``rrx_ring_node`` and ``rrx_sample_fifo``. ``signoff run signoff/brno_rrx.toml --only crossings --out build/signoff/brno_rrx_crossings`` then gave::

   PASS  crossings    9 of 9 items passed, 14 s
   SIGNOFF PARTIAL brno_rrx (not signed off): 1 passed; ...

and the crossings row left signoff/pending. That check's notes say what it does not judge: Gray coding, pulse widths and the data's stability are left to the bench, and the shift mode was not searched. No whole run was made with these entries yet.
