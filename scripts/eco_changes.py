#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and their fan-in cones."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Test inputs held as in functional mode, and ports that only the layout drives
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
INSERTED_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")


def fail(message):
    print(f"eco_changes: FAIL: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"eco_changes: {message}", flush=True)


# Liberty

def liberty_groups(text, kind):
    """Yield (name, body) for each top-level group of the given kind in text."""
    for found in re.finditer(rf'\b{kind}\s*\(([^)]*)\)\s*\{{', text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced {kind} group {found.group(1)}")
        yield found.group(1).strip().strip('"'), text[found.end():index - 1]


def attribute(body, name):
    found = re.search(rf'\b{name}\s*:\s*"([^"]*)"', body) or re.search(rf'\b{name}\s*:\s*([^;\s]+)\s*;', body)
    return found.group(1) if found else None


def read_liberty(path, wanted):
    """Pins, functions and state of the cells named in wanted."""
    text = Path(path).read_text()
    cells = {}
    for name, body in liberty_groups(text, "cell"):
        if name not in wanted:
            continue
        cell = {"inputs": [], "outputs": {}, "ff": None, "latch": None, "gate": None}
        # Drop nested state groups from the pin search
        pin_text = body
        for kind in ("ff", "latch", "statetable"):
            for state_name, state_body in liberty_groups(body, kind):
                vars_ = [v.strip().strip('"') for v in state_name.split(",")]
                entry = {"vars": vars_}
                for key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
                    entry[key] = attribute(state_body, key)
                cell[kind if kind != "statetable" else "gate"] = entry
                pin_text = pin_text.replace(state_body, "")
        if attribute(body, "clock_gating_integrated_cell"):
            cell["gate"] = {"kind": attribute(body, "clock_gating_integrated_cell")}
        for pin_name, pin_body in liberty_groups(pin_text, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                cell["inputs"].append(pin_name)
                if attribute(pin_body, "clock_gate_enable_pin") == "true":
                    cell.setdefault("enables", []).append(pin_name)
                if attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell["gate_clock"] = pin_name
            elif direction == "output":
                cell["outputs"][pin_name] = attribute(pin_body, "function")
                if attribute(pin_body, "clock_gate_out_pin") == "true":
                    cell["gate_out"] = pin_name
        cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"cells not in {path}: {', '.join(missing[:5])}")
    return cells


def compile_function(expression, where):
    """A Liberty function as a Python expression over bit vectors."""
    if expression is None:
        fail(f"{where} has no function")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!&|^*+']|\s+|[01]", expression)
    if "".join(tokens) != expression:
        fail(f"{where}: cannot read function {expression!r}")
    out = []
    previous = None
    operand = re.compile(r"[A-Za-z_01]")
    for token in tokens:
        if token.isspace():
            continue
        ends = previous is not None and (previous in (")", "'") or operand.match(previous))
        starts = token in ("(", "!") or operand.match(token)
        if ends and starts:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            if previous is None or not operand.match(previous):
                fail(f"{where}: cannot read function {expression!r}")
            out[-1] = f"(~{out[-1]})"
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in "()":
            out.append(token)
        else:
            out.append(f"v[{token!r}]")
        previous = token
    code = "".join(out)
    if "^" in code:
        fail(f"{where}: exclusive or in {expression!r} is not read by this script")
    try:
        return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})
    except SyntaxError:
        fail(f"{where}: cannot read function {expression!r}")


