#!/usr/bin/env python3
# Proofs of the surviving mutants

import argparse
import copy
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PROOF_DIR = Path("tests/proofs")
RTL_DIR = Path("rtl")
TOOLS = ["yosys", "sby", "yosys-smtbmc", "yices-smt2"]
CELL_MODEL = "clock_gate_cell.sv"
STATE_INCLUDE = "state_compare.svh"
DEFINES_INCLUDE = "proof_defines.svh"
ROW_INCLUDE = "row_points.svh"

# Each .sby file limits its solver to 280 s. This limit also stops a run that hangs
# outside the solver, in elaboration for example.
RUN_TIMEOUT = 330

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
              "$sdffce", "$dffsr", "$dffsre", "$ff"}

BACKTRACE_MUTANT = [
    ("module backtrace #(", "module backtrace_mutant #("),
    ("  assign unit_busy = !rst_n\n", "  assign unit_busy = 1'b1 || !rst_n\n"),
]

LEFT_QUEUE_INSTANCE = "  point_queue #(\n    .WIDTH(32),\n    .DEPTH(QUEUE_DEPTH),\n    .LATENCY(READ_LATENCY)\n  ) u_left_queue ("
RIGHT_QUEUE_INSTANCE = LEFT_QUEUE_INSTANCE.replace("u_left_queue", "u_right_queue")

HOLD_PATH_FAULT = [
    ("module point_queue #(", "module point_queue_mutant #("),
    ("      if (push)\n        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;\n",
     "      if (push)\n        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;\n"
     "      else\n        write_pointer[0] <= 1'b0;\n"),
]


# The odd band cell's copy takes a parameter that switches its fault on
ODD_CELL_FAULT = [
    ("module band_cell #(\n  parameter bit EVEN = 1'b1\n) (",
     "module band_cell_mutant #(\n  parameter bit EVEN = 1'b1,\n  parameter bit FAULT = 1'b0\n) ("),
]
RELEASE_2_1_RTL = Path("build/src_2_1/rtl")
ARRAY_RTL = ["clock_gate.sv", "pair_scorer.sv", "slot_skew.sv", "band_cell.sv", "band_edge_cell.sv",
             "pointer_deskew.sv", "band_array.sv"]


def odd_cell_fault(compare):
    return ODD_CELL_FAULT + [(compare, f"(FAULT || {compare})")]


# The mutant odd cell runs beside the original one in a single array, so that the
# registers compared are the cell's own (see the harness). The array takes the band of
# release 2.1's top as built, because band_array's own default of 31 is never built.
def odd_cross(name, pair, compare, mutant, broken_compare, broken, rtl_dir=RELEASE_2_1_RTL):
    return {
        "name": name,
        "mutant": mutant,
        "sby": "odd_cross.sby",
        "harness": "odd_cross_proof.sv",
        "module": "band_cell",
        "parameters": {"EVEN": 0},
        "original": f"u_array.pair[{pair}].odd.u_odd_cell",
        "defines": {"PAIR": pair},
        "band_from": rtl_dir / "cringle_sm.sv",
        "rtl_dir": rtl_dir,
        "rtl": ARRAY_RTL,
        "handled": [],
        "proof": {
            "copies": {"band_cell_mutant.sv": ("band_cell.sv", odd_cell_fault(compare))},
            "patches": {},
        },
        "broken": {
            "description": broken,
            "copies": {"band_cell_mutant.sv": ("band_cell.sv", odd_cell_fault(broken_compare))},
            "patches": {},
        },
    }


# The mutant drops right_remaining's reset value. The broken pair's take also reads
# right_remaining, which after a reset is the original's zero but the mutant's old count.
RIGHT_REMAINING_UNRESET = [
    ("module candidate_gate #(", "module candidate_gate_mutant #("),
    ("      right_remaining <= '0;\n", ""),
]
RIGHT_PENDING_CARRIED = [
    ("      right_pending_next = right_count > 9'(BAND);\n",
     "      right_pending_next = right_count > 9'(BAND) || right_remaining != 9'd0;\n"),
]
GATE_RTL = ["clock_gate.sv", "point_queue.sv", "pair_filter.sv", "candidate_gate.sv"]


