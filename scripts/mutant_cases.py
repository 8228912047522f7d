#!/usr/bin/env python3
# Odd cell cross compare mutants against the directed cases

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TOP = "cringle_sm_tb"
CASES = Path("tests/cases/odd_cross")
SRAM_MODEL = Path("tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v")
RUN_TIMEOUT = 600
ERROR_LINE = re.compile(r"\] ERROR: (.*)$")

# The odd cell takes a parameter that switches the fault on, and the array sets it in
# one slot pair only, so every other instance and every register name stay as they are.
PARAMETER = ("  parameter bit EVEN = 1'b1\n) (",
             "  parameter bit EVEN = 1'b1,\n  parameter bit FAULT = 1'b0\n) (")
ODD_INSTANCE = ("    band_cell #(\n        .EVEN (1'b0)\n      ) u_odd_cell (",
                "    band_cell #(\n        .EVEN (1'b0),\n        .FAULT (m == {pair})\n      ) u_odd_cell (")

# Each mutant as the sign-off draw gives it, the cell's change and whether an input
# reaches it. Mutant 98 holds the condition of the skip return true, which leaves the
# upper pick with its match outcome as elaborated; its literal reading, the occlusion
# outcome, is run as well.
MUTANTS = [
    {"label": "m93", "number": 93, "pair": 6, "reachable": False,
     "what": "own_occlusion <= lower_occlusion_penalty stuck at 1, pair 6",
     "cell": [("own_occlusion <= lower_occlusion_penalty,",
               "(FAULT || own_occlusion <= lower_occlusion_penalty),")]},
    {"label": "m95", "number": 95, "pair": 8, "reachable": False,
     "what": "own_occlusion <= lower_occlusion_penalty stuck at 1, pair 8",
     "cell": [("own_occlusion <= lower_occlusion_penalty,",
               "(FAULT || own_occlusion <= lower_occlusion_penalty),")]},
    {"label": "m98", "number": 98, "pair": 11, "reachable": True,
     "what": "upper_occlusion_wins stuck at 1 at the skip return of upper_new_beats_skip, pair 11",
     "cell": [("                                       upper_skip_beats_skip);",
               "                                       FAULT ? upper_match_beats_skip : upper_skip_beats_skip);")]},
    {"label": "m98_occlusion", "number": 98, "pair": 11, "reachable": True,
     "what": "upper_occlusion_wins stuck at 1 in upper_new_beats_skip's pick, pair 11",
     "cell": [("assign upper_new_beats_skip = pick(upper_match_wins, upper_occlusion_wins,",
               "assign upper_new_beats_skip = pick(upper_match_wins, upper_occlusion_wins || FAULT,")]},
    {"label": "m100", "number": 100, "pair": 12, "reachable": False,
     "what": "match <= upper_skip_penalty stuck at 1, pair 12",
     "cell": [("match <= upper_skip_penalty)",
               "(FAULT || match <= upper_skip_penalty))")]},
]


class CheckError(Exception):
    pass


def log(message):
    print(f"mutant_cases: {message}", flush=True)


def substitute(text, old, new, label):
    count = text.count(old)
    if count != 1:
        raise CheckError(f"{label}: expected text found {count} times, not once: {old.strip()!r}")
    return text.replace(old, new)


def simulator_template(given):
    if given:
        return given
    # Take the simulator's command line from the tool include, which alone names it
    rule = "simulate-template: ; @echo '$(call SIMULATE,{files},{top})'"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "--eval", rule,
                             "simulate-template"], capture_output=True, text=True)
    template = result.stdout.strip()
    if result.returncode != 0 or "{files}" not in template or "{top}" not in template:
        raise CheckError(f"no simulator command from tools/tools.mk: {result.stderr.strip() or template!r}")
    return template


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"cell model {model} is missing")
    return models


