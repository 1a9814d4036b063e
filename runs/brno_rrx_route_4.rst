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
