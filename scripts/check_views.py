#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as layout_db
except ImportError:
    layout_db = None

DESIGN = "cringle_sm"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
READBACK_PARTS = ("abstract",) + CORNERS + MODES
TOLERANCE_NS = 0.010
COMPARED_ARCS = 12
PG_USES = {"primary_power": "POWER", "primary_ground": "GROUND"}


class ViewError(Exception):
    pass


def view_paths(folder):
    paths = {"lef": folder / f"{DESIGN}.lef", "netlist": folder / f"{DESIGN}.v"}
    for corner in CORNERS:
        paths[corner] = folder / f"{DESIGN}_{corner}.lib"
    return paths


def guarded(read, path):
    try:
        return read(path)
    except (ValueError, IndexError) as error:
        raise ViewError(f"{path}: not understood ({error})")


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ViewError(f"{path}: empty")
    return text


def split_bit(name, open_bracket="[", close_bracket="]"):
    match = re.fullmatch(rf"(.+){re.escape(open_bracket)}(\d+){re.escape(close_bracket)}", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def add_bit(ports, view, name, direction, bit):
    port = ports.setdefault(name, {"direction": direction, "bits": set(), "scalar": False})
    if port["direction"] != direction:
        raise ViewError(f"{view}: {name} has bits of directions {port['direction']} and {direction}")
    if bit is None:
        if port["scalar"] or port["bits"]:
            raise ViewError(f"{view}: {name} is declared twice")
        port["scalar"] = True
    else:
        if port["scalar"] or bit in port["bits"]:
            raise ViewError(f"{view}: {name}[{bit}] is declared twice")
        port["bits"].add(bit)


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "ANTENNAMODEL"}
LEF_GEOMETRY = {"LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA", "CLASS"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}


def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.split("#", 1)[0]
        for token in LEF_TOKEN.findall(line):
            yield number, token


def read_lef(path):
    tokens = list(lef_tokens(read_text(path)))
    position = 0
    bus_open, bus_close = "[", "]"
    macros = {}

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][1] != ";":
            position += 1
        if position == len(tokens):
            raise ViewError(f"{path}:{tokens[start][0]}: statement without ';'")
        position += 1
        return [token for _, token in tokens[start:position - 1]]

    def end(name):
        nonlocal position
        if position + 1 >= len(tokens) or tokens[position][1] != "END" or tokens[position + 1][1] != name:
            line = tokens[min(position, len(tokens) - 1)][0]
            raise ViewError(f"{path}:{line}: expected END {name}")
        position += 2

    def geometry(owner):
        nonlocal position
        shapes = 0
        while position < len(tokens) and tokens[position][1] != "END":
            line, keyword = tokens[position]
            if keyword not in LEF_GEOMETRY:
                raise ViewError(f"{path}:{line}: unparsed line in {owner}: {keyword}")
            statement()
            if keyword in {"RECT", "POLYGON", "PATH", "VIA"}:
                shapes += 1
        if position == len(tokens):
            raise ViewError(f"{path}: {owner} has no END")
        position += 1
        return shapes

    def pin(macro):
        nonlocal position
        line, name = tokens[position]
        position += 1
        entry = {"line": line, "direction": None, "use": "SIGNAL", "shapes": 0}
        while position < len(tokens) and tokens[position][1] != "END":
            line, keyword = tokens[position]
            if keyword == "PORT":
                position += 1
                entry["shapes"] += geometry(f"PORT of pin {name}")
            elif keyword in LEF_PIN or keyword.startswith("ANTENNA"):
                words = statement()
                if keyword == "DIRECTION":
                    if len(words) < 2 or words[1] not in LEF_DIRECTIONS:
                        raise ViewError(f"{path}:{line}: pin {name} has direction {' '.join(words[1:])}")
                    entry["direction"] = LEF_DIRECTIONS[words[1]]
                elif keyword == "USE":
                    if len(words) != 2:
                        raise ViewError(f"{path}:{line}: pin {name} has USE {' '.join(words[1:])}")
                    entry["use"] = words[1]
            else:
                raise ViewError(f"{path}:{line}: unparsed line in pin {name}: {keyword}")
        end(name)
        if name in macro["pins"]:
            raise ViewError(f"{path}:{entry['line']}: pin {name} is defined twice")
        macro["pins"][name] = entry

    while position < len(tokens):
        line, keyword = tokens[position]
        if keyword in LEF_TOP:
            words = statement()
            if keyword == "BUSBITCHARS":
                characters = words[1].strip('"') if len(words) == 2 else ""
                if len(characters) != 2:
                    raise ViewError(f"{path}:{line}: BUSBITCHARS not understood")
                bus_open, bus_close = characters
        elif keyword in {"UNITS", "PROPERTYDEFINITIONS"}:
            position += 1
            while position < len(tokens) and tokens[position][1] != "END":
                statement()
            end(keyword)
        elif keyword == "MACRO":
            if position + 1 >= len(tokens):
                raise ViewError(f"{path}:{line}: MACRO without a name")
            name = tokens[position + 1][1]
            position += 2
            macro = {"name": name, "class": None, "size": None, "pins": {}, "obstructions": 0}
            while position + 1 < len(tokens) and not (tokens[position][1] == "END" and
                                                       tokens[position + 1][1] == name):
                line, keyword = tokens[position]
                if keyword == "PIN":
                    position += 1
                    pin(macro)
                elif keyword == "OBS":
                    position += 1
                    macro["obstructions"] += geometry("OBS")
                elif keyword in LEF_MACRO:
                    words = statement()
                    if keyword == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif keyword == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ViewError(f"{path}:{line}: SIZE not understood")
                        macro["size"] = (float(words[1]), float(words[3]))
                else:
                    raise ViewError(f"{path}:{line}: unparsed line in macro {name}: {keyword}")
            end(name)
            macros[name] = macro
        elif keyword == "END" and position + 1 < len(tokens) and tokens[position + 1][1] == "LIBRARY":
            position += 2
        else:
            raise ViewError(f"{path}:{line}: unparsed line: {keyword}")
    return macros, bus_open, bus_close


