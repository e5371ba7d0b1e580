#!/usr/bin/env python3
# Supply feed points for the sign-off drop check

import argparse
import re
import sys

SHAPE = re.compile(r"(?:NEW|\+ ROUTED)\s+(\S+)\s+(\d+)\s+\+ SHAPE \S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                   r"(?:\(\s*(\S+)\s+(\S+)\s*\)|(\S+))")


def read_def(path):
    """Return the DEF's units, die, instances and the supply wires and vias of each net."""
    units = None
    die = None
    instances = {}
    wires = {}
    vias = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("SPECIALNETS"):
                section = "specialnets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    instances[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                 match.group(5))
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                match = SHAPE.search(text)
                if not match or net is None:
                    continue
                layer, width, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
                if match.group(7):
                    vias.setdefault(net, []).append((layer, match.group(7), x1, y1))
                else:
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    wires.setdefault(net, []).append((layer, width, x1, y1, x2, y2))
    if units is None or die is None:
        raise SystemExit(f"power sources: {path} has no units or die area")
    return units, die, instances, wires, vias


def shard_sources(args, units, instances, vias):
    """Feed points where the top's via stacks land on the block's straps, in the block's frame."""
    if args.instance not in instances:
        raise SystemExit(f"power sources: no instance {args.instance} in {args.top_def}")
    master, x0, y0, orientation = instances[args.instance]
    if orientation != "N":
        raise SystemExit(f"power sources: {args.instance} stands {orientation}, and only N is handled")
    width, height = args.block_size
    sources = {}
    for net in args.nets:
        points = []
        for layer, name, x, y in vias.get(net, []):
            if layer != args.layer or not name.startswith(args.via_prefix):
                continue
            bx = (x - x0) / units
            by = (y - y0) / units
            if 0 <= bx <= width and 0 <= by <= height:
                points.append((args.layer, round(bx, 3), round(by, 3)))
        if not points:
            raise SystemExit(f"power sources: no {args.via_prefix} vias of {net} over {args.instance}")
        sources[net] = sorted(set(points))
        print(f"power sources: {net} has {len(points)} via stacks on {master} {args.instance}", flush=True)
    return sources


def bump_sources(args, units, die, wires):
    """Feed points on every top strap that lies under each bump's pad, bumps on a square array per rail."""
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    half = args.pad / 2.0
    sources = {}
    for index, net in enumerate(args.nets):
        offset_x = index * args.stagger[0]
        offset_y = index * args.stagger[1]
        straps = [wire for wire in wires.get(net, []) if wire[0] == args.layer]
        if not straps:
            raise SystemExit(f"power sources: {net} has no straps on {args.layer}")
        points = []
        bumps = 0
        empty = 0
        y = args.origin[1] + offset_y
        while y + half <= die_height:
            x = args.origin[0] + offset_x
            while x + half <= die_width:
                bumps += 1
                found = 0
                for layer, width, x1, y1, x2, y2 in straps:
                    if x1 == x2:
                        centre = x1 / units
                        low, high = min(y1, y2) / units, max(y1, y2) / units
                        if abs(centre - x) <= half and low <= y <= high:
                            for step in (-args.spread, 0.0, args.spread):
                                points.append((args.layer, round(centre, 3), round(y + step, 3)))
                            found += 1
                    else:
                        centre = y1 / units
                        low, high = min(x1, x2) / units, max(x1, x2) / units
                        if abs(centre - y) <= half and low <= x <= high:
                            for step in (-args.spread, 0.0, args.spread):
                                points.append((args.layer, round(x + step, 3), round(centre, 3)))
                            found += 1
                if found == 0:
                    empty += 1
                x += args.pitch
            y += args.pitch
        if empty:
            raise SystemExit(f"power sources: {empty} of {bumps} {net} bumps have no {args.layer} strap under their pad")
        sources[net] = sorted(set(points))
        print(f"power sources: {net} has {bumps} bumps, {len(points)} feed points", flush=True)
    return sources


def write_table(path, sources, note):
    """Replace the [power] table of a sign-off file, keeping every other line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = None
    for number, line in enumerate(lines):
        if line.strip() == "[power]":
            start = number
            break
    table = [f"# {line}" for line in note] + ["[power]"]
    for net, points in sources.items():
        table.append(f"sources.{net} = [")
        table += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        table.append("]")
    if start is None:
        while lines and lines[-1] == "":
            lines.pop()
        lines += [""] + table + [""]
    else:
        end = start + 1
        while end < len(lines) and not lines[end].startswith("["):
            end += 1
        while start > 0 and lines[start - 1].startswith("#"):
            start -= 1
        while end > start and lines[end - 1].strip() == "":
            end -= 1
        lines[start:end] = table
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power sources: wrote the [power] table of {path}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["block", "bumps"])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", required=True)
    parser.add_argument("--instance")
    parser.add_argument("--block-size", nargs=2, type=float)
    parser.add_argument("--via-prefix", default="VIA56")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--spread", type=float, default=6.0)
    parser.add_argument("--origin", nargs=2, type=float, default=[32.0, 16.0])
    parser.add_argument("--stagger", nargs=2, type=float, default=[0.0, 25.0])
    args = parser.parse_args()

    print(f"power sources: reading {args.top_def}", flush=True)
    units, die, instances, wires, vias = read_def(args.top_def)
    if args.mode == "block":
        if not args.instance or not args.block_size:
            raise SystemExit("power sources: block mode needs --instance and --block-size")
        sources = shard_sources(args, units, instances, vias)
        note = [f"Fed where the top's via stacks land on the {args.layer} straps, as placed over {args.instance}",
                "(flow/scripts/power_sources.py)"]
    else:
        sources = bump_sources(args, units, die, wires)
        note = [f"Bumps {args.pitch:g} um apart on each rail, each feeding the {args.layer} straps under its "
                f"{args.pad:g} um pad", "(flow/scripts/power_sources.py)"]
    write_table(args.toml, sources, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
