#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import glob
import json
import os
import re
import sys

from scan_chains import read_instances

# Build folder and sign-off name suffix of the speed grade, as make sets them
BUILD = os.environ.get("BUILD_DIR", "build")
SUFFIX = os.environ.get("GRADE_SUFFIX", "")

# An ECO's folder with its slash and the suffix of its sign-off runs, empty for the base
ECO_ROOT = os.environ.get("ECO_ROOT", "")
ECO_TAG = os.environ.get("ECO_TAG", "")

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL")
SHARDS = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]

# Spare groups, and the cells that the flow adds, which the groups do not serve
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
SPARE_REACH_UM = 16.0
SPARE_SPREAD_UM = 8.0
ADDED = re.compile(r"^(input|output|rebuffer|split|load_slew|max_length|remap|wire|hold|clkbuf|clkload|clknet|"
                   r"memory_clock|delay|port_buffer|PHY_EDGE|TAP_)")
TIE = re.compile(r"^TIE(HI|LO)")
BUS_FLOP = "u_pbus.stage"
FUNCTION = re.compile(r"^([A-Z0-9]+?)x(p?\d+)")
SPARE_OUTPUTS = ("Y", "QN")
LEVELS = {"shard": "sch_shard", "top": "auriga_sch"}


class Missing(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def read_def(path):
    # Die, row box and placed components of a DEF
    if not os.path.isfile(path):
        raise Missing("no DEF %s" % path)
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]), float(fields[4]), int(fields[7]), int(fields[9]), float(fields[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, float(x), float(y), orient))
                elif re.match(r"\s*-\s", line):
                    raise Missing("%s: unparsed component line: %s" % (path, line.strip()))
    if units is None or die is None or not rows or not components:
        raise Missing("%s lacks units, die area, rows or components" % path)
    return units, die, rows, components


def row_box(rows, sizes, units):
    site_height = sizes.get("asap7sc7p5t", (0.054, 0.27))[1] * units
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = max(row[1] for row in rows) + site_height
    return (right - left) / units, (top - bottom) / units


def level_figures(def_path, sizes):
    units, die, rows, components = read_def(def_path)
    core_width, core_height = row_box(rows, sizes, units)
    area = 0.0
    logic = 0
    slvt = 0
    for name, master, _, _, _ in components:
        if master not in sizes:
            raise Missing("%s: no LEF size of %s" % (def_path, master))
        if PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        area += width * height
        if TAP.match(master) or master in ("sch_shard",) or not master.endswith(("_R", "_L", "_SL", "_SRAM")):
            continue
        logic += 1
        if master.endswith("_SL"):
            slvt += 1
    return {
        "die_width": (die[2] - die[0]) / units,
        "die_height": (die[3] - die[1]) / units,
        "core_area": core_width * core_height,
        "placed_area": area,
        "logic_cells": logic,
        "slvt_cells": slvt,
        "components": components,
        "units": units,
    }


def channels(top, sizes):
    # Gaps between each shard and its nearest neighbour in either axis
    units = top["units"]
    boxes = {}
    for name, master, x, y, orient in top["components"]:
        if name in SHARDS:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    if sorted(boxes) != SHARDS:
        raise Missing("top DEF places %s, not every shard" % ", ".join(sorted(boxes)))
    gaps = []
    for first in SHARDS:
        nearest = None
        for second in SHARDS:
            if first == second:
                continue
            a = boxes[first]
            b = boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0:
                gap = max(b[0] - a[2], a[0] - b[2])
            elif overlap_x > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
            else:
                continue
            nearest = gap if nearest is None else min(nearest, gap)
        if nearest is not None:
            gaps.append(nearest)
    if not gaps:
        raise Missing("no two shards face each other")
    return max(gaps)


def newest_report(level, candidates):
    found = [path for path in candidates if os.path.isfile(path)]
    if not found:
        raise Missing("no sign-off report of %s (looked for %s)" % (level, ", ".join(candidates)))
    path = max(found, key=os.path.getmtime)
    with open(path) as handle:
        report = json.load(handle)
    return path, report.get("figures", {})


