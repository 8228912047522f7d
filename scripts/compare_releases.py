#!/usr/bin/env python3
"""Compare the hand-off views of two releases: LEF pins and Liberty arcs."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


def fail(message):
    print(f"compare_releases: FAIL: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"compare_releases: {message}", flush=True)


def read(path):
    path = Path(path)
    if not path.exists():
        fail(f"missing {path}")
    return path.read_text()


def lef_pins(text):
    """Each PIN block of a LEF, by name, without its whitespace or antenna figures.

    The antenna figures follow the block's own wiring behind the pin, so they are
    compared apart from direction, use and shapes."""
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        statements = [" ".join(part.split()) for part in found.group(2).split(";")]
        pins[found.group(1)] = " ; ".join(part for part in statements if not part.startswith("ANTENNA"))
    if not pins:
        fail("no PIN in the LEF")
    return pins


def lef_obstructions(text):
    """The OBS block of a LEF, without its whitespace."""
    found = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    return " ".join(found.group(1).split()) if found else ""


def liberty_values(text):
    """Every number of every timing and capacitance group, keyed by pin, arc and table."""
    values = {}
    pin = None
    related = None
    kind = None
    for line in text.split("\n"):
        line = line.strip()
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, related, kind = found.group(1), None, None
            continue
        found = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r'timing_type\s*:\s*"?([^";]+)"?', line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', line)
        if found:
            table = found.group(1)
            continue
        found = re.match(r'values\s*\((.*)', line)
        if found and pin:
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", found.group(1))]
            key = (pin, related, kind, table)
            values.setdefault(key, []).extend(numbers)
            continue
        found = re.match(r"capacitance\s*:\s*([-\d.eE]+)", line)
        if found and pin:
            values[(pin, None, "capacitance", "")] = [float(found.group(1))]
    if not values:
        fail("no timing values in the Liberty")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of the later release")
    parser.add_argument("--report", required=True)
    parser.add_argument("--same-abstract", action="store_true",
                        help="fail unless the LEF pins and obstructions are equal")
    options = parser.parse_args()

    lines = [f"Views of {options.new} against {options.old}", ""]
    old_lef = read(Path(options.old, "cringle_sm.lef"))
    new_lef = read(Path(options.new, "cringle_sm.lef"))
    old_pins = lef_pins(old_lef)
    new_pins = lef_pins(new_lef)
    if set(old_pins) != set(new_pins):
        fail(f"the LEFs have other pins: {sorted(set(old_pins) ^ set(new_pins))[:5]}")
    changed = sorted(name for name in old_pins if old_pins[name] != new_pins[name])
    lines.append(f"LEF: {len(old_pins)} pins, {len(changed)} differ in shape, layer, direction or use "
                 f"(antenna figures left out)")
    for name in changed[:10]:
        lines.append(f"  pin {name} differs")
    obstructions_equal = lef_obstructions(old_lef) == lef_obstructions(new_lef)
    lines.append(f"LEF: obstructions {'equal' if obstructions_equal else 'differ'}")
    if options.same_abstract and (changed or not obstructions_equal):
        Path(options.report).write_text("\n".join(lines) + "\n")
        fail(f"the abstracts differ: {len(changed)} pins, obstructions {'equal' if obstructions_equal else 'differ'}")

    lines.append("")
    # Port arcs and the clocks' own checks (minimum period and pulse width) apart
    # A table that the model writer sampled at other slews or loads is compared by its
    # smallest and largest values, which stand at the same corners of the grid.
    lines.append(f"{'corner':8s} {'kind':12s} {'tables':>6s} {'changed':>8s} {'largest ps':>11s}  arc")
    for corner in CORNERS:
        old = liberty_values(read(Path(options.old, f"cringle_sm_{corner}.lib")))
        new = liberty_values(read(Path(options.new, f"cringle_sm_{corner}.lib")))
        if set(old) != set(new):
            fail(f"{corner}: the models have other arcs: {sorted(set(old) ^ set(new), key=str)[:3]}")
        for kind in ("port arcs", "clock checks"):
            keys = [k for k in old if k[2] != "capacitance" and
                    (k[2] in ("minimum_period", "min_pulse_width")) == (kind == "clock checks")]
            worst = 0.0
            worst_key = None
            count = 0
            for key in keys:
                if len(old[key]) != len(new[key]):
                    difference = max(abs(min(old[key]) - min(new[key])), abs(max(old[key]) - max(new[key])))
                else:
                    difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
                if difference > 0:
                    count += 1
                if difference > worst:
                    worst, worst_key = difference, key
            arc = "-" if worst_key is None else f"{worst_key[1]} -> {worst_key[0]} {worst_key[2]} {worst_key[3]}"
            lines.append(f"{corner:8s} {kind:12s} {len(keys):6d} {count:8d} {worst * 1000:11.1f}  {arc}")
        capacitances = [k for k in old if k[2] == "capacitance"]
        moved = max(abs(old[k][0] - new[k][0]) for k in capacitances)
        lines.append(f"{corner:8s} {'pin caps':12s} {len(capacitances):6d} "
                     f"{sum(old[k] != new[k] for k in capacitances):8d} {moved * 1000:8.3f} fF")
    Path(options.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        report(line)


if __name__ == "__main__":
    main()
