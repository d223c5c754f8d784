#!/usr/bin/env python3
"""Bad input for the clock pin split: a top SPEF in which a lane's clock pin is cut off its net must fail."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/clock_pin_split.py"


def pin_token(spef, lane, clock):
    delimiter = ":"
    index = None
    with open(spef, "rb") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == b"*DELIMITER" and len(fields) == 2:
                delimiter = fields[1].decode()
            elif len(fields) == 2 and fields[1] == lane.encode() and fields[0][:1] == b"*" and fields[0][1:].isdigit():
                index = fields[0].decode()
            elif fields[0] == b"*D_NET":
                break
    return f"{index or lane}{delimiter}{clock}"


# one copy without the pin's resistors and one without its *CONN entry
def write_copies(spef, token, unresistored, unconnected):
    dropped = {"resistors": 0, "connections": 0}
    section = None
    pin = token.encode()
    with open(spef, "rb") as source, open(unresistored, "wb") as first, open(unconnected, "wb") as second:
        for line in source:
            fields = line.split()
            if fields and fields[0] in (b"*CONN", b"*CAP", b"*RES", b"*END"):
                section = fields[0]
            if section == b"*RES" and len(fields) == 4 and pin in fields[1:3]:
                dropped["resistors"] += 1
            else:
                first.write(line)
            if section == b"*CONN" and len(fields) >= 2 and fields[:2] == [b"*I", pin]:
                dropped["connections"] += 1
            else:
                second.write(line)
    return dropped


def run(top_spef, lane_spef, output):
    output.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--top-spef", str(top_spef), "--lane-spef", str(lane_spef),
                             str(output)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/signoff/bbfb/parasitics/SS.spef")
    parser.add_argument("--lane-spef", type=Path, default=ROOT / "build/signoff/bbfb_lane/parasitics/SS.spef")
    parser.add_argument("--lane", default="u_lane_0")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/clock_pin_split_bad")
    args = parser.parse_args()

    for path in (args.top_spef, args.lane_spef):
        if not path.is_file():
            print(f"clock pin split bad: missing {path}")
            return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # The untouched files must pass, so that the failures below come from the cut.
    status, log = run(args.top_spef, args.lane_spef, args.work / "intact.csv")
    (args.work / "intact.log").write_text(log)
    if status != 0 or not (args.work / "intact.csv").is_file():
        print(f"clock pin split bad: the untouched SPEF files fail (exit {status}), see {args.work / 'intact.log'}")
        return 1

    token = pin_token(args.top_spef, args.lane, "core_clk")
    unresistored = args.work / "no_pin_resistor.spef"
    unconnected = args.work / "no_pin_connection.spef"
    dropped = write_copies(args.top_spef, token, unresistored, unconnected)
    if dropped["resistors"] == 0 or dropped["connections"] != 1:
        print(f"clock pin split bad: {token} has {dropped['resistors']} resistors "
              f"and {dropped['connections']} *CONN entries in {args.top_spef}")
        return 1
    print(f"clock pin split bad: copies in {args.work} without the *CONN entry of {token} "
          f"and without its resistors ({dropped['resistors']})")

    failed = 0
    pin = f"{args.lane}/core_clk"
    cases = ((unresistored, f"{pin} is not connected to the driver"), (unconnected, f"no net connects {pin}"))
    for spef, expected in cases:
        output = spef.with_suffix(".csv")
        status, log = run(spef, args.lane_spef, output)
        spef.with_suffix(".log").write_text(log)
        message = next((line for line in log.splitlines() if line.startswith("clock pin split:")), "")
        if status != 0 and expected in message and not output.exists():
            print(f"{spef.name}: exit {status}, as it should ({message})")
        else:
            print(f"{spef.name}: expected a failure naming '{expected}', got exit {status} ({message or 'no message'})")
            failed += 1

    # the copies are large and of no use once read
    if failed == 0:
        unresistored.unlink()
        unconnected.unlink()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
