TopMetal2 wide-line spacing of the core ring (tm2_wide_spacing_1)
=================================================================

The kit's rule TM2.bR asks 5.0 um of TopMetal2 space beside a line wider than 5.0 um over a parallel run of more than 50.0 um. The finished chip of release 1.4 broke it twice, at (1270.32, 336.04) and (1270.32, 2204.12) um, and the chip's sign-off did not show it. This record holds what was run to find the cause and to check the repair, on the grid stage of the chip, before the release build of the repair.

The kit's deck
--------------

The kit's KLayout deck (topmetal2 table) codes TM2.bR as a separation between TopMetal2 and its own part wider than 5.0 um, with a projection of more than 50.0 um. Run by the kit's runner on a layout of two TopMetal2 lines 10 um wide, 100 um long and 2 um apart (``fail_wide_2um`` of tests/tm2_wide_spacing), under KLayout 0.30.8::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/tm2_wide_spacing_selftest/fail_wide_2um.gds --topcell=tm2_case \
       --run_dir=/tmp/kd --table=topmetal2

it logged "Executing rule TM2.bR", wrote the categories TM2.a, TM2.b and TM2.bR, and no marker. The same separation written by hand in a KLayout script gave no marker either, while a plain space check of the layer with the same projection limit gave one. Where the wide part is the whole line, the two inputs of the separation coincide, and KLayout reported no pair between them; why it does not was not looked into further. The deck therefore cannot stand in for the rule on this chip, and scripts/tm2_wide_spacing.py checks it itself (the rule and its coding are in the script's head). Its self-test (``make tm2-wide-spacing-selftest``, a CI step) writes six small layouts and requires a fail with one marker on lines 10 um wide 2 um apart, on a 10 um line 3 um beside a 4 um line, and on 10 um lines 2 um apart over 51 um, and a pass on 10 um lines 5 um apart, on 5.0 um lines 2 um apart and on 10 um lines 2 um apart over 50 um. All six came out as required.

The cause
---------

The check was run on a GDS of the chip's grid stage (3_pdn, DEF written by OpenROAD and read by KLayout with the tech LEF and the flow platform's layer map; the lanes as the chip's abstract, since the grid stage needs only their outline). On commit 9f13576::

   brno_rrx: 293 TopMetal2 polygons, 232 wide parts, 2 spaces under 5.0 um over a run of more than 50.0 um
   TM2.bR marker at (1270.32, 336.04), gap 2.000 um
   TM2.bR marker at (1270.32, 2204.12), gap 2.000 um

These are the reported spots. The core ring's north and south segments are TopMetal2, one 10 um line for each net over the whole core width (1,887 um), 2 um apart, as ``add_pdn_ring -spacings {2.0 2.0}`` drew them. Its west and east segments are TopMetal1, for which the kit has no such rule.

The repair
----------

A first try set 10 um and 5 um on both layers. The ring's outer edge then moved 3 um toward the pads, and the grid generator drew 72 of the 148 TopMetal2 straps between the ring and the pad ring's supply rails: none on the north and south edges, where it had drawn 76. It also left two corner straps without a via (PDN-0110 at (320.90, 341.33) and (2219.00, 341.33)). That try was not kept.

Commit d398d9f keeps TopMetal1 at 10 um and 2 um and draws the TopMetal2 segments 8.5 um wide and 5 um apart (``-widths {10.0 8.5} -spacings {2.0 5.0}``). The ring's outer edge stays where it was, and on the grid stage:

- the 148 TopMetal2 straps to the pad ring are the same, shape for shape, as before;
- the grid generator gave no warning, and both nets' shapes are connected (PSM-0040);
- the check gives ``0 spaces under 5.0 um over a run of more than 50.0 um`` and TM2.bR PASS.

The narrower segments carry the supply from the north pads to the ring's corners; the static IR drop of the finished chip is measured by sign-off in the release build of d398d9f.