def lef_ports(path):
    macros, bus_open, bus_close = read_lef(path)
    if DESIGN not in macros:
        raise ViewError(f"{path}: no macro {DESIGN}")
    macro = macros[DESIGN]
    if macro["class"] is None or macro["class"].split()[0] != "BLOCK":
        raise ViewError(f"{path}: macro {DESIGN} is of class {macro['class']}, not BLOCK")
    if not macro["size"] or min(macro["size"]) <= 0:
        raise ViewError(f"{path}: macro {DESIGN} has no size")
    ports, supplies = {}, {}
    for name, entry in macro["pins"].items():
        if entry["direction"] is None:
            raise ViewError(f"{path}:{entry['line']}: pin {name} has no DIRECTION")
        if entry["shapes"] == 0:
            raise ViewError(f"{path}:{entry['line']}: pin {name} has no shape")
        if entry["use"] in {"POWER", "GROUND"} or name in SUPPLIES:
            supplies[name] = entry["use"]
            continue
        base, bit = split_bit(name, bus_open, bus_close)
        add_bit(ports, "LEF", base, entry["direction"], bit)
    return ports, supplies


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(path, text):
    line = 1
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((line, token))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path, read_text(path))
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: file ends where '{value}' is expected")
        line, token = tokens[position]
        if token != value:
            raise ViewError(f"{path}:{line}: syntax error, '{value}' expected before {token!r}")
        position += 1

    def word():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: file ends where a name or value is expected")
        line, token = tokens[position]
        if token in "{}();:,":
            raise ViewError(f"{path}:{line}: syntax error at {token!r}")
        position += 1
        return token.strip('"') if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}:{group['line']}: group {group['type']} is not closed")
            if tokens[position][1] == "}":
                position += 1
                return
            line = tokens[position][0]
            name = word()
            if position < len(tokens) and tokens[position][1] == ":":
                position += 1
                value = [word()]
                while position < len(tokens) and tokens[position][1] not in {";", "}"} and \
                        tokens[position][0] == line:
                    value.append(word())
                expect(";")
                group["attributes"].setdefault(name, " ".join(value))
            elif position < len(tokens) and tokens[position][1] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position][1] != ")":
                    arguments.append(word())
                    if position < len(tokens) and tokens[position][1] == ",":
                        position += 1
                expect(")")
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    child = {"type": name, "arguments": arguments, "attributes": {}, "complex": {},
                             "groups": [], "line": line}
                    group_body(child)
                    group["groups"].append(child)
                else:
                    expect(";")
                    group["complex"].setdefault(name, arguments)
            else:
                found = tokens[position][1] if position < len(tokens) else "the end of the file"
                raise ViewError(f"{path}:{line}: syntax error after {name!r} at {found!r}")

    line = tokens[0][0] if tokens else 1
    if not tokens or tokens[0][1] != "library":
        raise ViewError(f"{path}:{line}: the file does not begin with a library group")
    position = 1
    expect("(")
    arguments = [word()]
    expect(")")
    expect("{")
    library = {"type": "library", "arguments": arguments, "attributes": {}, "complex": {}, "groups": [],
               "line": line}
    group_body(library)
    if position != len(tokens):
        raise ViewError(f"{path}:{tokens[position][0]}: text after the library group")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_cell(path):
    library = read_liberty(path)
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {DESIGN}")
    return library, cells[0]


