Chip placement with channel mouths and the spine's layer budget
===============================================================

The placement of the previous record with the mouth buffers corrected: a channel now reaches 2 um past the fence into each bank's pin edge, so the SRAMs' own pins count as inside it.

::

   MOUTH 1009 nets split at the channel mouths
   STAGE 4_place wns 0.027 tns 0.000 hold -0.698

Counting the nets whose pins all lie more than 50 um east of the spine and on both sides of a bank, 11 crossings are left (853 on the placement before the fences), most of them on buffers that the resizer dropped in a channel while buffering the scan enable and reset trees.

Trial global route
------------------

With the layer adjustments of the earlier runs (30% of Metal2 and Metal3, 15% above), FastRoute stopped in its fourth congestion iteration::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (194, 187) usage=65535 limit=2800

The tile lies over the west end of bank 0, beside the spine. A map of two iterations showed where the demand stands now: 3,652 of the overflow lay in the spine (vertical) and most of the rest over the bank column next to it. The fences and the mouths have moved the whole crossbar into the spine, which now carries about 560 wires between the two channel mouths: the 256 read data wires of the four banks on their way to the lanes' bank select, the lanes' 234 request wires and the host's 72. The plan sized the spine for the lanes' 426 bus wires alone. Its 204 um give about 425 tracks on each of Metal2 and Metal4, less about 15% under the power grid's via stacks, so at 70% of Metal2 the spine has about 500 vertical tracks. Each channel's mouth carries about 500 wires as well, on Metal3 and Metal5 in the channel and Metal5 over the banks beside it.

.. list-table:: Trial global route of this placement, ten congestion iterations
   :header-rows: 1

   * - layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - overflow
   * - 0.3, 0.3, 0.15, 0.15 (before)
     - stopped by GRT-0229
   * - 0.3, 0.3, 0.1, 0.1
     - 6,990
   * - 0.15, 0.2, 0.05, 0.05
     - 3,095

The chip now keeps 0.15, 0.2, 0.05 and 0.05, which give the spine about 20% more vertical tracks. Of the 3,095 left, 769 are vertical crossings of bank 3. They come from repair buffers that the resizer placed in channel B with loads south of the bank column (``fanout2291`` in channel B drives request registers of lane 2 in the south), and about 1,000 are horizontal at the channel mouths. The placement of the next record splits the mouths again after the electrical repair. The closing notes of the sign-off tool say that a crowded Metal2 slows the detailed router, which has not been run.
