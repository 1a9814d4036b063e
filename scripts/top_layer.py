#!/usr/bin/env python3
"""Signal layers of the finished chip, read from its DEF.

Signals use Metal1 to Metal5. Every regular net's routing (wires, patches and vias) must stay
on Metal1 to Metal5 and their vias; a special net that is no supply must have no wiring above
Metal5; and a port pin above Metal5 must lie on a bond pad, which is where the pad ring puts
the chip's ports (TopMetal2). Prints TOP LAYER PASS or TOP LAYER FAIL; a missing file or an
unread section fails.
"""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ABOVE = {"TopMetal1", "TopMetal2"}
# vias by the kit's names: Via1 to Via4 join Metal1 to Metal5, TopVia1 and TopVia2 go above
VIA_ABOVE = re.compile(r"^TopVia")
BONDPAD = "bondpad_70x70"
BONDPAD_UM = 70.0


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"TOP LAYER FAIL: no {name} section")
    entries = [entry for entry in re.split(r"^\s*- ", match.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"TOP LAYER FAIL: {name} declares {match.group(1)} entries, {len(entries)} read")
    return entries


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: top_layer.py FINISHED_DEF")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        raise SystemExit(f"TOP LAYER FAIL: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("TOP LAYER FAIL: no UNITS line")
    dbu = int(units.group(1))

    # bond pads: 70 um squares from their placement point
    pads = []
    for entry in section(text, "COMPONENTS"):
        fields = entry.split()
        if fields[1] != BONDPAD:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise SystemExit(f"TOP LAYER FAIL: bond pad {fields[0]} has no place")
        x, y = int(place.group(1)), int(place.group(2))
        pads.append((x, y, x + round(BONDPAD_UM * dbu), y + round(BONDPAD_UM * dbu)))
    if not pads:
        raise SystemExit("TOP LAYER FAIL: no bond pad in the DEF")

    failures = []
    ports_on_pads = 0
    for entry in section(text, "PINS"):
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer in ALLOWED:
                continue
            if not place:
                failures.append(f"port {name} on {layer} without a place")
                continue
            px, py = int(place.group(1)), int(place.group(2))
            box = (px + int(x0), py + int(y0), px + int(x1), py + int(y1))
            if any(box[0] >= p[0] and box[1] >= p[1] and box[2] <= p[2] and box[3] <= p[3] for p in pads):
                ports_on_pads += 1
            else:
                failures.append(f"port {name} on {layer} off every bond pad at {box[0] / dbu:.1f} {box[1] / dbu:.1f} um")

    routed = 0
    for entry in section(text, "NETS"):
        name = entry.split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", entry))
        vias = set(re.findall(r"\) (\w+)\s*(?=NEW|;|\n)", entry))
        if layers:
            routed += 1
        above = sorted((layers - ALLOWED) | {via for via in vias if VIA_ABOVE.match(via)})
        if above:
            failures.append(f"net {name} routed on {', '.join(above)}")

    for entry in section(text, "SPECIALNETS"):
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+) \d+", entry))
        above = sorted(layers & ABOVE)
        if above:
            failures.append(f"special signal net {name} wired on {', '.join(above)}")

    print(f"{routed} routed nets, {ports_on_pads} port pins above Metal5 on bond pads ({len(pads)} bond pads)")
    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"TOP LAYER FAIL: {len(failures)} items")
        sys.exit(1)
    if routed == 0:
        print("TOP LAYER FAIL: no routed net read")
        sys.exit(1)
    print("TOP LAYER PASS")


if __name__ == "__main__":
    main()
