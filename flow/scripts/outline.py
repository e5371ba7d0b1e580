#!/usr/bin/env python3
# Die and core outlines

import argparse
import glob
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SHARD_X_GRID = 0.432
SHARD_Y_GRID = 2.16


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def count_masters(netlist, known):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def shard_outline(args):
    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    sizes = read_lef_sizes(lefs)
    counts = count_masters(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no kit cells found in {args.netlist}")

    # Sum cells and macros
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    for master, count in counts.items():
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if flop:
            twin = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            twin_width, twin_height = sizes[twin]
            scan_growth += count * (twin_width * twin_height - width * height)

    # Grow by scan and placement repair
    placed_cells = (cell_area + scan_growth) * args.growth
    tap_width, tap_height = sizes[f"TAPCELL_ASAP7_75t_{args.vt}"]
    tap_area = tap_width * tap_height
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)

    # Try each core height and keep the one whose top comes nearest the aspect, or take the frozen core
    best = None
    if args.core:
        core_width, core_height = args.core
        taps = round(core_height / ROW_HEIGHT) * (2 * args.row_segments + core_width / (2 * args.tap_distance)) * tap_area
        top_width, top_height = top_size((core_width + 2 * margin_x, core_height + 2 * margin_y), args.count,
                                         args.channel, args.end_cap, args.south, args.north)
        best = (0.0, core_width, core_height, taps, top_width, top_height)
        print(f"outline: frozen core, {100.0 * (placed_cells + taps + macro_area) / (core_width * core_height):.2f}% "
              f"of it taken by cells, taps and macros", file=sys.stderr)
    for rows in range(round(args.min_core_height / ROW_HEIGHT), round(2 * args.min_core_height / ROW_HEIGHT)):
        if args.core:
            break
        core_height = rows * ROW_HEIGHT
        width = (placed_cells + macro_area) / (args.utilization / 100.0) / core_height
        for _ in range(3):
            taps = rows * (2 * args.row_segments + width / (2 * args.tap_distance)) * tap_area
            width = (placed_cells + taps + macro_area) / (args.utilization / 100.0) / core_height
        core_width = snap_up(width, SITE_WIDTH)
        shard = (core_width + 2 * margin_x, core_height + 2 * margin_y)
        top_width, top_height = top_size(shard, args.count, args.channel, args.end_cap, args.south, args.north)
        miss = abs(top_width / top_height - args.aspect)
        if best is None or miss < best[0]:
            best = (miss, core_width, core_height, taps, top_width, top_height)
    _, core_width, core_height, taps, top_width, top_height = best

    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    print(f"0 0 {die_width:.3f} {die_height:.3f} "
          f"{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}")
    print(f"outline: cells {cell_area:.0f} um2, scan {scan_growth:.0f} um2, placed {placed_cells:.0f} um2, "
          f"taps {taps:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.3f} x {core_height:.2f} um, "
          f"die {die_width:.3f} x {die_height:.2f} um, top {top_width:.2f} x {top_height:.2f} um "
          f"({top_width / top_height:.2f}:1)", file=sys.stderr)


def top_size(shard, count, channel, end_cap, south, north):
    width, height = shard
    pitch = snap_down(width + channel, SHARD_X_GRID)
    top_width = 2 * snap_up(end_cap, SHARD_X_GRID) + (count - 1) * pitch + width
    top_height = snap_up(snap_up(south, SHARD_Y_GRID) + height + north, ROW_HEIGHT)
    return top_width, top_height


def top_outline(args):
    sizes = read_lef_sizes([args.block_lef])
    if args.block not in sizes:
        sys.exit(f"outline: {args.block} not found in {args.block_lef}")
    width, height = sizes[args.block]

    # Place shards on a pitch that keeps channels within limit
    pitch = snap_down(width + args.channel, SHARD_X_GRID)
    die_width, die_height = top_size((width, height), args.count, args.channel, args.end_cap, args.south, args.north)
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    core_right = margin_x + snap_down(die_width - 2 * margin_x, SITE_WIDTH)
    core_top = margin_y + snap_down(die_height - 2 * margin_y, ROW_HEIGHT)
    print(f"0 0 {die_width:.3f} {die_height:.3f} {margin_x:.3f} {margin_y:.3f} {core_right:.3f} {core_top:.3f}")
    print(f"outline: shard {width:.3f} x {height:.3f} um, pitch {pitch:.3f}, channel {pitch - width:.3f}, "
          f"die {die_width:.3f} x {die_height:.3f} um", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)

    shard = levels.add_parser("shard")
    shard.add_argument("--netlist", required=True)
    shard.add_argument("--platform", required=True)
    shard.add_argument("--utilization", type=float, required=True)
    shard.add_argument("--min-core-height", type=float, required=True)
    shard.add_argument("--margin", type=float, required=True)
    shard.add_argument("--growth", type=float, required=True)
    shard.add_argument("--vt", default="R")
    shard.add_argument("--tap-distance", type=float, default=25.0)
    shard.add_argument("--row-segments", type=float, default=1.0)
    shard.add_argument("--aspect", type=float, required=True)
    shard.add_argument("--count", type=int, required=True)
    shard.add_argument("--channel", type=float, required=True)
    shard.add_argument("--end-cap", type=float, required=True)
    shard.add_argument("--north", type=float, required=True)
    shard.add_argument("--south", type=float, required=True)
    shard.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))

    top = levels.add_parser("top")
    top.add_argument("--block-lef", required=True)
    top.add_argument("--block", required=True)
    top.add_argument("--count", type=int, required=True)
    top.add_argument("--channel", type=float, required=True)
    top.add_argument("--end-cap", type=float, required=True)
    top.add_argument("--north", type=float, required=True)
    top.add_argument("--south", type=float, required=True)
    top.add_argument("--margin", type=float, required=True)

    args = parser.parse_args()
    if args.level == "shard":
        shard_outline(args)
    else:
        top_outline(args)


if __name__ == "__main__":
    main()