def liberty_ports(path):
    library, cell = liberty_cell(path)
    types = {}
    for owner in (library, cell):
        for group in children(owner, "type"):
            attributes = group["attributes"]
            try:
                width = int(attributes["bit_width"])
                first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
            except (KeyError, ValueError):
                raise ViewError(f"{path}:{group['line']}: type {group['arguments']} lacks a bit range")
            if abs(first - last) + 1 != width:
                raise ViewError(f"{path}:{group['line']}: type {group['arguments'][0]} is {width} bits wide "
                                f"but runs from {first} to {last}")
            types[group["arguments"][0]] = set(range(min(first, last), max(first, last) + 1))

    def direction(group):
        value = group["attributes"].get("direction")
        if value not in {"input", "output", "inout"}:
            raise ViewError(f"{path}:{group['line']}: pin {group['arguments']} has direction {value}")
        return value

    ports, supplies = {}, {}
    for group in cell["groups"]:
        if group["type"] == "pg_pin":
            pg_type = group["attributes"].get("pg_type")
            if pg_type not in PG_USES:
                raise ViewError(f"{path}:{group['line']}: pg_pin {group['arguments']} has pg_type {pg_type}")
            supplies[group["arguments"][0]] = PG_USES[pg_type]
        elif group["type"] == "pin":
            add_bit(ports, "Liberty", group["arguments"][0], direction(group), None)
        elif group["type"] == "bus":
            name = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}:{group['line']}: bus {name} has unknown bus_type {bus_type}")
            bus_direction = direction(group)
            for bit in sorted(types[bus_type]):
                add_bit(ports, "Liberty", name, bus_direction, bit)
            for member in children(group, "pin"):
                base, bit = split_bit(member["arguments"][0])
                if base != name or bit not in types[bus_type]:
                    raise ViewError(f"{path}:{member['line']}: pin {member['arguments'][0]} lies outside "
                                    f"bus {name}")
                if "direction" in member["attributes"] and direction(member) != bus_direction:
                    raise ViewError(f"{path}:{member['line']}: pin {member['arguments'][0]} is "
                                    f"{direction(member)} in {bus_direction} bus {name}")
    return ports, supplies


# Verilog netlist
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|"
                           r"\d+|[()\[\]{}.,;:=#]|.", re.S)
VERILOG_IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout"}


def verilog_statements(path, text):
    statement, line = [], 1
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            line += token.count("\n")
            continue
        statement.append((line, token))
        if token in {";", "endmodule"}:
            yield statement
            statement = []
    if statement:
        raise ViewError(f"{path}:{statement[0][0]}: statement without ';'")


def verilog_ports(path):
    modules = {}
    module = None
    for statement in verilog_statements(path, read_text(path)):
        line = statement[0][0]
        words = [token for _, token in statement]
        head = words[0]
        if head == "module":
            if module is not None or len(words) < 3:
                raise ViewError(f"{path}:{line}: module not understood")
            module = {"name": words[1], "header": [], "ports": {}, "line": line}
            if words[2] == "(":
                module["header"] = [word for word in words[3:-2] if word != ","]
                if words[-2:] != [")", ";"]:
                    raise ViewError(f"{path}:{line}: unparsed module header")
            elif words[2] != ";":
                raise ViewError(f"{path}:{line}: unparsed module header")
        elif module is None:
            raise ViewError(f"{path}:{line}: unparsed line outside a module: {head}")
        elif head == "endmodule":
            modules[module["name"]] = module
            module = None
        elif head in DECLARATIONS | {"wire", "supply0", "supply1", "tri"}:
            rest = words[1:-1]
            if rest[:1] == ["wire"]:
                rest = rest[1:]
            bits = None
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or \
                        not rest[1].isdigit() or not rest[3].isdigit():
                    raise ViewError(f"{path}:{line}: unparsed range in {head}")
                first, last = int(rest[1]), int(rest[3])
                bits = set(range(min(first, last), max(first, last) + 1))
                rest = rest[5:]
            names = [word for word in rest if word != ","]
            if not names or any(not VERILOG_IDENTIFIER.fullmatch(name) for name in names) or \
                    len(rest) != 2 * len(names) - 1:
                raise ViewError(f"{path}:{line}: unparsed {head} declaration")
            if head in DECLARATIONS:
                for name in names:
                    name = name.lstrip("\\")
                    if name in module["ports"]:
                        raise ViewError(f"{path}:{line}: port {name} is declared twice")
                    module["ports"][name] = {"direction": head, "bits": bits or set(), "scalar": bits is None}
        elif head == "assign":
            if "=" not in words:
                raise ViewError(f"{path}:{line}: unparsed assign")
        elif VERILOG_IDENTIFIER.fullmatch(head) and len(words) >= 4:
            index = 1
            if words[index] == "#":
                raise ViewError(f"{path}:{line}: parameters on instance of {head} are not expected")
            if not VERILOG_IDENTIFIER.fullmatch(words[index]) or words[index + 1] != "(" or words[-2] != ")":
                raise ViewError(f"{path}:{line}: unparsed statement beginning {head}")
            depth = 0
            for word in words[index + 1:-1]:
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth < 0:
                    break
            if depth != 0:
                raise ViewError(f"{path}:{line}: unbalanced parentheses in instance {words[index]}")
        else:
            raise ViewError(f"{path}:{line}: unparsed statement beginning {head}")
    if module is not None:
        raise ViewError(f"{path}:{module['line']}: module {module['name']} has no endmodule")
    if DESIGN not in modules:
        raise ViewError(f"{path}: no module {DESIGN}")
    top = modules[DESIGN]
    header = [name.lstrip("\\") for name in top["header"]]
    if sorted(header) != sorted(top["ports"]):
        missing = sorted(set(header) ^ set(top["ports"]))
        raise ViewError(f"{path}: module {DESIGN} header and port declarations differ in {', '.join(missing)}")
    return top["ports"]


