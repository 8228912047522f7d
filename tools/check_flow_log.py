#!/usr/bin/env python3
# Constraint check of laypnr flow logs

import argparse
import re
import sys
from pathlib import Path

# laypnr's warnings for a constraint whose objects match nothing or the wrong kind
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] (.*(?:not found|does nothing|is left out|ousts).*)")

# check_setup's summary lines, such as 'Warning: There are 3 unconstrained endpoints.'
GAP = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.?$")

# read_sdc names each constraint file that it reads
SDC_READ = re.compile(r"^read (\S+\.sdc)\b")

# The gap whose pins may all be spare cells, whose clocks a tie cell holds low
UNCLOCKED = "unclocked register/latch pins"


# Pins that the report lists under each summary line
def listed_pins(findings):
    pins = {}
    current = None
    for line in findings:
        gap = GAP.match(line)
        if gap:
            current = gap.group(2)
            pins[current] = []
        elif current is not None and line.startswith(" "):
            pins[current].append(line.strip())
        else:
            current = None
    return pins


# A gap of unclocked pins passes only if the report lists every pin and each is a spare's
def spare_gap(count, kind, pins, prefix):
    if prefix is None or kind != UNCLOCKED:
        return False
    listed = pins.get(kind, [])
    return len(listed) == count and all(pin.split("/")[0].startswith(prefix) for pin in listed)


def main():
    parser = argparse.ArgumentParser(description="Fail on unconstrained endpoints and constraints that match nothing")
    parser.add_argument("logs", nargs="+", help="flow logs")
    parser.add_argument("--report", required=True, help="check_setup -verbose report of the last step")
    parser.add_argument("--final", required=True, help="log of the step that wrote the report")
    parser.add_argument("--spares", help="name prefix of spare cells, whose tied clocks are not a gap")
    options = parser.parse_args()
    if options.final not in options.logs:
        options.logs.append(options.final)

    faults = []
    report = Path(options.report)
    findings = []
    if report.is_file():
        findings = [line for line in report.read_text(errors="replace").splitlines() if line.strip()]
    pins = listed_pins(findings)
    spare_pins = 0
    for name in options.logs:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name}: missing log")
            continue
        read = 0
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
            if SDC_READ.match(line):
                read += 1
            found = UNMATCHED.search(line)
            if found:
                faults.append(f"{name}:{number}: constraint matches nothing: {found.group(2)} ({found.group(1)})")
            gap = GAP.match(line)
            if gap and int(gap.group(1)) > 0 and not spare_gap(int(gap.group(1)), gap.group(2), pins, options.spares):
                faults.append(f"{name}:{number}: {gap.group(1)} {gap.group(2)}")
        print(f"check_flow_log: {name}: constraints read {read} times")
        if read == 0 and name == options.final:
            faults.append(f"{name}: no constraint file was read, so nothing could be checked")

    if not report.is_file():
        faults.append(f"{options.report}: missing, so check_setup did not run")
    else:
        for line in findings:
            gap = GAP.match(line)
            if gap and spare_gap(int(gap.group(1)), gap.group(2), pins, options.spares):
                spare_pins = int(gap.group(1))
                print(f"check_flow_log: {options.report}: {spare_pins} {gap.group(2)}, all on spare cells "
                      f"({options.spares}*), whose clocks are tied low")
            elif gap:
                faults.append(f"{options.report}: {gap.group(1)} {gap.group(2)}")
        if findings and not any(GAP.match(line) for line in findings):
            faults.append(f"{options.report}: {len(findings)} lines that this check cannot read")
        print(f"check_flow_log: {options.report}: {len(findings)} lines of findings")

    for fault in faults:
        print(f"check_flow_log: FAIL {fault}")
    if faults:
        print(f"check_flow_log: {len(faults)} faults")
        return 1
    print(f"check_flow_log: PASS, {len(options.logs)} logs without unconstrained endpoints or unmatched constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
