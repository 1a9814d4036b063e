#!/usr/bin/env python3
"""Scan shift simulation through every chain of the placed lane and chip netlists."""
import argparse
import math
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = [os.path.join(SRAM_DIR, name) for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
OUT = "build/checks/scan_shift"
PATTERN_BITS = 256
CHAINS = 2

# Cells that pass a scan bit or a clock straight through: (input, output, inverts)
THROUGH = [
    (r"sg13g2_buf_\d+$", "A", "X", False),
    (r"sg13g2_dlygate\w+$", "A", "X", False),
    (r"sg13g2_inv_\d+$", "A", "Y", True),
    (r"sg13g2_IOPadIn$", "pad", "p2c", False),
    (r"sg13g2_IOPadOut\w+$", "c2p", "pad", False),
    (r"sg13g2_slgcp_\d+$", "CLK", "GCLK", False),
    # clock muxes select their test clock (A1) while scan_mode is high
    (r"sg13g2_mux2_\d+$", "A1", "X", False),
]


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text):
    """Split a connection list at top-level commas, keeping escaped names whole."""
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def directions(path):
    """Port directions of every module in a Verilog file: {module: {port: dir}}."""
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", open(path).read(), re.S):
        ports = {}
        for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
            names = re.sub(r"\[[^\]]*\]", "", decl.group(2))
            for name in re.split(r"[\s,]+", names):
                if name and name not in ("wire", "reg"):
                    ports[name] = decl.group(1)
        result[match.group(1)] = ports
    return result