# Port and supply comparison
def describe(port):
    if port["scalar"]:
        return f"{port['direction']} scalar"
    bits = sorted(port["bits"])
    whole = bits == list(range(bits[0], bits[-1] + 1))
    span = f"[{bits[-1]}:{bits[0]}]" if whole else "bits " + ",".join(map(str, bits))
    return f"{port['direction']} {len(bits)} bits {span}"


def compare_ports(views):
    faults = []
    names = list(views)
    for view, ports in views.items():
        if not ports:
            faults.append(f"{view} has no ports")
    if faults:
        return faults
    reference = names[0]
    for other in names[1:]:
        for port in sorted(set(views[reference]) | set(views[other])):
            if port not in views[other]:
                faults.append(f"{port} is in the {reference} but not in the {other}")
            elif port not in views[reference]:
                faults.append(f"{port} is in the {other} but not in the {reference}")
            elif describe(views[reference][port]) != describe(views[other][port]):
                faults.append(f"{port} is {describe(views[reference][port])} in the {reference} and "
                              f"{describe(views[other][port])} in the {other}")
    return faults


def compare_supplies(lef_supplies, liberty_supplies):
    faults = []
    for name, use in SUPPLIES.items():
        if name not in lef_supplies:
            faults.append(f"supply pin {name} is missing from the LEF")
        elif lef_supplies[name] != use:
            faults.append(f"LEF pin {name} is USE {lef_supplies[name]}, not USE {use}")
    for name, use in lef_supplies.items():
        if name not in SUPPLIES:
            faults.append(f"LEF pin {name} is USE {use}, but the design's supplies are {', '.join(SUPPLIES)}")
    for corner, supplies in liberty_supplies.items():
        if supplies != SUPPLIES:
            found = ", ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "none"
            faults.append(f"{corner} Liberty pg_pins are {found}")
    return faults


def check_ports(folder, log):
    # Read the ports of every view, then compare them with the LEF's
    paths = view_paths(folder)
    faults = []
    views, liberty_supplies = {}, {}
    lef_supplies = {}
    try:
        views["LEF"], lef_supplies = guarded(lef_ports, paths["lef"])
        log(f"ports: LEF {paths['lef']}: {len(views['LEF'])} ports, supplies "
            f"{', '.join(f'{name} {use}' for name, use in sorted(lef_supplies.items())) or 'none'}")
    except ViewError as error:
        faults.append(str(error))
    for corner in CORNERS:
        try:
            views[f"{corner} Liberty"], liberty_supplies[corner] = guarded(liberty_ports, paths[corner])
            log(f"ports: {corner} Liberty {paths[corner]}: {len(views[f'{corner} Liberty'])} ports")
        except ViewError as error:
            faults.append(str(error))
    try:
        views["netlist"] = guarded(verilog_ports, paths["netlist"])
        log(f"ports: netlist {paths['netlist']}: {len(views['netlist'])} ports")
    except ViewError as error:
        faults.append(str(error))
    if not faults:
        faults += compare_ports(views)
        faults += compare_supplies(lef_supplies, liberty_supplies)
    for fault in faults:
        log(f"ports: FAIL {fault}")
    if faults:
        log(f"ports: FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''}")
    else:
        bits = sum(len(port["bits"]) or 1 for port in views["LEF"].values())
        log(f"ports: PASS, {len(views['LEF'])} ports ({bits} bits) alike in direction and width in the LEF, "
            f"{len(CORNERS)} Liberty models and the netlist; {', '.join(SUPPLIES)} are supply pins")
    return faults


