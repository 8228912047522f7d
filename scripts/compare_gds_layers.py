# GDS layers that differ between two releases
#
# Run as: klayout -zz -r scripts/compare_gds_layers.py -rd old=A.gds -rd new=B.gds -rd report=R.rpt
# Compares each cell's own shapes layer by layer and the top cell's instances, so that
# the masks that a change needs can be listed. Exits non-zero on a read error, on a
# self-test that does not fail, or when the two files hold different cells.

import hashlib
import sys

import pya

# Drawn layers of the kit's GDS map, by (layer, datatype)
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (67, 16): "li1.pin", (68, 16): "met1.pin", (69, 16): "met2.pin", (70, 16): "met3.pin",
    (71, 16): "met4.pin", (72, 16): "met5.pin", (67, 5): "li1.label", (68, 5): "met1.label",
    (69, 5): "met2.label", (70, 5): "met3.label", (71, 5): "met4.label", (72, 5): "met5.label",
    (81, 4): "areaid.sc", (235, 4): "prBoundary",
}


def layer_name(info):
    key = (info.layer, info.datatype)
    return f"{NAMES.get(key, 'layer')} {info.layer}/{info.datatype}"


def cell_layers(layout, cell):
    """Digest and shape count of a cell's own shapes on each layer."""
    digests = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        texts = sorted(str(shape) for shape in shapes.each())
        digest = hashlib.sha256("\n".join(texts).encode()).hexdigest()
        digests[layer_name(layout.get_info(index))] = (digest, len(texts))
    return digests


ROUTING = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}


def instances(layout, cell):
    found = []
    for inst in cell.each_inst():
        found.append((layout.cell(inst.cell_index).name, f"{inst.cplx_trans} {inst.size()}"))
    return sorted(found)


def drawn_layers(layout, name):
    """Layers that a cell and its children draw on."""
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            found.add(layer_name(layout.get_info(index)))
    return found


def compare(old, new):
    """Layers whose shapes differ in some cell, cells that only one file has, and instance changes."""
    lines = []
    layers = {}
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    only = sorted(set(old_cells) ^ set(new_cells))
    for name in sorted(set(old_cells) & set(new_cells)):
        before = cell_layers(old, old_cells[name])
        after = cell_layers(new, new_cells[name])
        for layer in sorted(set(before) | set(after)):
            if before.get(layer, ("", 0))[0] != after.get(layer, ("", 0))[0]:
                layers.setdefault(layer, []).append(
                    f"{name}: {before.get(layer, ('', 0))[1]} -> {after.get(layer, ('', 0))[1]} shapes")
    # Vias are placed as cells of routing layers alone; any other instance change is a cell's
    old_top = old.top_cell()
    new_top = new.top_cell()
    moved = []
    via_cells = {}
    for name, place in sorted(set(instances(old, old_top)) ^ set(instances(new, new_top))):
        if name not in via_cells:
            layout = old if old.has_cell(name) else new
            drawn = drawn_layers(layout, name)
            via_cells[name] = drawn if drawn and all(layer.split()[0] in ROUTING for layer in drawn) else None
        if via_cells[name] is None:
            moved.append(f"{name} {place}")
        else:
            for layer in via_cells[name]:
                layers.setdefault(layer, []).append(f"via {name} at {place}")
    for layer in sorted(layers):
        lines.append(f"differs: {layer}: " + "; ".join(layers[layer][:4]))
    for name in only:
        lines.append(f"cell in one file only: {name}")
    for line in moved[:20]:
        lines.append(f"instance differs: {line}")
    return sorted(layers), only, moved, lines


def main():
    old_path = globals().get("old")
    new_path = globals().get("new")
    report_path = globals().get("report")
    if not old_path or not new_path or not report_path:
        print("compare_gds_layers: FAIL: give -rd old=, new= and report=")
        return 1
    old_layout = pya.Layout()
    old_layout.read(old_path)
    new_layout = pya.Layout()
    new_layout.read(new_path)
    print(f"compare_gds_layers: {old_path}: {old_layout.cells()} cells; {new_path}: {new_layout.cells()} cells")

    # A file against itself differs nowhere, and one extra met4 shape is seen
    same, only, moved, _ = compare(old_layout, old_layout)
    if same or only or moved:
        print("compare_gds_layers: FAIL: self-test, a file differs from itself")
        return 1
    probe = pya.Layout()
    probe.read(old_path)
    index = probe.layer(71, 20)
    probe.top_cell().shapes(index).insert(pya.Box(0, 0, 1000, 1000))
    changed, _, _, _ = compare(old_layout, probe)
    if changed != ["met4 71/20"]:
        print(f"compare_gds_layers: FAIL: self-test, one met4 box gave {changed}")
        return 1
    print("compare_gds_layers: self-test: a file equals itself, and one added met4 box is found on met4 alone")

    layers, only, moved, lines = compare(old_layout, new_layout)
    summary = (f"compare_gds_layers: {len(layers)} layers differ: {', '.join(layers) if layers else 'none'}; "
               f"{len(only)} cells in one file only; {len(moved)} instance differences")
    with open(report_path, "w") as handle:
        handle.write("\n".join([f"old {old_path}", f"new {new_path}", ""] + lines + ["", summary]) + "\n")
    for line in lines:
        print(f"compare_gds_layers: {line}")
    print(summary)
    if only or moved:
        print("compare_gds_layers: FAIL: the files hold different cells or instances, so the base layers changed")
        return 1
    print("compare_gds_layers: PASS")
    return 0


status = main()
sys.stdout.flush()
if status:
    sys.exit(status)
