#!/usr/bin/env python3
# Rebank record from the final layouts

import argparse
import hashlib
import json
import os
import re
import string
import subprocess
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Build folder and sign-off name suffix of the speed grade, as make sets them
BUILD = os.environ.get("BUILD_DIR", "build")
SUFFIX = os.environ.get("GRADE_SUFFIX", "")
BEGIN = ".. rebank rows begin, written by scripts/rebank.py"
END = ".. rebank rows end"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MACRO_CELLS = {"fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128", "sch_shard"}
SHARDS = ["u_shard0", "u_shard1", "u_shard2", "u_shard3"]
FLOW_TABLE_WAS = "Part of two ``fakeram_256x128``"

SHARD_MACROS = []
for bank in range(4):
    SHARD_MACROS.append(("u_ctx.u_bank%d_lo.u_macro" % bank, "fakeregfile_128x64",
                         "Flow context low half, slot bits [1:0] = %d" % bank, FLOW_TABLE_WAS))
    SHARD_MACROS.append(("u_ctx.u_bank%d_hi.u_macro" % bank, "fakeregfile_128x64",
                         "Flow context high half, slot bits [1:0] = %d" % bank, FLOW_TABLE_WAS))
SHARD_MACROS.append(("u_link.u_bank0.u_macro", "fakeram_256x64", "Event link store, entries 0 to 255", "Unchanged"))
SHARD_MACROS.append(("u_link.u_bank1.u_macro", "fakeram_256x64", "Event link store, entries 256 to 511", "Unchanged"))

TOP_MACROS = []
for link in range(2):
    TOP_MACROS.append(("u_ing%d.u_fifo_lo.u_macro" % link, "fakeregfile_128x64",
                       "NIC link %d queues, event data" % link, "Unchanged"))
    TOP_MACROS.append(("u_ing%d.u_fifo_hi.u_macro" % link, "fakeregfile_128x64",
                       "NIC link %d queues, operation and slot" % link, "Unchanged"))
TOP_BLOCKS = [(name, "sch_shard", "Shard %s, the ten macros above" % name[-1], "") for name in SHARDS]


class Failure(Exception):
    pass


def say(message):
    print("rebank: " + message, flush=True)


