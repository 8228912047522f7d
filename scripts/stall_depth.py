#!/usr/bin/env python3
# Stalled-sink depth at both row sizes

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

TOP = "stall_depth_tb"
BENCH = Path("tests/stall_depth/stall_depth_tb.sv")
RUN_TIMEOUT = 300
VERDICT = re.compile(r"stall_depth: (PASS|FAIL)")
ERROR_LINE = re.compile(r"stall_depth: ERROR: (.*)$")
STOP_LINE = re.compile(r"stall_depth: streams stopped .*$", re.MULTILINE)

# Each release's RTL at its own row size, with the SRAM model of its macro
RELEASES = [
    {"label": "release_2_1", "design": Path("design_2_1.json"), "points": 256,
     "sram_model": Path("tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v")},
    {"label": "release_4_0", "design": Path("design_4_0.json"), "points": 128,
     "sram_model": Path("tests/bench_128/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.v")},
]

# A match queue of 16 entries holds 8 more beats, which must show at the streams
DEEPER_QUEUE = ("backtrace.sv", "  localparam int QUEUE_DEPTH = 8;", "  localparam int QUEUE_DEPTH = 16;")
DEEPER_QUEUE_ERROR = "beats of the third on each stream"


class CheckError(Exception):
    pass


def log(message):
    print(f"stall_depth: {message}", flush=True)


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


def release_rtl(release):
    design = json.loads(release["design"].read_text())
    rtl = [Path(name) for name in design["files"]]
    for name in rtl + [release["sram_model"], BENCH]:
        if not name.is_file():
            raise CheckError(f"{name} is missing (make sources)")
    return rtl


def stage(folder, rtl, sram_model, change=None):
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
    lines += [str(sram_model.resolve())]
    lines += [str(name) for name in files + [BENCH.resolve()]]
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(template, folder, points):
    command = shlex.split(template.format(files=folder / "files.f", top=TOP)) + [f"+points={points}"]
    log_path = folder / "simulation.log"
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
    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        raise CheckError(f"no single verdict in {log_path} (exit {status})")
    passed = verdicts[0] == "PASS" and status == 0
    if verdicts[0] == "PASS" and status != 0:
        raise CheckError(f"{log_path} says PASS but the simulator exited {status}")
    errors = [match.group(1) for match in map(ERROR_LINE.search, text.splitlines()) if match]
    stop = STOP_LINE.search(text)
    if not stop:
        raise CheckError(f"{log_path} has no line where the streams stop")
    return passed, errors, stop.group(0).removeprefix("stall_depth: "), seconds, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/stall_depth"), help="work folder")
    parser.add_argument("--simulate", default="", help="simulator command with {files} and {top}")
    parser.add_argument("--self-test", action="store_true",
                        help="also run release 2.1's RTL with a deeper match queue, which must fail")
    arguments = parser.parse_args()

    failures = 0
    try:
        template = simulator_template(arguments.simulate)
        out = arguments.out.resolve()

        # Run each release at its own row size
        for release in RELEASES:
            rtl = release_rtl(release)
            folder = out / release["label"]
            stage(folder, rtl, release["sram_model"])
            log(f"{release['label']}: {release['points']}-point rows from {rtl[0].parent}")
            passed, errors, stop, seconds, log_path = simulate(template, folder, release["points"])
            if passed:
                log(f"PASS {release['label']}: {stop} ({seconds:.1f} s)")
            else:
                log(f"FAIL {release['label']}: {len(errors)} error(s), first: {errors[0] if errors else '?'} "
                    f"(see {log_path})")
                failures += 1

        if arguments.self_test:
            release = RELEASES[0]
            folder = out / "deeper_queue"
            stage(folder, release_rtl(release), release["sram_model"], DEEPER_QUEUE)
            log(f"self-test: {release['label']} with a match queue of 16 entries")
            passed, errors, stop, seconds, log_path = simulate(template, folder, release["points"])
            if passed:
                log(f"FAIL self-test: a match queue of 16 entries passed (see {log_path})")
                failures += 1
            elif not any(DEEPER_QUEUE_ERROR in error for error in errors):
                log(f"FAIL self-test: the deeper queue failed for another reason: {errors[:1]} (see {log_path})")
                failures += 1
            else:
                log(f"PASS self-test: a match queue of 16 entries is rejected: {stop}")
    except CheckError as error:
        log(f"FAIL {error}")
        return 1

    log(f"{'FAIL' if failures else 'PASS'}: {failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
