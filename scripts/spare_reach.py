#!/usr/bin/env python3
# Spare-cell reach and cluster pitch

import argparse
import bisect
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
LEF = "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"

SPARES = [
    "inv_1", "inv_2", "nand2_1", "nand2_2", "nor2_1", "nor2_2",
    "a21oi_1", "a21oi_2", "o21ai_1", "o21ai_2", "mux2_1", "mux2_2",
    "xor2_1", "xor2_2", "buf_1", "buf_2",
    "sdfrtp_1", "sdfrtp_2", "sdfstp_1", "sdfstp_2",
]

# Cluster mix, counts per cell. Every gate is at drive 2, which reaches the
# pitch and serves more than one sink, except the xor2, whose drive 2 input
# pin alone loads the feeding net with 9 fF.
MIX = {
    "inv_2": 2, "nand2_2": 2, "nor2_2": 2, "a21oi_2": 1, "o21ai_2": 1,
    "mux2_2": 1, "xor2_1": 1, "buf_2": 1, "sdfrtp_1": 1, "sdfstp_1": 1,
}

# The feeding net's driver and the sink are both taken as the usual x1 gate
DRIVER = "nand2_1"
SINK = "nand2_1"

# The xor2 drives a far sink through the cluster's buffer
BUFFERED = {"xor2_1": "buf_2"}

# A metal-only change routes its horizontal part on met3 and its vertical part
# on met2, because met1 holds the rails and the pin access and met4 the straps.
# At the far corner of a grid square both parts are equal.
WIRE_MIX = {"met2": 0.5, "met3": 0.5}
VIA_STACK = ("mcon", "via", "via2")

# Every clock pin is held to the clock tree's own bound at ss
CLOCK_SLEW_NS = 0.15

# Share of the SDC's transition limit that a change may use: the layout's repair
# keeps 10% below the limit, and a change keeps the same margin
SLEW_SHARE = 0.9

# Setup slack that a change keeps for the flow's detailed-route margin and for
# a second spare in series on the same path
DETAILED_ROUTE_MARGIN_NS = 0.1
SPARES_IN_SERIES = 2

# Floorplan, from the specification (Size and outline, Floorplan)
CORE = (10.12, 10.88, 2711.70, 1700.00)
SRAM_SIZE = (683.10, 416.54)
SRAM_CORNERS = [
    (50.14, 391.56), (50.14, 881.46), (1988.58, 391.56),
    (1988.58, 881.46), (1019.36, 750.36), (1019.36, 1240.26),
]

STEP_UM = 1.0
LIMIT_UM = 2000.0


class ReachError(Exception):
    pass


def report(message):
    print(f"spare_reach: {message}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReachError(f"missing {path}")
    return path.read_text()


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReachError(f"{where}: unreadable number {text!r}") from None


# Parse Liberty groups

TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]|\S')