def gate_mutant(instance):
    return [
        ("module candidate_gate #(", "module candidate_gate_mutant #("),
        (instance, instance.replace("  point_queue #(", "  point_queue_mutant #(")),
    ]


# The mutant forces bit 2 of the slot -1 source's advance operand. The broken copy gives
# the gate's point queues five entries, so that a queue can run dry before an advance.
EDGE_SOURCE_FAULT = [
    ("module band_edge_cell (", "module band_edge_cell_mutant ("),
    ("  assign source = step_advance ? upper_value : value;\n",
     "  assign source = step_advance ? (upper_value | 16'h0004) : value;\n"),
]
SHALLOW_QUEUES = [
    ("  parameter QUEUE_DEPTH = 6\n", "  parameter QUEUE_DEPTH = 5\n"),
]
EDGE_RTL = GATE_RTL + ["pair_scorer.sv", "slot_skew.sv", "band_cell.sv", "band_edge_cell.sv",
                       "pointer_deskew.sv", "band_array.sv"]


# Each proof compares the project's module with a copy that carries the mutant. The
# broken copy changes that pair so that the mutant does reach the state, and its run
# must find a trace from reset on which a compared register or output differs.
PROOFS = [
    {
        "name": "backtrace_enable",
        "mutant": "backtrace unit_busy stuck at 1",
        "sby": "backtrace_enable.sby",
        "harness": "backtrace_enable_proof.sv",
        "module": "backtrace",
        "rtl_dir": RELEASE_2_1_RTL,
        "rtl": ["clock_gate.sv", "match_queue.sv", "backtrace.sv"],
        "handled": [],
        "band_from": RELEASE_2_1_RTL / "cringle_sm.sv",
        "built": ["backtrace"],
        "proof": {
            "copies": {"backtrace_mutant.sv": ("backtrace.sv", BACKTRACE_MUTANT)},
            "patches": {},
        },
        "broken": {
            "description": "the original's enable without its m_match_tvalid term",
            "copies": {"backtrace_mutant.sv": ("backtrace.sv", BACKTRACE_MUTANT)},
            "patches": {"backtrace.sv": [("                     || queue_occupancy != '0\n"
                                          "                     || m_match_tvalid;\n",
                                          "                     || queue_occupancy != '0;\n")]},
        },
    },
    {
        "name": "left_queue_hold",
        "mutant": "left point queue write_pointer bit 0 stuck at 0 on its hold path",
        "sby": "left_queue_hold.sby",
        "harness": "left_queue_hold_proof.sv",
        "module": "candidate_gate",
        "rtl": ["clock_gate.sv", "point_queue.sv", "pair_filter.sv", "candidate_gate.sv"],
        "handled": ["u_left_queue.write_pointer", "u_right_queue.write_pointer"],
        "band_from": RTL_DIR / "cringle_sm.sv",
        "built": ["candidate_gate"],
        "proof": {
            "copies": {"point_queue_mutant.sv": ("point_queue.sv", HOLD_PATH_FAULT),
                       "candidate_gate_mutant.sv": ("candidate_gate.sv", gate_mutant(LEFT_QUEUE_INSTANCE))},
            "patches": {},
        },
        "broken": {
            "description": "the same fault in the right point queue",
            "copies": {"point_queue_mutant.sv": ("point_queue.sv", HOLD_PATH_FAULT),
                       "candidate_gate_mutant.sv": ("candidate_gate.sv", gate_mutant(RIGHT_QUEUE_INSTANCE))},
            "patches": {},
        },
    },
    odd_cross("odd_occlusion_pair_6", 6, "own_occlusion <= lower_occlusion_penalty",
              "pair 6's own_occlusion <= lower_occlusion_penalty stuck at 1",
              "own_occlusion <= lower_skip_penalty",
              "its own occlusion against the even skip held true instead"),
    odd_cross("odd_occlusion_pair_8", 8, "own_occlusion <= lower_occlusion_penalty",
              "pair 8's own_occlusion <= lower_occlusion_penalty stuck at 1",
              "own_occlusion <= lower_skip_penalty",
              "its own occlusion against the even skip held true instead"),
    odd_cross("odd_upper_skip_pair_12", 12, "match <= upper_skip_penalty",
              "pair 12's match <= upper_skip_penalty stuck at 1",
              "own_occlusion <= lower_skip_penalty",
              "its own occlusion against the even skip held true instead"),
    {
        "name": "right_remaining_reset",
        "mutant": "release 2.1's right_remaining never reset",
        "sby": "right_remaining_reset.sby",
        "harness": "right_remaining_reset_proof.sv",
        "module": "candidate_gate",
        "rtl_dir": RELEASE_2_1_RTL,
        "rtl": GATE_RTL,
        "handled": ["right_remaining"],
        "band_from": RELEASE_2_1_RTL / "cringle_sm.sv",
        "built": ["candidate_gate"],
        "proof": {
            "copies": {"candidate_gate_mutant.sv": ("candidate_gate.sv", RIGHT_REMAINING_UNRESET)},
            "patches": {},
        },
        "broken": {
            "description": "a take that also keeps right_pending set while right_remaining is not zero",
            "copies": {"candidate_gate_mutant.sv": ("candidate_gate.sv",
                                                    RIGHT_REMAINING_UNRESET + RIGHT_PENDING_CARRIED)},
            "patches": {"candidate_gate.sv": RIGHT_PENDING_CARRIED},
        },
    },
    {
        "name": "edge_advance_source",
        "mutant": "release 2.1's slot -1 source after an advance with bit 2 stuck at 1",
        "sby": "edge_advance_source.sby",
        "harness": "edge_advance_source_proof.sv",
        "module": "band_edge_cell",
        "original": "u_array.u_edge_cell",
        "rtl_dir": RELEASE_2_1_RTL,
        "rtl": EDGE_RTL,
        "handled": [],
        "band_from": RELEASE_2_1_RTL / "cringle_sm.sv",
        "built": ["candidate_gate", "band_array"],
        "proof": {
            "copies": {"band_edge_cell_mutant.sv": ("band_edge_cell.sv", EDGE_SOURCE_FAULT)},
            "patches": {},
        },
        "broken": {
            "description": "a candidate gate whose point queues have five entries",
            "copies": {"band_edge_cell_mutant.sv": ("band_edge_cell.sv", EDGE_SOURCE_FAULT)},
            "patches": {"candidate_gate.sv": SHALLOW_QUEUES},
        },
    },
]

