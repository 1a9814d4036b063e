Chip: detailed route of the trial with the mouth buffers inside the channels
============================================================================

Trial H of brno_rrx_place_10 (mouth buffers 8 um inside each channel, their own pins left out when a net is split, in a scratch copy of chip.tcl) taken through the committed route stages in a build folder of its own: global route and repair (``6_groute.tcl``, 4 threads), then the committed detailed-route stage (``6_route.tcl``, ten passes, 6 threads), started at 20:06 beside the committed run brno_rrx_route_6. Not kept; the committed flow is unchanged.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - pass
     - this trial
     - brno_rrx_route_6
   * - 0
     - 19,222
     - 19,773
   * - 1
     - 9,027
     - 9,952
   * - 3
     - 2,861
     - 3,529
   * - 4
     - 1,939
     - 2,684
   * - 6
     - 1,662
     - 1,897
   * - 8
     - 1,190
     - 1,505
   * - 9
     - 1,085
     - 1,293
   * - 10
     - 721
     - 810

Global route left 47 of overflow (34 committed); after repair at global route the trial read -0.769 ns of setup against -1.359 ns (both corners in one session, global-route parasitics). ``check_antennas`` after routing: 132 nets over the ratio (159 committed).

Where the last 721 are (``scripts/route_drc_map.py``, 100 um tiles)::

   721 violations
   by layer: Metal2 384, Metal3 189, Metal4 83, Metal5 65
   by rule: Short 508, Metal Spacing 213
     1200     .    .    .    .    .    .    .    .    .    7  503   14
     1100     .    .    .    .    .    .    .    .    .    1   98   70
      900     .    .    .    .    .    .    .    .    .    .   19    .
      800     9    .    .    .    .    .    .    .    .    .    .    .
             30   40   50   60   70   80   90  100  110  120  130  140

The buffers inside the channels gave 11% fewer violations at the last pass and a better slack at global route, but the same hot spot beside bank 1 and the mouth of channel A holds 98% of what is left. It does not clear the router's violations by itself; it is a candidate to go with a change that thins the requester selects at that mouth.
