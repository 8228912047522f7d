#!/usr/bin/env python3
"""Continuous integration steps."""

import subprocess
import sys
import time

STEPS = [
    ("model tests", "python3 -m pytest -q model"),
    ("release sources patched, and their model tests",
     "make sources && python3 -m pytest -q build/src_1_1/model && python3 -m pytest -q build/src_1_2/model"
     " && python3 -m pytest -q build/src_2_0/model && python3 -m pytest -q build/src_2_1/model"
     " && python3 -m pytest -q build/src_4_0/model"),
    ("release 4.0 sign-off lock, design, bench, coverage, mutants",
     "signoff run signoff/cringle_sm_128.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_4_0 -j 8"),
    ("release 4.0 RTL at 256 points equal to release 2.1's", "make rtl-equivalence RELEASE=4.0"),
    ("release 4.0 flow through global placement, scan stitching, spare cells and SRAM clock gates",
     "make ci-flow-4.0"),
    ("release 4.0 flow log: constraints and supplies", "make ci-flow-log-4.0"),
    ("equivalence of release 4.0's stitched netlist with its RTL", "make equivalence-4.0"),
    ("early sign-off on release 4.0's placed layout", "make early-4.0"),
    ("floorplan and scan targets of release 4.0's outline", "make ci-floorplan-4.0"),
    ("release 4.0 scan shift through every chain", "make scan-check-4.0"),
    ("release 4.0 no unknown control output after reset", "make x-check-4.0"),
    ("stalled-sink depth at 128 and 256 points", "make stall-depth"),
    ("release 4.0 clock gates idle without their enables", "make gate-activity-4.0"),
    ("release 3.0 design and bench",
     "signoff run signoff/cringle_sm_90_compact.toml --only design,bench --out build/signoff_ci -j 8"),
    ("release 2.1 RTL equal to release 2.0's", "make rtl-equivalence RELEASE=2.1"),
    ("release 3.0 flow through global placement, scan stitching, spare cells and SRAM clock gates",
     "make ci-flow"),
    ("flow log: constraints and supplies", "make ci-flow-log"),
    ("equivalence of the stitched netlist with release 2.1's RTL", "make equivalence"),
    ("floorplan and scan targets of the compact outline", "make ci-floorplan"),
    ("release 2.1 design and bench",
     "signoff run signoff/cringle_sm_90_lp.toml --only design,bench --out build/signoff_ci_2_1 -j 8"),
    ("release 2.0 design and bench",
     "signoff run signoff/cringle_sm_90.toml --only design,bench --out build/signoff_ci_2_0 -j 8"),
    ("release 1.2 design and bench",
     "signoff run signoff/cringle_sm_1_2.toml --only design,bench --out build/signoff_ci_1_2 -j 8"),
]


def main():
    only = sys.argv[1:]
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and not any(word in name for word in only):
            continue
        print(f"ci: start  {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        minutes = (time.time() - start) / 60.0
        if result.returncode == 0:
            passed += 1
            print(f"ci: PASS   {name} ({minutes:.1f} min)", flush=True)
        else:
            failed += 1
            print(f"ci: FAIL   {name} (exit {result.returncode}, {minutes:.1f} min)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
