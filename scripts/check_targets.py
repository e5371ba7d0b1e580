#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import glob
import json
import os
import re
import sys

# Build folder and sign-off name suffix of the speed grade, as make sets them
BUILD = os.environ.get("BUILD_DIR", "build")
SUFFIX = os.environ.get("GRADE_SUFFIX", "")

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL")
SHARDS = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]

# Spare groups, and the cells that the flow adds, which the groups do not serve
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
SPARE_REACH_UM = 16.0
ADDED = re.compile(r"^(input|output|rebuffer|split|load_slew|max_length|remap|wire|hold|clkbuf|clkload|clknet|"
                   r"memory_clock|delay|port_buffer|PHY_EDGE|TAP_)")
TIE = re.compile(r"^TIE(HI|LO)")
BUS_FLOP = "u_pbus.stage"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--shard-def", default=BUILD + "/layout/sch_shard/final/sch_shard.def")
    parser.add_argument("--top-def", default=BUILD + "/layout/auriga_sch/final/auriga_sch.def")
    parser.add_argument("--flat-ir", default=BUILD + "/flat_ir/flat_ir.json")
    parser.add_argument("--shard-report", nargs="+",
                        default=["build/signoff/sch_shard%s/report.json" % SUFFIX, BUILD + "/route/so_shard/report.json"])
    parser.add_argument("--top-report", nargs="+",
                        default=["build/signoff/auriga_sch%s/report.json" % SUFFIX, BUILD + "/route/so_top/report.json"])
    args = parser.parse_args()
    os.chdir(args.root)

    lefs = glob.glob("build/kit/asap7/lef/*.lef") + [BUILD + "/layout/sch_shard/sch_shard.lef"]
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

    judge("shard utilization", "52% +-1", utilization)
    judge("channels between shards", "12 um", channel)
    judge("outline aspect", "1.8 to 2.2", outline)
    judge("SLVT share, shard", "32%", slvt("shard", args.shard_def))
    judge("SLVT share, top", "32%", slvt("top", args.top_def))
    judge("spare cells, shard", "16 um reach", spares("shard", args.shard_def, ["logic"]))
    judge("spare cells, top", "16 um reach", spares("top", args.top_def, ["logic", "bus"]))
    judge("clock at port registers, shard", "figures", clocks("sch_shard", args.shard_report))
    judge("clock at port registers, top", "figures", clocks("auriga_sch", args.top_report))
    judge("IR drop, both levels", "3%", ir_sum)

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
