Chip: route stage with the last overflow left to the detailed router
====================================================================

``make chip-route`` with the route stage of commit 8b01ae3: thirty congestion iterations with ``-allow_congestion``, repair at global route, antenna repair, detailed routing.

Global route and repair
-----------------------

::

   Total          2491089        315665           12.67%             3 /  5 / 34
   STAGE 6_global_route wns -4.732 tns -3690.311 hold -0.736
       final |       1 |      56 |        7 |      0 |     5 |    +0.0% |   -1.163 |      -11.5 |       -9.0 |     23 | u_core.lanes\[1\].frame_unit.pol_
       final |       0 |       4 |            0 |    +0.2% |   0.013 |   0.000 | u_core.context_store.bank[0].bank.bank_data[22]$_DFF_PN0_/SCD

The global route ended with 34 of overflow. Its parasitics read -4.73 ns before repair, both corners loaded in one session, and 56 resized cells and 7 buffers took that to -1.16 ns on 23 endpoints. Hold repair at global route added 4 buffers.

Antenna repair stopped
----------------------

``repair_antennas -iterations 5`` found 169 nets over the ratio, added 131 jumpers on 106 nets, then found 70 and added 107 diodes. After each change it reroutes the changed nets globally, and with overflow left that rerouting ran its full congestion loop. After 48 minutes it was still in the router's maze routing under ``repairAntennas`` (seen in a stack trace of the running process), and we stopped it.

Fix
---

The route stage now runs the detailed router straight after the repair at global route, and counts the nets over the antenna ratio after it, without repairing them. The diodes that the stage places beside the lanes' pins and the gates the lanes drive before global routing (571) stay. Nets still over the ratio then stand as an open item of the sign-off run's antenna check.

The worst path left after repair at global route
------------------------------------------------

Timed on the clock-tree database with the slow corner alone and placement parasitics, the endpoint that repair at global route left worst (``u_core.lanes\[1\].frame_unit.pol_flip``) starts at the marker search's shift register and passes 17 gates of the correlation and tolerance compare::

   0.404    3.359 ^ u_core.lanes[1].frame_unit.shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.699    4.058 ^ hold2987/X (sg13g2_dlygate4sd3_1)
   0.585    4.643 ^ fanout875/X (sg13g2_buf_1)
   ...
   0.567   10.558 ^ _10941_/Y (sg13g2_a221oi_1)

Hold repair at the clock tree put a 0.7 ns delay cell on the shift register's output, ahead of its functional fanout, for the scan path that the same output drives. Placement parasitics give the path a small positive slack. The wires of the global route take it to -1.16 ns with both corners loaded.
