#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off run's timing reports."""
import os
import re
import sys

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S)


def worst(report):
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(open(report).read())]
    if not paths:
        raise SystemExit(f"no path in {report}")
    return min(paths)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: worst_paths.py SIGNOFF_OUT_FOLDER")
    timing = os.path.join(sys.argv[1], "timing")
    if not os.path.isdir(timing):
        raise SystemExit(f"no timing folder in {sys.argv[1]}")
    print(f"{'mode':<6} {'corner':<16} {'check':<6} {'slack (ns)':>10}  startpoint -> endpoint")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for check in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    raise SystemExit(f"missing {report}")
                slack, start, end = worst(report)
                print(f"{mode:<6} {corner:<16} {check:<6} {slack:>10.3f}  {start} -> {end}")


main()