# Release 4.0 takes release 2.1's RTL with a ROW_POINTS parameter, which its top
# passes to the gate, the array and the backtrace beside BAND
RELEASE_4_0_RTL = Path("build/src_4_0/rtl")
RELEASE_4_0_TOP = RELEASE_4_0_RTL / "cringle_sm.sv"
RIGHT_PENDING_CARRIED_4_0 = [
    ("      right_pending_next = right_count > COUNT_BITS'(BAND);\n",
     "      right_pending_next = right_count > COUNT_BITS'(BAND) || right_remaining != '0;\n"),
]
SHALLOW_QUEUES_4_0 = [
    ("  parameter QUEUE_DEPTH = 6,\n", "  parameter QUEUE_DEPTH = 5,\n"),
]


def release_4_0(name, mutant, built, **changes):
    proof = copy.deepcopy(next(proof for proof in PROOFS if proof["name"] == name))
    proof.update(mutant=mutant, rtl_dir=RELEASE_4_0_RTL, band_from=RELEASE_4_0_TOP, built=built,
                 row_points=True)
    for key, value in changes.items():
        proof[key].update(value) if isinstance(value, dict) else proof.__setitem__(key, value)
    return proof


def odd_cross_4_0(name, pair, compare, broken_compare):
    proof = odd_cross(name, pair, compare, f"pair {pair}'s {compare} stuck at 1", broken_compare,
                      "its own occlusion against the even skip held true instead", RELEASE_4_0_RTL)
    proof.update(built=["band_array"], row_points=True)
    return proof


