#!/usr/bin/env python3
"""Hand-off timing check"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_liberty  # noqa: E402
import handoff_setup as setup  # noqa: E402

LEVELS = ["sch_shard", "auriga_sch"]
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{[^}]+\}\]")


def constraint_lines(path):
    """write_sdc's commands without comments and reference pins, sorted."""
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(REFERENCE.sub("", line))
    return sorted(lines)


def compare_constraints(ours, theirs):
    """Problems where the hand-off session holds other constraints than sign-off's session."""
    mine, signed = constraint_lines(ours), constraint_lines(theirs)
    missing = sorted(set(signed) - set(mine))
    extra = sorted(set(mine) - set(signed))
    problems = []
    if missing:
        problems.append(f"{len(missing)} constraints of sign-off missing, first: {missing[0][:160]}")
    if extra:
        problems.append(f"{len(extra)} constraints not in sign-off, first: {extra[0][:160]}")
    if not missing and not extra and mine != signed:
        problems.append("constraints repeated a different number of times than in sign-off")
    return problems


def annotation(path):
    text = path.read_text()
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    if len(counts) != 2:
        return None
    return sum(int(count) for count, _ in counts)


def signoff_figures(level):
    report = setup.signoff_folder(level) / "report.json"
    if not report.is_file():
        raise setup.SetupError(f"no sign-off report {report}")
    return json.loads(report.read_text()).get("figures", {})


def signoff_corners(level, mode):
    """Corners at which sign-off reported slack for a mode."""
    figures = signoff_figures(level)
    return {match[1] for name in figures if (match := re.fullmatch(rf"setup_slack_{mode}_(\w+)_ns", name))}


def signoff_slacks(level, mode, corner):
    figures = signoff_figures(level)
    values = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")]
    if any(not isinstance(value, (int, float)) for value in values):
        return None, None, f"sign-off report has no setup and hold slack for {mode} {corner}"
    return values[0], values[1], ""


def session(job):
    try:
        return timed(job)
    except (OSError, ValueError) as error:
        return dict(job["row"], problems=[f"cannot read the session's results: {error}"])


def timed(job):
    env = dict(os.environ, **{key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                              for key, value in job["env"].items()})
    log = job["out"].with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(setup.ROOT / "scripts" / "handoff_check.tcl")],
                                cwd=job["out"].parent, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    result = dict(job["row"], problems=[])
    problems = result["problems"]
    text = log.read_text()
    slack_file = job["out"].with_suffix(".slack")
    unmatched = re.findall(r"^(?:\[WARNING STA-\d+\]|Warning:) .*not found.*$", text, re.M)
    if status or "check: wrote" not in text or not slack_file.is_file():
        problems.append(f"session failed (exit {status}), see {log}")
        return result
    if unmatched:
        problems.append(f"{len(unmatched)} constraint objects match nothing, first: {unmatched[0]}")
    slacks = dict(line.split(maxsplit=1) for line in slack_file.read_text().splitlines() if line.strip())
    try:
        result["setup"], result["hold"] = float(slacks["setup"]), float(slacks["hold"])
    except (KeyError, ValueError):
        problems.append(f"unreadable slack in {slack_file}")
    if annotation(job["out"].with_suffix(".parasitics")) is None or not slacks.get("unannotated", "").isdigit():
        problems.append("cannot read the parasitic annotation report")
    elif int(slacks["unannotated"]):
        problems.append(f"{slacks['unannotated']} loaded drivers without parasitics")
    problems.extend(compare_constraints(job["out"].with_suffix(".sdc"), job["effective"]))
    return result


def jobs_for(level, handoff, work, sdc_override=None, only=None):
    setup.signoff_current(level)
    config = setup.load_config(level)
    _, kit_dir = setup.kit_lefs(level)
    jobs = []
    for mode, _, _, corners in setup.modes(config):
        if only and mode != only[0]:
            continue
        reported = signoff_corners(level, mode)
        if reported != {corner for corner, _ in corners}:
            raise setup.SetupError(f"{level} {mode}: sign-off reports corners {sorted(reported)}, "
                                   f"the configuration gives {[corner for corner, _ in corners]}")
        for corner, role in corners:
            if only and corner != only[1]:
                continue
            cells = setup.kit_libs(level, corner)
            handoff_liberty.copy([lib for lib in cells if "_SEQ_" in lib.name], work / "lib")
            macros, _ = setup.macro_views(config, corner, role, kit_dir)
            # A lower level's timing comes from its own hand-off view
            for index, macro in enumerate(config.get("macro", [])):
                if macro["name"] in LEVELS:
                    macros[index] = handoff / f"{macro['name']}_{role}.lib"
            sdc = sdc_override or handoff / f"{level}_{mode}_{corner}.sdc"
            views = [handoff / f"{level}.v", handoff / f"{level}_{corner}.spef", sdc] + macros
            row = {"level": level, "mode": mode, "corner": corner}
            signed_setup, signed_hold, problem = signoff_slacks(level, mode, corner)
            row.update(signoff_setup=signed_setup, signoff_hold=signed_hold)
            effective = setup.signoff_folder(level) / "timing" / mode / corner / "effective.sdc"
            absent = [str(path) for path in views + [effective] if not Path(path).is_file()]
            if absent or problem:
                missing = [f"missing {', '.join(absent)}"] if absent else []
                jobs.append({"row": dict(row, problems=([problem] if problem else []) + missing)})
                continue
            out = work / level / f"{mode}_{corner}"
            out.parent.mkdir(parents=True, exist_ok=True)
            jobs.append({"row": row, "out": out, "effective": effective, "env": {
                "CHECK_OUT": out, "CHECK_LIBS": setup.gate_copies(cells, work / "lib") + macros,
                "CHECK_NETLIST": handoff / f"{level}.v", "CHECK_TOP": level,
                "CHECK_SPEF": handoff / f"{level}_{corner}.spef", "CHECK_SDC": sdc}})
    return jobs


