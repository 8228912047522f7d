#!/usr/bin/env python3
# Equivalence of two RTL releases, by eqcheck

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "cringle_sm"
CLOCKS = ["core_clk", "ring_clk"]
EXIT_MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
                4: "job, library or reference refused", 5: "the checker could not run"}
START = time.monotonic()


def report(message):
    print(f"rtl_equivalence: [{time.monotonic() - START:6.1f} s] {message}", flush=True)


def fail(message, code=1):
    print(f"rtl_equivalence: FAIL: {message}", flush=True)
    sys.exit(code)


def tcl_setting(setup, name):
    found = re.search(rf"^set {name} (\S+)$", setup, re.MULTILINE)
    if not found:
        fail(f"{name} is not in the technology set-up", 4)
    return found.group(1)


# Read the register record of a synthesis run from its stages
def register_record(stages):
    for name in ["named.tsv", "named.tsv.gz", "ladder.txt", "ladder.txt.gz"]:
        path = Path(stages) / name
        if path.exists():
            break
    else:
        fail(f"no register record (ladder.txt or named.tsv) in {stages}", 4)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        lines = stream.read().split("\n")
    registers = {}
    arrays = set()
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "stage" and len(fields) == 4:
            continue
        if fields[0] == "array" and len(fields) == 4:
            arrays.add(tuple(fields[1:]))
            continue
        if len(fields) != 6:
            fail(f"{path}:{number}: line not understood: {line[:120]}", 4)
        name, fate, _instance, _pin, polarity, detail = fields
        if name in registers:
            fail(f"{path}:{number}: register bit {name} is listed twice", 4)
        registers[name] = (fate, polarity, detail)
    if not registers:
        fail(f"{path} lists no register", 4)
    return path, registers, arrays


# Compare the two records by name
def compare_records(old_stages, new_stages, out):
    old_path, old_registers, old_arrays = register_record(old_stages)
    new_path, new_registers, new_arrays = register_record(new_stages)
    report(f"register records: {len(old_registers)} bits in {old_path}, {len(new_registers)} in {new_path}")
    lines = []
    for name in sorted(set(old_registers) - set(new_registers)):
        lines.append(f"only in old\t{name}\t{'/'.join(old_registers[name])}")
    for name in sorted(set(new_registers) - set(old_registers)):
        lines.append(f"only in new\t{name}\t{'/'.join(new_registers[name])}")
    for name in sorted(set(old_registers) & set(new_registers)):
        if old_registers[name] != new_registers[name]:
            lines.append(f"changed\t{name}\t{'/'.join(old_registers[name])} -> {'/'.join(new_registers[name])}")
    for array in sorted(old_arrays ^ new_arrays):
        side = "old" if array in old_arrays else "new"
        lines.append(f"array only in {side}\t{' '.join(array)}")
    (out / "register_differences.txt").write_text("".join(line + "\n" for line in lines))
    kept = sum(1 for fate, _, _ in new_registers.values() if fate == "kept")
    if lines:
        for line in lines[:20]:
            report(f"  {line}")
        if len(lines) > 20:
            report(f"  ... {len(lines) - 20} more in {out}/register_differences.txt")
        fail(f"{len(lines)} register differences between the two RTLs (names, fates or arrays)")
    report(f"register records match: {len(new_registers)} bits by name, {kept} kept, {len(new_arrays)} arrays")
    return kept


