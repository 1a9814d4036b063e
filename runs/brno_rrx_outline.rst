Chip outline at the 52% starting utilization
============================================

The outline that the chip needs at the specification's 52% starting utilization, read by our utilization check (``make chip-utilization``) on the floorplan databases of both levels, with every scan flop swapped in. The chip's floorplan is that of commit c0c9c58, and the lane's that of its signed-off run.

::

   chip-level standard cells              9464       265405
   standard cells of one lane             9005       202033
   standard cells of 3 lanes             27015       606100
   chip-level SRAMs                          7       611882
   lane SRAMs                                3       279542
   core 1839.84 x 1837.08 um                        3379933
   FIGURE chip_utilization_pct 52.16
   CHIP UTILIZATION PASS

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells, chip level and three lanes, with scan flops
     - 871,505 um2 (chip level 265,405 um2, three lanes 606,100 um2)
   * - SRAMs, ten
     - 891,424 um2
   * - core at 52%
     - 1,762,929 / 0.52 = 3.390 mm2, 1,841 um on a side
   * - core as drawn, on whole sites and rows
     - 1,839.84 x 1,837.08 um (3.380 mm2), 52.16%
   * - die, adding 350 um a side (30 um core ring, 180 um pad, 140 um bond pad and seal-ring offset)
     - 2,541 x 2,541 um (6.457 mm2)
   * - pad pitch, 20 pads an edge between the corner cells
     - 95.1 um

The middle row needs a lane, the spine and a bank side by side. At 1,840 um the spine between lane 2 and the bank column is 249 um, and the channels between the bank pairs are 150 um, which is what global routing needed (run brno_rrx_place_8). The core cannot shrink below about 1,795 um (a 204 um spine, which did not route) and stays inside the check's 50% to 54% band from about 1,807 to 1,877 um.
