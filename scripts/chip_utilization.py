# Chip-wide utilization: standard cells of both levels (each lane counted) and every SRAM, over the chip's core.
import os
import sys

import odb

LOW = 0.50
HIGH = 0.54
SRAM_PREFIX = "RM_IHPSG13_"
LANE_MASTER = "rrx_lane"


def fail(text):
    print(f"CHIP UTILIZATION FAIL: {text}")
    sys.exit(1)


def load(path, name):
    if not os.path.isfile(path):
        fail(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    block = chip.getBlock()
    if block.getName() != name:
        fail(f"{path} holds {block.getName()}, not {name}")
    return db, block


def area_um2(master, units):
    return master.getWidth() / units * master.getHeight() / units


# Fillers and decaps only fill space left over, so they are listed but not counted.
def is_fill(master):
    return master.isFiller() or master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def survey(db, block):
    units = db.getTech().getDbUnitsPerMicron()
    totals = {"cells": 0, "cell_area": 0.0, "srams": 0, "sram_area": 0.0, "fill": 0, "lanes": [], "outside": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind.startswith("CORE") or kind.startswith("ENDCAP"):
            if is_fill(master):
                totals["fill"] += 1
            else:
                totals["cells"] += 1
                totals["cell_area"] += area_um2(master, units)
        elif kind == "BLOCK" and master.getName().startswith(SRAM_PREFIX):
            totals["srams"] += 1
            totals["sram_area"] += area_um2(master, units)
        elif kind == "BLOCK" and master.getName() == LANE_MASTER:
            totals["lanes"].append(inst.getName())
        elif kind == "BLOCK":
            fail(f"block {inst.getName()} of unknown master {master.getName()}")
        else:
            totals["outside"][kind] = totals["outside"].get(kind, 0) + 1
    return totals, units


# CHIP_ODB and LANE_ODB may name other databases
# The target is the starting utilization, so both levels are read as they enter placement,
# with their scan flops swapped in at the floorplan.
chip_path = os.environ.get("CHIP_ODB", "build/brno_rrx/2_floorplan.odb")
lane_path = os.environ.get("LANE_ODB", "build/rrx_lane/2_floorplan.odb")

chip_db, chip_block = load(chip_path, "brno_rrx")
lane_db, lane_block = load(lane_path, LANE_MASTER)
chip, units = survey(chip_db, chip_block)
lane, _ = survey(lane_db, lane_block)

if lane["lanes"]:
    fail(f"the lane database {lane_path} holds lane instances")
if lane["srams"] != 1:
    fail(f"the lane database holds {lane['srams']} SRAMs, one expected")
lanes = len(chip["lanes"])
if lanes == 0:
    fail(f"no {LANE_MASTER} instance in {chip_path}")
core = chip_block.getCoreArea()
core_area = core.dx() / units * core.dy() / units
if core_area <= 0:
    fail("the chip has no core area")

cell_area = chip["cell_area"] + lanes * lane["cell_area"]
sram_area = chip["sram_area"] + lanes * lane["sram_area"]
utilization = (cell_area + sram_area) / core_area

print(f"chip database {chip_path}, lane database {lane_path}")
print(f"{'part':<34} {'cells':>8} {'area (um2)':>12}")
print(f"{'chip-level standard cells':<34} {chip['cells']:>8} {chip['cell_area']:>12.0f}")
print(f"{'standard cells of one lane':<34} {lane['cells']:>8} {lane['cell_area']:>12.0f}")
print(f"{'standard cells of ' + str(lanes) + ' lanes':<34} {lanes * lane['cells']:>8} {lanes * lane['cell_area']:>12.0f}")
print(f"{'chip-level SRAMs':<34} {chip['srams']:>8} {chip['sram_area']:>12.0f}")
print(f"{'lane SRAMs':<34} {lanes * lane['srams']:>8} {lanes * lane['sram_area']:>12.0f}")
print(f"{'core ' + format(core.dx() / units, '.2f') + ' x ' + format(core.dy() / units, '.2f') + ' um':<34} {'':>8} {core_area:>12.0f}")
print(f"not counted: fill {chip['fill']} at the chip and {lane['fill']} in a lane; outside the core "
      + ", ".join(f"{count} {kind}" for kind, count in sorted(chip["outside"].items())))
if lane["outside"]:
    fail("the lane database holds pad or cover cells: " + str(lane["outside"]))
print(f"FIGURE chip_utilization_pct {100 * utilization:.2f}")
if not LOW <= utilization <= HIGH:
    fail(f"{100 * utilization:.2f}% is outside {100 * LOW:.0f}% to {100 * HIGH:.0f}%")
print("CHIP UTILIZATION PASS")
