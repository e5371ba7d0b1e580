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


def read_arrivals(path):
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        clock, pin, early, late = line.split()
        found.setdefault(clock, {})[pin] = (float(early), float(late))
    return found


def references(text):
    """{clock: {reference pins}} of every port delay in write_sdc's text."""
    found = {}
    for clock, _, pin in REFERENCE.findall(text):
        found.setdefault(clock, set()).add(pin)
    return found


def side(options):
    """Which clock arrival at the reference pin a delay counts from: late for -max, early for -min."""
    words = options.split()
    return "max" if "-max" in words and "-min" not in words else "min" if "-min" in words and "-max" not in words else "both"


def resolve(mode, corners, work):
    """Pick the reference pins of each clock whose arrivals are nearest to each corner's own choice.

    OpenSTA counts a -max delay from the late arrival at the reference pin and a -min delay from
    the early one, so each side gets its own register where that brings it closer."""
    texts, arrivals, chosen = {}, {}, {}
    sides = set()
    for corner, _ in corners:
        stem = work / f"{mode}_{corner}"
        text = stem.with_suffix(".sdc").read_text()
        arrivals[corner] = read_arrivals(stem.with_suffix(".arrivals"))
        for clock, pins in references(text).items():
            if len(pins) != 1:
                raise setup.SetupError(f"{mode} {corner}: {clock} has several reference pins {sorted(pins)}")
            chosen.setdefault(clock, {})[corner] = pins.pop()

        def placeholder(match):
            sides.add((match[1], side(match[2])))
            return f"-clock [get_clocks {{{match[1]}}}]{match[2]}-reference_pin @{match[1]}@{side(match[2])}@"

        texts[corner] = REFERENCE.sub(placeholder, text)
    first = corners[0][0]
    for corner, _ in corners[1:]:
        if sorted(texts[corner].splitlines()) != sorted(texts[first].splitlines()):
            raise setup.SetupError(f"{mode}: the constraints at {corner} differ from those at {first} beyond the reference pins")

    resolved, table = {}, []
    for clock, which in sorted(sides):
        picks = chosen[clock]
        if set(picks) != {corner for corner, _ in corners}:
            raise setup.SetupError(f"{mode}: {clock} has a reference pin at {sorted(picks)} only")
        targets = {corner: arrivals[corner][clock][pin] for corner, pin in picks.items()}
        candidates = set.intersection(*(set(arrivals[corner][clock]) for corner, _ in corners))
        indices = {"min": (0,), "max": (1,), "both": (0, 1)}[which]

        def gap(pin, corner):
            return max(abs(arrivals[corner][clock][pin][index] - targets[corner][index]) for index in indices)

        def cost(pin):
            return (round(max(gap(pin, corner) for corner, _ in corners), 6), pin not in picks.values(), pin)

        best = min(candidates, key=cost)
        resolved[clock, which] = best
        for corner, _ in corners:
            table.append((clock, which, corner, picks[corner], targets[corner][indices[-1]], best,
                          arrivals[corner][clock][best][indices[-1]], gap(best, corner)))
    text = texts[first]
    for (clock, which), pin in resolved.items():
        text = text.replace(f"-reference_pin @{clock}@{which}@", f"-reference_pin [get_pins {{{pin}}}]")
    if re.search(r"-reference_pin @", text):
        raise setup.SetupError(f"{mode}: a reference pin was left unresolved")
    return text, resolved, table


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
    definition = setup.ROOT / setup.BUILD_DIR / "layout" / level / "final" / f"{level}.def"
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

    # Write one stand-alone file a mode
    for mode, sdcs, _, corners in modes:
        text, resolved, table = resolve(mode, corners, work)
        print(f"handoff: {level} {mode} reference pins, arrival in ps (late for max, early for min)")
        print(f"  {'clock':10} {'delay':5} {'corner':6} {'sign-off pin':48} {'arrival':>8} {'resolved pin':48} {'arrival':>8} {'gap':>6}")
        for clock, which, corner, pin, time, best, best_time, gap in table:
            print(f"  {clock:10} {which:5} {corner:6} {pin:48} {time:8.3f} {best:48} {best_time:8.3f} {gap:6.3f}")
        source = sdcs[0].relative_to(setup.ROOT)
        header = [
            f"# {level}, {mode} mode, hand-off constraints",
            f"# Generated by scripts/handoff_sdc.py from {source} on the final layout. Do not edit.",
            "# Port budgets count from the clock arrival at a register of the block: -max delays from the",
            "# late arrival at one, -min delays from the early arrival at another. Each register is the one",
            "# whose arrival is nearest to sign-off's reference at every corner ("
            + ", ".join(corner for corner, _ in corners) + ").",
        ]
        target = args.out / f"{level}_{mode}.sdc"
        body = text.rstrip("\n") + "\n\n# Analysis\nset_operating_conditions -analysis_type on_chip_variation\n"
        target.write_text("\n".join(header) + "\n" + body)
        print(f"handoff: wrote {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except setup.SetupError as error:
        print(f"handoff: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
