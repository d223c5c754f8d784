#!/usr/bin/env python3
"""Bad input for the release figures: a lane sign-off report that lacks a figure, or holds null for it, must fail."""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/release_figures.py"
FIGURE = "hold_slack_func_TT_ns"


def run(lane_folder, top_power_ir, output):
    command = [sys.executable, str(SCRIPT), str(output), "--lane-signoff", str(lane_folder)]
    if top_power_ir is not None:
        command += ["--top-power-ir", str(top_power_ir)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


# the run folder as it is, but for its report
def copy_folder(original, copy, change):
    copy.mkdir()
    for entry in original.iterdir():
        if entry.name != "report.json":
            (copy / entry.name).symlink_to(entry.resolve())
    report = json.loads((original / "report.json").read_text())
    change(report["figures"])
    (copy / "report.json").write_text(json.dumps(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-signoff", type=Path, default=ROOT / "build/signoff/bbfb_lane")
    parser.add_argument("--top-power-ir", type=Path, default=None,
                        help="the top's power and IR run, where its sign-off run has none")
    args = parser.parse_args()

    if not (args.lane_signoff / "report.json").is_file():
        print(f"release figures bad: missing {args.lane_signoff / 'report.json'}")
        return 1

    with tempfile.TemporaryDirectory(prefix="release_figures_") as work:
        work = Path(work)

        # The untouched report must pass, so that the failures below come from the change.
        status, log = run(args.lane_signoff, args.top_power_ir, work / "intact.csv")
        if status != 0 or not (work / "intact.csv").is_file():
            print(f"release figures bad: the untouched inputs fail (exit {status}): {log}")
            return 1

        cases = {"removed": lambda figures: figures.pop(FIGURE),
                 "null": lambda figures: figures.update({FIGURE: None})}
        failed = 0
        for name, change in cases.items():
            folder = work / name
            copy_folder(args.lane_signoff, folder, change)
            output = work / f"{name}.csv"
            status, log = run(folder, args.top_power_ir, output)
            if status != 0 and FIGURE in log and not output.exists():
                print(f"{name} {FIGURE}: exit {status}, nothing written, as it should ({log})")
            else:
                print(f"{name} {FIGURE}: expected a failure naming {FIGURE} and no output, "
                      f"got exit {status}{', with output' if output.exists() else ''} ({log or 'no message'})")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
