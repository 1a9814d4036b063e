#!/usr/bin/env python3
"""Writes the small layouts on which the TM2.bR check is tried (make tm2-wide-spacing-selftest).

Each layout holds two TopMetal2 lines (134/0) side by side; the name gives the expected verdict.
The files are generated into the folder given and are not kept in the repository.
"""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
# name: (width of the lower line, width of the upper line, gap, length of both), all in um
CASES = {
    "fail_wide_2um": (10.0, 10.0, 2.0, 100.0),   # the core ring's two nets as first drawn
    "pass_wide_5um": (10.0, 10.0, 5.0, 100.0),   # the same lines 5 um apart
    "fail_wide_narrow_3um": (10.0, 4.0, 3.0, 100.0),  # one wide line beside a 4 um strap
    "pass_5um_lines_2um": (5.0, 5.0, 2.0, 100.0),  # 5.0 um is not wider than 5.0 um
    "pass_run_50um": (10.0, 10.0, 2.0, 50.0),    # a run of 50.0 um is not more than 50.0 um
    "fail_run_51um": (10.0, 10.0, 2.0, 51.0),
}


def write(path, lower, upper, gap, length):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, length, lower))
    top.shapes(layer).insert(db.DBox(0.0, lower + gap, length, lower + gap + upper))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_cases.py OUTPUT_FOLDER")
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, case in CASES.items():
        write(os.path.join(sys.argv[1], f"{name}.gds"), *case)
        print(name)


if __name__ == "__main__":
    main()