# The mutant holds the array's clock gate open. Registers that load on every edge of
# the gated clock then take idle values, so the harness compares them only where they
# are read (see the harness). The broken copy drops the edge cell's own load enable,
# which only the closed gate made safe.
ARRAY_GATE_OPEN = [
    ("module band_array #(", "module band_array_mutant #("),
    ("    .enable      (in_flight),\n    .test_enable (scan_en),\n",
     "    .enable      (in_flight),\n    .test_enable (1'b1),\n"),
]
EDGE_CELL_UNGUARDED = [
    ("    if (step_valid) begin\n      value <= new_value;\n      value_previous <= value;\n    end\n",
     "    value <= new_value;\n    value_previous <= value;\n"),
]

PROOFS_4_0 = [
    release_4_0("backtrace_enable", "release 4.0's backtrace unit_busy stuck at 1", ["backtrace"],
                rtl=["clock_gate.sv", "match_queue.sv", "backtrace.sv"]),
    release_4_0("edge_advance_source", "release 4.0's slot -1 source after an advance with bit 2 stuck at 1",
                ["candidate_gate", "band_array"],
                broken={"patches": {"candidate_gate.sv": SHALLOW_QUEUES_4_0}}),
    odd_cross_4_0("odd_occlusion_pair_6", 6, "own_occlusion <= lower_occlusion_penalty",
                  "own_occlusion <= lower_skip_penalty"),
    odd_cross_4_0("odd_occlusion_pair_8", 8, "own_occlusion <= lower_occlusion_penalty",
                  "own_occlusion <= lower_skip_penalty"),
    odd_cross_4_0("odd_upper_skip_pair_12", 12, "match <= upper_skip_penalty",
                  "own_occlusion <= lower_skip_penalty"),
    release_4_0("right_remaining_reset", "release 4.0's right_remaining never reset", ["candidate_gate"],
                broken={"copies": {"candidate_gate_mutant.sv": ("candidate_gate.sv",
                                                                RIGHT_REMAINING_UNRESET + RIGHT_PENDING_CARRIED_4_0)},
                        "patches": {"candidate_gate.sv": RIGHT_PENDING_CARRIED_4_0}}),
    {
        "name": "array_gate_open",
        "mutant": "release 4.0's band array clock gate with its test enable stuck at 1",
        "claim": "changes no output that the pointer macros take, with scan_en low",
        "sby": "array_gate_open.sby",
        "harness": "array_gate_open_proof.sv",
        "module": "band_array",
        "rtl_dir": RELEASE_4_0_RTL,
        "rtl": ["clock_gate.sv", "pair_scorer.sv", "slot_skew.sv", "band_cell.sv", "band_edge_cell.sv",
                "pointer_deskew.sv", "band_array.sv"],
        "handled": [],
        "conditional": ["pair*.step_first", "pair*.step_advance", "stage_last*", "stage_half*", "stage_penalty*",
                        "stage_index*", "u_pointer_deskew.step_*", "scorer*", "pair*.score", "pair*.score_penalty",
                        "pair*.pair_valid", "u_slot_skew.*", "u_pointer_deskew.slot*",
                        "u_pointer_deskew.pointer_address", "u_pointer_deskew.pointer_data"],
        "band_from": RELEASE_4_0_TOP,
        "built": ["band_array"],
        "row_points": True,
        "deep_names": True,
        "proof": {
            "copies": {"band_array_mutant.sv": ("band_array.sv", ARRAY_GATE_OPEN)},
            "patches": {},
        },
        "broken": {
            "description": "an edge cell that loads on every edge of the gated clock",
            "copies": {"band_array_mutant.sv": ("band_array.sv", ARRAY_GATE_OPEN)},
            "patches": {"band_edge_cell.sv": EDGE_CELL_UNGUARDED},
        },
    },
]

RELEASES = {
    "2.1": {"proofs": PROOFS, "overrides": [("BAND", "BAND")]},
    "4.0": {"proofs": PROOFS_4_0, "overrides": [("BAND", "BAND"), ("ROW_POINTS", "ROW_POINTS")]},
}

