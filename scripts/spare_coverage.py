#!/usr/bin/env python3
"""Distance from every logic cell to the nearest spare of each kind, by unit."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"__(decap|fill|tapvpwrvgnd|diode)_")


def fail(message):
    print(f"spare_coverage: FAIL: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"spare_coverage: {message}", flush=True)


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        fail(f"{path} has no units or components")
    scale = float(units.group(1))
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.MULTILINE | re.DOTALL):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            fail(f"{name} is not placed")
        cells.append((name.replace("\\", ""), master, int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(cells) != int(section.group(1)):
        fail(f"read {len(cells)} components of {section.group(1)}")
    return cells


FANOUT_LIMIT = 64
PORT_REGISTERS = "port registers (any unit)"
# Clocks, resets and test ports, which reach registers but not as data
CONTROL_PORTS = re.compile(r"^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$")


def read_nets(path):
    """Signal nets as lists of (instance, pin), with the ports that each reaches."""
    text = Path(path).read_text()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no nets")
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(2), re.MULTILINE | re.DOTALL):
        body = match.group(2).split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        nets.append(([p for p in pins if p[0] != "PIN"], ports))
    if len(nets) != int(section.group(1)):
        fail(f"read {len(nets)} nets of {section.group(1)}")
    return nets


def label_units(cells, nets):
    """Each cell's unit: its name's first level, or the most common unit of its neighbours."""
    labels = {name: name.split(".")[0] for name, *_ in cells if "." in name and name.startswith("u_")}
    neighbours = {}
    for pins, _ in nets:
        if len(pins) > FANOUT_LIMIT:
            continue
        names = {inst for inst, _ in pins}
        for name in names:
            neighbours.setdefault(name, set()).update(names)
    pending = [name for name, *_ in cells if name not in labels]
    while pending:
        found = {}
        for name in pending:
            votes = {}
            for other in neighbours.get(name, ()):
                if other in labels:
                    votes[labels[other]] = votes.get(labels[other], 0) + 1
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]
    return labels


def port_registers(cells, nets):
    """Registers whose data or output reaches a port through buffers and inverters alone."""
    masters = {name: master for name, master, *_ in cells}
    buffer = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|bufinv)")
    nets_of = {}
    for index, (pins, _) in enumerate(nets):
        for inst, _ in pins:
            nets_of.setdefault(inst, []).append(index)
    registers = set()
    seen_nets = set()
    frontier = [index for index, (_, ports) in enumerate(nets)
                if any(not CONTROL_PORTS.match(port) for port in ports)]
    for _ in range(8):
        following = []
        for index in frontier:
            if index in seen_nets:
                continue
            seen_nets.add(index)
            pins, _ = nets[index]
            if len(pins) > FANOUT_LIMIT:
                continue
            for inst, pin in pins:
                master = masters.get(inst, "")
                if re.search(r"__sdf", master):
                    if pin in ("D", "Q"):
                        registers.add(inst)
                elif buffer.search(master):
                    following.extend(nets_of.get(inst, []))
        frontier = following
    return registers


def read_reach(path):
    reach = {}
    lines = Path(path).read_text().split("\n")
    if lines[0] != "cell,reach_um":
        fail(f"{path} does not start with cell,reach_um")
    for line in lines[1:]:
        if line:
            cell, value = line.split(",")
            reach[cell] = float(value)
    if not reach:
        fail(f"{path} gives no reach")
    return reach


def read_used(path):
    """Spare cells that a change's assignment took."""
    lines = Path(path).read_text().split("\n")
    header = lines[0].split(",")
    roles = [index for index, field in enumerate(header)
             if field in ("flop", "input_inverter", "output_inverter", "repeater", "reset_repeater")]
    if "flop" not in header:
        fail(f"{path} has no flop column")
    used = set()
    for line in lines[1:]:
        if line:
            fields = line.split(",")
            used.update(fields[index] for index in roles if fields[index])
    if not used:
        fail(f"{path} names no spare cell")
    return used


