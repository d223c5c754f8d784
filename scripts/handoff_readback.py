#!/usr/bin/env python3
"""Read the top's hand-off views back as the chip would, and hold their port slacks to flat timing."""

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# The views may read a port up to 10 ps away from flat timing. The top meets
# hold at its ports at FF with only a few picoseconds to spare, so a larger
# error in the views could hide a hold miss in the chip or invent one.
LIMIT_PS = 10.0


def liberty_ports(path):
    """The ports of the block in its Liberty view, as (name, direction, range)."""
    text = path.read_text()
    widths = {name: (int(first), int(last)) for name, first, last in re.findall(
        r'type \("([^"]+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for name, bus_type, direction in re.findall(
            r'bus\("([^"]+)"\) \{\s*bus_type : (\S+);\s*direction : (\w+);', text):
        if bus_type not in widths:
            raise ValueError(f"{path}: bus {name} has no type {bus_type}")
        ports.append((name, direction, widths[bus_type]))
    for name, direction in re.findall(r'pin\("([^"\[\]]+)"\) \{\s*direction : (\w+);', text):
        ports.append((name, direction, None))
    if not ports:
        raise ValueError(f"{path} holds no port")
    return sorted(ports)


def write_wrapper(ports, path):
    lines = ["module bbfb_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, span in ports:
        bits = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {direction}{bits} {name};")
    lines.append("")
    lines.append("  bbfb u_bbfb (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_references(path):
    with path.open() as handle:
        return {row["pin"]: (float(row["early_ps"]), float(row["late_ps"])) for row in csv.DictReader(handle)}


def adapt_sdc(text, references):
    """The hand-off constraints on the wrapper's ports.

    A budget counted from a register inside the block becomes a plain delay
    on the port, moved by that register's clock latency. OpenSTA takes the
    late latency of a reference pin for setup and the early one for hold, at
    inputs and outputs alike. Case analysis on pins inside the block has no
    object in the wrapper and is left out.
    """
    adapted = []
    for line in text.splitlines():
        if line.startswith("current_design"):
            adapted.append("current_design bbfb_wrapper")
            continue
        if "get_pins" not in line:
            adapted.append(line)
            continue
        if line.startswith("set_case_analysis"):
            adapted.append(f"# inside the block: {line}")
            continue
        match = re.match(r"(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]+)\}\](.*)$", line)
        if not match or "-clock_fall" in line:
            raise ValueError(f"no rule for the constraint: {line}")
        command, direction, value, middle, pin, tail = match.groups()
        if pin not in references:
            raise ValueError(f"no latency measured at the reference pin {pin}")
        early, late = references[pin]
        sides = [side for side in ("-min", "-max") if f" {side} " in f" {middle} "]
        if not sides:
            sides = ["-min", "-max"]
            middle = f"{middle} -add_delay" if "-add_delay" not in middle else middle
        for side in sides:
            latency = late if side == "-max" else early
            delay = float(value) + latency if direction == "input" else float(value) - latency
            words = middle if f" {side}" in f" {middle}" else f"{middle} {side}"
            adapted.append(f"{command} {delay:.4f} {words}{tail}")
    return "\n".join(adapted) + "\n"


def read_slacks(path):
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no slack")
    return {(row["port"], row["check"]): float(row["slack_ps"]) for row in rows}


def run_session(command, environment, log, timeout):
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    text = log.read_text()
    if result.returncode != 0 or "READBACK DONE" not in text:
        reasons = [line for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))]
        return f"exit {result.returncode}: {reasons[0] if reasons else 'no end line'}"
    return None


def session(mode, corner, args, wrapper):
    """Flat timing first, then the views with the latencies that it measured."""
    name = f"{mode}_{corner}"
    lower = corner.lower()
    top = args.handoff / "bbfb"
    lane = args.handoff / "bbfb_lane"
    base = dict(os.environ, MODE=mode, CORNER=corner, SDC=str(top / f"bbfb_{mode}.sdc"), TMPDIR="/tmp")

    flat_slacks = args.work / f"flat_{name}.csv"
    references = args.work / f"reference_{name}.csv"
    flat = dict(base, SIDE="flat", SLACK_OUT=str(flat_slacks), REFERENCE_OUT=str(references),
                TOP_NETLIST=str(top / "bbfb.v"), LANE_NETLIST=str(lane / "bbfb_lane.v"),
                TOP_SPEF=str(top / f"bbfb_{lower}.spef"), LANE_SPEF=str(lane / f"bbfb_lane_{lower}.spef"))
    error = run_session(["sta", "-no_init", "-threads", "4", "-exit", str(ROOT / "scripts/handoff_readback.tcl")],
                        flat, args.work / f"flat_{name}.log", args.timeout)
    if error:
        return f"flat session: {error}"

    try:
        sdc = args.work / f"wrapper_{name}.sdc"
        sdc.write_text(adapt_sdc((top / f"bbfb_{mode}.sdc").read_text(), read_references(references)))
    except (OSError, ValueError, KeyError) as problem:
        return f"constraints: {problem}"

    views_slacks = args.work / f"views_{name}.csv"
    views = dict(base, SIDE="views", SDC=str(sdc), SLACK_OUT=str(views_slacks), WRAPPER=str(wrapper),
                 BLOCK_LEF=str(args.lef), BLOCK_LIBERTY=str(args.liberty[corner]))
    error = run_session(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                         str(ROOT / "scripts/handoff_readback.tcl")],
                        views, args.work / f"views_{name}.log", args.timeout)
    if error:
        return f"views session: {error}"
    return None