# GDS
def check_gds(folder, log):
    # Read the layout, and require the abstract's outline and a label for each of its pins
    path = folder / f"{DESIGN}.gds"
    faults = []
    if layout_db is None:
        faults.append("the klayout module is missing, so the GDS cannot be read")
    elif not path.is_file():
        faults.append(f"{path}: missing")
    else:
        try:
            macros, _, _ = guarded(read_lef, folder / f"{DESIGN}.lef")
            macro = macros.get(DESIGN) or {"size": None, "pins": {}}
            if not macro["size"] or not macro["pins"]:
                raise ViewError(f"{folder / f'{DESIGN}.lef'}: no size or pins for {DESIGN}")
        except ViewError as error:
            faults.append(f"the GDS is compared with the LEF, which cannot be read: {error}")
            macro = None
        layout = layout_db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            faults.append(f"{path}: {error}")
            layout = None
        if layout and macro:
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [DESIGN]:
                faults.append(f"{path}: top cell is {', '.join(tops) or 'missing'}, not {DESIGN}")
            else:
                top = layout.top_cell()
                box = top.dbbox()
                width, height = macro["size"]
                if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > layout.dbu:
                    faults.append(f"{path}: outline {box} differs from the LEF's 0 0 {width} {height}")
                unresolved = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell()]
                if unresolved:
                    faults.append(f"{path}: {len(unresolved)} cells without shapes, first {unresolved[0]}")
                labels = set()
                for layer in layout.layer_indexes():
                    labels.update(shape.text_string for shape in top.shapes(layer).each(layout_db.Shapes.STexts))
                unlabelled = sorted(set(macro["pins"]) - labels)
                if unlabelled:
                    faults.append(f"{path}: {len(unlabelled)} LEF pins without a label, first {unlabelled[0]}")
                log(f"gds: {path}: top cell {DESIGN}, outline {box.width()} by {box.height()} um, "
                    f"{layout.cells()} cells, {len(labels)} labels")
    for fault in faults:
        log(f"gds: FAIL {fault}")
    if not faults:
        log(f"gds: PASS, the LEF's outline and all {len(macro['pins'])} of its pins are in the GDS")
    return faults


# Read-back in the layout tool
def run_readback(command, folder, part, log_path, environment):
    environment = dict(environment, VIEWS_DIR=str(folder), READBACK=part)
    with open(log_path, "w") as log_file:
        result = subprocess.run(command, shell=True, env=environment, stdout=log_file,
                                stderr=subprocess.STDOUT, timeout=1800)
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(f"readback: {part}: ")]
    passed = result.returncode == 0 and verdicts and verdicts[-1] == f"readback: {part}: PASS"
    return passed, verdicts, result.returncode


def readback(command, folder, log_folder, log):
    environment = dict(os.environ)
    failed = []
    for part in READBACK_PARTS:
        passed, verdicts, code = run_readback(command, folder, part, log_folder / f"readback_{part}.log",
                                              environment)
        for line in verdicts:
            log(line)
        if not passed:
            log(f"readback: {part}: FAIL (exit {code}), see {log_folder / f'readback_{part}.log'}")
            failed.append(part)
    if failed:
        log(f"readback: FAIL in {', '.join(failed)}")
    else:
        log(f"readback: PASS, {len(READBACK_PARTS)} sessions read every view without an error or a warning")
    return failed


# Broken views for the self-test
def mutate(source, target, change):
    text = source.read_text(errors="replace")
    changed = change(text)
    if changed == text:
        raise ViewError(f"self-test: the change to {source.name} did nothing")
    target.write_text(changed)


def drop_block(start, end):
    def change(text):
        return re.sub(rf"^{re.escape(start)}\n.*?^{re.escape(end)}\n", "", text, count=1, flags=re.M | re.S)
    return change


def replace_once(pattern, replacement, flags=re.M):
    def change(text):
        return re.sub(pattern, replacement, text, count=1, flags=flags)
    return change


def drop_spef_net(text):
    # Drop the first net that has a load, so that its driver loses its parasitics
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S):
        if len(re.findall(r"^\*[IP] ", match.group(), flags=re.M)) >= 2:
            return text[:match.start()] + text[match.end():]
    return text


def rename_spef_net(text):
    match = re.search(r"^\*D_NET (\*\d+) ", text, flags=re.M)
    if not match:
        return text
    return re.sub(rf"^{re.escape(match.group(1))} \S+$", f"{match.group(1)} no_such_net", text, count=1,
                  flags=re.M)


def rename_spef_pin(text):
    return re.sub(r"^(\*I \*\d+:)\S+ ", r"\1no_such_pin ", text, count=1, flags=re.M)


def drop_ports(text):
    text = re.sub(r"^module cringle_sm \(.*?\);", "module cringle_sm ();", text, count=1, flags=re.M | re.S)
    return re.sub(r"^ (input|output|inout) .*;\n", "", text, flags=re.M)


TEXT_CASES = [
    ("LEF pin deleted", "lef", drop_block("  PIN ring_sdo", "  END ring_sdo"), "ring_sdo is in the"),
    ("LEF direction flipped", "lef",
     replace_once(r"(  PIN ring_sdi\n    DIRECTION )INPUT", r"\1OUTPUT"), "ring_sdi is output"),
    ("LEF ground pin as signal", "lef",
     replace_once(r"(  PIN VGND\n    DIRECTION INOUT ;\n    USE )GROUND", r"\1SIGNAL"), "VGND is USE SIGNAL"),
    ("LEF power pin deleted", "lef", drop_block("  PIN VPWR", "  END VPWR"), "VPWR is missing from the LEF"),
    ("LEF unknown statement", "lef", replace_once(r"^(    USE SIGNAL ;)$", r"\1\n    WEIGHT 3 ;"),
     "unparsed line"),
    ("Liberty missing semicolon", "slow", replace_once(r"^(\s+direction : output);", r"\1"), "syntax error"),
    ("Liberty group not closed", "typical", lambda text: text.rstrip().rstrip("}"), "not closed"),
    ("Liberty bus narrowed", "fast",
     replace_once(r"(type \(\"m_match_tdata\"\) \{\n.*?bit_width : )48;(\n\s+bit_from : )47;",
                  r"\g<1>47;\g<2>46;", re.S), "m_match_tdata"),
    ("Liberty direction flipped", "slow",
     replace_once(r"(pin\(\"s_left_tvalid\"\) \{\n\s+direction : )input;", r"\1output;"), "s_left_tvalid is"),
    ("netlist bus narrowed", "netlist",
     replace_once(r"^ output \[47:0\] m_match_tdata;", " output [46:0] m_match_tdata;"), "m_match_tdata is"),
    ("netlist direction flipped", "netlist", replace_once(r"^ input ring_sdi;", " output ring_sdi;"),
     "ring_sdi is"),
    ("netlist without ports", "netlist", drop_ports, "netlist has no ports"),
    ("netlist missing", "netlist", None, "missing"),
]

