#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's rule TM2.bR) on a finished GDS.

The rule: beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um,
the space to any TopMetal2 shape is at least 5.0 um; it does not apply inside IND (27/0). The
kit's KLayout deck codes this rule as a separation between TopMetal2 and its own wide part,
which marks nothing where the wide part is the whole line (two 10 um lines 2 um apart give no
marker with KLayout 0.30.8, make tm2-wide-spacing-selftest), so this script checks it itself:

  wide    = TopMetal2 less IND, shrunk by 2.5 um and grown back (the parts wider than 5.0 um)
  markers = space of TopMetal2 less IND under 5.0 um, projection metric, over a projected run of
            more than 50.0 um, where at least one of the two edges runs along the wide part for
            more than 50.0 um

As in the kit's deck, TopMetal2 is the drawing layer 134/0; the kit's TopMetal2 fill (134/22)
has rules of its own (TM2Fil) and is not read here.

Prints each marker's centre and gap in um, then TM2.bR PASS or TM2.bR FAIL. A missing file,
no top cell or no TopMetal2 shape at all fails.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2.bR FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    dbu = layout.dbu

    def region(spec):
        index = layout.find_layer(*spec)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    if metal.is_empty():
        fail(f"no TopMetal2 shape under {top.name}")
    metal = (metal - region(IND)).merged()
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    # one database unit of margin so that an edge lying on the wide part's boundary is inside
    wide_cover = wide.sized(1)
    run = int(round(RUN_UM / dbu))

    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Projection, None, run + 1, None)
    markers = []
    for pair in pairs.each():
        beside_wide = any(db.Edges([edge]).inside_part(wide_cover).length() > run
                          for edge in (pair.first, pair.second))
        if beside_wide:
            box = pair.bbox()
            gap = pair.distance() * dbu
            markers.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu, gap))

    print(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{pairs.count()} spaces under {SPACE_UM} um over a run of more than {RUN_UM} um")
    for x, y, gap in markers:
        print(f"TM2.bR marker at ({x:.2f}, {y:.2f}), gap {gap:.3f} um")
    if markers:
        fail(f"{len(markers)} markers in {top.name}")
    print(f"TM2.bR PASS: no wide-line space under {SPACE_UM} um in {top.name}")


if __name__ == "__main__":
    main()
