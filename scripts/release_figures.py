#!/usr/bin/env python3
"""Release figures of bbfb_lane and bbfb, gathered from the sign-off runs and the project's checks into one CSV."""

import argparse
import csv
import json
import math
import os
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = 4
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
COLUMNS = ("figure", "level", "mode", "corner", "value", "unit", "source")


class Missing(Exception):
    pass


def shown(path):
    # the build folder is a link, so keep the path as given rather than resolve it
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{where} is not a number ({value!r})")
    return value


def parse_number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Missing(f"{where} is not a number ({text!r})") from None
    return number(value, where)


def written(value):
    if isinstance(value, str):
        return value
    return "{:.10g}".format(round(value, 4))


class Table:
    def __init__(self):
        self.rows = []

    def add(self, figure, level, mode, corner, value, unit, source):
        if value is None or (isinstance(value, str) and not value.strip()):
            raise Missing(f"{figure} of {level} has no value in {source}")
        self.rows.append((figure, level, mode, corner, written(value), unit, source))


def read_text(path):
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Missing(f"{shown(path)} cannot be read: {error}") from None


def read_csv(path, needed):
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    if not lines:
        raise Missing(f"{shown(path)} is empty")
    header = next(csv.reader(lines[:1]))
    absent = [name for name in needed if name not in header]
    if absent:
        raise Missing(f"{shown(path)} has no column {', '.join(absent)}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise Missing(f"{shown(path)} has a header and no rows")
    return rows


# sign-off report

class Report:
    def __init__(self, folder, level):
        self.folder = folder
        self.path = folder / "report.json"
        self.source = shown(self.path)
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise Missing(f"{self.source} is not JSON: {error}") from None
        for key in ("top", "verdict", "figures", "checks", "inputs"):
            if key not in self.data:
                raise Missing(f"{self.source} has no key {key}")
        if self.data["top"] != level:
            raise Missing(f"{self.source} is a run of {self.data['top']}, not of {level}")
        self.level = level

    def has(self, name):
        return name in self.data["figures"]

    def figure(self, name):
        if not self.has(name):
            raise Missing(f"{self.source} has no figure {name}")
        return number(self.data["figures"][name], f"figure {name} in {self.source}")

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "items" not in check:
            raise Missing(f"{self.source} has no check {name}")
        return check

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                return item.get("text", "")
        raise Missing(f"{self.source} has no item {name} in the check {check}")


def signoff_figures(table, report):
    level = report.level
    source = report.source
    verdict = report.data["verdict"]
    if not isinstance(verdict, str) or not verdict:
        raise Missing(f"{source} gives no verdict")
    table.add("signoff_verdict", level, "", "", verdict, "", source)
    for name, check in report.data["checks"].items():
        status = check.get("status") if isinstance(check, dict) else None
        if not status:
            raise Missing(f"{source} gives no status for the check {name}")
        if status not in ("pass", "n/a"):
            table.add(f"signoff_check_{name}", level, "", "", status, "", source)

    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                value = report.figure(f"{check}_slack_{mode}_{corner}_ns")
                table.add(f"{check}_slack", level, mode, corner, value * 1000, "ps", source)

    # mean clock arrival at the level's own registers, from its clock port
    arrivals = {}
    for name in report.data["figures"]:
        found = re.fullmatch(r"clock_arrival_(\w+?)_(func|shift)_(SS|TT|FF)_ns", name)
        if found:
            arrivals.setdefault((found.group(1), found.group(2)), set()).add(found.group(3))
    for needed in (("core_clk", "func"), ("scan_clk", "shift")):
        if needed not in arrivals:
            raise Missing(f"{source} has no figure clock_arrival_{needed[0]}_{needed[1]}_*_ns")
    for (clock, mode), corners in sorted(arrivals.items()):
        for corner in CORNERS:
            value = report.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns")
            table.add(f"clock_arrival_{clock}", level, mode, corner, value * 1000, "ps", source)

    port_skews = 0
    for item in report.check("clocks")["items"]:
        found = re.fullmatch(r"port_skew/(\w+)/(\w+)/(\w+)", item.get("name", ""))
        if not found:
            continue
        mode, corner, clock = found.groups()
        values = re.match(r"([-\d.eE+]+) ns \(at most ([-\d.eE+]+)\)", item.get("text", ""))
        if not values:
            raise Missing(f"port skew of {clock} in {source} is not readable: {item.get('text')!r}")
        where = f"port skew of {clock} at {mode} {corner} in {source}"
        table.add(f"port_skew_{clock}", level, mode, corner, parse_number(values.group(1), where) * 1000, "ps", source)
        port_skews += 1
    if port_skews == 0:
        raise Missing(f"{source} has no port skew item in its clocks check")

    table.add("clock_skew", level, "", "", report.figure("clock_skew_ns") * 1000, "ps", source)
    table.add("port_skew", level, "", "", report.figure("port_skew_ns") * 1000, "ps", source)
    table.add("clock_slew", level, "", "TT", report.figure("clock_slew_ps"), "ps", source)
    table.add("die_width", level, "", "", report.figure("die_width_um"), "um", source)
    table.add("die_height", level, "", "", report.figure("die_height_um"), "um", source)
    table.add("placed_cells", level, "", "", report.figure("placed_cells"), "cells", source)
    table.add("cell_area", level, "", "", report.figure("cell_area_um2"), "um2", source)
    table.add("utilisation", level, "", "", report.figure("utilisation_pct"), "%", source)


# power and IR

def choose(reports, figure, level):
    holding = [report for report in reports if report.has(figure)]
    if not holding:
        raise Missing(f"no run of {level} gives {figure} (looked in "
                      + ", ".join(report.source for report in reports) + "); a power and IR run of its own "
                      "is given with --top-power-ir")
    if len(holding) > 1:
        raise Missing(f"{figure} of {level} is given by both " + " and ".join(report.source for report in holding)
                      + "; leave one of them out")
    return holding[0]


def same_database(signoff, other):
    own = f"build/{signoff.level}/"
    common = [name for name in signoff.data["inputs"] if name.startswith(own) and name in other.data["inputs"]]
    if not any(name.endswith(".odb") for name in common):
        raise Missing(f"{other.source} names no database of {signoff.level} among its inputs")
    for name in common:
        if signoff.data["inputs"][name] != other.data["inputs"][name]:
            raise Missing(f"{other.source} read another {name} than {signoff.source}")


def power_figures(table, report):
    source = report.source
    total = report.item("power", "total")
    found = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", total)
    if not found:
        raise Missing(f"the power total in {source} is not readable: {total!r}")
    mode, corner = found.group(3), found.group(4)
    power = report.figure("power_mw")
    table.add("power", report.level, mode, corner, power, "mW", source)
    table.add("macro_power", report.level, mode, corner, report.figure("macro_power_mw"), "mW", source)
    return power, mode, corner


def database_units(folder):
    path = folder / "layout/final.def"
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing")
    with open(path, errors="replace") as stream:
        for _, line in zip(range(200), stream):
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    raise Missing(f"{shown(path)} gives no UNITS DISTANCE MICRONS")


def rail_feed(path, units):
    line = next((line for line in read_text(path).splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise Missing(f"{shown(path)} sets no supply sources")
    shapes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    if not shapes:
        raise Missing(f"the supply sources in {shown(path)} are not readable")
    layers = sorted({shape[0] for shape in shapes})
    boxes = [tuple(int(value) / units for value in shape[1:]) for shape in shapes]
    widths = [box[2] - box[0] for box in boxes]
    heights = [box[3] - box[1] for box in boxes]
    # pitch across the straps
    vertical = sum(heights) > sum(widths)
    centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
    spacings = [after - before for before, after in zip(centres, centres[1:])]
    return {"shapes": len(shapes), "layers": " ".join(layers),
            "length": max(heights) if vertical else max(widths),
            "pitch": (min(spacings), max(spacings)) if spacings else None}


def rail_result(path, rail):
    text = read_text(path)
    fields = {}
    for key in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        found = re.search(rf"^{key}\s*:\s*(\S+)", text, re.MULTILINE)
        if not found:
            raise Missing(f"{shown(path)} gives no {key}")
        fields[key] = found.group(1)
    if fields["Net"] != rail:
        raise Missing(f"{shown(path)} is a result of {fields['Net']}, not of {rail}")
    drop = parse_number(fields["Worstcase IR drop"], f"worst IR drop in {shown(path)}")
    percent = parse_number(fields["Percentage drop"], f"percentage drop in {shown(path)}")
    return drop * 1000, percent


def ir_figures(table, report):
    level = report.level
    table.add("ir_drop", level, "", "TT", report.figure("ir_drop_pct"), "%", report.source)
    table.add("ir_drop_voltage", level, "", "TT", report.figure("ir_drop_mv"), "mV", report.source)
    notes = " ".join(report.check("ir").get("notes", []))
    units = database_units(report.folder)
    for rail in RAILS:
        log = report.folder / "ir" / f"{rail}.log"
        millivolts, percent = rail_result(log, rail)
        # the log rounds to two decimals, so it is held to the report's own figure for the rail
        item = report.item("ir", f"drop/{rail}")
        judged = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item)
        if not judged:
            raise Missing(f"the {rail} drop in {report.source} is not readable: {item!r}")
        if abs(float(judged.group(1)) - percent) > 0.006 or abs(float(judged.group(2)) - millivolts) > 0.006:
            raise Missing(f"{shown(log)} gives {percent} % and {millivolts} mV, "
                          f"but {report.source} gives {judged.group(1)} % and {judged.group(2)} mV")
        table.add(f"ir_drop_{rail}", level, "", "TT", percent, "%", shown(log))
        table.add(f"ir_drop_voltage_{rail}", level, "", "TT", millivolts, "mV", shown(log))
        script = report.folder / "ir" / f"{rail}.tcl"
        feed = rail_feed(script, units)
        claimed = re.search(rf"{rail} over its (\d+) pin shapes on (\w+)", notes)
        if claimed and (int(claimed.group(1)) != feed["shapes"] or claimed.group(2) != feed["layers"]):
            raise Missing(f"{shown(script)} feeds {rail} at {feed['shapes']} shapes on {feed['layers']}, "
                          f"but {report.source} says {claimed.group(1)} on {claimed.group(2)}")
        table.add(f"ir_feed_shapes_{rail}", level, "", "", feed["shapes"], "shapes", shown(script))
        table.add(f"ir_feed_layer_{rail}", level, "", "", feed["layers"], "", shown(script))
        table.add(f"ir_feed_length_{rail}", level, "", "", feed["length"], "um", shown(script))
        if feed["pitch"]:
            least, most = feed["pitch"]
            if most - least < 0.01:
                table.add(f"ir_feed_pitch_{rail}", level, "", "", least, "um", shown(script))
            else:
                table.add(f"ir_feed_pitch_min_{rail}", level, "", "", least, "um", shown(script))
                table.add(f"ir_feed_pitch_max_{rail}", level, "", "", most, "um", shown(script))


# flat timing and clock trees

def flat_figures(table, folder):
    path = folder / "flat_timing.csv"
    source = shown(path)
    rows = read_csv(path, ("mode", "corner", "check", "worst_slack_ps", "violating_endpoints", "verdict"))
    found = {}
    for row in rows:
        found[(row["mode"], row["corner"], row["check"])] = row
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                row = found.get((mode, corner, check))
                if row is None or row["verdict"] == "missing":
                    raise Missing(f"{source} has no {check} figure for {mode} at {corner}")
                where = f"{check} of {mode} at {corner} in {source}"
                table.add(f"flat_{check}_slack", "block", mode, corner,
                          parse_number(row["worst_slack_ps"], where), "ps", source)
                table.add(f"flat_{check}_violating_endpoints", "block", mode, corner,
                          parse_number(row["violating_endpoints"], where), "endpoints", source)

    path = folder / "clocks.csv"
    source = shown(path)
    rows = read_csv(path, ("figure", "clock", "group", "sinks", "min_ps", "max_ps", "mean_ps", "value_ps"))
    needed = {("skew", "core_clk", "block"), ("insertion_from_port", "core_clk", "block"), ("spread", "core_clk", "top")}
    for lane in range(LANES):
        group = f"u_lane_{lane}"
        needed |= {("skew", "core_clk", group), ("insertion_from_pin", "core_clk", group)}
        for clock in (f"adc_clk_{lane}", f"dac_clk_{lane}"):
            needed |= {("skew", clock, group), ("insertion_from_port", clock, group)}
    seen = set()
    arrivals = set()
    # the flat script measures the trees in func at SS only
    for row in rows:
        key = (row["figure"], row["clock"], row["group"])
        where = f"{' '.join(key)} in {source}"
        table.add(f"{row['clock']}_{row['figure']}", row["group"], "func", "SS",
                  parse_number(row["value_ps"], where), "ps", source)
        if (row["clock"], row["group"]) not in arrivals:
            arrivals.add((row["clock"], row["group"]))
            table.add(f"{row['clock']}_sinks", row["group"], "func", "SS", parse_number(row["sinks"], where),
                      "registers", source)
            for bound in ("min", "mean", "max"):
                table.add(f"{row['clock']}_arrival_{bound}", row["group"], "func", "SS",
                          parse_number(row[f"{bound}_ps"], where), "ps", source)
        seen.add(key)
    absent = sorted(needed - seen)
    if absent:
        raise Missing(f"{source} has no " + ", ".join(" ".join(key) for key in absent))


def share_figures(table, path):
    source = shown(path)
    columns = ("level", "cells", "cell_area_um2", "hold_cells", "hold_share_pct", "slvt_cells", "slvt_share_pct")
    rows = {row["level"]: row for row in read_csv(path, columns)}
    for name, level in (("bbfb_lane", "bbfb_lane"), ("bbfb", "bbfb"), (f"bbfb with {LANES} lanes", "block")):
        row = rows.get(name)
        if row is None:
            raise Missing(f"{source} has no row for {name}")
        where = f"row {name} of {source}"
        table.add("hold_repair_share", level, "", "", parse_number(row["hold_share_pct"], where), "%", source)
        table.add("hold_repair_cells", level, "", "", parse_number(row["hold_cells"], where), "cells", source)
        table.add("slvt_share", level, "", "", parse_number(row["slvt_share_pct"], where), "%", source)
        table.add("slvt_cells", level, "", "", parse_number(row["slvt_cells"], where), "cells", source)
        table.add("cells", level, "", "", parse_number(row["cells"], where), "cells", source)


def latency_figures(table, folder):
    path = folder / "lane_latency.txt"
    source = shown(path)
    lines = read_text(path).splitlines()
    header = next((line for line in lines if line.startswith("ADC  DAC  side")), None)
    if header is None:
        raise Missing(f"{source} has no table of sweep points")
    summary = None
    verdict = None
    latencies = []
    for line in lines:
        fields = line.split()
        if re.match(r"\s*\d+\s+\d+\s+[-+]\s", line):
            # offsets, side, phases and placement, then five latencies and the result
            if len(fields) != 13 or "-" in fields[7:12]:
                raise Missing(f"{source} has an incomplete sweep point: {line.strip()!r}")
            latencies.append([parse_number(value, f"latency in {source}") for value in fields[7:12]])
        found = re.match(r"(\d+) sweep points in \d+ runs, .* (\d+) failed", line)
        if found:
            summary = found
        if line in ("LANE LATENCY PASS", "LANE LATENCY FAIL"):
            verdict = line.split()[-1]
    if summary is None or verdict is None:
        raise Missing(f"{source} has no summary line or verdict")
    points = int(summary.group(1))
    if points != len(latencies):
        raise Missing(f"{source} counts {points} sweep points, but its table holds {len(latencies)}")
    # the table takes the test's own edge moves out of the restart columns
    values = [value for point in latencies for value in point]
    change = max(max(point) - min(point) for point in latencies)
    table.add("lane_latency_min", "bbfb_lane", "func", "", min(values), "ns", source)
    table.add("lane_latency_max", "bbfb_lane", "func", "", max(values), "ns", source)
    table.add("lane_latency_change_after_restart", "bbfb_lane", "func", "", change, "ns", source)
    table.add("lane_latency_sweep_points", "bbfb_lane", "func", "", points, "points", source)
    table.add("lane_latency_failed_points", "bbfb_lane", "func", "", int(summary.group(2)), "points", source)
    table.add("lane_latency_verdict", "bbfb_lane", "func", "", verdict, "", source)


def collect(args):
    table = Table()
    lane = Report(args.lane_signoff, "bbfb_lane")
    top = Report(args.top_signoff, "bbfb")
    signoff_figures(table, lane)
    signoff_figures(table, top)

    lane_power, lane_mode, lane_corner = power_figures(table, lane)
    ir_figures(table, lane)
    reports = [top]
    if args.top_power_ir is not None:
        extra = Report(args.top_power_ir, "bbfb")
        same_database(top, extra)
        reports.append(extra)
    top_power, top_mode, top_corner = power_figures(table, choose(reports, "power_mw", "bbfb"))
    ir_figures(table, choose(reports, "ir_drop_pct", "bbfb"))

    # the top's own run gives each lane no power, so the block adds the lane's run four times
    if (lane_mode, lane_corner) != (top_mode, top_corner):
        raise Missing(f"the lane's power is at {lane_mode} {lane_corner} and the top's at {top_mode} {top_corner}")
    power_source = choose(reports, "power_mw", "bbfb").source
    table.add("power", "block", top_mode, top_corner, top_power + LANES * lane_power, "mW",
              f"{power_source} and {LANES} x {lane.source}")

    flat_figures(table, args.flat_timing)
    share_figures(table, args.level_shares)
    latency_figures(table, args.lane_latency)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", type=Path, default=ROOT / "runs/release-figures.csv")
    parser.add_argument("--lane-signoff", type=Path, default=ROOT / "build/signoff/bbfb_lane",
                        help="sign-off run folder of the lane")
    parser.add_argument("--top-signoff", type=Path, default=ROOT / "build/signoff/bbfb",
                        help="sign-off run folder of the top")
    parser.add_argument("--top-power-ir", type=Path,
                        help="run folder with the top's power and IR, if its sign-off run has none")
    parser.add_argument("--flat-timing", type=Path, default=ROOT / "build/checks/flat_timing/bbfb")
    parser.add_argument("--level-shares", type=Path, default=ROOT / "build/checks/level_shares.csv")
    parser.add_argument("--lane-latency", type=Path, default=ROOT / "build/checks/lane_latency")
    args = parser.parse_args()

    try:
        table = collect(args)
    except Missing as error:
        print(f"release figures: {error}; nothing written", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    partial = args.output.with_name(args.output.name + ".partial")
    with open(partial, "w", newline="") as stream:
        stream.write("# generated by scripts/release_figures.py " + shlex.join(sys.argv[1:]) + "\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(table.rows)
    os.replace(partial, args.output)
    print(f"release figures: {len(table.rows)} rows in {shown(args.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
