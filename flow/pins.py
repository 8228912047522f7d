#!/usr/bin/env python3
"""Pin placement from the pin-order table"""

import argparse
import csv
import sys


def read_groups(path):
    groups = []
    seen = set()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            side = row["side"].strip()
            name = row["group"].strip()
            pin = row["pin"].strip()
            if side not in ("south", "north"):
                sys.exit(f"pins: {pin} has side {side}, expected south or north")
            if pin in seen:
                sys.exit(f"pins: {pin} is listed twice")
            seen.add(pin)
            if not groups or groups[-1]["group"] != name:
                groups.append({"side": side, "group": name,
                               "centre": float(row["centre"]), "pins": []})
            groups[-1]["pins"].append(pin)
    return groups


def read_centres(path, groups):
    """A release's own group centres, as fractions of the die width"""
    centres = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            centres[row["group"].strip()] = float(row["centre"])
    names = {group["group"] for group in groups}
    if set(centres) != names:
        sys.exit(f"pins: {path} gives centres for {sorted(centres)}, the table has groups {sorted(names)}")
    for group in groups:
        group["centre"] = centres[group["group"]]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float,
                        metavar=("LLX", "LLY", "URX", "URY"))
    parser.add_argument("--centres", help="table of group centres that replaces the pin table's")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--track-offset", required=True, type=float)
    parser.add_argument("--track-pitch", required=True, type=float)
    parser.add_argument("--pitch", type=float, default=4.6,
                        help="pin spacing within a group, in um")
    parser.add_argument("--edge-clearance", type=float, default=20.0,
                        help="least distance from a pin to a die corner, in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    llx, lly, urx, ury = args.die
    width = urx - llx
    groups = read_groups(args.table)
    if args.centres:
        read_centres(args.centres, groups)
    lines = []

    for side in ("south", "north"):
        y = lly if side == "south" else ury
        previous_end = llx + args.edge_clearance - args.pitch
        placed = 0

        # Keep the groups in table order, moving a group east where it
        # would run into its western neighbour
        for group in (g for g in groups if g["side"] == side):
            span = (len(group["pins"]) - 1) * args.pitch
            start = llx + group["centre"] * width - span / 2
            start = max(start, previous_end + args.pitch)
            for index, pin in enumerate(group["pins"]):
                x = snap(start + index * args.pitch, args.track_offset, args.track_pitch)
                lines.append(f"place_pin -pin_name {{{pin}}} -layer {args.layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
            previous_end = start + span
            placed += len(group["pins"])
            print(f"pins: {side} {group['group']}: {len(group['pins'])} pins "
                  f"from x = {start:.1f} to {start + span:.1f} um")

        if previous_end > urx - args.edge_clearance:
            sys.exit(f"pins: the {side} edge overflows at x = {previous_end:.1f} um")
        print(f"pins: {placed} pins on the {side} edge")

    with open(args.output, "w") as handle:
        source = args.table + (f" with centres from {args.centres}" if args.centres else "")
        handle.write(f"# Written by flow/pins.py from {source}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
