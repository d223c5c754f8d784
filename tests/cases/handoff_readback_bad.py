#!/usr/bin/env python3
"""Bad input for the hand-off read-back: an SS view with one clock-to-output arc a quarter slower must fail."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from handoff_readback import LIMIT_PS  # noqa: E402

PORT = "dac_data_0[0]"
NEIGHBOUR = "dac_data_0[1]"
CLOCK = "dac_clk_0"
SCALE = 1.25


def scale_arc(text):
    """The view with the delay tables of one port's arc from its clock scaled."""
    start = text.index(f'pin("{PORT}") {{')
    arc = text.index(f'related_pin : "{CLOCK}";', start)
    end = min(index for index in (text.find("timing()", arc), text.find("pin(", arc)) if index >= 0)
    scaled = 0

    def scale(match):
        nonlocal scaled
        scaled += 1
        values = ",".join(f"{float(value) * SCALE:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    section = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', scale, text[arc:end])
    if scaled != 2:
        raise ValueError(f"found {scaled} delay tables in the arc from {CLOCK} to {PORT}, not 2")
    return text[:arc] + section + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff", help="hand-off folder of both levels")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_check/bad")
    args = parser.parse_args()

    view = args.handoff / "bbfb/bbfb_ss.lib"
    if not view.is_file():
        print(f"scaled arc: missing {view}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    bad_view = args.work / "bbfb_ss.lib"
    try:
        bad_view.write_text(scale_arc(view.read_text()))
    except ValueError as problem:
        print(f"scaled arc: {problem}")
        return 1

    readback = args.work / "readback"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_readback.py"), "--handoff", str(args.handoff),
                             "--liberty", f"SS={bad_view}", "--corners", "SS", "--modes", "func",
                             "--work", str(readback)], cwd=ROOT, capture_output=True, text=True)
    (args.work / "handoff_readback.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")

    # The check must finish, fail, and put the scaled port over the limit
    # while its untouched neighbour stays within it.
    try:
        with (readback / "handoff_readback.csv").open() as handle:
            rows = {(row["port"], row["check"]): row for row in csv.DictReader(handle)}
        differences = {key: float(rows[key]["difference_ps"]) for key in
                       [(PORT, "setup"), (PORT, "hold"), (NEIGHBOUR, "setup"), (NEIGHBOUR, "hold")]}
    except (OSError, KeyError, ValueError) as problem:
        print(f"scaled arc: the read-back left no comparison to judge ({problem})")
        return 1
    caught = all(abs(differences[(PORT, check)]) > LIMIT_PS for check in ("setup", "hold"))
    quiet = all(abs(differences[(NEIGHBOUR, check)]) <= LIMIT_PS for check in ("setup", "hold"))
    summary = ", ".join(f"{port} {check} {value:+.1f} ps" for (port, check), value in differences.items())
    if result.returncode == 1 and "READBACK FAIL" in result.stdout and caught and quiet:
        print(f"scaled arc: {summary}; the read-back failed as it should")
        return 0
    print(f"scaled arc: expected a failure at {PORT} alone, got exit {result.returncode} ({summary})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