def read_design(path):
    design = json.loads(path.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    rtl = [Path(name) for name in design["files"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    for name in rtl + bench + [SRAM_MODEL]:
        if not name.is_file():
            raise CheckError(f"{name} is missing (make sources)")
    folders = {name.parent for name in rtl}
    if len(folders) != 1:
        raise CheckError(f"the RTL of {path} is not in one folder")
    return rtl, bench, folders.pop(), period_ns


def stage(label, rtl, bench, out, mutant=None):
    """Copy the RTL, apply the mutant, write the file list."""
    folder = out / label
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    files = []
    for source in rtl:
        text = source.read_text()
        if mutant and source.name == "band_cell.sv":
            text = substitute(text, *PARAMETER, f"{label} {source}")
            for old, new in mutant["cell"]:
                text = substitute(text, old, new, f"{label} {source}")
        if mutant and source.name == "band_array.sv":
            text = substitute(text, ODD_INSTANCE[0], ODD_INSTANCE[1].format(pair=mutant["pair"]),
                              f"{label} {source}")
        copy = folder / "rtl" / source.name
        copy.write_text(text)
        files.append(copy)

    # Zero-delay cell models, so that a gated clock cannot race its own data
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [f"-v {model}" for model in kit_models()]
    lines += [str(SRAM_MODEL.resolve())]
    lines += [str(name.resolve()) for name in files + bench]
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    return folder


def simulate(template, folder, cases, period_ns, name="simulation"):
    command = shlex.split(template.format(files=folder / "files.f", top=TOP))
    command += ["+test=cases", f"+cases={cases}", f"+period_ns={period_ns}"]
    log_path = folder / f"{name}.log"
    start = time.monotonic()
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
        try:
            status = process.wait(timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation in {folder} timed out after {RUN_TIMEOUT} s")
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text and status == 0
    failed = "BENCH FAIL" in text
    if not passed and not failed:
        raise CheckError(f"no bench verdict in {log_path} (exit {status})")
    errors = [match.group(1) for match in map(ERROR_LINE.search, text.splitlines()) if match]
    first = f"{len(errors)} error(s), first: {errors[0]}" if errors else ""
    return passed, first, seconds, log_path


def corrupt_cases(cases, folder):
    """A copy of the cases with the cost of case 0's first match beat changed."""
    copy = folder / "cases"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(cases, copy)
    path = copy / "case_00.out.hex"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("04"):
            lines[number] = f"{int(line, 16) ^ 0b10:016x}"
            break
    else:
        raise CheckError(f"{path} has no match beat")
    path.write_text("\n".join(lines) + "\n")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("design_2_0.json"), help="release's design file")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the directed cases")
    parser.add_argument("--out", type=Path, default=Path("build/mutant_cases"), help="work folder")
    parser.add_argument("--simulate", default="", help="simulator command with {files} and {top}")
    parser.add_argument("--self-test", action="store_true",
                        help="also replay changed expected beats and the release's own cases")
    arguments = parser.parse_args()

    failures = 0
    try:
        template = simulator_template(arguments.simulate)
        rtl, bench, rtl_folder, period_ns = read_design(arguments.design)
        for name in ("count.hex", "band.hex", "case_00.in.hex"):
            if not (arguments.cases / name).is_file():
                raise CheckError(f"{arguments.cases / name} is missing")
        out = arguments.out.resolve()
        cases = arguments.cases.resolve()
        log(f"RTL from {rtl_folder}, bench {bench[-1]}, cases {arguments.cases}, core_clk {period_ns} ns, "
            f"work folder {arguments.out}")

        # Run the intact RTL first
        folder = stage("intact", rtl, bench, out)
        passed, error, seconds, log_path = simulate(template, folder, cases, period_ns)
        if passed:
            log(f"PASS intact RTL passes the cases ({seconds:.0f} s)")
        else:
            log(f"FAIL intact RTL fails the cases: {error} (see {log_path})")
            failures += 1

        # Run each mutant
        results = []
        for mutant in MUTANTS:
            folder = stage(mutant["label"], rtl, bench, out, mutant)
            passed, error, seconds, log_path = simulate(template, folder, cases, period_ns)
            verdict = "survived" if passed else "killed"
            expected = "killed" if mutant["reachable"] else "survived"
            detail = f": {error}" if error else ""
            results.append((mutant, verdict))
            if verdict == expected:
                note = "" if mutant["reachable"] else ", which no input reaches (make mutant-proofs)"
                log(f"PASS mutant {mutant['number']} ({mutant['what']}) {verdict}{note}{detail} ({seconds:.0f} s)")
            else:
                log(f"FAIL mutant {mutant['number']} ({mutant['what']}) {verdict}, expected {expected}{detail} "
                    f"(see {log_path})")
                failures += 1

        if arguments.self_test:
            # The bench must reject changed expected beats on the intact RTL
            folder = out / "intact"
            broken = corrupt_cases(arguments.cases, out / "self_test")
            passed, error, seconds, log_path = simulate(template, folder, broken, period_ns, "changed_beat")
            if passed:
                log(f"FAIL self-test: a changed expected beat passed (see {log_path})")
                failures += 1
            else:
                log(f"PASS self-test: a changed expected beat is rejected: {error}")

            # Mutant 98 as drawn passes the release's own cases, which is why it survived
            own_cases = (rtl_folder.parent / "tests" / "cases").resolve()
            folder = out / "m98"
            passed, error, seconds, log_path = simulate(template, folder, own_cases, period_ns, "own_cases")
            if passed:
                log(f"PASS self-test: mutant 98 passes the release's own cases in {own_cases.parent.parent.name}")
            else:
                log(f"FAIL self-test: mutant 98 fails the release's own cases, so the copy differs from the "
                    f"drawn mutant: {error} (see {log_path})")
                failures += 1
    except CheckError as error:
        log(f"FAIL {error}")
        return 1

    log("mutant   verdict   pair  change")
    for mutant, verdict in results:
        log(f"{mutant['number']:<8} {verdict:<9} {mutant['pair']:<5} {mutant['what']}")
    log(f"{'FAIL' if failures else 'PASS'}: {failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
