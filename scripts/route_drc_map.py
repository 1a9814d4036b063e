#!/usr/bin/env python3
"""Counts a detailed-router violation report (detailed_route -output_drc) by layer, by rule and
by square tile of the die, and prints the tiles as a map, north up."""
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (.*?)\n\tsrcs: .*?\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - "
                   r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: route_drc_map.py ROUTE_DRC_REPORT [TILE_UM]")
    text = open(sys.argv[1]).read()
    step = float(sys.argv[2]) if len(sys.argv) == 3 else 100.0
    entries = ENTRY.findall(text)
    # every entry of the report must have been read, or the counts are wrong
    if len(entries) != text.count("violation type:"):
        raise SystemExit(f"read {len(entries)} of {text.count('violation type:')} entries in {sys.argv[1]}")
    tiles = collections.Counter()
    layers = collections.Counter()
    rules = collections.Counter()
    for rule, x0, y0, x1, y1, layer in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        tiles[(int(x // step), int(y // step))] += 1
        layers[layer] += 1
        rules[rule] += 1
    print(f"{len(entries)} violations")
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in layers.most_common()))
    print("by rule: " + ", ".join(f"{name} {count}" for name, count in rules.most_common()))
    if not entries:
        return
    columns = [key[0] for key in tiles]
    rows = [key[1] for key in tiles]
    print(f"by {step:g} um tile (row label: the tile's lower y in um; column label: its left x / 10 um)")
    for row in range(max(rows), min(rows) - 1, -1):
        cells = "".join(f"{tiles[(column, row)]:5d}" if tiles[(column, row)] else "    ."
                        for column in range(min(columns), max(columns) + 1))
        print(f"{row * step:6.0f} {cells}")
    print("       " + "".join(f"{column * step / 10:5.0f}" for column in range(min(columns), max(columns) + 1)))


if __name__ == "__main__":
    main()