READBACK_CASES = [
    ("LEF syntax error", "abstract", f"{DESIGN}.lef",
     replace_once(r"(  PIN ring_sdi\n    )DIRECTION", r"\1DIRECTON"), "FAIL abstract LEF"),
    ("LEF direction flipped", "abstract", f"{DESIGN}.lef",
     replace_once(r"(  PIN ring_sdi\n    DIRECTION )INPUT", r"\1OUTPUT"), "FAIL pin ring_sdi is output in the LEF"),
    ("LEF ground pin as signal", "abstract", f"{DESIGN}.lef",
     replace_once(r"(  PIN VGND\n    DIRECTION INOUT ;\n    USE )GROUND", r"\1SIGNAL"), "FAIL LEF pin VGND is USE"),
    ("Liberty syntax error", "abstract", f"{DESIGN}_slow.lib",
     replace_once(r"^(\s+)direction : output;", r"\1direction ( output ;"), "FAIL slow Liberty"),
    ("netlist unknown cell", "slow", f"{DESIGN}.v",
     replace_once(r"^ sky130_fd_sc_hd__conb_1 ", " sky130_fd_sc_hd__conb_9 "), "FAIL link"),
    ("SPEF net not in the netlist", "slow", f"{DESIGN}_slow.spef", rename_spef_net, "FAIL SPEF"),
    ("SPEF pin not in the netlist", "slow", f"{DESIGN}_slow.spef", rename_spef_pin, "FAIL SPEF"),
    ("SPEF net dropped", "slow", f"{DESIGN}_slow.spef", drop_spef_net, "has no parasitics"),
    ("SDC object not found", "func", f"{DESIGN}_func.sdc",
     replace_once(r"\[get_ports \{s_left_tdata\[0\]\}\]", "[get_ports {s_left_tdata_0}]"), "not found"),
]

def shift_setup_value(text):
    # Move the first setup value of s_left_tdata[0] by 20 ps
    pattern = r'(pin\("s_left_tdata\[0\]"\) \{.*?setup_rising;\n\s+rise_constraint\(\w+\) \{\n values\(")(-?[\d.]+)'
    return re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 0.02:.5f}", text, count=1,
                  flags=re.S)


COMPARE_CASES = [
    ("Liberty setup value shifted", f"{DESIGN}_slow.lib", shift_setup_value, "from the layout's timing"),
    ("layout arc missing", None, lambda text: "\n".join(text.splitlines()[:-1]), "arcs compared"),
]


def drop_label(name):
    def change(layout):
        top = layout.top_cell()
        for layer in layout.layer_indexes():
            for shape in list(top.shapes(layer).each(layout_db.Shapes.STexts)):
                if shape.text_string == name:
                    top.shapes(layer).erase(shape)
    return change


def rename_top(layout):
    layout.top_cell().name = f"{DESIGN}_old"


GDS_CASES = [
    ("GDS pin label missing", drop_label("ring_sdo"), "first ring_sdo"),
    ("GDS top cell renamed", rename_top, "top cell is"),
]


def broken_copy(source_folder, target_folder, file_name, change):
    if target_folder.exists():
        shutil.rmtree(target_folder)
    target_folder.mkdir(parents=True)
    for path in source_folder.iterdir():
        if path.is_file() and path.name != file_name:
            (target_folder / path.name).symlink_to(path.resolve())
    if change is not None and file_name.endswith(".gds"):
        layout = layout_db.Layout()
        layout.read(str(source_folder / file_name))
        change(layout)
        layout.write(str(target_folder / file_name))
    elif change is not None:
        mutate(source_folder / file_name, target_folder / file_name, change)


def readback_faults(command, folder, part, log_path):
    passed, verdicts, code = run_readback(command, folder, part, log_path, dict(os.environ))
    if passed:
        return []
    return [verdicts[-1] if verdicts else f"exit {code} with no verdict"]


