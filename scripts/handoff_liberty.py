#!/usr/bin/env python3
"""Clock gate Liberty for the hand-off timing sessions"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# The kit's ICGs give the clock-to-GCLK fall arc only when the gate is enabled. OpenSTA then passes no
# falling edge through a gate whose enable is held, which leaves its registers untimed. Sign-off times
# them, so the copy drops that condition from the clock-to-GCLK arcs, as sign-off's own run-time copy does.
CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$')


def strip_conditions(lines):
    out = []
    group = []
    kind = ""
    dropped = 0
    for line in lines:
        text = line.rstrip("\n")
        opened = re.match(r"\s*(\w+)\s*\(.*\)\s*\{", text)
        typed = re.match(r"\s*timing_type : (\w+);", text)
        match = CONDITION.match(text)
        if typed:
            kind = typed.group(1)
        if match and group and group[-1] == "timing" and kind.startswith("combinational"):
            out.append(match.group(1) + "\n")
            dropped += 1
        else:
            out.append(line)
        if opened:
            group.append(opened.group(1))
            kind = ""
        group.extend("" for _ in range(text.count("{") - (1 if opened else 0)))
        for _ in range(text.count("}")):
            if group:
                group.pop()
    return out, dropped


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.readlines()


def copy(libs, folder):
    """Write each library's run-time copy into folder, and fail on one without the condition."""
    folder.mkdir(parents=True, exist_ok=True)
    for path in libs:
        name = path.name[:-3] if path.suffix == ".gz" else path.name
        fixed, dropped = strip_conditions(read(path))
        if dropped == 0:
            raise ValueError(f"no clock gate arc condition in {path}")
        target = folder / name
        text = "".join(fixed)
        if not target.is_file() or target.read_text() != text:
            target.write_text(text)
        print(f"liberty: {name}, {dropped} arc conditions dropped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()
    try:
        copy(args.libs, args.out)
    except ValueError as error:
        print(f"liberty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
