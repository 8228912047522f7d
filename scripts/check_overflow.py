#!/usr/bin/env python3
# Global-route overflow after the router's last pass

import argparse
import re
import sys
import tempfile
from pathlib import Path

TITLE = "[INFO GRT-0096] Final congestion report:"
HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion$")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
RULE = re.compile(r"^-+$")
TIGHTEST = re.compile(r"^\[INFO GRT-9011\] Tightest area (.*)$")


class ReportError(Exception):
    pass


# Read the last congestion table of a stage log, with the tightest area after it
# Every line between the title and the total must be a rule, the header or a layer row.
def read_log(path):
    if not path.exists():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().split("\n")
    starts = [number for number, line in enumerate(lines) if line.strip() == TITLE]
    if not starts:
        raise ReportError(f"{path} has no final congestion report")
    layers = {}
    total = None
    tightest = ""
    number = starts[-1] + 1
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or RULE.match(line) or HEADER.match(line):
            if total is not None:
                break
            continue
        found = ROW.match(line)
        if not found:
            raise ReportError(f"{path}:{number}: line not understood in the congestion report: {line[:100]}")
        name = found.group(1)
        figures = {"resource": int(found.group(2)), "demand": int(found.group(3)), "usage": float(found.group(4)),
                   "horizontal": int(found.group(5)), "vertical": int(found.group(6)), "overflow": int(found.group(7))}
        if name == "Total":
            total = figures
        else:
            layers[name] = figures
    if total is None or not layers:
        raise ReportError(f"{path}: the final congestion report has no total")
    for line in lines[number:number + 3]:
        found = TIGHTEST.match(line.strip())
        if found:
            tightest = found.group(1)
    if sum(layer["overflow"] for layer in layers.values()) != total["overflow"]:
        raise ReportError(f"{path}: the layers' overflow does not add up to the total")
    return layers, total, tightest


def summarize(path, quiet=False):
    layers, total, tightest = read_log(path)
    if quiet:
        return total["overflow"]
    for name, layer in layers.items():
        if layer["resource"]:
            print(f"check_overflow: {name}: usage {layer['usage']:.2f}%, overflow {layer['overflow']} "
                  f"(horizontal {layer['horizontal']}, vertical {layer['vertical']})")
    print(f"check_overflow: {path}: final overflow {total['overflow']}, usage {total['usage']:.2f}%"
          + (f"; tightest area {tightest}" if tightest else ""))
    return total["overflow"]


# Bad logs that the check must refuse
def self_test():
    table = (TITLE + "\nLayer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\n"
             "---------\nmet1            614264         69205           11.27%             1 /  0 /  {met1}\n"
             "met2            564455        130786           23.17%             0 /  0 /  0\n---------\n"
             "Total          1178719        199991           16.97%             1 /  0 /  {total}\n\n")
    cases = {"an overflowing layer": (table.format(met1=3, total=3), "overflow"),
             "a total that does not add up": (table.format(met1=3, total=0), "error"),
             "an unparsed line": (table.format(met1=0, total=0).replace("met2 ", "met2 x "), "error"),
             "no congestion report": ("[INFO GRT-0018] Total wirelength: 1 um\n", "error")}
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "stage.log"
        for label, (text, expected) in cases.items():
            path.write_text(text)
            try:
                outcome = "overflow" if summarize(path, quiet=True) else "clean"
            except ReportError:
                outcome = "error"
            if outcome != expected:
                print(f"check_overflow: FAIL: self-test on {label} gave {outcome}")
                return False
    print("check_overflow: self-test PASS: an overflowing layer, a wrong total, an unparsed line "
          "and a log without the report are refused")
    return True


def main():
    parser = argparse.ArgumentParser(description="Read the global router's final congestion report from a stage log")
    parser.add_argument("log", type=Path)
    parser.add_argument("--figure", action="store_true", help="give the overflow as a figure and do not fail on it")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test and not self_test():
        sys.exit(1)
    try:
        overflow = summarize(options.log)
    except ReportError as error:
        print(f"check_overflow: FAIL: {error}")
        sys.exit(1)
    if overflow and not options.figure:
        print(f"check_overflow: FAIL: overflow {overflow} remains before detailed routing")
        sys.exit(1)
    print(f"check_overflow: {'figure' if options.figure else 'PASS'}: final overflow {overflow}")


if __name__ == "__main__":
    main()
