Chip: channel height and the requester select
=============================================

Trial global routes of the placed chip on the 1,840 um core, each on a placement made by ``make chip-place``. A scratch session read the placed database with the slow corner and the flow's layer adjustments and ran ``global_route -congestion_iterations N -allow_congestion``. The last placement is that of commit df4a311. Timing in these trials is read with ideal clocks and global-route parasitics, before any repair at that stage.

Where the overflow was
----------------------

On the placement of brno_rrx_core_1, thirty congestion iterations ended at 3,301 of overflow (1,963 horizontal). Binned by 100 um, it lay at the mouths of channels A and B (x 1,400 to 1,500 um), over banks 0 and 3, and in a column of tiles over the east pads, where every tile has no capacity at all. The nets there were almost all channel-side nets of the mouth buffers (``chanbuf_*_net``), sent around the bank column because the channels were full. At the mouth of channel A each row of tiles had 26 to 31 horizontal tracks on Metal3 and Metal5 together and used all of them::

   1288.8 [(1404.0, 'H', 29, 30), (1447.2, 'H', 26, 27)]
   1303.2 [(1404.0, 'H', 29, 31), (1418.4, 'H', 26, 27)]

Fourteen rows of tiles give about 400 tracks through a 100 um channel. Each bank's requester select was fenced into its channel with the bank's registers, so all four requesters' request buses (296 wires, shared by the pair) entered each channel beside 128 wires of read data, about 420 in all.

Fixes and figures
-----------------

.. list-table:: Trial global routes, 1,840 um core
   :header-rows: 1

   * - placement
     - iterations
     - overflow
     - WNS at global route (ns)
   * - brno_rrx_core_1 (100 um channels, select inside)
     - 30
     - 3,301
     - -9.16
   * - select outside the fence, 100 um channels
     - 30
     - 2,777
     - not read
   * - and 150 um channels
     - 15
     - 41
     - -4.28
   * - and a second release flop per lane for the chip's logic
     - 15
     - 46
     - -3.01
   * - and a phase copy in every bank
     - 15
     - 30
     - -3.90

- The fence now holds only each bank pair's named registers and clock gate, so the requester select stands at the mouth, in the spine, and only the selected request (74 wires a bank) enters the channel. This alone took 16% off the overflow.
- The channels are 150 um high. The bank column moved down into the gap above the frame buffers, which keeps 40 um, and each mouth gains half its tracks. The overflow fell from 2,777 to 41, and global routing took 2.5 minutes instead of 21.
- The worst context read wire grew from 1,548 to 1,639 um (lane 0 to bank 3's far pin), since bank 3 is lower.

The timing read at global route fell to between -3 and -4.3 ns, against -0.1 to -0.35 ns on the same placements estimated from placement. Each trial showed one long net with weak drivers. The release flop of a lane at its port corner drove the sequencer's and register file's logic across the core (``new_session_set``, -4.28 ns), so each lane now has a second release flop on ``rst_core_n`` for the chip's logic. One phase counter in the sequencer drove the select lines of all four banks' 74 muxes through seven ``sg13g2_buf_1`` (``bank_data``, -3.01 ns), so each bank now keeps its own copy. The last trial's worst paths are the reset tree into bank 0 (-2.53 ns, recovery) and the host request into bank 0 (-3.90 ns). These come before any repair at global route, which the route stage runs.

What was not checked
--------------------

No trial ran on a database with the clock tree, and no trial ran detailed routing.
