Chip: bank column off the core's edge (trial)
=============================================

A trial of two changes aimed at the last global-route overflow of brno_rrx_route_3, on scratch copies of the floorplan and placement scripts, with the committed clock-tree and route-stage settings (plain clock nets, Metal2 for clocks, 30 congestion iterations):

- the bank column 12 um from the core's east edge in place of 1 um, for the east end of channel B, where the east-most pins' wires had been pushed out over the core ring;
- a global placement density of 0.6 in place of 0.65, for the spine, where cells stood at 80% to 96% of the sites beside the mouths.

::

   STAGE 4_place wns -0.415 tns -14.964 hold -0.685
   STAGE 5_cts wns -0.520 tns -2.512 hold 0.014
   Total          2484792        385888           15.53%             8 /  7 / 4733

.. list-table::
   :header-rows: 1

   * - figure
     - brno_rrx_route_3
     - this trial
   * - placed WNS, slow corner (ns)
     - -0.208
     - -0.415
   * - global-route overflow after the tree, 30 iterations
     - 34
     - 4,733

The gap east of the bank column opened a path around the column. The overflow now lies along the column's east side and over the east pads (x 2,200 to 2,450 um, 5 to 35 a 50 um tile all the way up the edge), and over the banks' east ends, where nets between the channels and the rest of the core leave through the gap instead of the mouths. Neither change was kept. The bank column stays flush with the core's edge, which closes that path, and the density stays at 0.65.