def figure(figures, name, path):
    if name not in figures:
        raise Missing("%s has no figure %s" % (path, name))
    return float(figures[name])


def spare_cells(netlist):
    # Spare cells of a level's final netlist: name to (master, function, free)
    if not os.path.isfile(netlist):
        raise Missing("no netlist %s" % netlist)
    with open(netlist) as handle:
        instances = read_instances(handle.read())
    cells = {}
    for master, name, pins, _, _ in instances:
        name = name.lstrip("\\")
        if not SPARE.match(name) or TIE.match(master):
            continue
        function = FUNCTION.match(master)
        if not function:
            raise Missing("%s: spare %s is a %s, of no known function" % (netlist, name, master))
        free = not any(pins.get(pin) for pin in SPARE_OUTPUTS)
        cells[name] = (master, function.group(1), free)
    if not cells:
        raise Missing("no spare cells in %s" % netlist)
    return cells


def free_text(cells):
    functions = {}
    for _, function, free in cells.values():
        counts = functions.setdefault(function, [0, 0])
        counts[0] += free
        counts[1] += 1
    free = sum(count for count, _ in functions.values())
    return "%d of %d free: %s" % (free, len(cells), ", ".join(
        "%s %d/%d" % (function, count, total) for function, (count, total) in sorted(functions.items())))


