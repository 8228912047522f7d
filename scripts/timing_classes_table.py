#!/usr/bin/env python3
# Table of path classes by stage

import argparse
import csv
import sys
import tempfile
from pathlib import Path

FUNC_CLASSES = [
    "acs_loop", "band_inputs", "pair_scorer", "backtrace_slots", "sram_read", "sram_read_right_odd_port0",
    "stream_inputs", "match_outputs", "core_reset", "scan_outputs_func",
    "clock_gate_enables", "ring_inputs", "ring_output", "reset_recovery", "other",
    "all", "hold_fast",
]
SHIFT_CLASSES = ["all", "hold_fast"]
CLASSES = FUNC_CLASSES


class TableError(Exception):
    pass


def read_stage(path):
    rows = {}
    stage = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["stage", "class", "slack_ns", "startpoint", "endpoint"]:
            raise TableError(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            stage = stage or row["stage"]
            if row["stage"] != stage:
                raise TableError(f"{path}: two stages, {stage} and {row['stage']}")
            slack = row["slack_ns"]
            if slack == "n/a":
                if row["class"] != "scan_outputs_func" or row["endpoint"] != "unstitched":
                    raise TableError(f"{path}: class {row['class']} has no slack")
                rows[row["class"]] = None
                continue
            try:
                rows[row["class"]] = (float(slack), row["startpoint"], row["endpoint"])
            except ValueError:
                raise TableError(f"{path}: slack {slack!r} of {row['class']} is not a number")
    missing = [name for name in CLASSES if name not in rows]
    if stage is None or missing:
        raise TableError(f"{path}: classes missing: {', '.join(missing) or 'all'}")
    return stage, rows


def build_table(paths):
    stages = [read_stage(path) for path in paths]
    names = [stage for stage, _ in stages]
    lines = ["class".ljust(20) + "".join(name.rjust(16) for name in names)]
    for name in CLASSES:
        cells = []
        for _, rows in stages:
            value = rows[name]
            cells.append(("n/a" if value is None else f"{value[0]:+.3f}").rjust(16))
        lines.append(name.ljust(20) + "".join(cells))
    lines.append("")
    lines.append("worst class path at each stage")
    for stage, rows in stages:
        for name in CLASSES:
            value = rows[name]
            if value is not None:
                lines.append(f"{stage:15s} {name:19s} {value[0]:+8.3f}  {value[1]} -> {value[2]}")
    # Worst figure of each class over the stages, the RTL threshold of the work list
    lines.append("")
    lines.append("worst over the stages")
    for name in CLASSES:
        values = [(rows[name][0], stage) for stage, rows in stages if rows[name] is not None]
        worst = min(values)
        lines.append(f"{name:19s} {worst[0]:+8.3f} at {worst[1]}")
    return "\n".join(lines) + "\n"


def self_test(good):
    with tempfile.TemporaryDirectory() as folder:
        text = Path(good).read_text().splitlines()
        bad_cases = {
            "missing class": [line for line in text if ",hold_fast," not in line],
            "unparsed slack": [line.replace(",hold_fast,", ",hold_fast,x") if ",hold_fast," in line else line
                               for line in text],
            "no slack outside scan outputs": [
                ",".join(line.split(",")[:2] + ["n/a"] + line.split(",")[3:]) if ",all," in line else line
                for line in text],
        }
        for name, lines in bad_cases.items():
            path = Path(folder) / "bad.csv"
            path.write_text("\n".join(lines) + "\n")
            try:
                build_table([path])
            except TableError as error:
                print(f"self-test: {name} refused ({error})")
                continue
            print(f"self-test: FAIL, {name} was accepted")
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="table of the worst slack of each path class by stage")
    parser.add_argument("csv", nargs="+", help="one file a stage, in flow order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", action="store_true", help="also read files that must be refused")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    args = parser.parse_args()
    global CLASSES
    CLASSES = SHIFT_CLASSES if args.mode == "shift" else FUNC_CLASSES
    if args.self_test and not self_test(args.csv[0]):
        return 1
    try:
        table = build_table(args.csv)
    except (TableError, OSError) as error:
        print(f"timing_classes_table: FAIL: {error}")
        return 1
    Path(args.out).write_text(table)
    print(table, end="")
    print(f"timing_classes_table: PASS, {len(args.csv)} stages in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
