#!/usr/bin/env python3
"""Bad input for the flat timing script: a lane SPEF that stops after half of its nets must fail."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-out", type=Path, default=ROOT / "build/signoff/bbfb_lane",
                        help="sign-off output folder of the lane")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/flat_timing_cut_spef")
    args = parser.parse_args()

    netlist = args.lane_out / "layout/final.v"
    spef = args.lane_out / "parasitics/SS.spef"
    constraints = args.lane_out / "timing/func/SS/effective.sdc"
    for path in (netlist, spef, constraints):
        if not path.is_file():
            print(f"cut SPEF: missing {path}")
            return 1

    # the lane's netlist as it is, and its SPEF up to the middle net
    layout = args.work / "out/layout"
    parasitics = args.work / "out/parasitics"
    layout.mkdir(parents=True, exist_ok=True)
    parasitics.mkdir(parents=True, exist_ok=True)
    (layout / "final.v").unlink(missing_ok=True)
    (layout / "final.v").symlink_to(netlist.resolve())
    timing = args.work / "out/timing/func/SS"
    timing.mkdir(parents=True, exist_ok=True)
    (timing / "effective.sdc").unlink(missing_ok=True)
    (timing / "effective.sdc").symlink_to(constraints.resolve())
    text = spef.read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(starts) < 2:
        print(f"cut SPEF: {spef} holds {len(starts)} nets")
        return 1
    (parasitics / "SS.spef").write_text(text[:starts[len(starts) // 2]])

    environment = dict(os.environ, LEVEL="bbfb_lane", MODE="func", CORNER="SS",
                       LEVEL_OUT=str(args.work / "out"), REPORT_DIR=str(args.work / "report"))
    result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    (args.work / "flat_timing.log").write_text(result.stdout + result.stderr)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    for line in failures:
        print(line)

    # the script must finish and name the missing parasitics
    if result.returncode == 1 and "FLAT TIMING FAIL" in result.stdout \
            and any("lack parasitics" in line for line in failures):
        print(f"cut SPEF: {len(starts) - len(starts) // 2} of {len(starts)} nets left out, the script failed as it should")
        return 0
    print(f"cut SPEF: expected a failure on missing parasitics, got exit {result.returncode}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