def run(jobs, parallel, tolerance):
    def start(job):
        if "env" not in job:
            return dict(job["row"])
        print(f"check: {job['row']['level']} {job['row']['mode']} {job['row']['corner']} started", flush=True)
        return session(job)

    with ThreadPoolExecutor(max_workers=parallel) as pool:
        results = list(pool.map(start, jobs))
    failed = 0
    print(f"{'level':11} {'mode':6} {'corner':6} {'sign-off setup':>14} {'hold':>9} {'hand-off setup':>14} {'hold':>9} "
          f"{'diff setup':>10} {'diff hold':>9}  result")
    for row in results:
        problems = row.setdefault("problems", [])
        cells = []
        for side in ("setup", "hold"):
            ours, theirs = row.get(side), row.get(f"signoff_{side}")
            if ours is None or theirs is None:
                cells.append(None)
                continue
            gap = (ours - theirs) * 1000
            cells.append(gap)
            if abs(gap) > tolerance:
                problems.append(f"{side} slack {gap:+.3f} ps from sign-off's")
        verdict = "pass" if not problems and None not in cells else "FAIL"
        failed += verdict == "FAIL"
        print(f"{row['level']:11} {row['mode']:6} {row['corner']:6} {shown(row.get('signoff_setup')):>14} "
              f"{shown(row.get('signoff_hold')):>9} {shown(row.get('setup')):>14} {shown(row.get('hold')):>9} "
              f"{shown(cells[0], '+.3f'):>10} {shown(cells[1], '+.3f'):>9}  {verdict}")
        for problem in problems:
            print(f"    {problem}")
        if None in cells and not problems:
            print("    no slack to compare")
    return failed, results


def shown(value, style=".6f"):
    return "-" if value is None else format(value, style)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=setup.ROOT / setup.BUILD_DIR / "handoff")
    parser.add_argument("--work", type=Path, default=setup.ROOT / setup.BUILD_DIR / "handoff_check")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--case", type=Path, help="a sed script that spoils one hand-off SDC; the check must then fail")
    args = parser.parse_args()
    handoff, work = args.handoff.resolve(), args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if args.case:
            return bad_case(args.case, handoff, work, args.tolerance_ps)
        jobs = [job for level in args.levels for job in jobs_for(level, handoff, work)]
    except setup.SetupError as error:
        print(f"check: FAILED: {error}")
        return 1
    if not jobs:
        print("check: FAILED: nothing to time")
        return 1
    failed, _ = run(jobs, args.jobs, args.tolerance_ps)
    print(f"check: {len(jobs) - failed} of {len(jobs)} passed")
    return 1 if failed else 0


def bad_case(case, handoff, work, tolerance):
    """Spoil a copy of one hand-off SDC as the case says, and pass only if the check then fails."""
    target = re.search(r"^# target: (\S+) (\S+) (\S+)$", case.read_text(), re.M)
    if not target:
        raise setup.SetupError(f"{case} names no '# target: LEVEL MODE CORNER'")
    level, mode, corner = target.groups()
    original = handoff / f"{level}_{mode}_{corner}.sdc"
    if not original.is_file():
        raise setup.SetupError(f"no hand-off constraints {original}")
    spoiled = work / "cases" / f"{case.stem}.sdc"
    spoiled.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["sed", "-f", str(case), str(original)], capture_output=True, text=True)
    if result.returncode:
        raise setup.SetupError(f"sed failed on {case}: {result.stderr.strip()}")
    spoiled.write_text(result.stdout)
    lost = len(original.read_text().splitlines()) - len(result.stdout.splitlines())
    print(f"check: case {case.name} takes {lost} line(s) out of {original.name}, into {spoiled}")
    if lost != 1:
        raise setup.SetupError(f"{case} should take exactly one line out, and took {lost}")
    jobs = jobs_for(level, handoff, work / "cases", sdc_override=spoiled, only=(mode, corner))
    if len(jobs) != 1:
        raise setup.SetupError(f"{case} names {level} {mode} {corner}, which sign-off does not time")
    failed, results = run(jobs, 1, tolerance)
    problems = results[0]["problems"]
    if failed and any("constraints of sign-off missing" in problem for problem in problems):
        print(f"check: case {case.name} failed the check on its missing constraint, as it must")
        return 0
    if failed:
        print(f"check: FAILED: case {case.name} failed the check for another reason than its missing constraint")
        return 1
    print(f"check: FAILED: case {case.name} passed the check, which therefore misses a dropped budget")
    return 1


if __name__ == "__main__":
    sys.exit(main())