def self_test(folder, scratch, command, compare_path, log):
    names = {"lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v"}
    names.update({corner: f"{DESIGN}_{corner}.lib" for corner in CORNERS})
    cases = [("ports", label, names[view], change, expected, lambda broken: check_ports(broken, lambda line: None))
             for label, view, change, expected in TEXT_CASES]
    cases += [("gds", label, f"{DESIGN}.gds", change, expected, lambda broken: check_gds(broken, lambda line: None))
              for label, change, expected in GDS_CASES]
    if command:
        cases += [("readback", label, file_name, change, expected,
                   lambda broken, part=part: readback_faults(command, broken, part, scratch / "readback.log"))
                  for label, part, file_name, change, expected in READBACK_CASES]
    if compare_path:
        cases += [("compare", label, file_name or compare_path.name, change, expected,
                   lambda broken: compare_table(broken / compare_path.name, broken / f"{DESIGN}_slow.lib", [],
                                                lambda line: None))
                  for label, file_name, change, expected in COMPARE_CASES]

    # Break one view in a copy of the folder, and require the expected fault
    missed = []
    for check, label, file_name, change, expected, run in cases:
        try:
            broken_copy(folder, scratch / check, file_name, change)
            faults = run(scratch / check)
        except ViewError as error:
            faults = [f"no broken view: {error}"]
            expected = "a broken view"
        found = [fault for fault in faults if expected in fault]
        if found:
            log(f"self-test: {check}, {label}: failed as required: {found[0]}")
        else:
            log(f"self-test: FAIL {check}, {label}: {faults[0] if faults else 'passed'}, "
                f"expected a fault with '{expected}'")
            missed.append(label)
    shutil.rmtree(scratch, ignore_errors=True)
    if missed:
        log(f"self-test: FAIL, {len(missed)} of {len(cases)} broken views were not caught")
    else:
        log(f"self-test: PASS, {len(cases)} broken views caught")
    return missed


# Timing model against the layout's own timing
def table_value(library, table, point, path):
    templates = {child["arguments"][0]: child for child in children(library, "lu_table_template")}
    name = table["arguments"][0] if table["arguments"] else "scalar"
    values = [[float(value) for value in row.split(",")] for row in table["complex"].get("values", [])]
    if not values:
        raise ViewError(f"{path}:{table['line']}: table without values")
    if name == "scalar":
        return values[0][0]
    if name not in templates:
        raise ViewError(f"{path}:{table['line']}: unknown template {name}")
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            continue
        index = table["complex"].get(f"index_{number}") or template["complex"].get(f"index_{number}")
        if variable not in point or not index:
            raise ViewError(f"{path}:{table['line']}: no value for {variable} in {name}")
        axes.append(([float(value) for value in index[0].split(",")], point[variable]))
    if len(axes) == 1:
        values = [row[0] for row in values] if len(values[0]) == 1 else values[0]
        return interpolate(axes[0][0], values, axes[0][1])
    rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
    return interpolate(axes[0][0], rows, axes[0][1])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ViewError("table index and values differ in length")
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - low) / (high - low)


def model_arc(library, cell, path, kind, port, clock, edge, clock_slew, data_slew, load):
    pins = [group for group in cell["groups"] if group["type"] == "pin" and group["arguments"] == [port]]
    for bus in children(cell, "bus"):
        pins += [group for group in children(bus, "pin") if group["arguments"] == [port]]
    if len(pins) != 1:
        raise ViewError(f"{path}: {len(pins)} pins named {port}")
    pin = pins[0]
    timing_type = "setup_rising" if kind == "setup" else "rising_edge"
    # The late arcs of the model are the groups without an sdf_cond
    arcs = [group for group in children(pin, "timing")
            if group["attributes"].get("related_pin") == clock and
            group["attributes"].get("timing_type") == timing_type and "sdf_cond" not in group["attributes"]]
    if len(arcs) != 1:
        raise ViewError(f"{path}: {len(arcs)} late {timing_type} arcs from {clock} at {port}")
    table_name = f"{edge}_constraint" if kind == "setup" else f"cell_{edge}"
    tables = children(arcs[0], table_name)
    if len(tables) != 1:
        raise ViewError(f"{path}: no {table_name} table for {port}")
    if kind == "setup":
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    else:
        # The load index counts the port's own pin capacitance
        own = float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance", "nan")))
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load + own}
    return table_value(library, tables[0], point, path)


