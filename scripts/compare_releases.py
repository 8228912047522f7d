#!/usr/bin/env python3
"""Compare the hand-off views of two releases: LEF pins and Liberty arcs."""

import argparse
import re
import sys
from pathlib import Path

try:
    import klayout.db as layout_db
except ImportError:
    layout_db = None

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


def obstruction_layers(text, outline):
    """Each obstructed layer of a LEF with its shape count, and whether one shape is the outline."""
    found = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        return "none"
    layers = {}
    layer = None
    for statement in found.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(float(word) for word in words[1:5]))
        elif words:
            fail(f"obstruction statement not understood: {' '.join(words)}")
    whole = (0.0, 0.0) + outline
    parts = []
    for name, rects in layers.items():
        parts.append(f"{name} {'whole outline' if rects == [whole] else f'{len(rects)} shapes'}")
    return ", ".join(parts)


def supply_straps(ports, text):
    """Shape count, layers and extent of each supply pin of a LEF."""
    straps = {}
    for found in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        if ports[found.group(1)]["use"] not in ("POWER", "GROUND"):
            continue
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", found.group(2))]
        centres = sorted((y0 + y1) / 2 for _, y0, _, y1 in rects)
        straps[found.group(1)] = (f"{len(rects)} shapes on {', '.join(ports[found.group(1)]['layers'])}, "
                                  f"x = {min(r[0] for r in rects):.2f} to {max(r[2] for r in rects):.2f} um, "
                                  f"y = {centres[0]:.2f} to {centres[-1]:.2f} um")
    return straps


ORIENTATIONS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m90": "MY"}


def gds_macros(path):
    """Every named instance of the GDS top cell that is not a standard cell: name, master, orientation
    and lower left."""
    if layout_db is None:
        fail("the klayout module is missing, so the GDS cannot be read")
    if not Path(path).is_file():
        fail(f"missing {path}")
    layout = layout_db.Layout()
    layout.read(str(path))
    macros = {}
    for instance in layout.top_cell().each_inst():
        name = instance.property(1)
        master = instance.cell.name
        if name is None or master.startswith("sky130_fd_sc_hd__"):
            continue
        transform = instance.dcplx_trans
        orientation = ORIENTATIONS.get(str(transform).split()[0], str(transform).split()[0])
        box = instance.dbbox()
        macros[str(name)] = (master, orientation, box.left, box.bottom)
    if not macros:
        fail(f"no macro in {path}")
    return macros


def lef_ports(text):
    """Each pin's direction, use and layers, its edge of the outline and its order along it."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    if not size:
        fail("no SIZE in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    ports = {}
    for found in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        body = found.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.MULTILINE)))
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not rect:
            fail(f"pin {found.group(1)} has no shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        ports[found.group(1)] = {"direction": direction.group(1) if direction else None,
                                 "use": use.group(1) if use else "SIGNAL", "layers": layers,
                                 "edge": edge, "along": x if edge in ("south", "north") else y}
    order = {}
    for name, port in ports.items():
        if port["use"] == "SIGNAL":
            order.setdefault(port["edge"], []).append((port["along"], name))
    return (width, height), ports, {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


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
    parser.add_argument("--same-ports", action="store_true",
                        help="fail unless the pins keep their names, directions, layers, edges and order")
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
    old_outline, old_ports, old_order = lef_ports(old_lef)
    new_outline, new_ports, new_order = lef_ports(new_lef)
    lines.append(f"LEF: outline {old_outline[0]:.2f} x {old_outline[1]:.2f} um before, "
                 f"{new_outline[0]:.2f} x {new_outline[1]:.2f} um now")
    moved = sum(1 for name in old_ports if abs(old_ports[name]["along"] - new_ports[name]["along"]) > 0.001)
    lines.append(f"LEF: {moved} of {len(old_ports)} pins stand at another place along their edge")
    for edge in sorted(set(old_order) | set(new_order)):
        spans = [f"{ports[names[0]]['along']:.2f} to {ports[names[-1]]['along']:.2f} um" if names else "none"
                 for ports, names in ((old_ports, old_order.get(edge, [])), (new_ports, new_order.get(edge, [])))]
        lines.append(f"LEF: {edge} edge signal pins from {spans[0]} before, {spans[1]} now")
    old_straps, new_straps = supply_straps(old_ports, old_lef), supply_straps(new_ports, new_lef)
    for name in sorted(set(old_straps) | set(new_straps)):
        lines.append(f"LEF: {name} {old_straps.get(name, 'missing')} before, {new_straps.get(name, 'missing')} now")
    lines.append(f"LEF: obstructions before: {obstruction_layers(old_lef, old_outline)}")
    lines.append(f"LEF: obstructions now: {obstruction_layers(new_lef, new_outline)}")

    # Macros of each GDS, paired by name with or without a generate scope
    old_macros = gds_macros(Path(options.old, "cringle_sm.gds"))
    new_macros = gds_macros(Path(options.new, "cringle_sm.gds"))
    for label, macros in (("before", old_macros), ("now", new_macros)):
        masters = sorted(set(master for master, *_ in macros.values()))
        lines.append(f"GDS: {len(macros)} macros {label}, "
                     f"{', '.join(f'{sum(m[0] == master for m in macros.values())} {master}' for master in masters)}")
    for name in sorted(new_macros):
        old_name = next((old for old in old_macros if name == old or name.endswith("." + old)), None)
        _, orientation, x, y = new_macros[name]
        before = "none" if old_name is None else "{1} at ({2:.2f}, {3:.2f})".format(*old_macros[old_name])
        lines.append(f"GDS: {name} {orientation} at ({x:.2f}, {y:.2f}) um, before {before}")
    if options.same_ports:
        problems = [f"{name} {key}" for name in sorted(old_ports) for key in ("direction", "use", "layers", "edge")
                    if old_ports[name][key] != new_ports[name][key]]
        problems += [f"order on the {edge} edge" for edge in sorted(set(old_order) | set(new_order))
                     if old_order.get(edge) != new_order.get(edge)]
        for edge, names in sorted(new_order.items()):
            lines.append(f"LEF: {edge} edge, {len(names)} signal pins, order {'kept' if old_order.get(edge) == names else 'changed'}")
        lines.append(f"LEF: names, directions, uses, layers, edges and order: "
                     f"{'equal' if not problems else 'differ: ' + ', '.join(problems[:5])}")
        if problems:
            Path(options.report).write_text("\n".join(lines) + "\n")
            fail(f"the ports differ: {', '.join(problems[:5])}")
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
