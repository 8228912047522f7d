#!/usr/bin/env python3
"""Net counts of the compact floorplan's gaps and edge spaces"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Stacks from west to east: lower and upper macro with their orientations
STACKS = [
    ("left", "u_left_even", "R0", "u_left_odd", "MX"),
    ("pointer", "u_pointer_low", "R0", "u_pointer_high", "MX"),
    ("right", "u_right_even", "MY", "u_right_odd", "R180"),
]

# Vertical spaces from west to east, each between two stacks or a stack and the core edge
SPACES = ["west side", "west gap", "east gap", "east side"]

# North pin groups of the compact plan and the gap each stands over
NORTH_GROUPS = {"scan_west": "west gap", "ring": "west gap", "scan_east": "east gap"}

# Vertical tracks and the straps that take them
MET2_PITCH = 0.46
MET4_PITCH = 0.92
MET1_PITCH = 0.34
MET3_PITCH = 0.68
ROW_HEIGHT = 2.72
RAIL_WIDTH = 0.48
STRAP_PITCH = 27.14
STRAP_WIDTH = 1.6
STRAP_SPACING = 0.3


class Unreadable(Exception):
    pass


def read_macro(path, master):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO\s+{master}\b(.*?)^END\s+{master}\b", text, re.M | re.S)
    if not block:
        raise Unreadable(f"{path} has no macro {master}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", block.group(1), re.M | re.S):
        body = pin.group(2)
        if re.search(r"\bUSE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not rect:
            raise Unreadable(f"pin {pin.group(1)} of {master} has no shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise Unreadable(f"{master} has no signal pins")
    return width, height, pins


def orient(point, width, height, orientation):
    x, y = point
    if orientation == "R0":
        return x, y
    if orientation == "MX":
        return x, height - y
    if orientation == "MY":
        return width - x, y
    if orientation == "R180":
        return width - x, height - y
    raise Unreadable(f"orientation {orientation} is not handled")


def side(point, width, height):
    x, y = point
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def read_netlist(path, master):
    """Each macro pin bit's net, and every net's connection count"""
    text = Path(path).read_text()
    uses = defaultdict(int)
    macros = {}
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = instance.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            bits = [bit.strip() for bit in expression.strip().strip("{}").split(",") if bit.strip()]
            connections[pin] = bits
            for bit in bits:
                if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", bit):
                    uses[bit] += 1
        if cell == master:
            macros[name.lstrip("\\")] = connections
    for port in re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]+\]\s*)?(\w+)\s*;", text, re.M):
        uses[port] += 1
    if len(macros) != 6:
        raise Unreadable(f"{path} holds {len(macros)} instances of {master}, expected 6")
    return macros, uses


def pin_bits(connections, pin):
    """Pin name with index for each bit, most significant first as Verilog lists them"""
    bits = connections.get(pin, [])
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def tracks(width, pitch, adjustment, strap_layer):
    count = width / pitch
    if strap_layer:
        taken = 2 * (STRAP_WIDTH + 2 * STRAP_SPACING) / pitch
        count -= width / STRAP_PITCH * taken
    return int(count * (1 - adjustment))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin-table", default="flow/pin_order.csv")
    parser.add_argument("--master", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--widths", nargs=4, type=float, required=True, metavar=tuple(s.replace(" ", "_") for s in SPACES),
                        help="routing width of each vertical space in um, between macro edges or a macro and the core edge")
    parser.add_argument("--north-space", type=float, required=True,
                        help="height between the upper macros' top edges and the core's north edge, in um")
    parser.add_argument("--met1-adjustment", type=float, default=0.25)
    parser.add_argument("--met3-adjustment", type=float, default=0.10)
    parser.add_argument("--met2-adjustment", type=float, default=0.20)
    parser.add_argument("--met4-adjustment", type=float, default=0.0)
    options = parser.parse_args()

    try:
        width, height, pins = read_macro(options.lef, options.master)
        macros, uses = read_netlist(options.netlist, options.master)
    except (OSError, Unreadable) as error:
        print(f"floorplan_counts: FAIL: {error}")
        return 2

    # The space that a pin's net runs down, from its side and the stack's place
    nets = defaultdict(set)
    kinds = defaultdict(lambda: defaultdict(set))
    north_edge = defaultdict(set)
    north_run = defaultdict(set)
    for position, (stack, lower, lower_orient, upper, upper_orient) in enumerate(STACKS):
        west_space, east_space = SPACES[position], SPACES[position + 1]
        for macro, orientation, level in ((lower, lower_orient, "lower"), (upper, upper_orient, "upper")):
            names = [name for name in macros if name.startswith(macro + ".")]
            if len(names) != 1:
                print(f"floorplan_counts: FAIL: {len(names)} instances match {macro}")
                return 2
            connections = macros[names[0]]
            for pin in connections:
                for bit_name, net in pin_bits(connections, pin):
                    if bit_name not in pins:
                        print(f"floorplan_counts: FAIL: {bit_name} of {macro} is not in the LEF")
                        return 2
                    if uses.get(net, 0) < 2:
                        continue
                    point = orient(pins[bit_name], width, height, orientation)
                    edge = side(point, width, height)
                    faces_channel = (level == "lower" and edge == "north") or (level == "upper" and edge == "south")
                    if edge == "west":
                        space, kind = west_space, f"{stack} side pins"
                    elif edge == "east":
                        space, kind = east_space, f"{stack} side pins"
                    elif faces_channel:
                        # The channels open toward port 1, east for R0 and MX, west for MY and R180
                        space = east_space if lower_orient == "R0" else west_space
                        kind = f"{stack} channel"
                    elif edge == "north":
                        space = west_space if point[0] < width / 2 else east_space
                        kind = f"{upper} north edge"
                        north_edge[macro].add(bit_name)
                        north_run[(upper, "west" if space == west_space else "east")].add(net)
                    else:
                        continue
                    nets[space].add(net)
                    kinds[space][kind].add(net)

    # North pins stand over the gaps
    try:
        table = [line.split(",") for line in Path(options.pin_table).read_text().splitlines()[1:] if line.strip()]
    except OSError as error:
        print(f"floorplan_counts: FAIL: {error}")
        return 2
    for side_name, group, _, pin in table:
        if side_name == "north":
            if group not in NORTH_GROUPS:
                print(f"floorplan_counts: FAIL: north group {group} has no gap")
                return 2
            nets[NORTH_GROUPS[group]].add(pin)
            kinds[NORTH_GROUPS[group]][f"north pins ({group})"].add(pin)

    print("space       width um  nets  met2 tracks  met4 tracks  use   what crosses it")
    for space, space_width in zip(SPACES, options.widths):
        met2 = tracks(space_width, MET2_PITCH, options.met2_adjustment, False)
        met4 = tracks(space_width, MET4_PITCH, options.met4_adjustment, True)
        parts = ", ".join(f"{kind} {len(found)}" for kind, found in sorted(kinds[space].items()))
        print(f"{space:<10} {space_width:9.2f} {len(nets[space]):5d} {met2:12d} {met4:12d} "
              f"{len(nets[space]) / (met2 + met4):5.0%}  {parts}")
    for macro, bits in sorted(north_edge.items()):
        print(f"north edge of {macro}: {len(bits)} pins in use")

    # Horizontal runs in the north space above each upper macro, to the space at either end
    rail_share = (RAIL_WIDTH + 2 * 0.14) / MET1_PITCH / (ROW_HEIGHT / MET1_PITCH)
    met1 = int(options.north_space / MET1_PITCH * (1 - rail_share) * (1 - options.met1_adjustment))
    met3 = int(options.north_space / MET3_PITCH * (1 - options.met3_adjustment))
    for _, _, _, upper, _ in STACKS:
        west, east = len(north_run[(upper, "west")]), len(north_run[(upper, "east")])
        print(f"north space over {upper}: {west} nets run west, {east} east, "
              f"against {met1} met1 and {met3} met3 tracks in {options.north_space:.2f} um")

    # Share the two inner gaps by their counts
    inner = options.widths[1] + options.widths[2]
    west, east = len(nets["west gap"]), len(nets["east gap"])
    print(f"inner gaps shared by count: {inner * west / (west + east):.1f} um west, "
          f"{inner * east / (west + east):.1f} um east of {inner:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
