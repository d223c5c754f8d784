#!/usr/bin/env python3
"""Plan the recast of the routed top's hold chains as delay cells.

Reads the reports of flow/pnr/hold_slack.tcl (each mode at SS, TT and FF)
and writes one line a hold cell that changes: 'keep NAME MASTER' or
'remove NAME'. A chain is a run of hold cells, each the only load of the
one before. It gets the cheapest set of cells, no more than it has, whose
delay keeps the chain's hold slack at the margin at every corner in both
modes and whose extra delay, if any, stays inside its setup slack.
"""

import itertools
import math
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
BUFFER = "BUFx2_ASAP7_75t_R"


def fail(message):
    sys.exit(f"hold_plan: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value
    for key in ("hold_recast_cells", "hold_recast_margin", "hold_recast_boundary_margin", "hold_recast_setup_margin"):
        if key not in settings:
            fail(f"{path} sets no {key}")
    return settings


def cell_areas(lef_dir, names):
    areas = {}
    for path in sorted(os.listdir(lef_dir)):
        if not path.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(lef_dir, path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro in names:
                areas[macro] = float(words[1]) * float(words[3])
    missing = set(names) - set(areas)
    if missing:
        fail(f"no LEF size for {sorted(missing)}")
    return areas


def tcl_list(text):
    """Split one line of a Tcl list: words, {braced} words and backslash escapes."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index >= len(text):
                    fail(f"unbalanced braces in: {text[:80]}")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            word = []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            words.append("".join(word))
    return words


def read_report(path):
    cells, trials = {}, []
    header = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header = line
            continue
        words = tcl_list(line)
        if words[0] == "cell" and len(words) == 11:
            name, master, hold, setup, early, late, boundary, source, loads, upstream = words[1:]
            cells[name] = {
                "master": master, "hold": float(hold), "setup": float(setup),
                "early": float(early), "late": float(late), "boundary": boundary == "1", "from": source,
                "loads": tcl_list(loads), "upstream": tcl_list(upstream),
            }
        elif words[0] == "trial":
            trials.append(words[1:])
        else:
            fail(f"{path}:{number}: unread line: {line[:80]}")
    if header is None or not cells:
        fail(f"{path} holds no report")
    return cells, trials


def check(report_dir, source, out_path):
    """Fail unless every mode and corner meets setup and hold on SOURCE."""
    failed = []
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(report_dir, f"{source}_hold_{mode}_{corner}.txt")
            if not os.path.isfile(path):
                fail(f"missing report {path}")
            header = open(path).readline()
            match = re.search(r"worst hold (\S+) ps, worst setup (\S+) ps", header)
            if not match:
                fail(f"{path}: unread header: {header.strip()}")
            hold, setup = float(match.group(1)), float(match.group(2))
            lines.append(f"{source} {mode} {corner}: setup {setup:.2f} ps, hold {hold:.2f} ps")
            print(lines[-1])
            if hold < 0 or setup < 0:
                failed.append(f"{mode} {corner}")
    if failed:
        fail(f"{source} misses timing in {', '.join(failed)}")
    with open(out_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"hold_plan: {source} meets setup and hold in both modes at every corner")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--check":
        check(*sys.argv[2:])
        return
    if len(sys.argv) != 5:
        fail("usage: hold_plan.py SETTINGS REPORT_DIR SOURCE PLAN | --check REPORT_DIR SOURCE OUT")
    settings_path, report_dir, source, plan_path = sys.argv[1:]
    settings = read_settings(settings_path)
    recast = settings["hold_recast_cells"]
    margin = float(settings["hold_recast_margin"])
    boundary_margin = float(settings["hold_recast_boundary_margin"])
    setup_margin = float(settings["hold_recast_setup_margin"])
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    areas = cell_areas(lef_dir, recast + [BUFFER])

    reports = {}
    trials = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(report_dir, f"{source}_hold_{mode}_{corner}.txt")
            if not os.path.isfile(path):
                fail(f"missing report {path}")
            reports[mode, corner], trial = read_report(path)
            trials.setdefault(corner, []).extend(trial)
    names = set(reports["func", "SS"])
    for key, cells in reports.items():
        if set(cells) != names:
            fail(f"the reports of {key} and func SS name different cells")

    # delay of each delay cell against the buffer it stood in for, per corner;
    # the early ratio is taken low and the late one high
    ratios = {}
    for corner in CORNERS:
        found = {name: ([], []) for name in recast}
        for trial in trials[corner]:
            if trial[1] != BUFFER:
                continue
            early, late = float(trial[2]), float(trial[3])
            rest = trial[4:]
            for index in range(0, len(rest), 3):
                found[rest[index]][0].append(float(rest[index + 1]) / early)
                found[rest[index]][1].append(float(rest[index + 2]) / late)
        for name, (early, late) in found.items():
            if len(early) < 10:
                fail(f"only {len(early)} trials of {name} at {corner}")
            early.sort()
            late.sort()
            ratios[name, corner] = (early[len(early) // 10], late[-1 - len(late) // 10])
        ratios[BUFFER, corner] = (1.0, 1.0)
    kinds = [BUFFER] + recast

    # linear chains
    cells = reports["func", "SS"]
    def driver_inst(name):
        source_pin = cells[name]["from"]
        return None if source_pin.startswith("port:") else source_pin.rsplit("/", 1)[0]
    def next_cell(name):
        loads = cells[name]["loads"]
        if len(loads) == 1 and loads[0].endswith("/A") and loads[0][:-2] in cells:
            return loads[0][:-2]
        return None
    heads = [name for name in cells if driver_inst(name) not in cells]
    chains, branched = [], 0
    seen = set()
    for head in sorted(heads):
        chain = [head]
        while next_cell(chain[-1]):
            chain.append(next_cell(chain[-1]))
        seen.update(chain)
        if any(load.rsplit("/", 1)[0] in cells for load in cells[chain[-1]]["loads"]):
            branched += 1
            continue
        chains.append(chain)
    left_out = len(cells) - sum(len(chain) for chain in chains)

    # Chains on one path, parted by logic, share its slack: each chain of a
    # group may take only its share. A cone too large to walk counts as a
    # group of four.
    chain_of = {name: index for index, chain in enumerate(chains) for name in chain}
    parent = list(range(len(chains)))
    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index
    wide = set()
    for index, chain in enumerate(chains):
        for other in cells[chain[0]]["upstream"]:
            if other == "+":
                wide.add(index)
            elif other in chain_of:
                parent[root(index)] = root(chain_of[other])
            elif other not in cells:
                fail(f"{chain[0]} names an unknown hold cell {other} upstream")
    group_size = {}
    for index in range(len(chains)):
        group_size[root(index)] = group_size.get(root(index), 0) + 1
    shares = [max(group_size[root(index)], 4 if index in wide else 1) for index in range(len(chains))]

    plan = []
    before_area = after_area = 0.0
    kept_cells = 0
    unconstrained = 0
    boundary_chains = 0
    counts = {}
    for index, chain in enumerate(chains):
        share = shares[index]
        last = chain[-1]
        hold = {c: min(reports[m, c][last]["hold"] for m in MODES) for c in CORNERS}
        setup = {c: min(reports[m, c][last]["setup"] for m in MODES) for c in CORNERS}
        if all(math.isinf(value) for value in hold.values()):
            unconstrained += 1
            kept_cells += len(chain)
            before_area += sum(areas[cells[n]["master"]] for n in chain)
            after_area += sum(areas[cells[n]["master"]] for n in chain)
            continue
        if any(cells[n]["master"] != BUFFER for n in chain):
            fail(f"chain {chain} holds a cell other than {BUFFER}")
        early = {c: [reports["func", c][n]["early"] for n in chain] for c in CORNERS}
        late = {c: [reports["func", c][n]["late"] for n in chain] for c in CORNERS}
        base_early = {c: sum(early[c]) / len(chain) for c in CORNERS}
        base_late = {c: sum(late[c]) / len(chain) for c in CORNERS}
        boundary = any(reports[key][name]["boundary"] for key in reports for name in chain)
        boundary_chains += boundary
        kept = boundary_margin if boundary else margin
        # a chain already under its margin takes the whole shortfall
        need = {c: sum(early[c]) - (hold[c] - kept) / (share if hold[c] > kept else 1) for c in CORNERS}
        allow = {c: sum(late[c]) + max(0.0, setup[c] - setup_margin) / share for c in CORNERS}
        old_area = areas[BUFFER] * len(chain)
        best = (old_area, len(chain), [BUFFER] * len(chain))
        for size in range(0, len(chain) + 1):
            for choice in itertools.combinations_with_replacement(kinds, size):
                area = sum(areas[kind] for kind in choice)
                if area > best[0] or (area == best[0] and size >= best[1]):
                    continue
                if all(sum(ratios[k, c][0] for k in choice) * base_early[c] >= need[c]
                       and sum(ratios[k, c][1] for k in choice) * base_late[c] <= allow[c] for c in CORNERS):
                    best = (area, size, list(choice))
        area, size, choice = best
        before_area += old_area
        after_area += area
        kept_cells += size
        # the longest delay cells first, on the instances nearest the driver
        choice.sort(key=lambda kind: -ratios[kind, "FF"][0])
        for name, kind in zip(chain, choice):
            if kind != BUFFER:
                plan.append(f"keep {name} {kind}")
            counts[kind] = counts.get(kind, 0) + 1
        for name in chain[size:]:
            plan.append(f"remove {name}")

    with open(plan_path, "w") as channel:
        shared = sum(1 for value in shares if value > 1)
        channel.write(f"# hold_plan.py on {source}: {len(cells)} hold cells, {len(chains)} linear chains "
                      f"({shared} sharing a path with another, {len(wide)} with a cone too large to walk), "
                      f"{branched} branched chains and {left_out} cells in them kept, {unconstrained} unconstrained chains kept\n")
        channel.write(f"# chain cells {sum(len(c) for c in chains)} -> {kept_cells}, "
                      f"area {before_area:.2f} -> {after_area:.2f} um2, margin {margin} ps ({boundary_margin} ps on {boundary_chains} chains "
                      f"from or to a port or a lane), setup margin {setup_margin} ps\n")
        channel.write("# ratios " + " ".join(f"{k}:{c}:{ratios[k, c][0]:.3f}/{ratios[k, c][1]:.3f}"
                                             for k in recast for c in CORNERS) + "\n")
        channel.write("# cells " + " ".join(f"{k}:{v}" for k, v in sorted(counts.items())) + "\n")
        for line in plan:
            channel.write(line + "\n")
    print(f"hold_plan: {len(cells)} hold cells; chains {sum(len(c) for c in chains)} cells -> {kept_cells}, "
          f"{before_area:.2f} -> {after_area:.2f} um2; {branched} branched chains kept")


if __name__ == "__main__":
    main()