def path_of(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def shown(path):
    return os.path.relpath(path, ROOT)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure("missing %s: %s" % (what, shown(path)))
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise Failure("%s: %r is not an integer" % (where, text))
    return int(text)


# DEF reading

def statements(handle, path, number):
    # Yield (first line number, tokens) of each statement up to END COMPONENTS
    tokens = []
    start = None
    for line in handle:
        number += 1
        words = line.split()
        if not tokens and words[:2] == ["END", "COMPONENTS"]:
            return
        for word in line.replace(";", " ; ").split():
            if start is None:
                start = number
            if word == ";":
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(word)
    raise Failure("%s ends inside COMPONENTS" % path)


def read_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[1].startswith("+") or tokens[2].startswith("+"):
        raise Failure("%s: component not understood: %s" % (where, " ".join(tokens[:8])))
    name = re.sub(r"\\(.)", r"\1", tokens[1])
    cell = tokens[2]
    place = None
    at = 3
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise Failure("%s: %s: %r not understood" % (where, name, " ".join(tokens[at:at + 6])))
        key = tokens[at + 1]
        at += 2
        if key in ("PLACED", "FIXED", "COVER"):
            shape = tokens[at:at + 5]
            if len(shape) != 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS:
                raise Failure("%s: %s: placement %r not understood" % (where, name, " ".join(shape)))
            place = (key, integer(shape[1], where), integer(shape[2], where), shape[4])
            at += 5
        elif key == "UNPLACED":
            place = (key, None, None, None)
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            at += 1
        elif key == "HALO":
            if at < len(tokens) and tokens[at] == "SOFT":
                at += 1
            for value in tokens[at:at + 4]:
                integer(value, where)
            at += 4
        elif key == "ROUTEHALO":
            at += 3
        elif key == "PROPERTY":
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise Failure("%s: %s: option %r not understood" % (where, name, key))
        if at > len(tokens):
            raise Failure("%s: %s: option %s cut short" % (where, name, key))
    if place is None:
        raise Failure("%s: %s has no placement" % (where, name))
    return name, cell, place


def read_def(full_path, design):
    # Units, die and the macro components of a DEF
    need_file(full_path, "DEF")
    path = os.path.relpath(full_path, ROOT)
    units = None
    die = None
    declared = None
    named = False
    macros = {}
    count = 0
    with open(full_path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DESIGN":
                if len(words) < 2 or words[1] != design:
                    raise Failure("%s:%d: design %s, expected %s" % (path, number, " ".join(words[1:2]), design))
                named = True
            elif words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                    raise Failure("%s:%d: UNITS line not understood: %s" % (path, number, line.strip()))
                units = integer(words[3], "%s:%d" % (path, number))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(points) != 2 or not line.rstrip().endswith(";"):
                    raise Failure("%s:%d: DIEAREA is not a rectangle on one line: %s" % (path, number, line.strip()))
                die = [integer(value, "%s:%d" % (path, number)) for point in points for value in point]
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or words[2] != ";":
                    raise Failure("%s:%d: COMPONENTS line not understood: %s" % (path, number, line.strip()))
                declared = integer(words[1], "%s:%d" % (path, number))
                if not named or units is None or die is None:
                    raise Failure("%s: no DESIGN, UNITS or DIEAREA before COMPONENTS" % path)
                for start, tokens in statements(handle, path, number):
                    name, cell, place = read_component(tokens, "%s:%d" % (path, start))
                    count += 1
                    if cell in MACRO_CELLS:
                        if name in macros:
                            raise Failure("%s:%d: %s is placed twice" % (path, start, name))
                        macros[name] = (cell, place)
                break
    if declared is None:
        raise Failure("%s has no COMPONENTS section" % path)
    if count != declared:
        raise Failure("%s: COMPONENTS declares %d, %d read" % (path, declared, count))
    say("%s: %s, die %.3f x %.3f um, %d components, %d macros"
        % (path, design, (die[2] - die[0]) / units, (die[3] - die[1]) / units,
           count, len(macros)))
    return units, die, macros


def placed(level, path, units, die, macros, expected):
    # Check that the level holds exactly the expected macros, placed inside its die
    path = os.path.relpath(path, ROOT)
    wanted = {name: cell for name, cell, _, _ in expected}
    missing = [name for name in wanted if name not in macros]
    if missing:
        raise Failure("%s layout %s: missing macro instance %s" % (level, path, ", ".join(missing)))
    extra = sorted(name for name in macros if name not in wanted)
    if extra:
        raise Failure("%s layout %s: unexpected macro instance %s"
                      % (level, path, ", ".join("%s (%s)" % (name, macros[name][0]) for name in extra)))
    rows = {}
    for name, cell in wanted.items():
        found, (status, x, y, orient) = macros[name]
        if found != cell:
            raise Failure("%s layout: %s is %s, expected %s" % (level, name, found, cell))
        if status not in ("PLACED", "FIXED"):
            raise Failure("%s layout: %s is %s" % (level, name, status))
        if not (die[0] <= x < die[2] and die[1] <= y < die[3]):
            raise Failure("%s layout: %s at (%d, %d) lies outside the die" % (level, name, x, y))
        rows[name] = (x / units, y / units, orient)
    return rows


# Power reading

def read_allowance(config_path):
    # Macro power that sign-off adds to each instance, from the configuration and its includes at
    # the speed grade that GRADE names
    allowance = {}
    pending = [config_path]
    variables = {}
    while pending:
        path = path_of(pending.pop())
        with open(need_file(path, "sign-off configuration"), "rb") as handle:
            config = tomllib.load(handle)
        variables = config.get("vars", {}) | variables
        if os.environ.get("GRADE"):
            variables["grade"] = os.environ["GRADE"]
        for cell, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            allowance[cell] = allowance.get(cell, 0.0) + float(milliwatts)
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(string.Template(name).safe_substitute(variables))
    return allowance


def read_power(path, names):
    # Liberty power of each named instance, in mW
    need_file(path, "power table")
    found = {}
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in columns:
                raise Failure("%s: no %s column" % (shown(path), column))
        name_at, cell_at, power_at = (columns.index(column) for column in ("instance", "cell", "total_w"))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure("%s:%d: line not understood" % (shown(path), number))
            if fields[name_at] in names:
                try:
                    found[fields[name_at]] = (fields[cell_at], 1e3 * float(fields[power_at]))
                except ValueError:
                    raise Failure("%s:%d: power %r is not a number" % (shown(path), number, fields[power_at]))
    missing = [name for name in names if name not in found]
    if missing:
        raise Failure("%s lists no power for %s" % (shown(path), ", ".join(missing)))
    return found


def read_report(path, def_path):
    with open(need_file(path, "sign-off report"), "rb") as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(shown(def_path))
    if recorded is None:
        raise Failure("%s records no hash of %s" % (shown(path), shown(def_path)))
    if recorded != digest(def_path):
        raise Failure("%s was run on another %s (%s, now %s)"
                      % (shown(path), shown(def_path), recorded[:12], digest(def_path)[:12]))
    try:
        figures = report["figures"]
        text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        total, macro = float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (KeyError, StopIteration, TypeError, ValueError):
        raise Failure("%s has no power figures" % shown(path))
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", text)
    if not workload:
        raise Failure("%s: power item not understood: %s" % (shown(path), text))
    return {"verdict": report.get("verdict"), "power": total, "macro": macro, "workload": workload.groups()}


def powered(level, table, allowance, expected, report, blocks=None):
    # Liberty power plus allowance of each macro, held to the report's macro total
    names = [name for name, _, _, _ in expected]
    liberty = read_power(table, set(names))
    rows = {}
    for name, cell, _, _ in expected:
        if blocks and cell in blocks:
            rows[name] = (None, None, blocks[cell])
            continue
        found, milliwatts = liberty[name]
        if found != cell:
            raise Failure("%s: %s is %s in the power table, %s in the layout" % (shown(table), name, found, cell))
        extra = allowance.get(cell, 0.0)
        rows[name] = (milliwatts, extra, milliwatts + extra)
    total = sum(row[2] for row in rows.values())
    if abs(total - report["macro"]) > 0.005:
        raise Failure("%s: macros sum to %.3f mW, sign-off reports %.3f mW of macro power"
                      % (level, total, report["macro"]))
    say("%s: %d macros, %.3f mW, as sign-off reports" % (level, len(rows), total))
    return rows


# Rows

def table(title, expected, places, power):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    header = ["Instance", "Macro", "Position (um), orientation", "Contents", "Was", "Power (mW)"]
    lines += ["   * - " + header[0]] + ["     - " + text for text in header[1:]]
    for name, cell, contents, was in expected:
        x, y, orient = places[name]
        liberty, extra, total = power[name]
        if liberty is None:
            watts = "%.2f, its own run" % total
        else:
            watts = "%.2f (%.2f + %.2f)" % (total, liberty, extra)
        cells = ["``%s``" % name, "``%s``" % cell, "(%.3f, %.3f) %s" % (x, y, orient), contents, was, watts]
        lines += ["   * - " + cells[0]] + [("     - " + text).rstrip() for text in cells[1:]]
    return lines + [""]


def rows_text(run, shard_hash, top_hash, shard_report, top_report, shard_rows, top_rows,
              shard_power, top_power):
    example = SHARD_MACROS[0][0]
    shard_x, shard_y, _ = top_rows["u_shard2"]
    x, y, orient = shard_rows[example]
    shard_macros = sum(row[2] for row in shard_power.values())
    fifo = sum(top_power[name][2] for name, _, _, _ in TOP_MACROS)
    test, mode, corner = top_report["workload"]
    source = ("These rows come from the shard layout %s and the top layout %s (the first 12 digits of "
              "their SHA-256) and from the power of sign-off run ``%s`` (shard %s, top %s), on the "
              "workload %s in mode %s at corner %s."
              % (shard_hash[:12], top_hash[:12], run, shard_report["verdict"], top_report["verdict"],
                 test, mode, corner))
    adding = ("Every shard is placed N, so a shard macro lies at its shard's position plus its own and "
              "keeps its own orientation. For example, ``%s`` of ``u_shard2`` lies at (%.3f, %.3f) um "
              "in the top and faces %s." % (example, shard_x + x, shard_y + y, orient))
    counts = {}
    for _, cell, _, _ in SHARD_MACROS * len(SHARDS) + TOP_MACROS:
        counts[cell] = counts.get(cell, 0) + 1
    totals = ("The block holds %s, %d macros, and no ``fakeram_256x128``. They draw %.1f mW of the "
              "block's %.1f mW, %.2f mW in each shard and %.2f mW in the FIFOs."
              % (" and ".join("%d ``%s``" % (count, cell) for cell, count in sorted(counts.items(), reverse=True)),
                 sum(counts.values()), len(SHARDS) * shard_macros + fifo, top_report["power"], shard_macros, fifo))
    text = [BEGIN, "", textwrap.fill(source + " " + adding, 100), ""]
    text += table("Inside each shard", SHARD_MACROS, shard_rows, shard_power)
    text += table("In the top", TOP_MACROS + TOP_BLOCKS, top_rows, top_power)
    text += [textwrap.fill(totals, 100), "", END]
    return "\n".join(text) + "\n"


def replace_rows(doc, rows):
    with open(need_file(doc, "rebank record"), encoding="utf-8") as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise Failure("%s needs exactly one line each of %r and %r" % (doc, BEGIN, END))
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    if head and not head.endswith("\n"):
        raise Failure("%s: the begin marker must start a line" % doc)
    return text, head + rows + tail.partition("\n")[2]


def generate(args):
    shard_def, top_def = path_of(args.shard_def), path_of(args.top_def)
    if not os.path.isfile(path_of(os.path.join("runs", args.run + ".rst"))):
        raise Failure("no run record runs/%s.rst" % args.run)

    # Read both layouts
    units, die, macros = read_def(shard_def, "sch_shard")
    shard_rows = placed("sch_shard", shard_def, units, die, macros, SHARD_MACROS)
    units, die, macros = read_def(top_def, "auriga_sch")
    top_rows = placed("auriga_sch", top_def, units, die, macros, TOP_MACROS + TOP_BLOCKS)
    turned = ["%s %s" % (name, top_rows[name][2]) for name in SHARDS if top_rows[name][2] != "N"]
    if turned:
        raise Failure("shards not placed N, so positions do not add: %s" % ", ".join(turned))

    # Read the sign-off power of each macro
    shard_report = read_report(path_of(args.shard_report), shard_def)
    top_report = read_report(path_of(args.top_report), top_def)
    shard_power = powered("sch_shard", path_of(args.shard_power), read_allowance(args.shard_config),
                          SHARD_MACROS, shard_report)
    top_power = powered("auriga_sch", path_of(args.top_power), read_allowance(args.top_config),
                        TOP_MACROS + TOP_BLOCKS, top_report, {"sch_shard": shard_report["power"]})

    # Write or compare the rows
    rows = rows_text(args.run, digest(shard_def), digest(top_def), shard_report, top_report,
                     shard_rows, top_rows, shard_power, top_power)
    doc = path_of(args.doc)
    old, new = replace_rows(doc, rows)
    if args.check:
        if old != new:
            raise Failure("%s differs from the layouts; run make rebank" % args.doc)
        say("%s matches the layouts" % args.doc)
    elif old == new:
        say("%s unchanged" % args.doc)
    else:
        with open(doc, "w", encoding="utf-8") as handle:
            handle.write(new)
        say("wrote the rows of %s" % args.doc)


# Failing cases

def read_case(path):
    case = {"remove": [], "garble": [], "expect": []}
    with open(need_file(path_of(path), "case"), encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("level", "remove", "garble", "expect") or len(words) < 2:
                raise Failure("%s:%d: line not understood" % (path, number))
            value = words[1].strip()
            if words[0] == "level":
                case["level"] = value
            else:
                case[words[0]].append(value)
    if case.get("level") not in ("sch_shard", "auriga_sch") or not case["expect"]:
        raise Failure("%s needs a level (sch_shard or auriga_sch) and an expect line" % path)
    return case


def bad_copy(source, target, case):
    # Copy a DEF with components taken out or spoilt, keeping the declared count right
    removed = set(case["remove"])
    garbled = set(case["garble"])
    hits = set()
    with open(source) as handle:
        lines = handle.readlines()
    out = []
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] in removed | garbled and words[2] in MACRO_CELLS:
            hits.add(words[1])
            if words[1] in garbled:
                out.append("    - %s %s + FIXED ( 1080 x ) N ;\n" % (words[1], words[2]))
            continue
        out.append(line)
    if hits != removed | garbled:
        raise Failure("case names instances that %s lacks: %s" % (source, ", ".join(sorted(removed | garbled - hits))))
    for number, line in enumerate(out):
        words = line.split()
        if len(words) == 3 and words[0] == "COMPONENTS":
            out[number] = "COMPONENTS %d ;\n" % (int(words[1]) - len(removed))
            break
    with open(target, "w") as handle:
        handle.writelines(out)


def run_case(args):
    case = read_case(args.case)
    name = os.path.splitext(os.path.basename(args.case))[0]
    work = path_of(args.work)
    os.makedirs(work, exist_ok=True)
    level = case["level"]
    source = path_of(args.shard_def if level == "sch_shard" else args.top_def)
    target = os.path.join(work, "%s.def" % name)
    doc = os.path.join(work, "%s.rst" % name)
    say("case %s: copy %s to %s" % (name, os.path.relpath(source, ROOT), os.path.relpath(target, ROOT)))
    bad_copy(need_file(source, "DEF"), target, case)
    with open(path_of(args.doc), encoding="utf-8") as handle, open(doc, "w", encoding="utf-8") as copy:
        copy.write(handle.read())

    # Run the script on the spoilt copy, which must fail with the expected message
    command = [sys.executable, os.path.abspath(__file__), "--run", args.run, "--doc", doc,
               "--shard-def", target if level == "sch_shard" else args.shard_def,
               "--top-def", target if level == "auriga_sch" else args.top_def]
    say("case %s: %s" % (name, " ".join(os.path.relpath(word, ROOT) if os.path.isabs(word) else word
                                           for word in command[1:])))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        print("    " + line, flush=True)
    missing = [text for text in case["expect"] if text not in output]
    if result.returncode == 0:
        raise Failure("case %s: the script accepted the spoilt layout" % name)
    if missing:
        raise Failure("case %s: exit %d, but without %s" % (name, result.returncode, "; ".join(missing)))
    say("case %s: failed as required (exit %d)" % (name, result.returncode))


def main():
    parser = argparse.ArgumentParser(description="Write the rows of the rebank record from the final layouts")
    parser.add_argument("--run", required=True, help="name of the sign-off run record in runs/")
    parser.add_argument("--doc", default="doc/rebank.rst")
    parser.add_argument("--check", action="store_true", help="compare the rows, write nothing")
    parser.add_argument("--case", help="a failing case from tests/cases, run on a spoilt copy")
    parser.add_argument("--work", default=BUILD + "/rebank", help="folder for the case's copies")
    parser.add_argument("--shard-def", default=BUILD + "/layout/sch_shard/final/sch_shard.def")
    parser.add_argument("--top-def", default=BUILD + "/layout/auriga_sch/final/auriga_sch.def")
    parser.add_argument("--shard-power", default="build/signoff/sch_shard%s/power/instances.tsv" % SUFFIX)
    parser.add_argument("--top-power", default="build/signoff/auriga_sch%s/power/instances.tsv" % SUFFIX)
    parser.add_argument("--shard-report", default="build/signoff/sch_shard%s/report.json" % SUFFIX)
    parser.add_argument("--top-report", default="build/signoff/auriga_sch%s/report.json" % SUFFIX)
    parser.add_argument("--shard-config", default="signoff/sch_shard.toml")
    parser.add_argument("--top-config", default="signoff/auriga_sch.toml")
    args = parser.parse_args()
    try:
        if args.case:
            run_case(args)
        else:
            generate(args)
    except (Failure, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print("rebank: FAIL: %s" % error, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