TOP_BAND = re.compile(r"^\s*parameter\s+(?:int\s+)?BAND\s*=\s*(\d+)\b", re.MULTILINE)
TOP_ROW_POINTS = re.compile(r"^\s*parameter\s+(?:int\s+)?ROW_POINTS\s*=\s*(\d+)\b", re.MULTILINE)
DONE_LINE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
RETURNED_LINE = re.compile(r"summary: engine_\d+ \(.*\) returned (\w+)(?: for (\w+))?")
FAILED_LINE = re.compile(r"summary:\s+failed assertion (\S+) at (\S+)(?: step (\d+))?")


class ProofError(Exception):
    pass


def log(message):
    print(f"mutant_proofs: {message}", flush=True)


def substitute(text, changes, label):
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            raise ProofError(f"{label}: expected text found {count} times, not once: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    return text


def top_parameter(path, pattern, name):
    if not path.is_file():
        raise ProofError(f"{path} is missing")
    found = pattern.findall(path.read_text())
    if len(found) != 1:
        raise ProofError(f"{path}: expected one {name} parameter, found {len(found)}")
    return int(found[0])


def top_band(path):
    return top_parameter(path, TOP_BAND, "BAND")


def top_overrides(path, module):
    # List the parameters that each instance of module in the top sets
    text = path.read_text()
    found = []
    for match in re.finditer(rf"^\s*{module}\s*#\s*\(", text, re.MULTILINE):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise ProofError(f"{path}: parameter list of {module} is not closed")
        found.append(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", text[match.end():position - 1]))
    return found


def check_built(proof, overrides):
    # The harness leaves every other parameter at the module's default, which the
    # top must not override either, or the proof would be made on a gate never built
    for module in proof.get("built", []):
        instances = top_overrides(proof["band_from"], module)
        if instances != [overrides]:
            names = " and ".join(name for name, _ in overrides)
            raise ProofError(f"{proof['band_from']}: expected one {module} that sets only {names}, "
                             f"found {instances or 'none'}")


def run_command(command, folder, log_path, timeout):
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise ProofError(f"{command[0]} did not start: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{command[0]} did not finish in {timeout} s, see {log_path}")


def sv_name(net, index=None):
    if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", net):
        raise ProofError(f"register {net!r} has no name that the harness can refer to")
    return net if index is None else f"{net}[{index}]"


def list_state(proof, folder, parameters):
    # Elaborate the original alone and list its registers and memories
    files = [CELL_MODEL] + proof["rtl"]
    overrides = "".join(f"-G {name}={value} " for name, value in parameters.items())
    script = (f"read_slang --top {proof['module']} {overrides}{' '.join(files)}; prep -top {proof['module']}; "
              f"flatten; chformal -remove; opt_clean; write_json state.json")
    status = run_command(["yosys", "-q", "-p", script], folder, folder / "state.log", RUN_TIMEOUT)
    if status != 0:
        raise ProofError(f"elaboration of {proof['module']} failed, see {folder / 'state.log'}")
    design = json.loads((folder / "state.json").read_text())
    module = design["modules"][proof["module"]]

    # Name each register bit by its shortest public net. In a whole array that net can
    # be an unpacked array of the parent, whose bit offsets are no SystemVerilog index,
    # so such a proof prefers a net that one register cell drives whole, and then the
    # deepest one.
    deep = proof.get("deep_names", False)
    register_cell = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in FLIP_FLOPS:
            for bit in cell["connections"]["Q"]:
                register_cell[bit] = cell_name
    bit_names = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name", 0) or "$" in net:
            continue
        offset = info.get("offset", 0)
        width = len(info["bits"])
        cells = {register_cell.get(bit) for bit in info["bits"]}
        whole = len(cells) == 1 and None not in cells
        for position, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if info.get("upto", 0) else position)
            if deep:
                key = (not whole, -net.count("."), len(net), net)
            else:
                key = (net.count("."), len(net), net)
            if bit not in bit_names or key < bit_names[bit][0]:
                bit_names[bit] = (key, net, index, width)

    registers = {}
    memories = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] in FLIP_FLOPS:
            for bit in cell["connections"]["Q"]:
                if bit not in bit_names:
                    raise ProofError(f"a bit of register cell {cell_name} has no public name")
                _, net, index, width = bit_names[bit]
                registers.setdefault(net, (width, set()))[1].add(index)
        elif cell["type"] == "$mem_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            size = int(cell["parameters"]["SIZE"], 2)
            offset = int(cell["parameters"]["OFFSET"], 2)
            memories.append((memory, offset, size))
        elif cell["type"] == "$dlatch" and all(bit_names.get(bit, (0, ""))[1].endswith(".u_cell.enable_latch")
                                              for bit in cell["connections"]["Q"]):
            continue
        elif cell["type"].startswith("$mem") or cell["type"].startswith("$dlatch"):
            raise ProofError(f"cell {cell_name} of type {cell['type']} is not handled")

    compared = []
    for net, (width, indices) in sorted(registers.items()):
        if len(indices) == width:
            compared.append(sv_name(net))
        else:
            compared += [sv_name(net, index) for index in sorted(indices)]
    for memory, offset, size in sorted(memories):
        compared += [sv_name(memory, offset + word) for word in range(size)]

    for name in proof["handled"]:
        if name not in compared:
            raise ProofError(f"{name}, which the harness compares itself, is not a register of {proof['module']}")
    compared = [name for name in compared if name not in proof["handled"]]
    patterns = proof.get("conditional", [])
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in compared):
            raise ProofError(f"{pattern}, which the harness compares where it is read, matches no register")
    conditional = [name for name in compared if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    compared = [name for name in compared if name not in conditional]
    return compared, conditional, len(registers), len(memories)


def write_state_include(path, module, compared, register_count, memory_count, original="u_original",
                        conditional=()):
    lines = [f"// Generated by scripts/mutant_proofs.py from the elaborated {module}: "
             f"{register_count} registers and {memory_count} memories", "",
             "always_comb begin", "  if (first_cycle) begin"]
    lines += [f"    assume ({original}.{name} == u_mutant.{name});" for name in list(compared) + list(conditional)]
    lines += ["  end"]
    labels = set()
    for name in compared:
        label = "same_" + re.sub(r"\W+", "_", name).strip("_")
        while label in labels:
            label += "_"
        labels.add(label)
        lines.append(f"  {label}: assert ({original}.{name} == u_mutant.{name});")
    lines += ["end", ""]
    path.write_text("\n".join(lines))


def stage(proof, variant, root, overrides):
    folder = root / proof["name"] / variant
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    setup = proof[variant]

    rtl_dir = proof.get("rtl_dir", RTL_DIR)
    for name in proof["rtl"]:
        source = rtl_dir / name
        if not source.is_file():
            raise ProofError(f"{source} is missing")
        text = source.read_text()
        if name in setup["patches"]:
            text = substitute(text, setup["patches"][name], f"{variant} patch of {name}")
        (folder / name).write_text(text)
    for name, (source_name, changes) in setup["copies"].items():
        text = (rtl_dir / source_name).read_text()
        (folder / name).write_text(substitute(text, changes, f"mutant copy {name}"))
    for name in [CELL_MODEL, ROW_INCLUDE, proof["harness"], proof["sby"]]:
        source = PROOF_DIR / name
        if not source.is_file():
            raise ProofError(f"{source} is missing")
        shutil.copy(source, folder / name)

    # Take the band of the top as built
    defines = dict(proof.get("defines", {}))
    parameters = dict(proof.get("parameters", {}))
    if "band_from" in proof:
        check_built(proof, overrides)
        defines["BAND"] = top_band(proof["band_from"])
        if proof["module"] in proof.get("built", []):
            parameters["BAND"] = defines["BAND"]
        log(f"{proof['name']} {variant}: band of {defines['BAND']} slots, the default of {proof['band_from']}")
    if proof.get("row_points"):
        defines["ROW_POINTS"] = top_parameter(proof["band_from"], TOP_ROW_POINTS, "ROW_POINTS")
        if proof["module"] in proof.get("built", []):
            parameters["ROW_POINTS"] = defines["ROW_POINTS"]
        log(f"{proof['name']} {variant}: rows of {defines['ROW_POINTS']} points, the default of {proof['band_from']}")

    compared, conditional, register_count, memory_count = list_state(proof, folder, parameters)
    write_state_include(folder / STATE_INCLUDE, proof["module"], compared, register_count, memory_count,
                        proof.get("original", "u_original"), conditional)

    # Write the defines even when there are none, because every harness includes them
    (folder / DEFINES_INCLUDE).write_text(
        "".join(f"`define {name} {value}\n" for name, value in defines.items()))
    besides = f"besides {len(proof['handled'])} handled in the harness"
    if conditional:
        besides += f" and {len(conditional)} compared only where they are read"
    log(f"{proof['name']} {variant}: comparing {len(compared)} registers and memory words "
        f"({register_count} registers, {memory_count} memories) {besides}")
    return folder


def run_sby(proof, variant, folder):
    task = "proof" if variant == "proof" else "broken"
    log_path = folder / "sby.log"
    start = time.monotonic()
    status = run_command(["sby", "-f", proof["sby"], task], folder, log_path, RUN_TIMEOUT)
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    done = DONE_LINE.findall(text)
    if len(done) != 1:
        raise ProofError(f"no single result line in {log_path} (exit {status})")
    result = done[0][0]
    returned = RETURNED_LINE.findall(text)
    failed = FAILED_LINE.findall(text)
    return result, returned, failed, seconds, log_path


def check_proof(proof, root, overrides):
    folder = stage(proof, "proof", root, overrides)
    claim = proof.get("claim", "changes no register or output")
    log(f"{proof['name']}: proving that '{proof['mutant']}' {claim}")
    result, returned, failed, seconds, log_path = run_sby(proof, "proof", folder)
    passes = {phase for verdict, phase in returned if verdict == "pass"}
    if result == "PASS" and {"basecase", "induction"} <= passes and not failed:
        log(f"PASS proof {proof['name']}: basecase and induction hold ({seconds:.0f} s)")
        return True
    details = "; ".join(f"{label} at {where}" for label, where, _ in failed) or "no failed assertion named"
    log(f"FAIL proof {proof['name']}: result {result}, {details} ({seconds:.0f} s, see {log_path})")
    return False


def check_broken(proof, root, overrides):
    folder = stage(proof, "broken", root, overrides)
    log(f"{proof['name']}: broken copy, {proof['broken']['description']}, must be refuted")
    result, returned, failed, seconds, log_path = run_sby(proof, "broken", folder)
    labels = [label.split(".")[-1] for label, _, _ in failed]
    state_failures = [label for label in labels if label.startswith("same_")]
    if result == "FAIL" and state_failures:
        steps = sorted({int(step) for _, _, step in failed if step})
        at = f" at step {steps[0]}" if steps else ""
        log(f"PASS broken {proof['name']}: refuted{at}, {', '.join(sorted(set(state_failures)))} "
            f"({seconds:.0f} s)")
        return True
    log(f"FAIL broken {proof['name']}: result {result}, failed {', '.join(labels) or 'nothing'} "
        f"({seconds:.0f} s, see {log_path})")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/proofs"), help="work folder")
    parser.add_argument("--release", choices=sorted(RELEASES), default="2.1",
                        help="the release whose surviving mutants are proved")
    parser.add_argument("--only", action="append", default=[],
                        help="run only the proofs that match this name or pattern (odd_* for the odd cells)")
    arguments = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        log(f"FAIL tools missing: {', '.join(missing)}")
        return 1

    release = RELEASES[arguments.release]
    proofs = release["proofs"]
    names = [proof["name"] for proof in proofs]
    wanted = {name for pattern in arguments.only for name in fnmatch.filter(names, pattern)}
    selected = [proof for proof in proofs if not arguments.only or proof["name"] in wanted]
    unknown = {pattern for pattern in arguments.only if not fnmatch.filter(names, pattern)}
    if unknown or not selected:
        log(f"FAIL unknown proof: {', '.join(sorted(unknown)) or 'none selected'}")
        return 1

    root = arguments.out.resolve()
    failures = 0
    for proof in selected:
        for check in (check_proof, check_broken):
            try:
                if not check(proof, root, release["overrides"]):
                    failures += 1
            except ProofError as error:
                log(f"FAIL {check.__name__.split('_')[1]} {proof['name']}: {error}")
                failures += 1

    total = 2 * len(selected)
    log(f"{total - failures} of {total} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
