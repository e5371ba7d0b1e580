#!/usr/bin/env python3
"""Hand-off constraints writer"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_liberty  # noqa: E402
import handoff_setup as setup  # noqa: E402

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\](.*?)-reference_pin \[get_pins \{([^}]+)\}\]")


def run_session(job):
    log = job["out"].with_suffix(".log")
    env = dict(os.environ, **{key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                              for key, value in job["env"].items()})
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(setup.ROOT / "scripts" / "handoff_sdc.tcl")],
                                cwd=job["out"].parent, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .* not found\..*$", text, re.M)
    problem = ""
    if status or "handoff: wrote" not in text:
        problem = f"session failed (exit {status}), see {log}"
    elif unmatched:
        problem = f"{len(unmatched)} constraint objects match nothing, first: {unmatched[0]}"
    print(f"handoff: {job['out'].name} {'failed: ' + problem if problem else 'done'}", flush=True)
    return problem


def references(text):
    """{clock: {reference pins}} of every port delay in write_sdc's text."""
    found = {}
    for clock, _, pin in REFERENCE.findall(text):
        found.setdefault(clock, set()).add(pin)
    return found


def resolve(mode, corners, work):
    """Each corner's constraints with sign-off's own reference pin of each clock at that corner.

    OpenSTA counts a -max delay from the late arrival at the reference pin and a -min delay from
    the early one, but it keeps one delay object for each port and clock edge, and the last
    -reference_pin given holds for both (Sdc::setInputDelay and setOutputDelay set the pin on the
    object found by port and clock edge alone). One file for several corners would therefore need
    one register whose early and late arrivals match sign-off's reference at every corner, and on
    the 950 MHz shard the nearest such register is 1.7 ps off at TT. Each corner gets its own file,
    which differs from the others only in its reference pins."""
    texts, chosen = {}, {}
    for corner, _ in corners:
        stem = work / f"{mode}_{corner}"
        text = stem.with_suffix(".sdc").read_text()
        for clock, pins in references(text).items():
            if len(pins) != 1:
                raise setup.SetupError(f"{mode} {corner}: {clock} has several reference pins {sorted(pins)}")
            chosen.setdefault(clock, {})[corner] = pins.pop()
        texts[corner] = text
    first = corners[0][0]
    blank = {corner: sorted(REFERENCE.sub(lambda match: f"-clock [get_clocks {{{match[1]}}}]{match[2]}-reference_pin @", text).splitlines())
             for corner, text in texts.items()}
    for corner, _ in corners[1:]:
        if blank[corner] != blank[first]:
            raise setup.SetupError(f"{mode}: the constraints at {corner} differ from those at {first} beyond the reference pins")
    table = []
    for clock, picks in sorted(chosen.items()):
        if set(picks) != {corner for corner, _ in corners}:
            raise setup.SetupError(f"{mode}: {clock} has a reference pin at {sorted(picks)} only")
        for corner, _ in corners:
            table.append((clock, corner, picks[corner]))
    return texts, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the sessions")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    level = args.level
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)

    # Gather the layout, parasitics and libraries of each corner
    setup.signoff_current(level)
    config = setup.load_config(level)
    modes = setup.modes(config)
    lefs, kit_dir = setup.kit_lefs(level)
    definition = setup.ROOT / setup.LAYOUT_DIR / level / "final" / f"{level}.def"
    if not definition.is_file():
        raise setup.SetupError(f"no final layout {definition}")
    libs = {}
    for corner, role in setup.corners(config):
        cells = setup.kit_libs(level, corner)
        handoff_liberty.copy([lib for lib in cells if "_SEQ_" in lib.name], work / "lib")
        macros, _ = setup.macro_views(config, corner, role, kit_dir)
        libs[corner] = setup.gate_copies(cells, work / "lib") + macros

    # Hand over sign-off's parasitics of each corner
    for corner, _ in setup.corners(config):
        spef = setup.signoff_folder(level) / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise setup.SetupError(f"no sign-off parasitics {spef}: run make signoff first")
        shutil.copyfile(spef, args.out / f"{level}_{corner}.spef")
        print(f"handoff: wrote {args.out / f'{level}_{corner}.spef'}")

    # Time each mode at each corner on its own, as sign-off does
    jobs = []
    for mode, sdcs, variables, corners in modes:
        if len(sdcs) != 1:
            raise setup.SetupError(f"mode {mode} reads {len(sdcs)} SDC files; one is expected")
        for corner, role in corners:
            spef = setup.signoff_folder(level) / "parasitics" / f"{corner}.spef"
            jobs.append({"out": work / f"{mode}_{corner}", "env": {
                "HANDOFF_OUT": work / f"{mode}_{corner}", "HANDOFF_CORNER": corner, "HANDOFF_ROLE": role,
                "HANDOFF_MODE": mode, "HANDOFF_LIBS": libs[corner], "HANDOFF_LEFS": lefs, "HANDOFF_DEF": definition,
                "HANDOFF_SPEF": spef, "HANDOFF_SDC": sdcs[0], "HANDOFF_VARS": " ".join(f"{k} {v}" for k, v in variables.items())}})
    print(f"handoff: {level}, {len(jobs)} sessions, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = [problem for problem in pool.map(run_session, jobs) if problem]
    if problems:
        raise setup.SetupError("; ".join(problems))

    # Write one stand-alone file a mode and corner
    for mode, sdcs, _, corners in modes:
        texts, table = resolve(mode, corners, work)
        print(f"handoff: {level} {mode} reference pins, sign-off's own at each corner")
        for clock, corner, pin in table:
            print(f"  {clock:10} {corner:6} {pin}")
        source = sdcs[0].relative_to(setup.ROOT)
        for corner, _ in corners:
            header = [
                f"# {level}, {mode} mode, {corner} corner, hand-off constraints",
                f"# Generated by scripts/handoff_sdc.py from {source} on the final layout. Do not edit.",
                "# Port budgets count from the clock arrival at one register of the block for each clock,",
                f"# the register nearest to the mean arrival at the port registers at {corner}, as in sign-off:",
                "# -max delays from its late arrival, -min delays from its early arrival.",
            ]
            target = args.out / f"{level}_{mode}_{corner}.sdc"
            body = texts[corner].rstrip("\n") + "\n\n# Analysis\nset_operating_conditions -analysis_type on_chip_variation\n"
            target.write_text("\n".join(header) + "\n" + body)
            print(f"handoff: wrote {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except setup.SetupError as error:
        print(f"handoff: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
