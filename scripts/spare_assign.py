#!/usr/bin/env python3
"""Spare assignment of release 1.2's third synchronizer stages."""

import argparse
import copy
import csv
import math
import re
import sys
from pathlib import Path

KIT = "sky130_fd_sc_hd__"

# Synchronizers whose last stage gets a third flip-flop behind it
SYNCHRONIZERS = [
    ("u_ring.u_request_sync", "core_clk"),
    ("u_ring.u_acknowledge_sync", "ring_clk"),
    ("u_ring.u_core_ready_sync", "ring_clk"),
    ("u_ring.u_left_overflow_sync", "ring_clk"),
    ("u_ring.u_right_overflow_sync", "ring_clk"),
    ("u_ring.u_frame_misaligned_sync", "ring_clk"),
    ("u_core_reset", "core_clk"),
    ("u_ring_reset", "ring_clk"),
]

# Penalties that rank an inverted or a repeated stage behind every direct one
INVERTED_PENALTY = 10000.0
REPEATED_PENALTY = 20000.0
NO_OPTION = 1.0e9

# Nets that take a new clock, reset or scan enable pin: a driver of at least this drive,
# and at most this many new pins on one net. In a first trial one clock leaf took five
# new pins with up to 100 um of wire each, and its slew rose to 162 ps at tt against
# the clock bound of 150 ps, and a reset net behind a clkbuf_1 reached 1.2 ns at ss.
LEAST_DRIVE = 2
MOST_NEW_PINS = 2

# Layers that the change must leave alone, and the vias that reach them
HELD_LAYERS = {"met4", "met5", "via3", "via4"}


class AssignmentError(Exception):
    pass


# Library and layout