def parse_group(tokens, position, where):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position + 2)
            group["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, position = parse_group(tokens, close + 2, where)
                group["groups"].append((name, arguments, child))
            else:
                group["attributes"][name] = arguments
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ReachError(f"{where}: unexpected {token!r}")
    raise ReachError(f"{where}: a group is not closed")


def group_text(text, start, where):
    opening = text.find("{", start)
    depth = 0
    for index in range(max(opening, 0), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index + 1]
    raise ReachError(f"{where}: a group is not closed")


def parse_block(block, where):
    block = re.sub(r"/\*.*?\*/", " ", block, flags=re.S).replace("\\\n", " ")
    try:
        group, _ = parse_group(TOKEN.findall(block), 0, where)
    except ValueError:
        raise ReachError(f"{where}: an attribute or argument list is not closed") from None
    return group


def children(group, kind):
    return [(arguments, child) for name, arguments, child in group["groups"] if name == kind]


def read_templates(text, path):
    header = text[:text.find("cell (")]
    templates = {}
    for found in re.finditer(r'lu_table_template\s*\(\s*"?([\w]+)"?\s*\)', header):
        group = parse_block(group_text(header, found.start(), path), path)
        templates[found[1]] = (group["attributes"].get("variable_1"), group["attributes"].get("variable_2"))
    return templates


# Read the tables of a cell

class Table:
    def __init__(self, group, where):
        attributes = group["attributes"]
        for key in ("index_1", "index_2", "values"):
            if key not in attributes:
                raise ReachError(f"{where}: table without {key}")
        self.slews = [to_float(value, where) for value in attributes["index_1"][0].split(",")]
        self.loads = [to_float(value, where) for value in attributes["index_2"][0].split(",")]
        self.values = [[to_float(value, where) for value in row.split(",")] for row in attributes["values"]]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise ReachError(f"{where}: table is not {len(self.slews)} x {len(self.loads)}")
        self.where = where

    def __call__(self, slew, load):
        if not (self.slews[0] <= slew <= self.slews[-1] and self.loads[0] <= load <= self.loads[-1]):
            raise ReachError(f"{self.where}: ({slew:.4f} ns, {load:.5f} pF) lies outside the table")
        row = min(max(bisect.bisect_right(self.slews, slew) - 1, 0), len(self.slews) - 2)
        column = min(max(bisect.bisect_right(self.loads, load) - 1, 0), len(self.loads) - 2)
        x = (slew - self.slews[row]) / (self.slews[row + 1] - self.slews[row])
        y = (load - self.loads[column]) / (self.loads[column + 1] - self.loads[column])
        low = self.values[row][column] * (1 - y) + self.values[row][column + 1] * y
        high = self.values[row + 1][column] * (1 - y) + self.values[row + 1][column + 1] * y
        return low * (1 - x) + high * x


class Cell:
    def __init__(self, name, group, templates, where):
        self.name = name
        self.area = to_float(group["attributes"].get("area", "none"), f"{where} area")
        self.inputs = {}
        self.arcs = []
        self.max_load = None
        self.sequential = bool(children(group, "ff"))
        for (pin,), body in children(group, "pin"):
            direction = body["attributes"].get("direction")
            if direction == "input":
                self.inputs[pin] = max(to_float(body["attributes"].get(key, "0"), f"{where} pin {pin}")
                                       for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
            elif direction == "output":
                self.read_output(pin, body, templates, where)
        if not self.inputs or not self.arcs or self.max_load is None:
            raise ReachError(f"{where}: no input pin, no output arc or no max_capacitance")

    def read_output(self, pin, body, templates, where):
        if "max_capacitance" not in body["attributes"]:
            raise ReachError(f"{where} pin {pin}: no max_capacitance")
        self.max_load = to_float(body["attributes"]["max_capacitance"], f"{where} pin {pin}")
        wanted = "rising_edge" if self.sequential else "combinational"
        for _, timing in children(body, "timing"):
            if timing["attributes"].get("timing_type", "combinational") != wanted:
                continue
            related = timing["attributes"].get("related_pin", "?")
            arc = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                found = children(timing, kind)
                label = f"{where} {related} to {pin} {kind}"
                if len(found) != 1:
                    raise ReachError(f"{label}: {len(found)} tables")
                (template,), table = found[0]
                if templates.get(template) != ("input_net_transition", "total_output_net_capacitance"):
                    raise ReachError(f"{label}: template {template} is not input transition by load")
                arc[kind] = Table(table, label)
            self.arcs.append(arc)
        if not self.arcs:
            raise ReachError(f"{where} pin {pin}: no {wanted} arc")

    def delay(self, slew, load):
        return max(max(arc["cell_rise"](slew, load), arc["cell_fall"](slew, load)) for arc in self.arcs)

    def transition(self, slew, load):
        return max(max(arc["rise_transition"](slew, load), arc["fall_transition"](slew, load)) for arc in self.arcs)

    def input_load(self):
        return max(self.inputs.values())


def read_cells(liberty, names):
    text = read_text(liberty)
    templates = read_templates(text, liberty)
    cells = {}
    for name in names:
        found = re.search(r'cell\s*\(\s*"?' + re.escape(PREFIX + name) + r'"?\s*\)', text)
        if not found:
            raise ReachError(f"{liberty} has no cell {PREFIX + name}")
        where = f"{liberty} {name}"
        cells[name] = Cell(name, parse_block(group_text(text, found.start(), where), where), templates, where)
    return cells


def read_lef_sizes(lef, names):
    text = read_text(lef)
    sizes = {}
    for name in names:
        found = re.search(r"^MACRO " + re.escape(PREFIX + name) + r"\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
        if not found or found[0].count("\nMACRO ") > 0:
            raise ReachError(f"{lef} has no SIZE for {PREFIX + name}")
        sizes[name] = (float(found[1]), float(found[2]))
    return sizes


# Read the project's figures

def read_wire(path):
    rows = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    table = {}
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["corner", "layer", "kind", "resistance_kohm", "capacitance_pf", "sample"]:
        raise ReachError(f"{path} does not have the fitted RC header")
    for row in reader:
        if None in row.values():
            raise ReachError(f"{path}: short row {row}")
        if row["corner"] == "slow":
            table[row["layer"]] = (to_float(row["resistance_kohm"], path), to_float(row["capacitance_pf"], path))
    missing = [layer for layer in list(WIRE_MIX) + list(VIA_STACK) if layer not in table]
    if missing:
        raise ReachError(f"{path} has no slow values for {', '.join(missing)}")
    resistance = sum(share * table[layer][0] for layer, share in WIRE_MIX.items())
    capacitance = sum(share * table[layer][1] for layer, share in WIRE_MIX.items())
    vias = sum(table[layer][0] for layer in VIA_STACK)
    return resistance, capacitance, vias


def read_max_transition(sdc):
    found = re.search(r"^set_max_transition ([0-9.]+) \[current_design\]", read_text(sdc), re.M)
    if not found:
        raise ReachError(f"{sdc} sets no max transition on the design")
    return float(found[1])


def read_figures(path, names, design):
    figures = {}
    for row in csv.DictReader(read_text(path).splitlines()):
        if row.get("name") == design:
            figures[row.get("figure")] = row.get("value")
    missing = [name for name in names if name not in figures]
    if missing:
        raise ReachError(f"{path} has no {', '.join(missing)} for {design}")
    return {name: to_float(figures[name], path) for name in names}


# Time one detour of d um

def elmore(wire, length, load):
    resistance, capacitance, vias = wire
    wire_c = capacitance * length
    return vias * (wire_c + load) + resistance * length * (wire_c / 2 + load) + vias * load


def far_slew(slew, delay):
    return math.hypot(slew, math.log(9) * delay)


def detour(chain, driver, sink_load, wire, slew_bound, length):
    first, last = chain[0], chain[-1]
    wire_c = wire[1] * length

    # Drive the extra wire and the spare's pin from the feeding net, whose own
    # input is taken at the slew bound, the worst that the bound lets through
    driver_load = sink_load + wire_c + first.input_load()
    feed_delay = driver.delay(slew_bound, driver_load) - driver.delay(slew_bound, sink_load)
    feed_wire = elmore(wire, length, first.input_load())
    feed_slew = far_slew(driver.transition(slew_bound, driver_load), feed_wire)

    # Drive the wire back to the sink through the spares
    slew = CLOCK_SLEW_NS if first.sequential else feed_slew
    out_load = wire_c + sink_load
    spare_delay = 0.0
    for cell, following in zip(chain, chain[1:] + [None]):
        load = following.input_load() if following else out_load
        spare_delay += cell.delay(slew, load)
        slew = cell.transition(slew, load)
    out_wire = elmore(wire, length, sink_load)

    # Charge the spares only with what they lose against the same gate beside
    # its sink, since the gate's own delay is the change's and not the reach's
    near_slew = CLOCK_SLEW_NS if first.sequential else driver.transition(slew_bound, sink_load)
    spare_cost = spare_delay - first.delay(near_slew, sink_load)

    # A spare flop ends one path and starts another, so the worse half counts
    if first.sequential:
        delay = max(feed_delay + feed_wire, spare_cost + out_wire)
    else:
        delay = feed_delay + feed_wire + spare_cost + out_wire
    return {
        "delay": delay,
        "feed_slew": feed_slew,
        "out_slew": far_slew(slew, out_wire),
        "feed_load": driver_load <= driver.max_load,
        "out_load": out_load <= last.max_load,
    }


def failed_bound(result, slew_bound, delay_bound):
    if not result["feed_load"]:
        return "driver load"
    if not result["out_load"]:
        return "spare load"
    if result["feed_slew"] > slew_bound:
        return "feed slew"
    if result["out_slew"] > slew_bound:
        return "spare slew"
    if result["delay"] > delay_bound:
        return "delay"
    return None


def reach(chain, driver, sink_load, wire, slew_bound, delay_bound):
    length = 0.0
    best = None
    while length <= LIMIT_UM:
        result = detour(chain, driver, sink_load, wire, slew_bound, length)
        bound = failed_bound(result, slew_bound, delay_bound)
        if bound:
            return (best[0], best[1], bound) if best else (0.0, result, bound)
        best = (length, result)
        length += STEP_UM
    return best[0], best[1], "length"


# Lay the clusters on a grid

def grid_nodes(pitch):
    left, bottom, right, top = CORE
    columns = math.ceil((right - left) / pitch)
    rows = math.ceil((top - bottom) / pitch)
    kept = 0
    for column in range(columns):
        for row in range(rows):
            x = left + (column + 0.5) * (right - left) / columns
            y = bottom + (row + 0.5) * (top - bottom) / rows
            # Drop a node only when its whole reach lies on one SRAM
            inside = any(
                min(x - sx, sx + SRAM_SIZE[0] - x, y - sy, sy + SRAM_SIZE[1] - y) >= pitch
                for sx, sy in SRAM_CORNERS)
            kept += not inside
    return columns, rows, kept


def run(options):
    pdk = options.pdk_root or os.environ.get("PDK_ROOT")
    if not pdk:
        raise ReachError("PDK_ROOT is not set and --pdk-root is not given")
    liberty = Path(pdk) / LIBERTY
    lef = Path(pdk) / LEF
    uses = [f"{name}+{BUFFERED[name]}" if name in BUFFERED else name for name in MIX]
    swept = options.cells or SPARES + [use for use in uses if use not in SPARES]
    names = sorted({part for use in swept + uses for part in use.split("+")} | {options.driver, SINK})

    report(f"reading {len(names)} cells from {liberty}")
    cells = read_cells(liberty, names)
    report(f"reading cell sizes from {lef}")
    sizes = read_lef_sizes(lef, names)
    for name in names:
        if abs(sizes[name][0] * sizes[name][1] - cells[name].area) > 0.01:
            raise ReachError(f"{name}: LEF size {sizes[name]} does not give the Liberty area {cells[name].area}")

    report(f"reading slow wire values from {options.rc}")
    wire = read_wire(options.rc)
    report(f"wire {wire[0] * 1e3:.3f} ohm/um, {wire[1] * 1e3:.4f} fF/um, via stack {wire[2] * 1e3:.1f} ohm a side")

    # Set the bounds
    max_transition = read_max_transition(options.sdc)
    figures = read_figures(options.figures, ["setup_slack_ns", "cell_area_um2"], options.design)
    slew_bound = options.slew or round(SLEW_SHARE * max_transition, 3)
    delay_bound = options.delay or math.floor(
        (figures["setup_slack_ns"] - DETAILED_ROUTE_MARGIN_NS) / SPARES_IN_SERIES * 20) / 20
    report(f"S = {slew_bound:.3f} ns ({SLEW_SHARE:.0%} of the SDC's {max_transition} ns)")
    report(f"D = {delay_bound:.2f} ns (setup slack {figures['setup_slack_ns']:.3f} ns, "
           f"less {DETAILED_ROUTE_MARGIN_NS} ns, over {SPARES_IN_SERIES} spares)")
    driver = cells[options.driver]
    sink_load = cells[SINK].input_load()
    report(f"driver {options.driver}, sink {SINK} at {sink_load * 1e3:.2f} fF, clock slew {CLOCK_SLEW_NS} ns")

    # Find each spare's reach
    reaches = {}
    for use in swept + [use for use in uses if use not in swept]:
        report(f"sweeping {use}")
        chain = [cells[part] for part in use.split("+")]
        length, result, bound = reach(chain, driver, sink_load, wire, slew_bound, delay_bound)
        limit, _, _ = reach(chain, driver, sink_load, wire, max_transition, float("inf"))
        reaches[use] = (length, result, bound, limit)

    print()
    print(f"{'spare':13s} {'area um2':>8s} {'pin fF':>6s} {'reach um':>8s} {'bound':>10s} "
          f"{'delay ns':>8s} {'feed ns':>7s} {'out ns':>7s} {f'at {max_transition} ns':>9s}")
    for use in swept:
        length, result, bound, limit = reaches[use]
        parts = [cells[part] for part in use.split("+")]
        print(f"{use:13s} {sum(cell.area for cell in parts):8.2f} {parts[0].input_load() * 1e3:6.2f} {length:8.0f} "
              f"{bound:>10s} {result['delay']:8.3f} {result['feed_slew']:7.3f} {result['out_slew']:7.3f} {limit:9.0f}")

    # Write the reach of each cell of the mix, through its buffer where it needs one
    if options.csv:
        lines = ["cell,reach_um"]
        for name in MIX:
            use = next((u for u in uses if u.split("+")[0] == name), None)
            if use is None:
                raise ReachError(f"no use of {name} was swept")
            lines.append(f"{name},{reaches[use][0]:.0f}")
        Path(options.csv).write_text("\n".join(lines) + "\n")
        report(f"reach of the mix written to {options.csv}")

    # Size the grid from the weakest use of the mix
    weakest = min(uses, key=lambda use: reaches[use][0])
    pitch = math.floor(reaches[weakest][0] / 10) * 10
    if pitch <= 0:
        raise ReachError(f"{weakest} reaches {reaches[weakest][0]:.0f} um, too little for a grid")
    columns, grid_rows, clusters = grid_nodes(pitch)
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    sram_area = len(SRAM_CORNERS) * SRAM_SIZE[0] * SRAM_SIZE[1]
    logic_area = core_area - sram_area
    free_area = logic_area - figures["cell_area_um2"]
    cluster_area = sum(count * cells[name].area for name, count in MIX.items())
    cluster_cells = sum(MIX.values())
    cluster_width = sum(count * sizes[name][0] for name, count in MIX.items())

    print()
    print(f"weakest use of the mix  {weakest}, {reaches[weakest][0]:.0f} um, "
          f"{reaches[weakest][3]:.0f} um at {max_transition} ns")
    print(f"pitch                   {pitch} um")
    print(f"grid                    {columns} x {grid_rows}, {clusters} nodes not buried in an SRAM")
    print(f"core less SRAMs         {logic_area:,.0f} um2, {math.ceil(logic_area / pitch ** 2)} squares of the pitch")
    print(f"cluster                 {cluster_cells} cells, {cluster_area:.2f} um2, {cluster_width:.2f} um of one row")
    print(f"spares                  {clusters * cluster_cells} cells, {clusters * cluster_area:,.0f} um2")
    print(f"share of free area      {clusters * cluster_area / free_area:.1%} of {free_area:,.0f} um2")
    print(f"share of cell area      {clusters * cluster_area / figures['cell_area_um2']:.1%} "
          f"of {figures['cell_area_um2']:,.0f} um2")
    return 0


# Bad inputs for the self-test

def self_test(options):
    table = Table({"attributes": {"index_1": ["0.1, 0.3"], "index_2": ["0.001, 0.003"],
                                  "values": ["1.0, 2.0", "3.0, 6.0"]}}, "test table")
    corner = table(0.3, 0.003) == 6.0
    middle = abs(table(0.2, 0.002) - 3.0) < 1e-9
    report(f"self-test, table corner and middle: {'right' if corner and middle else 'WRONG'}")
    right = corner and middle

    pdk = options.pdk_root or os.environ.get("PDK_ROOT")
    if not pdk:
        raise ReachError("PDK_ROOT is not set and --pdk-root is not given")
    with tempfile.TemporaryDirectory() as scratch:
        broken_rc = Path(scratch) / "rc.csv"
        broken_rc.write_text("corner,layer,kind,resistance_kohm,capacitance_pf,sample\nslow,met2,wire,0.0017,0.00014,1\n")

        # Rename the rise transition tables of inv_2 in a scratch kit
        broken_pdk = Path(scratch) / "pdk"
        (broken_pdk / LIBERTY).parent.mkdir(parents=True)
        (broken_pdk / LEF).parent.mkdir(parents=True)
        (broken_pdk / LEF).symlink_to(Path(pdk) / LEF)
        text = read_text(Path(pdk) / LIBERTY)
        start = text.index(f'cell ("{PREFIX}inv_2")')
        end = text.index("cell (", start + 1)
        (broken_pdk / LIBERTY).write_text(
            text[:start] + text[start:end].replace("rise_transition (", "rise_slope (") + text[end:])

        cases = [
            ("a cell that the Liberty lacks", ["--cells", "inv_1", "nand2_9"], "has no cell"),
            ("inv_2 without its rise transition", ["--pdk-root", str(broken_pdk)], "rise_transition: 0 tables"),
            ("an RC table without met3", ["--rc", str(broken_rc)], "no slow values for met3"),
            ("a missing SDC", ["--sdc", str(Path(scratch) / "none.sdc")], "missing"),
        ]
        for label, arguments, message in cases:
            command = [sys.executable, __file__, "--pdk-root", pdk, "--rc", options.rc, "--sdc", options.sdc,
                       "--figures", options.figures] + arguments
            result = subprocess.run(command, capture_output=True, text=True)
            good = result.returncode != 0 and message in result.stderr
            right &= good
            last = (result.stderr.strip().splitlines() or ["no message"])[-1]
            report(f"self-test, {label}: exit {result.returncode}, {last!r}{'' if good else ' (WRONG)'}")
    return right


def main():
    parser = argparse.ArgumentParser(description="Reach of a metal-only change from a spare cell, and the cluster pitch")
    parser.add_argument("--pdk-root", help="PDK root, else $PDK_ROOT")
    parser.add_argument("--rc", default="tech/rc_fitted.csv", help="fitted wire values")
    parser.add_argument("--sdc", default="constraints/cringle_sm_func.sdc", help="functional constraints")
    parser.add_argument("--figures", default="runs/signoff.csv", help="recorded sign-off figures")
    parser.add_argument("--design", default="cringle_sm",
                        help="configuration whose figures describe the layout that takes the spares")
    parser.add_argument("--cells", nargs="+", help="spares to sweep, without the kit prefix, a pair joined by +")
    parser.add_argument("--driver", default=DRIVER, help="driver of the feeding net")
    parser.add_argument("--slew", type=float, help="transition bound S in ns")
    parser.add_argument("--delay", type=float, help="delay bound D in ns")
    parser.add_argument("--self-test", action="store_true", help="first check that bad inputs fail")
    parser.add_argument("--csv", help="write the reach of each cell of the mix here")
    options = parser.parse_args()

    try:
        if options.self_test:
            if not self_test(options):
                report("self-test FAIL")
                return 1
            report("self-test PASS")
        return run(options)
    except (ReachError, OSError) as error:
        print(f"spare_reach: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