def compare(mode, corner, args, rows):
    """Rows of the comparison, and the session's verdict."""
    name = f"{mode}_{corner}"
    try:
        flat = read_slacks(args.work / f"flat_{name}.csv")
        views = read_slacks(args.work / f"views_{name}.csv")
    except (OSError, ValueError, KeyError) as problem:
        return {"verdict": "error", "reason": str(problem)}
    missing = []
    worst = {}
    over = 0
    for key in sorted(set(flat) | set(views)):
        port, check = key
        view_slack = views.get(key)
        flat_slack = flat.get(key)
        difference = None if view_slack is None or flat_slack is None else view_slack - flat_slack
        rows.append([port, mode, corner, check, fmt(view_slack), fmt(flat_slack), fmt(difference)])
        if difference is None:
            missing.append(f"{port} {check} ({'views' if view_slack is None else 'flat'} side has none)")
            continue
        over += abs(difference) > LIMIT_PS
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port)
    verdict = "pass" if not missing and over == 0 and worst else "fail"
    return {"verdict": verdict, "compared": len(set(flat) & set(views)), "missing": missing, "over": over,
            "worst": worst}


def fmt(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff", help="hand-off folder of both levels")
    parser.add_argument("--lef", type=Path, help="abstract of the top (default: the hand-off one)")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="timing view to read at a corner in place of the hand-off one")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_check/readback")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    args = parser.parse_args()

    args.handoff = args.handoff.resolve()
    args.lef = (args.lef or args.handoff / "bbfb/bbfb.lef").resolve()
    if any("=" not in item for item in args.liberty):
        parser.error("--liberty takes CORNER=FILE")
    chosen = dict(item.split("=", 1) for item in args.liberty)
    args.liberty = {corner: Path(chosen.get(corner, args.handoff / f"bbfb/bbfb_{corner.lower()}.lib")).resolve()
                    for corner in args.corners}
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in list(args.work.glob("*.csv")) + list(args.work.glob("*.log")) + list(args.work.glob("*.sdc")):
        stale.unlink()

    inputs = [args.lef, args.handoff / "bbfb/bbfb.v", args.handoff / "bbfb_lane/bbfb_lane.v"]
    inputs += [args.handoff / f"bbfb/bbfb_{mode}.sdc" for mode in args.modes]
    for corner in args.corners:
        inputs += [args.liberty[corner], args.handoff / f"bbfb/bbfb_{corner.lower()}.spef",
                   args.handoff / f"bbfb_lane/bbfb_lane_{corner.lower()}.spef"]
    absent = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if absent:
        print("READBACK FAIL: missing " + ", ".join(absent))
        return 1

    # One wrapper serves every corner, so the views of all corners must show the same ports.
    try:
        ports = {corner: liberty_ports(args.liberty[corner]) for corner in args.corners}
    except ValueError as problem:
        print(f"READBACK FAIL: {problem}")
        return 1
    first = args.corners[0]
    for corner in args.corners[1:]:
        if ports[corner] != ports[first]:
            print(f"READBACK FAIL: the {corner} view has other ports than the {first} view")
            return 1
    wrapper = args.work / "bbfb_wrapper.v"
    write_wrapper(ports[first], wrapper)
    print(f"wrapper of {len(ports[first])} ports in {wrapper}")

    # two sessions at a time, four threads each
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=2) as pool:
        errors = dict(zip(pairs, pool.map(lambda pair: session(*pair, args, wrapper), pairs)))

    rows = []
    results = {}
    for pair in pairs:
        results[pair] = {"verdict": "error", "reason": errors[pair]} if errors[pair] else compare(*pair, args, rows)

    with (args.work / "handoff_readback.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "mode", "corner", "check", "slack_views_ps", "slack_flat_ps", "difference_ps"])
        writer.writerows(rows)

    failed = 0
    with (args.work / "sessions.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "compared", "over_limit", "missing", "worst_setup_ps", "worst_setup_port",
                         "worst_hold_ps", "worst_hold_port", "verdict"])
        for (mode, corner), result in results.items():
            if result["verdict"] == "error":
                failed += 1
                print(f"{mode} {corner}: FAIL, the check did not run ({result['reason']})")
                writer.writerow([mode, corner, "", "", "", "", "", "", "", "error"])
                continue
            worst = [result["worst"].get(check, (None, "")) for check in ("setup", "hold")]
            writer.writerow([mode, corner, result["compared"], result["over"], len(result["missing"]),
                             fmt(worst[0][0]), worst[0][1], fmt(worst[1][0]), worst[1][1], result["verdict"]])
            print(f"{mode} {corner}: {result['compared']} port slacks compared, worst difference setup "
                  f"{fmt(worst[0][0])} ps ({worst[0][1]}), hold {fmt(worst[1][0])} ps ({worst[1][1]}), "
                  f"{result['over']} over {LIMIT_PS:.0f} ps, {len(result['missing'])} missing: "
                  f"{'pass' if result['verdict'] == 'pass' else 'FAIL'}")
            if result["verdict"] != "pass":
                failed += 1
            for item in result["missing"][:5]:
                print(f"  missing: {item}")

    print(f"figures in {args.work / 'handoff_readback.csv'} and {args.work / 'sessions.csv'}")
    if failed:
        print(f"READBACK FAIL: {failed} of {len(pairs)} sessions")
        return 1
    print(f"READBACK PASS: {len(pairs)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