class Netlist:
    def __init__(self, path, top):
        text = open(need(path)).read()
        match = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            raise CheckError(f"no module {top} in {path}")
        body = match.group(2)
        self.top = top
        self.ports = {}
        self.cells = {}
        self.pins = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in declared.group(4).split(","):
                    self.ports[net_name(name)] = declared.group(1)
                    if declared.group(2):
                        high, low = int(declared.group(2)), int(declared.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{net_name(name)}[{bit}]"] = declared.group(1)
                continue
            if head in ("wire", "assign"):
                if head == "assign":
                    raise CheckError(f"assign statements are not read: {statement[:80]}")
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"unparsed statement in {path}: {statement[:80]}")
            cell, name = instance.group(1), net_name(instance.group(2))
            self.cells[name] = cell
            connections = {}
            for item in split_top(instance.group(3)):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
                if not pin:
                    raise CheckError(f"unparsed connection of {name}: {item[:80]}")
                expression = pin.group(2).strip()
                if expression.startswith("{"):
                    bits = [net_name(part) for part in split_top(expression[1:-1])]
                    for position, bit in enumerate(bits):
                        connections[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = bit
                elif expression:
                    connections[pin.group(1)] = net_name(expression)
            self.pins[name] = connections
        self.loads = {}
        self.driver = {}

    def index(self, port_dirs):
        for name, connections in self.pins.items():
            cell_ports = port_dirs.get(self.cells[name])
            if cell_ports is None:
                raise CheckError(f"no port directions for cell {self.cells[name]} ({name})")
            for pin, net in connections.items():
                direction = cell_ports.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{self.cells[name]} has no pin {pin}")
                if direction == "output" or (direction == "inout" and pin in ("pad",) and self.cells[name].startswith("sg13g2_IOPadOut")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def through(self, cell):
        for pattern, source, target, inverts in THROUGH:
            if re.match(pattern, cell):
                return source, target, inverts
        return None

    def clock_polarity(self, net, lanes_clock):
        """Polarity of a flop's clock net against its level's clock port: False for rising."""
        inverted = False
        for _ in range(64):
            if net in self.ports and self.ports[net] == "input":
                return inverted, net
            if net not in self.driver:
                raise CheckError(f"clock net {net} has no driver")
            name, pin = self.driver[net]
            passing = self.through(self.cells[name])
            if passing is None or passing[1] != pin:
                raise CheckError(f"clock net {net} comes from {self.cells[name]} {name}/{pin}")
            inverted ^= passing[2]
            net = self.pins[name][passing[0]]
        raise CheckError(f"clock net {net} runs through too many cells")


def trace_chain(netlist, chain, sub=None):
    """Flops of one chain in order, each as (name, falling edge)."""
    start = f"scan_in[{chain}]"
    if start not in netlist.ports:
        raise CheckError(f"{netlist.top} has no port {start}")
    end = f"scan_out[{chain}]"
    order = []
    net = start
    visited = set()
    while True:
        if net == end:
            return order
        if net in visited:
            raise CheckError(f"chain {chain} of {netlist.top} loops at {net}")
        visited.add(net)
        nexts = []
        frontier = [(net, False)]
        # follow buffers and inverters from the net to the next scan input, lane or port
        while frontier:
            current, inverted = frontier.pop()
            if current == end:
                nexts.append(("end", None, inverted))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    nexts.append(("flop", name, inverted))
                elif cell == "rrx_lane" and pin == f"scan_in[{chain}]":
                    nexts.append(("lane", name, inverted))
                else:
                    passing = netlist.through(cell)
                    if passing and passing[0] == pin and not cell.startswith(("sg13g2_slgcp", "sg13g2_mux2")):
                        frontier.append((netlist.pins[name][passing[1]], inverted ^ passing[2]))
        if len(nexts) != 1:
            raise CheckError(f"chain {chain} of {netlist.top}: {len(nexts)} successors of net {net}")
        if nexts[0][2]:
            raise CheckError(f"chain {chain} of {netlist.top} inverts between net {net} and {nexts[0][1]}")
        kind, name, target = nexts[0]
        if kind == "end":
            return order
        if kind == "flop":
            falling, _ = netlist.clock_polarity(netlist.pins[name]["CLK"], None)
            order.append((name, falling))
            net = netlist.pins[name]["Q"]
        else:
            if sub is None:
                raise CheckError(f"chain {chain} enters lane {name}, but no lane netlist was read")
            falling, _ = netlist.clock_polarity(netlist.pins[name]["clk"], None)
            order.extend((f"{name}/{flop}", edge ^ falling) for flop, edge in sub[chain])
            net = netlist.pins[name][f"scan_out[{chain}]"]


def shift_cycles(order):
    """Rising edges from launch until the first bit is read at scan_out (see the bench)."""
    time = 0.0
    previous = None
    for _, falling in order:
        if previous is None:
            time = 0.5 if falling else 1.0
        else:
            time += 1.0 if falling == previous else 0.5
        previous = falling
    return math.floor(time)


def delayed_cells():
    """The kit's cell models with 100 ps on every register output, written to the build folder."""
    text = open(need(CELLS)).read()
    changed, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.1 (\1, int_fwire_\2);", text)
    if count < 20:
        raise CheckError(f"only {count} register outputs found in {CELLS}")
    path = os.path.join(OUT, "sg13g2_stdcell_qdelay.v")
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def simulate(level, top_files, order_by_chain):
    latencies = [shift_cycles(order) for order in order_by_chain]
    for chain, order in enumerate(order_by_chain):
        falling = sum(1 for _, edge in order if edge)
        print(f"{level} chain {chain}: {len(order)} flops ({falling} on the falling edge), {latencies[chain]} shift cycles")
    binary = os.path.join(OUT, f"{level}.vvp")
    defines = ["-DCHIP"] if level == "chip" else []
    models = [need(UDP), delayed_cells(), need(PADS)] + [need(path) for path in SRAMS]
    command = (["iverilog", "-g2005", "-gno-specify", "-DFUNCTIONAL"] + defines + ["-o", binary, "-s", "scan_shift_tb",
               need("tests/scan_shift_tb.v")] + top_files + models)
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
        raise CheckError(f"{level}: compile failed: " + "; ".join(errors[:5]))
    log = os.path.join(OUT, f"{level}.log")
    try:
        run = subprocess.run(["vvp", "-n", binary, f"+latency0={latencies[0]}", f"+latency1={latencies[1]}",
                              f"+pattern={PATTERN_BITS}"], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: simulation timed out")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("chain"):
            print(f"{level} {line}")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or lines.count("SCAN SHIFT PASS") != 1 or any("FAIL" in line for line in lines):
        raise CheckError(f"{level}: the pattern did not come out intact (see {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/rrx_lane/4_place.v")
    parser.add_argument("--chip", default="build/brno_rrx/4_place.v")
    parser.add_argument("--level", choices=["lane", "chip", "both"], default="both")
    args = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)

    port_dirs = {}
    for path in [CELLS, PADS] + SRAMS + ["tests/bondpad_70x70.v"]:
        port_dirs.update(directions(need(path)))

    failed = False
    lane_chains = None
    try:
        lane = Netlist(args.lane, "rrx_lane")
        lane.index(port_dirs)
        lane_chains = [trace_chain(lane, chain) for chain in range(CHAINS)]
        flops = sum(1 for cell in lane.cells.values() if cell.startswith("sg13g2_sdf"))
        stitched = sum(len(order) for order in lane_chains)
        if stitched != flops:
            raise CheckError(f"lane: {stitched} flops on the chains, {flops} scan flops in the netlist")
        if args.level in ("lane", "both"):
            simulate("lane", [args.lane], lane_chains)
            print("lane: SCAN SHIFT PASS")
    except (CheckError, OSError) as error:
        print(f"lane: SCAN SHIFT FAIL: {error}")
        failed = True

    if args.level in ("chip", "both"):
        try:
            if lane_chains is None:
                raise CheckError("the lane netlist could not be read")
            if not os.path.isfile(args.chip):
                raise CheckError(f"no chip netlist {args.chip}: the chip is not placed yet")
            port_dirs["rrx_lane"] = lane.ports
            chip = Netlist(args.chip, "brno_rrx")
            chip.index(port_dirs)
            chip_chains = [trace_chain(chip, chain, lane_chains) for chain in range(CHAINS)]
            flops = sum(1 for cell in chip.cells.values() if cell.startswith("sg13g2_sdf"))
            lanes = sum(1 for cell in chip.cells.values() if cell == "rrx_lane")
            stitched = sum(len(order) for order in chip_chains)
            expected = flops + lanes * sum(len(order) for order in lane_chains)
            if stitched != expected:
                raise CheckError(f"chip: {stitched} flops on the chains, {expected} scan flops in the chip and its lanes")
            simulate("chip", [args.chip, args.lane, "tests/bondpad_70x70.v"], chip_chains)
            print("chip: SCAN SHIFT PASS")
        except (CheckError, OSError) as error:
            print(f"chip: SCAN SHIFT FAIL: {error}")
            failed = True

    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