def coverage(cells, prefix, reach, bin_um, labels, at_ports):
    spares = defaultdict(lambda: defaultdict(list))
    kinds = set()
    for name, master, x, y in cells:
        if name.startswith(prefix) and not master.endswith("conb_1"):
            kind = master.split("__")[1]
            kinds.add(kind)
            spares[kind][(int(x // bin_um), int(y // bin_um))].append((x, y))
    if not kinds:
        fail(f"no spare cell named {prefix}*")
    missing = sorted(set(reach) - kinds)
    if missing:
        fail(f"no spare of {', '.join(missing)} in the layout")
    unknown = sorted(kinds - set(reach))
    if unknown:
        fail(f"no reach given for the spares {', '.join(unknown)}")
    units = defaultdict(lambda: {"cells": 0, "within": 0, "worst": 0.0, "worst_kind": ""})
    beyond = []
    span = int(max(reach.values()) // bin_um) + 1
    for name, master, x, y in cells:
        if name.startswith(prefix) or PHYSICAL.search(master) or not master.startswith("sky130_fd_sc_hd__"):
            continue
        worst = 0.0
        worst_kind = ""
        column, row = int(x // bin_um), int(y // bin_um)
        for kind in sorted(kinds):
            best = None
            for dc in range(-span, span + 1):
                for dr in range(-span, span + 1):
                    for sx, sy in spares[kind].get((column + dc, row + dr), ()):
                        distance = abs(sx - x) + abs(sy - y)
                        if best is None or distance < best:
                            best = distance
            if best is None:
                best = min((abs(sx - x) + abs(sy - y) for places in spares[kind].values() for sx, sy in places))
            # Share of the kind's own reach that the distance takes
            share = best / reach[kind]
            if share > worst:
                worst, worst_kind = share, kind
        if worst > 1.0:
            beyond.append((name, master, x, y, worst, worst_kind))
        groups = [labels.get(name, "no unit")]
        if name in at_ports:
            groups.append(PORT_REGISTERS)
        for group in groups:
            entry = units[group]
            entry["cells"] += 1
            entry["within"] += worst <= 1.0
            if worst > entry["worst"]:
                entry["worst"], entry["worst_kind"] = worst, worst_kind
    coverage.beyond = beyond
    return kinds, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", required=True, help="CSV of each spare cell's reach in um (scripts/spare_reach.py --csv)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true", help="first check that a layout without spares fails")
    parser.add_argument("--figure", action="store_true",
                        help="report the cells beyond reach as a figure instead of failing on them")
    parser.add_argument("--used", help="spare assignment CSV of a change: its spares are taken out, and the cells "
                        "that lose a kind within reach are reported as a figure")
    options = parser.parse_args()

    report(f"reading {options.def_file}")
    cells = read_components(options.def_file)
    nets = read_nets(options.def_file)
    labels = label_units(cells, nets)
    at_ports = port_registers(cells, nets)
    report(f"{len(cells)} components, {len(nets)} nets, {len(at_ports)} port registers")
    reach = read_reach(options.reach)
    bin_um = min(reach.values())
    if options.self_test:
        # With the spares taken out of one half of the core, cells there lose their reach
        middle = sorted(x for _, _, x, _ in cells)[len(cells) // 2]
        thinned = [c for c in cells if not (c[0].startswith(options.prefix) and c[2] < middle)]
        _, units = coverage(thinned, options.prefix, reach, bin_um, labels, at_ports)
        if all(u["within"] == u["cells"] for u in units.values()):
            fail("self-test: a layout without spares in its western half still passed")
        report("self-test: PASS, a layout without spares in its western half fails")

    if options.used:
        used = read_used(options.used)
        names = {name for name, *_ in cells}
        unknown = sorted(used - names)
        if unknown:
            fail(f"{options.used} names cells that the layout lacks: {', '.join(unknown)}")
        _, before = coverage(cells, options.prefix, reach, bin_um, labels, at_ports)
        cells = [cell for cell in cells if cell[0] not in used]
        report(f"{len(used)} spare cells used by the change are taken out: {', '.join(sorted(used))}")

    kinds, units = coverage(cells, options.prefix, reach, bin_um, labels, at_ports)
    if options.used:
        lost = 0
        lines = [f"Logic cells that lost a spare kind within reach, after the change took {len(used)} spares", "",
                 f"{'unit':46s} {'cells':>7s} {'before':>8s} {'after':>8s} {'lost':>6s}"]
        for unit in sorted(units):
            if unit == PORT_REGISTERS:
                continue
            entry = units[unit]
            was = before[unit]["within"]
            lines.append(f"{unit:46s} {entry['cells']:7d} {was:8d} {entry['within']:8d} {was - entry['within']:6d}")
            lost += was - entry["within"]
        total = sum(units[unit]["cells"] for unit in units if unit != PORT_REGISTERS)
        lines.append(f"{'all':46s} {total:7d} {sum(before[u]['within'] for u in before if u != PORT_REGISTERS):8d} "
                     f"{sum(units[u]['within'] for u in units if u != PORT_REGISTERS):8d} {lost:6d}")
        Path(options.report).write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"spare_coverage: {line}")
        print(f"FIGURE spare_reach_lost_cells {lost}")
        report(f"{lost} of {total} logic cells lost a spare kind within reach (a figure, not a bar)")
        return
    lines = [f"Distance from each logic cell to the nearest spare of every kind ({len(kinds)} kinds), "
             "as a share of that kind's reach", "",
             "reach um: " + ", ".join(f"{kind} {value:.0f}" for kind, value in sorted(reach.items())), "",
             f"{'unit':46s} {'cells':>7s} {'within reach':>13s} {'farthest':>9s}  kind"]
    total = 0
    within = 0
    for unit in sorted(units):
        entry = units[unit]
        if unit != PORT_REGISTERS:
            total += entry["cells"]
            within += entry["within"]
        lines.append(f"{unit:46s} {entry['cells']:7d} {100.0 * entry['within'] / entry['cells']:12.1f}% "
                     f"{100.0 * entry['worst']:8.0f}%  {entry['worst_kind']}")
    lines.append(f"{'all':46s} {total:7d} {100.0 * within / total:12.1f}%")
    # Name the cells beyond reach, farthest first
    beyond = sorted(getattr(coverage, "beyond", []), key=lambda entry: -entry[4])
    if beyond:
        lines += ["", f"{'cell beyond reach':46s} {'x um':>9s} {'y um':>9s} {'share':>6s}  kind"]
        for name, master, x, y, share, kind in beyond[:40]:
            lines.append(f"{name:46s} {x:9.1f} {y:9.1f} {100.0 * share:5.0f}%  {kind}")
    Path(options.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"spare_coverage: {line}")
    if within < total and options.figure:
        print(f"FIGURE spare_cells_beyond_reach {total - within}")
        report(f"{total - within} of {total} logic cells lie beyond the reach of some spare kind "
               f"(a figure, not a bar; they are named in {options.report})")
        return
    if within < total:
        fail(f"{total - within} logic cells lie beyond the reach of some spare kind")
    report("PASS: every logic cell lies within the reach of a spare of every kind")


if __name__ == "__main__":
    main()