# Netlist

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [clean(part) for part in inner.split(",")]
    return [clean(expression)] if expression else []


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.DOTALL)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
        for name in names.split(","):
            name = clean(name)
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.MULTILINE):
        fail(f"{path} has assign statements, which this script does not read")
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin] = split_connection(expression)
        instances[clean(name)] = {"master": master, "pins": connections}
    return ports, instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Design:
    def __init__(self, path, liberty_path, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        masters = {inst["master"] for inst in self.instances.values()}
        self.macros = {m for m in masters if not m.startswith("sky130_fd_sc_hd__")}
        self.cells = read_liberty(liberty_path, masters - self.macros)
        self.driver = {}
        for name, inst in self.instances.items():
            outputs = self.output_pins(inst)
            for pin in outputs:
                for net in inst["pins"].get(pin, []):
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.registers = {}
        for name, inst in self.instances.items():
            cell = self.cells.get(inst["master"])
            if cell and cell["ff"]:
                self.registers[register_name(name)] = name
        report(f"{label}: {len(self.instances)} instances, {len(self.registers)} registers, "
               f"{len(self.macros)} macro kinds")

    def output_pins(self, inst):
        if inst["master"] in self.macros:
            return [p for p in inst["pins"] if p.startswith("dout")]
        return list(self.cells[inst["master"]]["outputs"])

    def is_leaf_driver(self, name):
        if name == "port":
            return True
        inst = self.instances[name]
        if inst["master"] in self.macros:
            return True
        cell = self.cells[inst["master"]]
        return bool(cell["ff"] or cell["latch"] or cell["gate"])

    def leaf_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", net)
        inst = self.instances[name]
        if inst["master"] in self.macros:
            bits = inst["pins"][pin]
            return ("macro", name, pin, len(bits) - 1 - bits.index(net))
        cell = self.cells[inst["master"]]
        if cell["ff"]:
            return ("register", register_name(name), pin)
        return ("state", name, pin)

    def simulate(self, seed):
        """Bit-parallel values of every net from random leaf values."""
        values = {}
        compiled = {}
        order = []
        pending_inputs = {}
        loads = {}
        for name, inst in self.instances.items():
            if self.is_leaf_driver(name):
                continue
            cell = self.cells[inst["master"]]
            nets = [inst["pins"][p][0] for p in cell["inputs"] if p in inst["pins"]]
            pending_inputs[name] = len(nets)
            for net in nets:
                loads.setdefault(net, []).append(name)
        ready = []

        def settle(net):
            for load in loads.get(net, []):
                pending_inputs[load] -= 1
                if pending_inputs[load] == 0:
                    ready.append(load)

        def leaf_value(key):
            if key[0] == "port" and key[1] in CONSTANT_PORTS:
                return MASK if CONSTANT_PORTS[key[1]] else 0
            rng = random.Random(f"{seed}:{key}")
            return rng.getrandbits(WIDTH)

        for net in set(self.driver) | set(loads):
            driver = self.driver.get(net)
            if driver is None or self.is_leaf_driver(driver[0]):
                values[net] = leaf_value(self.leaf_key(net))
                settle(net)
        ready.extend(name for name, count in pending_inputs.items() if count == 0)
        done = set()
        while ready:
            name = ready.pop()
            if name in done:
                continue
            done.add(name)
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            inputs = {p: values[inst["pins"][p][0]] for p in cell["inputs"] if p in inst["pins"]}
            for pin, function in cell["outputs"].items():
                key = (inst["master"], pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, f"{inst['master']}/{pin}")
                for net in inst["pins"].get(pin, []):
                    values[net] = compiled[key](inputs)
                    settle(net)
            order.append(name)
        stuck = [n for n, c in pending_inputs.items() if n not in done]
        if stuck:
            fail(f"{self.label}: {len(stuck)} cells in a loop or with unknown inputs, such as {stuck[0]}")
        return values

    def clock_source(self, net, values):
        """The port behind a clock net, through buffers, inverters and clock gates; a
        gate is named by the values of its enables, so that copies of a gate match."""
        seen = 0
        inverted = False
        while seen < 100:
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net)
            name, pin = driver
            if name == "port":
                return ("port", net, inverted)
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            if cell["gate"]:
                enables = tuple(values[inst["pins"][p][0]] for p in sorted(cell.get("enables", [])))
                return ("gate", enables, self.clock_source(inst["pins"][cell["gate_clock"]][0], values), inverted)
            if cell["ff"] or cell["latch"] or len(cell["inputs"]) != 1:
                return ("logic", name)
            function = list(cell["outputs"].values())[0].replace(" ", "")
            if function.startswith("(!") or function.startswith("!"):
                inverted = not inverted
            net = inst["pins"][cell["inputs"][0]][0]
            seen += 1
        fail(f"{self.label}: clock trace does not end at {net}")

    def points(self, values):
        """Signatures of every register, clock gate, macro input and output port."""
        points = {}
        for base, name in self.registers.items():
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            ff = cell["ff"]
            pin_values = {p: values[inst["pins"][p][0]] for p in cell["inputs"] if p in inst["pins"]}
            if "Q" not in inst["pins"]:
                fail(f"register {name} has no Q connection")
            pin_values[ff["vars"][0]] = values[inst["pins"]["Q"][0]]
            signature = {"next_state": compile_function(ff["next_state"], f"{name} next_state")(pin_values)}
            for control in ("clear", "preset"):
                if ff[control]:
                    signature[control] = compile_function(ff[control], f"{name} {control}")(pin_values)
            signature["clock"] = self.clock_source(inst["pins"][ff["clocked_on"].strip("!")][0], values)
            signature["clock_edge"] = "fall" if ff["clocked_on"].startswith("!") else "rise"
            points[("register", base)] = signature
        for name, inst in self.instances.items():
            if inst["master"] in self.macros:
                for pin, nets in inst["pins"].items():
                    if pin.startswith("dout"):
                        continue
                    for index, net in enumerate(reversed(nets)):
                        points[("macro", name, pin, index)] = {"value": values.get(net, ("undriven", net))}
                continue
        for port, direction in self.ports.items():
            if direction == "output" and not INSERTED_OUTPUTS.match(port):
                points[("output", port)] = {"value": values[port]} if port in values else {"undriven": True}
        return points

    def cone(self, inst_name, pins):
        """Combinational cells behind the given pins of an instance, up to leaves."""
        cells = []
        seen = set()
        stack = [self.instances[inst_name]["pins"][p][0] for p in pins if p in self.instances[inst_name]["pins"]]
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or self.is_leaf_driver(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            inst = self.instances[driver[0]]
            for pin in self.cells[inst["master"]]["inputs"]:
                if pin in inst["pins"]:
                    stack.append(inst["pins"][pin][0])
        return cells


def compare(old, new, seed):
    old_values = old.simulate(seed)
    new_values = new.simulate(seed)
    old_points = old.points(old_values)
    new_points = new.points(new_values)
    changed = sorted(k for k in old_points.keys() & new_points.keys() if old_points[k] != new_points[k])
    added = sorted(new_points.keys() - old_points.keys())
    removed = sorted(old_points.keys() - new_points.keys())
    return {"old": old_points, "new": new_points, "old_values": old_values, "new_values": new_values,
            "changed": changed, "added": added, "removed": removed}


def reference(design, net):
    """How the apply script finds a net of the start's netlist in the layout."""
    key = design.leaf_key(net)
    if key[0] == "undriven":
        fail(f"net {net} has no driver")
    return {"nets": [net]}


def patch(old, new, comparison):
    """New cells and connections that give each changed register its new function.

    A pin of a changed register keeps the start's net where the old register had a pin
    of the same function. Elsewhere the new netlist's cone is copied, down to nets whose
    function nets of the start already have; the apply script connects the nearest of
    those.
    """
    old_values = comparison["old_values"]
    new_values = comparison["new_values"]
    existing = {}
    for net, value in old_values.items():
        if net in old.driver and value not in (0, MASK):
            existing.setdefault(value, []).append(net)
    copied = {}
    registers = []

    def build(net, register):
        value = new_values.get(net)
        if value in existing:
            return {"nets": sorted(existing[value])}
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if new.is_leaf_driver(driver[0]):
            fail(f"no net of the start carries the value of {net}, which the new netlist takes from "
                 f"{driver[0]}; the patch would need a new register or port")
        name, pin = driver
        if name not in copied:
            inst = new.instances[name]
            cell = new.cells[inst["master"]]
            copied[name] = {"name": name, "master": inst["master"], "register": register, "pins": {}}
            for output in cell["outputs"]:
                if output in inst["pins"]:
                    copied[name]["pins"][output] = {"cone": inst["pins"][output][0]}
            for input_pin in cell["inputs"]:
                if input_pin in inst["pins"]:
                    copied[name]["pins"][input_pin] = build(inst["pins"][input_pin][0], register)
        return {"cone": net}

    for point in comparison["changed"]:
        if point[0] != "register":
            fail(f"a change outside the registers ({point}) is not handled by this script")
        base = point[1]
        old_name = old.registers[base]
        new_name = new.registers[base]
        old_inst = old.instances[old_name]
        new_inst = new.instances[new_name]
        old_pins = {p: old_values.get(nets[0]) for p, nets in old_inst["pins"].items() if p != "Q"}
        pins = {}
        # The clock stays on the old register's leaf net, which copies of a clock gate
        # can drive in place of the gate named in the netlist
        new_clock = new.cells[new_inst["master"]]["ff"]["clocked_on"].strip("!")
        old_clock = old.cells[old_inst["master"]]["ff"]["clocked_on"].strip("!")
        if comparison["old"][point]["clock"] != comparison["new"][point]["clock"]:
            fail(f"the clock of {base} changes, which this script does not handle")
        pins[new_clock] = {"old_pin": old_clock}
        for pin, nets in new_inst["pins"].items():
            if pin in ("Q", new_clock):
                continue
            value = new_values.get(nets[0])
            same = [p for p, v in old_pins.items() if v == value]
            if pin in same:
                pins[pin] = {"old_pin": pin}
            elif same:
                pins[pin] = {"old_pin": same[0]}
            else:
                pins[pin] = build(nets[0], base)
        registers.append({"register": base, "old_instance": old_name, "old_master": old_inst["master"],
                          "instance": new_name, "master": new_inst["master"], "pins": pins})
    return {"registers": registers, "cells": [copied[name] for name in sorted(copied)]}


def tcl_value(value):
    """A Tcl word for a value: dicts and lists in braces, strings braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\\n") or not text:
        if not text:
            return "{}"
        fail(f"cannot write {text!r} for Tcl")
    return "{" + text + "}"


def describe_reference(entry):
    if "old_pin" in entry:
        return f"start's {entry['old_pin']} net"
    if "cone" in entry:
        return f"new net {entry['cone']}"
    nets = entry["nets"]
    return nets[0] if len(nets) == 1 else f"nearest of {' '.join(nets)}"


def describe(point):
    return " ".join(str(part) for part in point)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the layout's start, as the layout holds it")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--tech", required=True, help="technology set-up folder, for the slow Liberty")
    parser.add_argument("--out", required=True, help="patch, as a Tcl dictionary for the layout's patch stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="cringle_sm")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a deliberately changed copy of the old netlist is found")
    options = parser.parse_args()

    setup = Path(options.tech, "setup.tcl")
    if not setup.exists():
        fail(f"no {setup}")
    found = re.search(r"^set liberty_slow (\S+)$", setup.read_text(), re.MULTILINE)
    if not found:
        fail(f"{setup} names no slow Liberty")
    old = Design(options.old, found.group(1), "old")
    new = Design(options.new, found.group(1), "new")
    comparison = compare(old, new, options.seed)
    old_points, new_points = comparison["old"], comparison["new"]
    changed, added, removed = comparison["changed"], comparison["added"], comparison["removed"]
    report(f"{len(old_points)} points compared, {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    if added or removed:
        for point in (added + removed)[:10]:
            report(f"unmatched point: {describe(point)}")
        fail("the netlists do not have the same registers, macros, gates and outputs")
    if not changed:
        fail("no register changed, so there is nothing to patch")
    result = patch(old, new, comparison)
    result["old_netlist"] = options.old
    result["new_netlist"] = options.new
    Path(options.out).write_text("# Generated by scripts/eco_changes.py; do not edit\n"
                                 f"set eco_patch {tcl_value(result)}\n")

    lines = [f"Changed registers of {options.new} against {options.old}",
             f"points compared: {len(old_points)} (registers, clock gates, macro inputs, outputs); "
             f"{WIDTH} random states",
             "", f"{'register':30s} {'old cell':26s} {'new cell':26s} {'differs in':14s} pins"]
    for entry in result["registers"]:
        point = ("register", entry["register"])
        parts = sorted(k for k in set(old_points[point]) | set(new_points[point])
                       if old_points[point].get(k) != new_points[point].get(k))
        pins = ", ".join(f"{p}={describe_reference(r)}" for p, r in sorted(entry["pins"].items()))
        lines.append(f"{entry['register']:30s} {entry['old_master'].split('__')[1]:26s} "
                     f"{entry['master'].split('__')[1]:26s} {','.join(parts):14s} {pins}")
    lines.append("")
    lines.append(f"cone cells: {len(result['cells'])}")
    for cell in result["cells"]:
        pins = ", ".join(f"{p}={describe_reference(r)}" for p, r in sorted(cell["pins"].items()))
        lines.append(f"  {cell['name']} {cell['master'].split('__')[1]} {pins}")
    Path(options.report).write_text("\n".join(lines) + "\n")
    for line in lines[3:3 + len(result["registers"])]:
        print(f"eco_changes: {line}")
    report(f"PASS: {len(result['registers'])} registers changed, {len(result['cells'])} cone cells, "
           f"patch in {options.out}")

    if options.self_test:
        # A copy of the old netlist with one register's data pin moved must show that register
        target = sorted(old.registers)[len(old.registers) // 2]
        broken = Design.__new__(Design)
        broken.__dict__.update(old.__dict__)
        broken.label = "broken"
        broken.instances = json.loads(json.dumps(old.instances))
        inst = broken.instances[old.registers[target]]
        other = broken.instances[old.registers[sorted(old.registers)[0]]]
        inst["pins"]["D"] = list(other["pins"]["Q"])
        broken.driver = dict(old.driver)
        found = compare(old, broken, options.seed)["changed"]
        if ("register", target) not in found:
            fail(f"self-test: the broken copy's register {target} was not found")
        report(f"self-test: PASS, the broken copy's register {target} was found ({len(found)} changed)")


if __name__ == "__main__":
    main()
