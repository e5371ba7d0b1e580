#!/usr/bin/env python3
"""Compare an ECO's slack at the ends that it changes with its base's.

The final stage of each layout lists every timing end's worst slack of each check, one mode and
corner a file (timing/MODE_CORNER.rpt.ends). This reads those lists of the base layout and of the
ECO's layout, picks the ends that the ECO changes (regular expressions, one a line, in
eco/NAME/ends), and prints the worst setup at SS and hold at FF over those ends in both, and the
largest change at any other end. An end's worst slack bounds the slack of every path through the
ECO's new nets that reaches it, so the figures are a lower bound on the slack through those nets.

It fails when a list is missing or cut short, when an expression picks no end, or when the two
layouts time different ends.
"""

import argparse
import re
import sys


def load(path):
    """Return {(check, clock, end): slack} from a final stage's list of ends."""
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco_ends: FAIL, cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        sys.exit(f"eco_ends: FAIL, {path} is cut short (no closing 'end')")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"eco_ends: FAIL, {path}:{number}: line not understood: {line}")
        check, clock, slack, end = fields
        try:
            ends[(check, clock, end)] = float(slack)
        except ValueError:
            sys.exit(f"eco_ends: FAIL, {path}:{number}: slack not understood: {line}")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base layout's timing folder")
    parser.add_argument("--eco", required=True, help="ECO layout's timing folder")
    parser.add_argument("--ends", required=True, help="file of regular expressions of changed ends")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    try:
        patterns = [re.compile(line.strip()) for line in open(args.ends)
                    if line.strip() and not line.startswith("#")]
    except (OSError, re.error) as error:
        sys.exit(f"eco_ends: FAIL, {args.ends}: {error}")
    if not patterns:
        sys.exit(f"eco_ends: FAIL, {args.ends} holds no expression")

    for corner, check in (("SS", "setup"), ("FF", "hold")):
        base = load(f"{args.base}/{args.mode}_{corner}.rpt.ends")
        eco = load(f"{args.eco}/{args.mode}_{corner}.rpt.ends")
        if set(base) != set(eco):
            sys.exit(f"eco_ends: FAIL, {corner}: the base times {len(base)} ends and the ECO "
                     f"{len(eco)}, {len(set(base) ^ set(eco))} differ")
        keys = [key for key in eco if key[0] == check]
        for pattern in patterns:
            picked = [key for key in keys if pattern.search(key[2])]
            if not picked:
                sys.exit(f"eco_ends: FAIL, {corner} {check}: '{pattern.pattern}' picks no end")
            worst = min(picked, key=lambda key: eco[key])
            worst_base = min(picked, key=lambda key: base[key])
            print(f"eco_ends: {args.mode} {corner} {check:5} {len(picked):4} ends of "
                  f"'{pattern.pattern}': ECO {eco[worst] * 1000:8.1f} ps at {worst[2]}; "
                  f"base {base[worst_base] * 1000:8.1f} ps at {worst_base[2]}")
        others = [key for key in keys if not any(p.search(key[2]) for p in patterns)]
        lost = min(others, key=lambda key: eco[key] - base[key])
        print(f"eco_ends: {args.mode} {corner} {check:5} largest loss at another end: "
              f"{(eco[lost] - base[lost]) * 1000:+.1f} ps ({base[lost] * 1000:.1f} to "
              f"{eco[lost] * 1000:.1f} ps) at {lost[2]}; worst {check} of every end "
              f"{min(eco[k] for k in keys) * 1000:.1f} ps, base {min(base[k] for k in keys) * 1000:.1f} ps")
    print("eco_ends: done")


if __name__ == "__main__":
    main()