def read_cell_lef(path):
    cells = {}
    name = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "outputs": set()}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            cells[name]["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # vias defined in the DEF itself that touch a held layer
    upper_vias = set()
    if "\nVIAS " in text:
        vias = text[text.index("\nVIAS "):text.index("END VIAS")]
        for block in vias.split(";\n"):
            match = re.search(r"^\s*- (\S+)", block)
            if match and re.search(r"\b(met4|met5|via3|via4)\b", block):
                upper_vias.add(match.group(1))

    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(section):
        components[match.group(1)] = {
            "master": match.group(2),
            "x": int(match.group(3)) / units,
            "y": int(match.group(4)) / units,
        }

    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        match = re.search(r"^\s*- (\S+)", block)
        if not match:
            continue
        name = match.group(1)
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        routing = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", "ROUTED " + routing)) if routing else set()
        upper = bool(layers & HELD_LAYERS)
        upper = upper or bool(re.search(r"\bM3M4_\w+|\bM4M5_\w+", routing))
        upper = upper or any(re.search(r"\b" + re.escape(via) + r"\b", routing) for via in upper_vias)
        nets[name] = {"pins": pins, "upper": upper, "routed": bool(routing)}
    return components, nets


class Layout:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.net_of = {}
        self.roots = {}
        self.by_root = None
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = name

    def centre(self, inst):
        component = self.components[inst]
        width, height = self.cells.get(component["master"], {"size": (0.0, 0.0)})["size"]
        return component["x"] + width / 2.0, component["y"] + height / 2.0

    def distance(self, first, second):
        ax, ay = self.centre(first)
        bx, by = self.centre(second)
        return abs(ax - bx) + abs(ay - by)

    def driver(self, net):
        for inst, pin in self.nets[net]["pins"]:
            if inst == "PIN":
                return ("PIN", pin)
            master = self.components.get(inst, {}).get("master")
            if master and pin in self.cells.get(master, {}).get("outputs", ()):
                return (inst, pin)
        return None

    def root(self, net):
        """Source of a net through buffers and inverters: (port or 'gated', inversions)."""
        if net not in self.roots:
            self.roots[net] = self.trace_root(net)
        return self.roots[net]

    def trace_root(self, net):
        inversions = 0
        for _ in range(60):
            driver = self.driver(net)
            if driver is None:
                return ("undriven", inversions)
            inst, pin = driver
            if inst == "PIN":
                return (pin, inversions)
            master = self.components[inst]["master"].replace(KIT, "")
            if re.match(r"s?dlclkp_", master):
                return ("gated", inversions)
            if not re.match(r"(clk)?(buf|inv|bufinv|dlygate|dlymetal)", master):
                return ("logic:" + inst, inversions)
            if "inv" in master and not master.startswith("bufinv"):
                inversions += 1
            if master.startswith("bufinv"):
                inversions += 1
            inputs = [self.net_of.get((inst, name)) for name in ("A",)]
            if not inputs[0]:
                return ("undriven", inversions)
            net = inputs[0]
        return ("deep", inversions)

    def nearest_pin_distance(self, net, inst):
        best = None
        for other, pin in self.nets[net]["pins"]:
            if other == "PIN" or other not in self.components:
                continue
            distance = self.distance(inst, other)
            if best is None or distance < best:
                best = distance
        return best if best is not None else math.inf


# Stages and candidates

def last_stage(layout, synchronizer):
    prefix = synchronizer + ".second_stage$"
    found = [name for name in layout.components if name.startswith(prefix)]
    if len(found) != 1:
        raise AssignmentError(f"{synchronizer}: {len(found)} second stages in the layout")
    return found[0]


def stage_facts(layout, synchronizer, clock):
    old = last_stage(layout, synchronizer)
    nets = {}
    for pin in ("CLK", "RESET_B", "SET_B", "Q", "SCE"):
        net = layout.net_of.get((old, pin))
        if net:
            nets[pin] = net
    if "Q" not in nets or "CLK" not in nets or "SCE" not in nets:
        raise AssignmentError(f"{old}: CLK, Q or SCE is not connected")
    reset_pin = "RESET_B" if "RESET_B" in nets else "SET_B"
    if reset_pin not in nets:
        raise AssignmentError(f"{old}: no reset net")
    clock_root = layout.root(nets["CLK"])
    if clock_root[0] != clock:
        raise AssignmentError(f"{old}: clock comes from {clock_root[0]}, not {clock}")
    loads = [(inst, pin) for inst, pin in layout.nets[nets["Q"]]["pins"] if (inst, pin) != (old, "Q")]
    return {
        "synchronizer": synchronizer,
        "clock": clock,
        "old_stage": old,
        "output_net": nets["Q"],
        "clock_net": nets["CLK"],
        "reset_net": nets[reset_pin],
        "scan_enable_net": nets["SCE"],
        "clock_root": clock_root,
        "reset_root": layout.root(nets[reset_pin]),
        "scan_enable_root": layout.root(nets["SCE"]),
        "loads": loads,
    }


def spares_of(layout, kind):
    return sorted(name for name, component in layout.components.items()
                  if name.startswith("spare_") and component["master"] == KIT + kind)


def cluster_of(name):
    return name.split("_")[1]


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def nets_by_root(layout):
    if layout.by_root is not None:
        return layout.by_root
    roots = {}
    for name, net in layout.nets.items():
        if not net["routed"] or net["upper"]:
            continue
        if name.startswith("spare_"):
            continue
        driver = layout.driver(name)
        if driver is None:
            continue
        inst = driver[0]
        if inst != "PIN" and drive(layout.components[inst]["master"]) < LEAST_DRIVE:
            continue
        roots.setdefault(layout.root(name), []).append(name)
    layout.by_root = roots
    return roots


def nearest_net(layout, roots, root, inst, preferred, sink_pins, new_pins):
    """Nearest routed net, held layers unused, of the same root and polarity, with a
    driver of LEAST_DRIVE or more and fewer than MOST_NEW_PINS new pins so far."""
    best = None
    for name in roots.get(root, []):
        if new_pins.get(name, 0) >= MOST_NEW_PINS:
            continue
        if sink_pins and not any(pin in sink_pins for _, pin in layout.nets[name]["pins"]):
            continue
        distance = layout.nearest_pin_distance(name, inst)
        rank = (distance - (0.5 if name == preferred else 0.0), name)
        if best is None or rank < best[0]:
            best = (rank, name, distance)
    if best is None:
        raise AssignmentError(f"{inst}: no net of {root[0]} (inversions {root[1]}) below met4 with room")
    new_pins[best[1]] = new_pins.get(best[1], 0) + 1
    return best[1], best[2]


def assign(layout, reach):
    stages = [stage_facts(layout, name, clock) for name, clock in SYNCHRONIZERS]
    direct = spares_of(layout, "sdfrtp_1")
    inverted = spares_of(layout, "sdfstp_1")
    inverters = spares_of(layout, "inv_2")
    repeaters = spares_of(layout, "buf_2")
    if not direct and not inverted:
        raise AssignmentError("the layout has no spare flip-flops")

    # flip-flop options by cost, each stage against each spare flip-flop
    columns = [("direct", flop) for flop in direct] + [("inverted", flop) for flop in inverted]
    cost = []
    for stage in stages:
        row = []
        for kind, flop in columns:
            # the wire in from the old stage and the wire out to its farthest load
            distance = layout.distance(flop, stage["old_stage"])
            span = load_span(layout, flop, stage["loads"])
            if kind == "direct":
                usable = max(distance, span) <= reach["sdfrtp_1"]
                row.append(distance + span if usable else NO_OPTION)
            else:
                pair = [name for name in inverters if cluster_of(name) == cluster_of(flop)]
                usable = distance <= reach["sdfstp_1"] and span <= reach["inv_2"] and len(pair) >= 2 and \
                    all(layout.distance(name, stage["old_stage"]) <= reach["inv_2"] for name in pair[:2])
                row.append(distance + span + INVERTED_PENALTY if usable else NO_OPTION)
        cost.append(row)
    choice = min_cost_assignment(cost)

    # stages left without a flip-flop within reach take a farther one behind a repeater
    used = set()
    plan = []
    for index, stage in enumerate(stages):
        column = choice[index]
        entry = dict(stage)
        entry.update({"input_inverter": "", "output_inverter": "", "repeater": ""})
        if column is not None and cost[index][column] < NO_OPTION:
            kind, flop = columns[column]
            entry.update({"kind": kind, "flop": flop})
            if kind == "inverted":
                pair = [name for name in inverters if cluster_of(name) == cluster_of(flop)][:2]
                entry["input_inverter"], entry["output_inverter"] = pair
                used.update(pair)
            used.add(flop)
        else:
            entry["kind"] = None
        plan.append(entry)
    for entry in plan:
        if entry["kind"] is not None:
            continue
        best = None
        for repeater in repeaters:
            if repeater in used:
                continue
            to_repeater = layout.distance(repeater, entry["old_stage"])
            if to_repeater > reach["buf_2"]:
                continue
            for flop in direct:
                if flop in used:
                    continue
                to_flop = layout.distance(flop, repeater)
                if to_flop > reach["sdfrtp_1"]:
                    continue
                total = to_repeater + to_flop
                if best is None or total < best[0]:
                    best = (total, repeater, flop)
        if best is None:
            raise AssignmentError(f"{entry['synchronizer']}: no spare flip-flop within reach, even behind a repeater")
        entry.update({"kind": "repeated", "flop": best[2], "repeater": best[1]})
        used.update(best[1:])

    # clock, reset and scan enable nets near each flip-flop, of the old stage's sources
    roots = nets_by_root(layout)
    new_pins = {}
    for entry in plan:
        flop = entry["flop"]
        entry["flop_reset_pin"] = "RESET_B" if entry["kind"] != "inverted" else "SET_B"
        entry["flop_distance_um"] = layout.distance(flop, entry["old_stage"])
        entry["clock_net"], entry["clock_distance_um"] = nearest_net(
            layout, roots, entry["clock_root"], flop, entry["clock_net"], {"CLK"}, new_pins)
        entry["reset_repeater"] = ""
        try:
            entry["reset_net"], entry["reset_distance_um"] = nearest_net(
                layout, roots, entry["reset_root"], flop, entry["reset_net"], {"RESET_B", "SET_B"}, new_pins)
        except AssignmentError:
            # No reset net with room nearby: a spare buffer beside the old stage's own
            # reset net drives the new stage's reset
            best = None
            for repeater in repeaters:
                if repeater in used:
                    continue
                near = layout.nearest_pin_distance(entry["reset_net"], repeater)
                far = layout.distance(repeater, flop)
                if near <= reach["buf_2"] and far <= reach["buf_2"] and (best is None or (near, far) < best[:2]):
                    best = (near, far, repeater)
            if best is None:
                raise AssignmentError(f"{entry['synchronizer']}: no reset net with room and no spare buffer")
            entry["reset_repeater"] = best[2]
            entry["reset_distance_um"] = best[0] + best[1]
            used.add(best[2])
        entry["scan_enable_net"], entry["scan_enable_distance_um"] = nearest_net(
            layout, roots, entry["scan_enable_root"], flop, entry["scan_enable_net"], {"SCE"}, new_pins)
        entry["tie_net"] = layout.net_of.get((flop, "CLK"), "")
        entry["load_span_um"] = load_span(layout, flop, entry["loads"])
        entry["hold_reserve"] = sorted(
            (name for name in repeaters if name not in used and cluster_of(name) == cluster_of(flop)))
    return plan, used


def load_span(layout, inst, loads):
    return max([layout.distance(inst, other) for other, _ in loads
                if other != "PIN" and other in layout.components] or [0.0])


def min_cost_assignment(cost):
    """Rows to distinct columns at least total cost; None where a row has no option."""
    try:
        from scipy.optimize import linear_sum_assignment
    except ImportError:
        linear_sum_assignment = None
    rows = len(cost)
    if linear_sum_assignment is not None:
        row_index, column_index = linear_sum_assignment(cost)
        choice = [None] * rows
        for row, column in zip(row_index, column_index):
            choice[row] = int(column)
        return choice

    # small search without scipy: rows with fewest options first, bound on the best total
    order = sorted(range(rows), key=lambda row: sum(value < NO_OPTION for value in cost[row]))
    best = [math.inf, None]

    def search(position, taken, total, picks):
        if total >= best[0]:
            return
        if position == rows:
            best[0], best[1] = total, dict(picks)
            return
        row = order[position]
        options = sorted(range(len(cost[row])), key=lambda column: cost[row][column])
        for column in options[:12]:
            if column in taken:
                continue
            picks[row] = column
            taken.add(column)
            search(position + 1, taken, total + cost[row][column], picks)
            taken.discard(column)
            del picks[row]

    search(0, set(), 0.0, {})
    if best[1] is None:
        return [None] * rows
    return [best[1][row] for row in range(rows)]


# Checks of a plan

def check_plan(plan, layout, reach):
    problems = []
    seen = {}
    for entry in plan:
        for role in ("flop", "input_inverter", "output_inverter", "repeater", "reset_repeater"):
            name = entry.get(role)
            if not name:
                continue
            if name in seen:
                problems.append(f"{name} serves {seen[name]} and {entry['synchronizer']}")
            seen[name] = entry["synchronizer"]
            if name not in layout.components or not name.startswith("spare_"):
                problems.append(f"{name} is not a spare cell of the layout")
        kind = entry["kind"]
        limit = reach["sdfrtp_1"] if kind == "direct" else reach["sdfstp_1"] if kind == "inverted" else None
        if limit is not None and entry["load_span_um"] > limit:
            problems.append(f"{entry['synchronizer']}: loads {entry['load_span_um']:.0f} um away, beyond {limit} um")
        if limit is not None and entry["flop_distance_um"] > limit:
            problems.append(f"{entry['synchronizer']}: {entry['flop']} is {entry['flop_distance_um']:.0f} um away, "
                            f"beyond {limit} um")
        for net in ("clock_net", "reset_net", "scan_enable_net"):
            if layout.nets[entry[net]]["upper"]:
                problems.append(f"{entry['synchronizer']}: {entry[net]} has wires on a held layer")
        master = layout.components[entry["flop"]]["master"]
        wanted = KIT + ("sdfstp_1" if kind == "inverted" else "sdfrtp_1")
        if master != wanted:
            problems.append(f"{entry['flop']} is {master}, not {wanted}")
    added = {}
    for entry in plan:
        for net in ("clock_net", "reset_net", "scan_enable_net"):
            added[entry[net]] = added.get(entry[net], 0) + 1
            driver = layout.driver(entry[net])
            if net == "reset_net" and entry.get("reset_repeater"):
                continue
            if driver and driver[0] != "PIN" and drive(layout.components[driver[0]]["master"]) < LEAST_DRIVE:
                problems.append(f"{entry[net]} has a driver weaker than drive {LEAST_DRIVE}")
    for net, count in sorted(added.items()):
        if count > MOST_NEW_PINS:
            problems.append(f"{net} takes {count} new pins, more than {MOST_NEW_PINS}")
    if len(plan) != len(SYNCHRONIZERS):
        problems.append(f"{len(plan)} stages planned, {len(SYNCHRONIZERS)} needed")
    return problems


# Output

FIELDS = ["synchronizer", "clock", "old_stage", "output_net", "kind", "flop", "flop_reset_pin",
          "input_inverter", "output_inverter", "repeater", "reset_repeater", "clock_net", "reset_net", "scan_enable_net",
          "tie_net", "flop_distance_um", "clock_distance_um", "reset_distance_um",
          "scan_enable_distance_um", "load_span_um"]


def write_csv(plan, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(FIELDS)
        for entry in plan:
            row = []
            for field in FIELDS:
                value = entry.get(field, "")
                row.append(f"{value:.1f}" if isinstance(value, float) else value)
            writer.writerow(row)


def report_lines(plan, layout, reach, used):
    lines = ["Spare assignment of the third synchronizer stages on release 1.1's layout",
             f"reach, um: " + ", ".join(f"{kind} {reach[kind]:.0f}" for kind in
                                         ("sdfrtp_1", "sdfstp_1", "inv_2", "buf_2")),
             ""]
    header = f"{'synchronizer':32} {'kind':9} {'spare':26} {'um':>5}  {'clock net':26} {'um':>4}  " \
             f"{'reset net':12} {'um':>4}  {'scan enable':12} {'um':>4}  {'loads um':>8}"
    lines.append(header)
    for entry in plan:
        lines.append(f"{entry['synchronizer']:32} {entry['kind']:9} {entry['flop']:26} "
                     f"{entry['flop_distance_um']:5.0f}  {entry['clock_net']:26} {entry['clock_distance_um']:4.0f}  "
                     f"{entry['reset_net']:12} {entry['reset_distance_um']:4.0f}  "
                     f"{entry['scan_enable_net']:12} {entry['scan_enable_distance_um']:4.0f}  "
                     f"{entry['load_span_um']:8.0f}")
        extra = [f"{role} {entry[role]}" for role in ("input_inverter", "output_inverter", "repeater", "reset_repeater")
                 if entry[role]]
        if extra:
            lines.append(f"{'':32} " + ", ".join(extra))
    lines.append("")
    lines.append("Old last stage and its nets")
    for entry in plan:
        lines.append(f"  {entry['synchronizer']:32} {entry['old_stage']}  output {entry['output_net']}, "
                     f"{len(entry['loads'])} loads; its own clock net {layout.net_of[(entry['old_stage'], 'CLK')]}")
    lines.append("")
    lines.append("Hold reserve: spare buffers of each flip-flop's cluster, left free")
    for entry in plan:
        lines.append(f"  {entry['flop']:26} " + (", ".join(entry["hold_reserve"]) or "none"))
    kinds = {kind: sum(entry["kind"] == kind for entry in plan) for kind in ("direct", "inverted", "repeated")}
    lines.append("")
    lines.append(f"spare_assign: {len(plan)} stages, {kinds['direct']} direct, {kinds['inverted']} inverted, "
                 f"{kinds['repeated']} behind a repeater; {len(used)} spare cells used")
    return lines


def read_reach(path):
    reach = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            reach[row["cell"]] = float(row["reach_um"])
    for kind in ("sdfrtp_1", "sdfstp_1", "inv_2", "buf_2"):
        if kind not in reach:
            raise AssignmentError(f"{path} gives no reach for {kind}")
    return reach


def tech_cell_lef(tech_dir):
    setup = (Path(tech_dir) / "setup.tcl").read_text()
    match = re.search(r"^set cell_lef (\S+)", setup, re.M)
    if not match:
        raise AssignmentError(f"{tech_dir}/setup.tcl sets no cell_lef")
    return match.group(1)


def self_test(layout, reach):
    """The assignment and its check must refuse bad inputs."""
    failures = []

    # no spare flip-flop at all
    stripped = copy.copy(layout)
    stripped.components = {name: component for name, component in layout.components.items()
                            if not (name.startswith("spare_") and "sdf" in component["master"])}
    try:
        assign(stripped, reach)
        failures.append("a layout without spare flip-flops was assigned")
    except AssignmentError as error:
        print(f"self-test: layout without spare flip-flops refused ({error})")

    # a reach too short for any spare
    try:
        short = dict(reach, sdfrtp_1=1.0, sdfstp_1=1.0, buf_2=1.0)
        assign(layout, short)
        failures.append("an assignment was made with a reach of 1 um")
    except AssignmentError as error:
        print(f"self-test: reach of 1 um refused ({error})")

    # a plan that uses one spare twice, and one whose clock net has met4
    plan, _ = assign(layout, reach)
    broken = copy.deepcopy(plan)
    broken[1]["flop"] = broken[0]["flop"]
    if not check_plan(broken, layout, reach):
        failures.append("a plan with one spare in two stages passed the check")
    else:
        print("self-test: plan with one spare in two stages refused")
    upper = next((name for name, net in layout.nets.items() if net["upper"]), None)
    if upper is None:
        failures.append("no net of the layout uses a held layer, so the layer test cannot run")
    else:
        broken = copy.deepcopy(plan)
        broken[0]["clock_net"] = upper
        if not check_plan(broken, layout, reach):
            failures.append("a plan on a net with met4 wires passed the check")
        else:
            print("self-test: plan on a net with held-layer wires refused")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--reach", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        reach = read_reach(args.reach)
        print(f"spare_assign: reading {args.def_file}")
        components, nets = read_def(args.def_file)
        cells = read_cell_lef(tech_cell_lef(args.tech))
        layout = Layout(components, nets, cells)
        print(f"spare_assign: {len(components)} cells, {len(nets)} nets, "
              f"{sum(net['upper'] for net in nets.values())} nets with wires on met4 or above")
        if args.self_test:
            failures = self_test(layout, reach)
            if failures:
                for failure in failures:
                    print(f"self-test: FAIL {failure}")
                return 1
        plan, used = assign(layout, reach)
        problems = check_plan(plan, layout, reach)
        lines = report_lines(plan, layout, reach, used)
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n")
        print("\n".join(lines))
        if problems:
            for problem in problems:
                print(f"spare_assign: FAIL {problem}")
            return 1
        write_csv(plan, args.csv)
        print(f"spare_assign: PASS, plan in {args.csv}")
        return 0
    except (AssignmentError, OSError, ValueError, KeyError) as error:
        print(f"spare_assign: FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
