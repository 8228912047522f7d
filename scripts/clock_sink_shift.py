#!/usr/bin/env python3
"""Arrival shift and hold slack of every sink on the clock leaf nets that a change loaded."""

import argparse
import csv
import sys
from pathlib import Path

FIELDS = ["net", "sink", "arrival_slow_ns", "arrival_fast_ns", "hold_in_fast_ns", "hold_out_fast_ns"]


class ShiftError(Exception):
    pass


def read_sinks(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ShiftError(f"{path}: header {reader.fieldnames}, expected {FIELDS}")
        sinks = {}
        for row in reader:
            for field in FIELDS[2:4]:
                float(row[field])
            for field in FIELDS[4:]:
                if row[field] != "none":
                    float(row[field])
            sinks[row["sink"]] = row
    if not sinks:
        raise ShiftError(f"{path} lists no sink")
    return sinks


def slack(value):
    return None if value == "none" else float(value)


def compare(before, after, new_sinks):
    """Report lines and problems: a sink lost, a new sink not named, or a hold miss."""
    lines = [f"{'sink':58s} {'net':26s} {'shift ss ps':>11s} {'shift ff ps':>11s} "
             f"{'hold in ff':>10s} {'hold out ff':>11s}"]
    problems = []
    worst_hold = None
    shifts = []
    for sink in sorted(after, key=lambda name: (after[name]["net"], name)):
        row = after[sink]
        old = before.get(sink)
        if old is None:
            if sink.split("/")[0] not in new_sinks:
                problems.append(f"{sink} is a new sink that the change does not name")
            shift_slow = shift_fast = "new"
        else:
            if old["net"] != row["net"]:
                problems.append(f"{sink} moved from {old['net']} to {row['net']}")
            slow = 1000.0 * (float(row["arrival_slow_ns"]) - float(old["arrival_slow_ns"]))
            fast = 1000.0 * (float(row["arrival_fast_ns"]) - float(old["arrival_fast_ns"]))
            shifts.append((fast, slow, sink))
            shift_slow, shift_fast = f"{slow:+.1f}", f"{fast:+.1f}"
        for field in ("hold_in_fast_ns", "hold_out_fast_ns"):
            value = slack(row[field])
            if value is not None:
                if worst_hold is None or value < worst_hold[0]:
                    worst_hold = (value, sink, field)
                if value < 0.0:
                    problems.append(f"{sink}: {field} {value:.4f} ns")
        lines.append(f"{sink:58s} {row['net']:26s} {shift_slow:>11s} {shift_fast:>11s} "
                     f"{row['hold_in_fast_ns']:>10s} {row['hold_out_fast_ns']:>11s}")
    for sink in before:
        if sink not in after:
            problems.append(f"{sink} is no longer a sink of the loaded nets")
    if worst_hold is None:
        problems.append("no sink has a timed hold path")
    summary = []
    if shifts:
        fast, slow, sink = max(shifts)
        summary.append(f"clock_sink_shift: {len(shifts)} existing sinks, latest shift {fast:+.1f} ps at ff "
                       f"and {slow:+.1f} ps at ss ({sink})")
    if worst_hold is not None:
        summary.append(f"clock_sink_shift: worst hold slack at ff {worst_hold[0]:.4f} ns ({worst_hold[1]}, "
                       f"{worst_hold[2]})")
    return lines + [""] + summary, problems


def self_test(before, after, new_sinks):
    failures = []
    broken = {name: dict(row) for name, row in after.items()}
    name = next(iter(broken))
    broken[name]["hold_in_fast_ns"] = "-0.0100"
    if not compare(before, broken, new_sinks)[1]:
        failures.append("a sink with a hold miss passed")
    broken = {name: dict(row) for name, row in after.items() if name != next(iter(before))}
    if not compare(before, broken, new_sinks)[1]:
        failures.append("a sink lost from its net passed")
    if not compare(before, after, set())[1] and len(after) > len(before):
        failures.append("new sinks that the change does not name passed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    parser.add_argument("--plan", type=Path, required=True, help="spare assignment CSV: the new sinks")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        before = read_sinks(args.before)
        after = read_sinks(args.after)
        with open(args.plan, newline="") as handle:
            new_sinks = {row["flop"] for row in csv.DictReader(handle)}
        if not new_sinks:
            raise ShiftError(f"{args.plan} names no flip-flop")
        if args.self_test:
            failures = self_test(before, after, new_sinks)
            for failure in failures:
                print(f"self-test: FAIL {failure}")
            if failures:
                return 1
            print("self-test: a hold miss, a lost sink and an unnamed new sink each fail")
        lines, problems = compare(before, after, new_sinks)
        args.report.write_text("\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n")
        print("\n".join(lines))
        for problem in problems:
            print(f"clock_sink_shift: FAIL {problem}")
        if problems:
            return 1
        print("clock_sink_shift: PASS")
        return 0
    except (ShiftError, OSError, ValueError, KeyError) as error:
        print(f"clock_sink_shift: FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
