Chip routing stage, first start (stopped in global route)
========================================================

``make chip-route`` (``flow/brno_rrx/6_route.tcl``) on the clock tree database of ``brno_rrx_cts_1`` as it stood before the divider and the forwarded clock were moved.

The lane's abstract carries no antenna values, so before global routing the script puts an ``sg13g2_antennanp`` beside each lane input and beside each gate input that a lane drives, joins their supplies and legalizes them::

   ANTENNA 567 diodes at the lanes' pins and the gates they drive
   average displacement        1.8 u
   max displacement          189.5 u

``check_placement`` passed. The largest moves belong to the diodes of lane 1's pins east of the spine, above the rows that the floorplan cuts over the bank column, which the legalizer took to the nearest row.

The global route was stopped in its tenth of 50 congestion iterations, because the thirty-iteration trial of the same placement (``brno_rrx_place_7``) had not converged (5,603). A ten-iteration trial on the final clock tree database, with its clock nets buffered, ran for over 20 minutes through several rounds in which the router took the clock nets' non-default rules off to reduce congestion (``GRT-0273 Disabled NDR (to reduce congestion) for net: core_clk_core``) and had not finished when the work stopped.

Detailed routing, antenna repair and the finishing stage (``flow/brno_rrx/7_finish.tcl``: fill without decap, extraction, the GDS with bond pads, seal ring and metal fill by the kit's scripts) were not run, so no DRC figure exists. The routing stage waits for a floorplan whose global route converges.
