Chip: three placement trials against the detailed router's hot spot
===================================================================

Three trial placements, each from the committed grid database (3_pdn) of commit 7b905f4 in a build folder of its own, with the lane's own views, on 4 threads. Each changed one thing in a scratch copy of the placement script; the clock tree and the global-route stage were the committed ones. None was kept.

The hot spot
------------

The detailed router of brno_rrx_route_6 left 9,952 violations after its second pass (``route_drc.rpt-1``). Binned by 100 um (x to the right, y upwards, die coordinates), 4,223 of them lie in the four tiles x 1,200 to 1,400 um, y 1,100 to 1,300 um, which is the spine beside the mouth of channel A, and 679 more in the tile x 1,300 to 1,400 um, y 900 to 1,000 um, beside the mouth of channel B. 7,210 of the 9,952 are on Metal2, 7,528 are shorts.

Standard-cell area by 40 um tile on the committed clock-tree database puts the spine tiles beside channel A's mouth (x 1,300 to 1,420 um, y 1,160 to 1,320 um) at 56% to 85% of the tile's area, before placement padding; the spine elsewhere is at 15% to 45%. Cells there, by master: 150 ``sg13g2_mux4_1``, 90 ``sg13g2_mux2_1``, 63 ``sg13g2_buf_1`` and 54 scan flops, besides 265 mouth buffers (``chanbuf_*``). The mux4 and mux2 cells are the two banks' requester selects, which stand at the mouth by design (brno_rrx_place_8).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - densest 40 um tile at channel A's mouth
     - WNS placed (ns)
     - overflow, 30 iterations
     - WNS after repair at global route (ns)
   * - committed (brno_rrx_route_6)
     - none
     - 85%
     - -0.208
     - 34
     - -1.359
   * - G
     - global placement density 0.55 in place of 0.65
     - 83%
     - -0.059
     - 44
     - -1.531
   * - H
     - mouth buffers 8 um inside the channel in place of 8 um outside it, their own pins left out when a net is split
     - 83%
     - -0.064
     - 47
     - -0.769
   * - I
     - placement padding of 3 sites each side on ``sg13g2_mux4_1`` and ``sg13g2_mux2_1``
     - 78%
     - -0.439
     - not run
     - not run

A trial global route with less of Metal2 for the router (adjustment 0.4 in place of 0.15, the rest unchanged, on the committed clock-tree database) ended at 4,040 of overflow, 3,478 of it on Metal3.

Diagnosis
---------

Neither a lower density target nor moving the mouth buffers thins the cells at the mouth: the requester selects and their fan-in buffers stay packed between the lane buses and the channel, because their nets pull them there. Padding on the select's cells lowered the peak by 6 points and cost 0.23 ns of placed slack. Less Metal2 for the global router moves the load onto Metal3 at the same mouths. The hot spot is a pin- and wire-dense cluster that the placement settings tried here do not break up; the route stage goes on with the committed placement (brno_rrx_route_6). What would change it is structural: spreading each bank's select over the spine's full width, or fewer wires into each mouth, which is an RTL change after freeze and needs this record as its reason.