def read_eco_report(path):
    # Spare lines of an ECO report, each a dict of the header's columns
    if not os.path.isfile(path):
        raise Missing("no ECO report %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = ["spares", "gate", "function", "spare", "master", "x_um", "y_um", "distance_um"]
    if "\t".join(header) not in lines:
        raise Missing("%s has no spares header line" % path)
    used = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "spare":
            continue
        if len(fields) != len(header):
            raise Missing("%s:%d: spare line not understood: %s" % (path, number, " ".join(fields)))
        entry = dict(zip(header[1:], fields[1:]))
        try:
            entry["distance_um"] = float(entry["distance_um"])
        except ValueError:
            raise Missing("%s:%d: distance %r is not a number" % (path, number, entry["distance_um"]))
        used.append(entry)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--shard-def", default=ECO_ROOT + BUILD + "/layout/sch_shard/final/sch_shard.def")
    parser.add_argument("--top-def", default=ECO_ROOT + BUILD + "/layout/auriga_sch/final/auriga_sch.def")
    parser.add_argument("--flat-ir", default=ECO_ROOT + BUILD + "/flat_ir/flat_ir.json")
    parser.add_argument("--shard-report", nargs="+",
                        default=["build/signoff/sch_shard%s%s/report.json" % (ECO_TAG, SUFFIX),
                                 ECO_ROOT + BUILD + "/route/so_shard/report.json"])
    parser.add_argument("--top-report", nargs="+",
                        default=["build/signoff/auriga_sch%s%s/report.json" % (ECO_TAG, SUFFIX),
                                 ECO_ROOT + BUILD + "/route/so_top/report.json"])
    parser.add_argument("--base-shard-def", default=BUILD + "/layout/sch_shard/final/sch_shard.def",
                        help="release layout that an ECO starts from")
    parser.add_argument("--base-top-def", default=BUILD + "/layout/auriga_sch/final/auriga_sch.def")
    parser.add_argument("--shard-eco-report", default=ECO_ROOT and ECO_ROOT + BUILD + "/layout/sch_shard/eco.rpt")
    parser.add_argument("--top-eco-report", default=ECO_ROOT and ECO_ROOT + BUILD + "/layout/auriga_sch/eco.rpt")
    args = parser.parse_args()
    os.chdir(args.root)
    if bool(ECO_ROOT) != bool(ECO_TAG):
        print("targets: FAIL, ECO_ROOT and ECO_TAG must be set together", file=sys.stderr)
        return 1
    if ECO_ROOT:
        print("targets: ECO in %s, sign-off runs LEVEL%s%s" % (ECO_ROOT, ECO_TAG, SUFFIX), flush=True)

    lefs = glob.glob("build/kit/asap7/lef/*.lef") + [ECO_ROOT + BUILD + "/layout/sch_shard/sch_shard.lef"]
    rows = []

    # Judge one target: a check returns (figure text, passed) or raises Missing
    def judge(target, limit, check):
        print("targets: %s" % target, flush=True)
        try:
            text, passed = check()
            verdict = "pass" if passed is True else ("FAIL" if passed is False else passed)
        except (Missing, OSError, ValueError, KeyError) as error:
            text, verdict = "cannot run: %s" % error, "FAIL"
        rows.append((target, limit, text, verdict))

    sizes = read_lef_sizes([path for path in lefs if os.path.isfile(path)])
    if not sizes:
        print("targets: FAIL, no LEF in build/kit/asap7/lef", file=sys.stderr)
        return 1
    levels = {}

    def level(name, path):
        if name not in levels:
            print("targets: reading %s" % path, flush=True)
            levels[name] = level_figures(path, sizes)
        return levels[name]

    def utilization():
        shard = level("shard", args.shard_def)
        percent = 100.0 * shard["placed_area"] / shard["core_area"]
        return "%.2f%% (%.0f of %.0f um2)" % (percent, shard["placed_area"], shard["core_area"]), abs(percent - 52.0) <= 1.0

    def channel():
        widest = channels(level("top", args.top_def), sizes)
        return "%.3f um widest" % widest, widest <= 12.0

    def outline():
        top = level("top", args.top_def)
        ratio = max(top["die_width"], top["die_height"]) / min(top["die_width"], top["die_height"])
        return "%.3f (%.1f x %.1f um)" % (ratio, top["die_width"], top["die_height"]), 1.8 <= ratio <= 2.2

    def slvt(name, path):
        def check():
            cells = level(name, path)
            if cells["logic_cells"] == 0:
                raise Missing("no logic cells in %s" % path)
            share = 100.0 * cells["slvt_cells"] / cells["logic_cells"]
            return "%.1f%% (%d of %d)" % (share, cells["slvt_cells"], cells["logic_cells"]), share <= 32.0
        return check

    def spares(name, path, kinds):
        # Spare cells and their area against the level's own logic, and the farthest logic cell of
        # each kind from the nearest group of that kind
        def check():
            figures = level(name, path)
            units = figures["units"]
            groups = {}
            spare_area = 0.0
            logic_area = 0.0
            served = {kind: [] for kind in kinds}
            for cell, master, x, y, _ in figures["components"]:
                if PHYSICAL.match(master) or TAP.match(master) or master not in sizes or master == "sch_shard" \
                        or not master.endswith(("_R", "_L", "_SL")):
                    continue
                width, height = sizes[master]
                centre = (x / units + width / 2, y / units + height / 2)
                match = SPARE.match(cell)
                if match:
                    groups.setdefault(match.groups(), []).append(centre)
                    spare_area += width * height
                    continue
                logic_area += width * height
                if ADDED.match(cell) or TIE.match(master):
                    continue
                kind = "bus" if BUS_FLOP in cell and "bus" in kinds else "logic"
                served[kind].append(centre)
            if not groups or logic_area == 0:
                raise Missing("no spare groups or no logic in %s" % path)
            cells = sum(len(members) for members in groups.values())
            texts = ["%d cells in %d groups, %.1f um2, %.2f%% of the logic area" % (
                cells, len(groups), spare_area, 100.0 * spare_area / logic_area)]
            passed = True
            for kind in kinds:
                sites = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
                         for (group_kind, _), members in groups.items() if group_kind == kind]
                if not sites or not served[kind]:
                    raise Missing("no %s groups or no %s cells in %s" % (kind, kind, path))
                farthest = max(min(abs(x - sx) + abs(y - sy) for sx, sy in sites) for x, y in served[kind])
                texts.append("%s %d groups, farthest cell %.1f um" % (kind, len(sites), farthest))
                passed = passed and farthest <= SPARE_REACH_UM

                # A group counts only where its cells stand together, since the reach is taken
                # from their centre
                spread, widest = max(
                    (max(abs(x - sum(a for a, _ in members) / len(members))
                         + abs(y - sum(b for _, b in members) / len(members)) for x, y in members), number)
                    for (group_kind, number), members in groups.items() if group_kind == kind)
                texts.append("%s group %s spread %.1f um" % (kind, widest, spread))
                passed = passed and spread <= SPARE_SPREAD_UM
            return "; ".join(texts), passed
        return check

    def clocks(name, candidates):
        def check():
            path, figures = newest_report(name, candidates)
            latency = figure(figures, "clock_latency_ns", path)
            port_skew = figure(figures, "port_skew_ns", path)
            skew = figure(figures, "clock_skew_ns", path)
            text = "insertion %.1f ps, port register skew %.1f ps, skew %.1f ps (%s)" % (
                latency * 1000, port_skew * 1000, skew * 1000, path)
            return text, "reported"
        return check

    def ir_sum():
        # The flat drop over both levels is the sum that the specification limits. The sign-off
        # figures of the two levels are printed beside it only.
        shard_path, shard = newest_report("sch_shard", args.shard_report)
        shard_drop = figure(shard, "ir_drop_pct", shard_path)
        top_path, top = newest_report("auriga_sch", args.top_report)
        top_drop = figure(top, "ir_drop_pct", top_path)
        print("targets: sign-off ir_drop_pct shard %.3f (%s), top %.3f (%s)" % (
            shard_drop, shard_path, top_drop, top_path), flush=True)
        if not os.path.isfile(args.flat_ir):
            raise Missing("no flat drop report %s" % args.flat_ir)
        with open(args.flat_ir) as handle:
            flat = json.load(handle)

        # Hold an ECO's flat drop to its own layouts and sign-off power, so that a run on other
        # inputs left in the folder cannot stand in
        if ECO_ROOT:
            expected = {
                "top_def": args.top_def,
                "shard_def": args.shard_def,
                "top_power": "build/signoff/auriga_sch%s%s/power/instances.tsv" % (ECO_TAG, SUFFIX),
                "shard_power": "build/signoff/sch_shard%s%s/power/instances.tsv" % (ECO_TAG, SUFFIX),
            }
            for key, path in expected.items():
                found = flat.get("inputs", {}).get(key)
                if found is None or os.path.abspath(found) != os.path.abspath(path):
                    raise Missing("%s was run on %s %s, not %s" % (args.flat_ir, key, found, path))
        worst = None
        for net in ("VDD", "VSS"):
            try:
                drop = float(flat["drop"][net]["all"]["drop_pct"])
            except (KeyError, TypeError, ValueError):
                raise Missing("no %s drop over every cell in %s" % (net, args.flat_ir))
            if worst is None or drop > worst[1]:
                worst = (net, drop)
        text = "%.2f%% flat on %s (%s); sign-off sum %.2f%% (shard %.2f + top %.2f)" % (
            worst[1], worst[0], args.flat_ir, shard_drop + top_drop, shard_drop, top_drop)
        return text, worst[1] <= 3.0

    defs = {"shard": args.shard_def, "top": args.top_def}
    base_defs = {"shard": args.base_shard_def, "top": args.base_top_def}
    eco_reports = {"shard": args.shard_eco_report, "top": args.top_eco_report}
    netlists = {}

    def spares_of(path):
        if path not in netlists:
            netlist = path[:-len(".def")] + ".v"
            print("targets: reading spares of %s" % netlist, flush=True)
            netlists[path] = spare_cells(netlist)
        return netlists[path]

    def free_spares(name):
        def check():
            return free_text(spares_of(defs[name])), "reported"
        return check

    def eco_spares():
        # The changed level is the one with an ECO report, the shard if both have one. Every spare
        # that its report names must be a logic spare of that level, free in the base and wired in
        # the ECO, and every spare wired in the ECO must be named. The other level must use no spare
        # and keep its layout.
        reported = [name for name in LEVELS if eco_reports[name] and os.path.isfile(eco_reports[name])]
        if not reported:
            raise Missing("no ECO report (looked for %s)" % ", ".join(eco_reports.values()))
        changed = reported[0]
        used = read_eco_report(eco_reports[changed])
        base = spares_of(base_defs[changed])
        after = spares_of(defs[changed])
        problems = []
        print("targets: spares that the ECO used in %s (%s)" % (LEVELS[changed], eco_reports[changed]))
        print("  %-28s %-20s %-13s %-14s %-9s %s" % ("spare", "gate", "gate function", "spare function",
                                                        "group", "distance"))
        for entry in used:
            group = SPARE.match(entry["spare"])
            group_text = "%s %s" % group.groups() if group else "none"
            cell = after.get(entry["spare"])
            print("  %-28s %-20s %-13s %-14s %-9s %.3f um" % (entry["spare"], entry["gate"], entry["function"],
                                                               cell[1] if cell else "absent", group_text,
                                                               entry["distance_um"]))
            if not group or group.group(1) != "logic":
                problems.append("%s is not a logic spare" % entry["spare"])
            elif entry["spare"] not in after:
                problems.append("%s is not in %s" % (entry["spare"], LEVELS[changed]))
            elif after[entry["spare"]][0] != entry["master"]:
                problems.append("%s is a %s, the report says %s" % (entry["spare"], after[entry["spare"]][0],
                                                                   entry["master"]))
            elif after[entry["spare"]][2]:
                problems.append("%s drives nothing" % entry["spare"])
            elif not base.get(entry["spare"], (None, None, False))[2]:
                problems.append("%s was not free in the base" % entry["spare"])
        named = {entry["spare"] for entry in used}
        unnamed = sorted(name for name, cell in after.items() if not cell[2] and base.get(name, cell)[2]
                         and name not in named)
        if unnamed:
            problems.append("%d spares wired but not in the report, such as %s" % (len(unnamed), unnamed[0]))
        texts = ["%d spares of %s used" % (len(used), LEVELS[changed])]

        # Hold the other level to its base
        for other in LEVELS:
            if other == changed:
                continue
            before = spares_of(base_defs[other])
            wired = {name for name, cell in spares_of(defs[other]).items() if not cell[2] and before.get(name, cell)[2]}
            if other in reported:
                wired.update(entry["spare"] for entry in read_eco_report(eco_reports[other]))
            moved = sorted(set(level(other, defs[other])["components"]) ^
                           set(level("base " + other, base_defs[other])["components"]))
            texts.append("%s used %d, %d components differ from the base" % (LEVELS[other], len(wired), len(moved)))
            if wired:
                problems.append("%s must use none and used %s" % (LEVELS[other], ", ".join(sorted(wired)[:3])))
            if moved:
                problems.append("%s differs from its base layout at %s" % (LEVELS[other], moved[0][0]))
        return "; ".join(texts + problems), not problems

    judge("shard utilization", "52% +-1", utilization)
    judge("channels between shards", "12 um", channel)
    judge("outline aspect", "1.8 to 2.2", outline)
    judge("SLVT share, shard", "32%", slvt("shard", args.shard_def))
    judge("SLVT share, top", "32%", slvt("top", args.top_def))
    judge("spare cells, shard", "16 um reach, 8 um spread", spares("shard", args.shard_def, ["logic"]))
    judge("spare cells, top", "16 um reach, 8 um spread", spares("top", args.top_def, ["logic", "bus"]))
    judge("clock at port registers, shard", "figures", clocks("sch_shard", args.shard_report))
    judge("clock at port registers, top", "figures", clocks("auriga_sch", args.top_report))
    judge("IR drop, both levels", "3%", ir_sum)
    judge("free spares, shard", "figures", free_spares("shard"))
    judge("free spares, top", "figures", free_spares("top"))
    if ECO_ROOT:
        judge("ECO spares", "logic spares of the changed level only", eco_spares)

    # Print the table
    widths = [max(len(row[column]) for row in rows + [("target", "limit", "figure", "verdict")]) for column in range(4)]
    line = "  ".join("%%-%ds" % width for width in widths)
    print(line % ("target", "limit", "figure", "verdict"))
    print(line % tuple("-" * width for width in widths))
    for row in rows:
        print(line % row)
    failed = [row[0] for row in rows if row[3] == "FAIL"]
    if failed:
        print("targets: FAIL, %s" % "; ".join(failed))
        return 1
    print("targets: PASS, %d targets" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
