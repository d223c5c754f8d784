#!/usr/bin/env python3
"""Bad input for the flat timing script: resolved constraints whose port budgets of one clock count from two registers must fail."""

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
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/flat_timing_two_references")
    args = parser.parse_args()

    netlist = args.lane_out / "layout/final.v"
    spef = args.lane_out / "parasitics/SS.spef"
    constraints = args.lane_out / "timing/func/SS/effective.sdc"
    for path in (netlist, spef, constraints):
        if not path.is_file():
            print(f"two references: missing {path}")
            return 1

    # the lane as signed off, with the last core_clk budget moved to another register
    out = args.work / "out"
    for folder, name, source in (("layout", "final.v", netlist), ("parasitics", "SS.spef", spef)):
        (out / folder).mkdir(parents=True, exist_ok=True)
        (out / folder / name).unlink(missing_ok=True)
        (out / folder / name).symlink_to(source.resolve())
    lines = constraints.read_text().splitlines()
    pattern = re.compile(r"(-clock \[get_clocks \{core_clk\}\].*-reference_pin \[get_pins \{)([^}]+)(\}\])")
    budgets = [index for index, line in enumerate(lines) if pattern.search(line)]
    if not budgets:
        print(f"two references: {constraints} has no core_clk budget with a reference pin")
        return 1
    last = budgets[-1]
    lines[last] = pattern.sub(r"\g<1>u_dac_reset_sync.stage[1]$_DFF_PN0_/CLK\g<3>", lines[last])
    timing = out / "timing/func/SS"
    timing.mkdir(parents=True, exist_ok=True)
    (timing / "effective.sdc").write_text("\n".join(lines) + "\n")

    environment = dict(os.environ, LEVEL="bbfb_lane", MODE="func", CORNER="SS",
                       LEVEL_OUT=str(out), REPORT_DIR=str(args.work / "report"))
    result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    (args.work / "flat_timing.log").write_text(result.stdout + result.stderr)

    # the script must stop on the second register and name the clock
    if result.returncode == 1 and "FLAT TIMING FAIL" in result.stdout \
            and any(line.startswith("FAIL ") and "core_clk counts from both" in line for line in result.stdout.splitlines()):
        print("two references: the script refused a clock with two reference registers, as it should")
        return 0
    print(f"two references: expected a refusal of two reference registers, got exit {result.returncode}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