# Prove the netlist equal to one RTL, register by register
def prove(label, rtl, netlist, stages, cell_liberty, sram_liberty, work, options):
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copyfile(sram_liberty, inputs / "sram.lib")

    # Write the reference of this RTL
    command = ["gatesyn", "ref", "--top", TOP, "--lib", cell_liberty, "--lib", str(inputs / "sram.lib"),
               "--threads", options.threads, "--findings", str(inputs / "reference.findings"),
               "-o", str(inputs / "reference.v")]
    if options.band:
        command += ["-G", f"BAND={options.band}"]
    for define in options.define:
        command += ["-D", define]
    with open(work / "reference.log", "w") as log:
        result = subprocess.run(command + [os.path.abspath(f) for f in rtl], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{label}: the reference could not be written (gatesyn ref exit {result.returncode}); "
             f"see {work}/reference.log", 4)
    findings = (inputs / "reference.findings").read_text().split("\n")
    if any(line.split()[:1] == ["stop"] for line in findings):
        fail(f"{label}: the reference run stopped; see {inputs}/reference.findings", 4)
    unknowns = [line for line in findings if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    report(f"{label}: reference of {len(rtl)} files written, {len(unknowns)} findings leave values open")

    # Copy the netlist and the hints below the working folder
    shutil.copyfile(netlist, inputs / "netlist.v")
    shutil.copytree(stages, inputs / "stages")

    # Write the job
    # Paired registers need golden_x: free, so an x of the RTL must not matter to the netlist.
    # With two clocks the pulse rule is off, and glitches and crossings are left to sign-off.
    boxes = "in/reference.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/reference.v', '{boxes}']",
        f"  - ['in/netlist.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: ['{cell_liberty}', 'in/sram.lib']",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(CLOCKS)}]",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove
    report(f"{label}: proving in {work}, budget {options.budget} s")
    started = time.monotonic()
    with open(work / "eqcheck.out", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    verdicts = [line for line in (work / "eqcheck.out").read_text().split("\n") if "Verdict:" in line]
    if verdicts:
        report(f"{label}: {verdicts[-1].split('Verdict:', 1)[1].strip()[:240]}")
    if result.returncode != 0:
        try:
            why = json.loads((work / "report.json").read_text()).get("why", "")
        except (OSError, ValueError):
            why = ""
        if why:
            report(f"{label}: {why[:240]}")
        meaning = EXIT_MEANING.get(result.returncode, "unknown exit")
        fail(f"{label}: {meaning} (exit {result.returncode}) after {seconds:.0f} s; see {work}/eqcheck.log",
             result.returncode)

    # Check the claim in the report
    try:
        summary = json.loads((work / "report.json").read_text())
        verdict = summary["verdict"]
        strictness = summary["mode"]["strictness"]
        paired = summary["registers"]["paired"]
        unpaired_golden, unpaired_netlist = summary["registers"]["unpaired"]
        clones = summary["registers"]["clones"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{label}: the report {work}/report.json could not be read ({error})", 5)
    if verdict != "EQUIVALENT" or strictness != "strict":
        fail(f"{label}: exit 0 but the report says {verdict}, {strictness}", 5)
    if unpaired_netlist or clones:
        fail(f"{label}: {unpaired_netlist} netlist registers unpaired, {clones} clones")
    report(f"{label}: PASS in {seconds:.0f} s: {paired} registers paired, "
           f"{unpaired_golden} RTL registers that the netlist lacks, none of its own left")
    return paired, unpaired_golden


def main():
    parser = argparse.ArgumentParser(description="Prove a new RTL equal to an old one, register by register")
    parser.add_argument("--old-rtl", nargs="+", required=True, help="sources of the old RTL")
    parser.add_argument("--old-stages", required=True, help="synthesis stages of the old RTL, for its register record")
    parser.add_argument("--new-rtl", nargs="+", required=True, help="sources of the new RTL")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--stages", required=True, help="synthesis stages of that netlist")
    parser.add_argument("--tech", default="build/tech", help="technology set-up")
    parser.add_argument("--out", default="build/rtl_equivalence/proof", help="work folder")
    parser.add_argument("--band", default="", help="BAND of the top, if not the RTL's")
    parser.add_argument("--define", action="append", default=[], help="RTL define, NAME or NAME=VALUE")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="900", help="wall-clock budget of each proof in seconds")
    options = parser.parse_args()

    # Check the inputs
    for name in [options.netlist, options.stages, options.old_stages, options.tech, *options.old_rtl, *options.new_rtl]:
        if not Path(name).exists():
            fail(f"missing input {name}", 4)
    setup = (Path(options.tech) / "setup.tcl").read_text()
    cell_liberty = tcl_setting(setup, "liberty_slow")
    sram_liberty = tcl_setting(setup, "sram_liberty")
    report(f"old RTL {len(options.old_rtl)} files, new RTL {len(options.new_rtl)} files, "
           f"netlist {options.netlist}, {options.threads} threads")

    # Work in the real folder: the checker refuses paths through links
    out = Path(os.path.realpath(options.out))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Match registers by name
    kept = compare_records(options.old_stages, options.stages, out)

    # Prove the new netlist against the old RTL, then against its own
    old_paired, old_missing = prove("against old RTL", options.old_rtl, options.netlist, options.stages,
                                    cell_liberty, sram_liberty, out / "against_old", options)
    new_paired, new_missing = prove("against new RTL", options.new_rtl, options.netlist, options.stages,
                                    cell_liberty, sram_liberty, out / "against_new", options)
    if old_paired != new_paired:
        fail(f"the proofs paired {old_paired} and {new_paired} registers")
    report(f"PASS: new RTL equal to old RTL through {options.netlist}: {old_paired} registers paired in both "
           f"proofs, {kept} kept bits matched by name, {old_missing} and {new_missing} RTL registers "
           f"that the netlist lacks")


if __name__ == "__main__":
    main()