def run_compare(command, folder, log):
    table_path = folder / "readback_compare.tsv"
    log_path = folder / "readback_compare.log"
    table_path.unlink(missing_ok=True)
    environment = dict(os.environ, VIEWS_DIR=str(folder), COMPARE_TABLE=str(table_path))
    with open(log_path, "w") as log_file:
        result = subprocess.run(command, shell=True, env=environment, stdout=log_file,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not table_path.is_file():
        log(f"compare: FAIL, the layout's timing run ended with exit {result.returncode}, see {log_path}")
        return None
    log(f"compare: layout's port timing in {table_path}")
    return table_path


def compare_table(table_path, liberty_path, rows, log):
    # Look up each arc of the layout's table in the Liberty
    try:
        library, cell = guarded(liberty_cell, liberty_path)
        lines = read_text(table_path).splitlines()
    except ViewError as error:
        log(f"compare: FAIL {error}")
        return [str(error)]
    header = lines[0].split("\t")
    faults = []
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        try:
            kind, port, clock, edge = fields["kind"], fields["port"], fields["clock"], fields["edge"]
            block, plain = float(fields["block_ns"]), float(fields["block_no_derate_ns"])
            clock_slew = float(fields["clock_slew_ns"])
            data_slew = float(fields["data_slew_ns"]) if kind == "setup" else 0.0
            load = float(fields["load_pf"]) if kind != "setup" else 0.0
            model = model_arc(library, cell, liberty_path, kind, port, clock, edge, clock_slew, data_slew, load)
        except (KeyError, ValueError, ViewError) as error:
            faults.append(f"line not understood, {line!r}: {error}")
            continue
        arc = f"{port} {'setup to' if kind == 'setup' else 'clock to output from'} {clock}, data {edge}"
        closest = min(abs(model - block), abs(model - plain))
        rows.append((arc, model, block, plain, closest <= TOLERANCE_NS))
        log(f"compare: {arc}: Liberty {model:.5f} ns, layout {block:.5f} ns, without derates {plain:.5f} ns")
        if closest > TOLERANCE_NS:
            faults.append(f"{arc}: Liberty {model:.5f} ns is {closest * 1000:.1f} ps from the layout's timing")
    if len(rows) < COMPARED_ARCS:
        faults.append(f"{len(rows)} arcs compared, {COMPARED_ARCS} expected")
    for fault in faults:
        log(f"compare: FAIL {fault}")
    if not faults:
        log(f"compare: PASS, {len(rows)} arcs of the slow model within {TOLERANCE_NS * 1000:.0f} ps of the "
            f"layout's timing, with or without its derates")
    return faults


def write_report(path, results, rows):
    lines = [f"Hand-off views of {DESIGN}: read-back", ""]
    for label, faults in results:
        lines.append(f"{label:<12} {'PASS' if not faults else 'FAIL'}")
        lines += [f"  {fault}" for fault in faults]
    if rows:
        lines += ["", "Slow model against the final layout's own timing",
                  "",
                  "The layout is timed with the slow Liberty, the SRAM view, the slow SPEF and the functional",
                  "SDC without driving cells, with propagated clocks, as the model was written. 'no derate' is",
                  "the same with the SDC's derates removed. The Liberty value is looked up at the clock and data",
                  "slews at the ports and, for outputs, at the port's load plus the pin capacitance of the model.",
                  f"An arc fails where the Liberty is more than {TOLERANCE_NS * 1000:.0f} ps from both layout values.",
                  ""]
        lines.append(f"{'arc':<58} {'Liberty':>9} {'layout':>9} {'diff':>8} {'no derate':>10} {'diff':>8}")
        lines.append(f"{'':<58} {'ns':>9} {'ns':>9} {'ps':>8} {'ns':>10} {'ps':>8}")
        for arc, model, block, plain, within in rows:
            lines.append(f"{arc:<58} {model:>9.5f} {block:>9.5f} {(model - block) * 1000:>8.1f} "
                         f"{plain:>10.5f} {(model - plain) * 1000:>8.1f}{'' if within else '  off'}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views read back and agree.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--readback", help="command that runs flow/views_readback.tcl in the layout tool")
    parser.add_argument("--compare", help="command that runs flow/views_compare.tcl in the layout tool")
    parser.add_argument("--report", type=Path, help="summary and model comparison")
    parser.add_argument("--self-test", action="store_true",
                        help="also check broken copies of the views, each of which must fail")
    options = parser.parse_args()

    def log(line):
        print(line, flush=True)

    # Read the views back, then compare their ports and the slow model
    results = []
    rows = []
    if options.readback:
        results.append(("read-back", readback(options.readback, options.views, options.views, log)))
    results.append(("ports", check_ports(options.views, log)))
    results.append(("gds", check_gds(options.views, log)))
    compare_path = None
    if options.compare:
        compare_path = run_compare(options.compare, options.views, log)
        if compare_path:
            faults = compare_table(compare_path, view_paths(options.views)["slow"], rows, log)
        else:
            faults = ["the layout's timing run failed"]
        results.append(("model", faults))
    # Break each view in turn, once the views themselves pass
    if options.self_test and any(faults for _, faults in results):
        log("self-test: FAIL, not run, because the views themselves fail")
        results.append(("self-test", ["not run"]))
    elif options.self_test:
        scratch = Path(tempfile.mkdtemp(prefix="readback_self_test_", dir=options.views))
        results.append(("self-test", self_test(options.views, scratch, options.readback, compare_path, log)))
    if options.report:
        write_report(options.report, results, rows)
        log(f"views: wrote {options.report}")
    failed = [label for label, faults in results if faults]
    if failed:
        log(f"views: FAIL in {', '.join(failed)}")
        return 1
    log(f"views: PASS ({', '.join(label for label, _ in results)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
