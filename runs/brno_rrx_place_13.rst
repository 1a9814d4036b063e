Chip: committed flow to global route after the spine change
============================================================

``make chip-groute`` on a clean clone of commit 03b9905, on 4 threads, with the lane's views of rrx_lane_signoff_3: synthesis with the 30 mA status pads, the control fence and spine strip of brno_rrx_place_12, the status registers ahead of the mean at the tree, and no sg13g2_buf_1 in the chip's repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - brno_rrx_place_12 (trial)
     - this run
   * - WNS after placement repair (ns)
     - -0.473
     - -0.536
   * - WNS at global route before repair, both corners (ns)
     - -2.265
     - -0.741
   * - WNS after repair at global route (ns)
     - -1.031 (``status[4]``)
     - -0.744 (``out_data[1]``, the forwarded clock's port timed with both corners in one session)
   * - global route demand, overflow
     - 268,101, 0
     - 270,840, 0

The tree stage's log put every status register within 0.05 ns of its target, 0.40 ns before the mean of 2.59 ns. Timed alone at the slow corner on the stage's database, the registers stood 0.38 to 0.55 ns before a mean of 2.95 ns, so ``status[4]``'s register is 0.05 ns over the port skew limit of 0.5 ns there. A stage run with a lead of 0.3 ns put them 0.10 to 0.36 ns ahead. The choice of the tree point is therefore not yet stable to better than about 0.15 ns, and the lead stays at 0.4 ns until sign-off has judged one.

Not run: detailed routing and sign-off of this database.
