#!/usr/bin/env python3
# Clock gate activity on release 4.0's RTL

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

DESIGN = Path("design_4_0.json")
CHECKER = Path("tests/bench_128/clock_gate_activity.sv")
SRAM_MODEL = Path("tests/bench_128/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.v")
RUN_TIMEOUT = 300
ACTIVITY_MESSAGE = "gated clock ran with its enable and scan_en low"

# The band array's gate with its test enable tied high, as mutant 13 of the sign-off draw
ARRAY_GATE_OPEN = ("band_array.sv", "    .test_enable (scan_en),", "    .test_enable (1'b1),",
                   "u_array.u_clock_gate.u_cell")


class CheckError(Exception):
    pass


def log(message):
    print(f"gate_activity: {message}", flush=True)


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


def read_design():
    design = json.loads(DESIGN.read_text())
    rtl = [Path(name) for name in design["files"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    for name in rtl + bench + [SRAM_MODEL, CHECKER]:
        if not name.is_file():
            raise CheckError(f"{name} is missing (make sources-4.0)")
    return rtl, bench, design["bench"]["plusargs"], design["bench"]["top"], design["clocks"][0]["period_ns"]


def stage(folder, rtl, bench, change=None):
    """Write the file list, with a changed copy of one RTL file where asked."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = []
    for source in rtl:
        if change and source.name == change[0]:
            text = source.read_text()
            if text.count(change[1]) != 1:
                raise CheckError(f"{source}: expected text found {text.count(change[1])} times, not once: "
                                 f"{change[1].strip()!r}")
            copy = folder / source.name
            copy.write_text(text.replace(change[1], change[2]))
            files.append(copy.resolve())
        else:
            files.append(source.resolve())

    # Zero-delay cell models, so that a gated clock cannot race its own data
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [f"-v {model}" for model in kit_models()]
    lines += [str(SRAM_MODEL.resolve())]
    lines += [str(name) for name in files + [path.resolve() for path in bench + [CHECKER]]]
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(template, folder, top, plusargs, period_ns, name):
    command = shlex.split(template.format(files=folder / "files.f", top=top))
    command += shlex.split(plusargs) + [f"+period_ns={period_ns}"]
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
            raise CheckError(f"{log_path}: timed out after {RUN_TIMEOUT} s")
    text = log_path.read_text(errors="replace")
    if "cringle_sm_tb: test " not in text:
        raise CheckError(f"{log_path}: the bench did not start (exit {status})")
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    if not passed and "BENCH FAIL" not in text and status == 0:
        raise CheckError(f"{log_path}: no bench verdict")
    activity = [line for line in text.splitlines() if ACTIVITY_MESSAGE in line]
    return passed, activity, time.monotonic() - start, log_path


def run_label(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/gate_activity_4_0"), help="work folder")
    parser.add_argument("--simulate", default="", help="simulator command with {files} and {top}")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy whose array gate has its test enable tied high, which must fail")
    arguments = parser.parse_args()

    failures = 0
    try:
        template = simulator_template(arguments.simulate)
        rtl, bench, runs, top, period_ns = read_design()
        out = arguments.out.resolve()

        # Every run of the bench on the RTL as built
        folder = out / "intact"
        stage(folder, rtl, bench)
        log(f"{len(runs)} runs of {top} on {rtl[0].parent} with {CHECKER}")
        for plusargs in runs:
            passed, activity, seconds, log_path = simulate(template, folder, top, plusargs, period_ns,
                                                           run_label(plusargs))
            if passed and not activity:
                log(f"PASS {plusargs} ({seconds:.1f} s)")
            else:
                log(f"FAIL {plusargs}: {activity[0] if activity else 'the bench failed'} (see {log_path})")
                failures += 1

        # The array gate held open must fail every run with the activity message
        if arguments.self_test:
            folder = out / "array_gate_open"
            stage(folder, rtl, bench, ARRAY_GATE_OPEN)
            log(f"self-test: {ARRAY_GATE_OPEN[0]} with the array gate's test enable tied high")
            for plusargs in runs:
                passed, activity, seconds, log_path = simulate(template, folder, top, plusargs, period_ns,
                                                               run_label(plusargs))
                if passed:
                    log(f"FAIL self-test {plusargs}: the open gate passed (see {log_path})")
                    failures += 1
                elif not activity or ARRAY_GATE_OPEN[3] not in activity[0]:
                    log(f"FAIL self-test {plusargs}: failed without the array gate's activity message (see {log_path})")
                    failures += 1
                else:
                    log(f"PASS self-test {plusargs}: {activity[0].strip()}")
    except CheckError as error:
        log(f"FAIL {error}")
        return 1

    log(f"{'FAIL' if failures else 'PASS'}: {failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
