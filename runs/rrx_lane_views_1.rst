Lane: timing views at each corner's parasitics and at a bounded input slew
==========================================================================

This record covers commit 98df5eb (flow/rrx_lane/views.tcl, constraints/rrx_lane_func.sdc). Every figure below was measured on the lane's finished database of brno_rrx_signoff_6 (the lane of release 1.1, whose stages read the same files as at that commit), in openroad sessions with one corner loaded, and on the chip of brno_rrx_signoff_6 in OpenSTA.

Why
---

Flat timing of brno_rrx_signoff_6 (scripts/flat_timing.sh, func, slow) failed by -0.115 ns on lane 0's reset, from the chip's synchroniser ``u_core.clocks_resets.lane_resets[0].lane_sync.stage2`` into ``u_core.lanes[0].lane/viterbi.metrics.words[5].value[11]_reg`` (recovery), while sign-off met the same path at lane 0's ``rst_n`` pin through the view with +0.256 ns. The probe of that path with slews and loads (OpenSTA, sign-off's netlists and parasitics of both levels)::

   Fanout  Cap    Slew   Delay  Time
        2  0.499  1.576  1.131  4.387 ^ u_core.clocks_resets.lane_resets[0].lane_sync.bypass/X (sg13g2_mux2_2)
        1  0.117  1.369  1.689  6.431 v _11011_/Y (sg13g2_o21ai_1)
        2  0.247  0.744  0.796  7.258 ^ _11012_/Y (sg13g2_inv_4)
                  0.861  0.236  7.494 ^ u_core.lanes[0].lane/fanout1029/A (sg13g2_buf_1)
        7  0.163  1.032  1.027  8.521 ^ u_core.lanes[0].lane/fanout1029/X (sg13g2_buf_1)

The chip brings ``rst_n`` with a 0.861 ns slew, and the lane's first fanout buffer takes 1.027 ns with it. The views had two faults:

- ``write_timing_model`` gives each input a scalar setup and hold constraint, taken at the slew that the constraints give the port. The lane's constraints drive every data input from an ``sg13g2_buf_4`` with no wire, so the views assumed a sharp edge at every pin. On the chip at slow (sign-off's netlist and parasitics, the lane's slow view), the slew at the lanes' input pins (318 in the probe's count, which takes in each lane's two supply pins) was over 0.2 ns at 254 of them, over 0.4 ns at 179, over 0.6 ns at 76 and over 0.8 ns at 41; the worst was 1.850 ns at lane 2's ``ctx_slot[0]``, and lane 0's ``rst_n`` had 0.900 ns.
- Each view read the lane's nominal extraction, at every corner.

What changed
------------

- Each view reads the finish stage's extraction with its capacitance scaled as sign-off times the corners (x1.12 at slow, x0.88 at fast), as the chip's ECO does.
- The slow view is characterised at a 0.6 ns input slew on every data input (``set_input_transition``), and its Liberty gives each of the 103 data input pins ``max_transition : 0.6``, so that the chip's repair and sign-off's electrical check keep the slew at a lane pin within what the view was written for. A slower input edge delays the data inside the lane, so the slow view's setup constraints are taken at their largest allowed value. The typical and fast views keep the ``sg13g2_buf_4`` drive, at which a hold constraint is largest; the chip's setup margin at those corners was over 3 ns in release 1.1.
- A driving cell overrides ``set_input_transition`` in OpenSTA (the first trial gave an unchanged slow view), so the lane's own constraints set the data inputs' driving cell only outside the views' session, as they already did for the clock port. Outside that session the constraints are unchanged.

Effect on the views
-------------------

``rst_n``'s setup (recovery) constraint at slow: 1.507 ns in the old view, 1.586 ns with the slow corner's capacitance, 1.736 ns at the 0.6 ns input slew as well. With the slow corner's capacitance alone, the setup constraints that grew most were those of ``ctx_rvalid`` (+0.202 ns, to 3.481 ns), ``scan_en`` (+0.194 ns), ``ctx_rword[3]`` (+0.193 ns) and ``ctx_slot[1]`` (+0.158 ns), and the hold constraints that fell most were those of ``ctx_rdata[0]`` (-0.107 ns) and ``ctx_rdata[3]`` (-0.097 ns). The input slew then added up to +0.225 ns (``smp_i[3]``, ``pol_flip``, ``smp_q[7]``, ``freeze_req``, ``smp_valid``). In the fast view, with the fast corner's capacitance, setup constraints fell by up to 0.080 ns (``ctx_rvalid``) and hold constraints rose by up to 0.048 ns (``ctx_rdata[48]``).

What is not covered
-------------------

- The lane's clock pin has no driver in the views, so their clock insertion assumes a sharp clock edge at the pin; the chip's tree brought the lanes' clock with about 0.39 ns of slew at slow in brno_rrx_signoff_6. The own checks ``clock-tree`` and ``flat-timing`` read the lanes' netlists and see the real edge.
- The typical view's setup constraints assume the buffer's sharp edge, so typical setup at the lanes' inputs is read optimistically.
- The chip's result with these views is that of the first build that reads them (release_1_2).
