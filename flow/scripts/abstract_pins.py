#!/usr/bin/env python3
# Supply pins of a block abstract at the top's via stacks

import argparse
import re
import sys
import tomllib

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def read_sources(path, layer):
    """Return the feed points of each net on the strap layer, from a sign-off [power] table."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise SystemExit(f"abstract pins: {path} has no [power] sources")
    points = {}
    for net, entries in sources.items():
        points[net] = [(float(x), float(y)) for name, x, y in entries if name == layer]
        if not points[net]:
            raise SystemExit(f"abstract pins: {path} gives {net} no feed point on {layer}")
    return points


def rewrite(lines, points, layer, land):
    """Replace each supply pin's strap rectangles with one land a via stack, and count them."""
    out = []
    net = None
    in_layer = False
    counts = {}
    used = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            net = words[1] if words[1] in points else None
        elif words[:1] == ["END"] and net is not None and words[1:2] == [net]:
            net = None
        if net is None:
            out.append(line)
            continue
        if words[:1] == ["LAYER"]:
            in_layer = words[1] == layer
            out.append(line)
            continue
        match = RECT.match(line)
        if not match or not in_layer:
            if text.startswith("RECT") and not match:
                raise SystemExit(f"abstract pins: line {number} of {net} is not a rectangle: {text}")
            out.append(line)
            continue
        indent = match.group(1)
        x1, y1, x2, y2 = (float(match.group(index)) for index in range(2, 6))
        lands = [(x, y) for x, y in points[net] if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3]
        if not lands:
            raise SystemExit(f"abstract pins: the {net} strap at x = {x1:.3f} to {x2:.3f} um, "
                             f"y = {y1:.3f} to {y2:.3f} um has no via stack")
        for x, y in sorted(lands, key=lambda point: point[1]):
            low = max(y1, y - land / 2)
            high = min(y2, y + land / 2)
            out.append(f"{indent}RECT  {x1:.3f} {low:.3f} {x2:.3f} {high:.3f} ;")
            used.add((net, x, y))
        counts[net] = counts.get(net, 0) + len(lands)
    for net, entries in points.items():
        missing = [point for point in entries if (net, *point) not in used]
        if net not in counts:
            raise SystemExit(f"abstract pins: the abstract has no {layer} shape of pin {net}")
        if missing:
            raise SystemExit(f"abstract pins: {len(missing)} {net} via stacks, the first at {missing[0]}, "
                             f"land on no {net} strap of the abstract")
    return out, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--land", type=float, required=True)
    args = parser.parse_args()

    # Read the landings that the block's own drop check feeds
    points = read_sources(args.toml, args.layer)
    print(f"abstract pins: reading {args.lef}", flush=True)
    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # Write one pin shape a landing, the height of the stack's strap
    out, counts = rewrite(lines, points, args.layer, args.land)
    with open(args.lef, "w") as handle:
        handle.write("\n".join(out))
    for net, count in counts.items():
        print(f"abstract pins: {net} has {count} {args.layer} pin shapes, one a via stack", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
