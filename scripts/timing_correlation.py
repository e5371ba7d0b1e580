#!/usr/bin/env python3
# Flow and sign-off timing side by side

import argparse
import collections
import json
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROLES = ("setup", "output_setup", "hold", "output_hold")


class Failure(Exception):
    pass


def say(text):
    print("timing_correlation: " + text, file=sys.stderr, flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def read_flow(path):
    """Worst slack of each group, the reference registers, and every end's clock and slack."""
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Failure("%s does not end with its end line" % path)
    groups = {}
    references = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "timing" and len(fields) == 3:
            continue
        if fields[0] == "slack" and len(fields) == 7:
            role, clock, slack, count, endpoint, startpoint = fields[1:]
            groups[(role, clock)] = (float(slack), int(count), endpoint, startpoint)
        elif fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2].split(" ")
        else:
            raise Failure("%s:%d: cannot read '%s'" % (path, number, line))
    ends = {}
    lines = read_lines(path + ".ends")
    if not lines or lines[-1] != "end":
        raise Failure("%s.ends does not end with its end line" % path)
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure("%s.ends:%d: cannot read '%s'" % (path, number, line))
        role, clock, slack, endpoint = fields
        ends[(role, endpoint)] = (clock, float(slack))
    return groups, references, ends


def read_signoff(folder, mode, corner):
    """Sign-off's slack of every end, its reference registers and its worst slack of each check."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks = {}
    references = {}
    sinks = collections.defaultdict(set)
    outputs = collections.defaultdict(set)
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end":
            ended = True
        elif kind == "slack":
            if len(fields) != 7:
                raise Failure("%s:%d: cannot read the slack row '%s'" % (path, number, line))
            role = fields[2].replace(" ", "_")
            slacks[(role, fields[5])] = (float(fields[4]), fields[6])
        elif kind == "reference":
            references.setdefault(fields[1], []).append(fields[2])
        elif kind == "sink":
            sinks[fields[2].rsplit("/", 1)[0]].add(fields[1])
        elif kind == "sdc" and fields[1] == "set_output_delay":
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            outputs[fields[-1].split(":", 1)[1]].add(clock)
    if not ended:
        raise Failure("%s does not end with its end row" % path)
    if not slacks:
        raise Failure("%s holds no slack rows" % path)
    return slacks, references, sinks, outputs


def read_items(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    items = {}
    for item in report["checks"]["slack"]["items"]:
        found = re.match(r"^(-?[0-9.]+(?:e-?\d+)?) ns", item["text"])
        if not found:
            raise Failure("%s: cannot read the item %s: %s" % (path, item["name"], item["text"]))
        items[item["name"]] = float(found.group(1))
    return items


def signoff_clock(role, endpoint, flow_ends, sinks, outputs):
    """The capture clock of one of sign-off's ends, as the flow's session or the constraints give it."""
    if (role, endpoint) in flow_ends:
        return flow_ends[(role, endpoint)][0]
    clocks = outputs.get(endpoint) or sinks.get(endpoint.rsplit("/", 1)[0])
    if clocks and len(clocks) == 1:
        return next(iter(clocks))
    raise Failure("no capture clock for sign-off's %s end %s" % (role, endpoint))


def compare(level, grade, flow_folder, signoff_folder, limit):
    items = read_items(signoff_folder)
    rows = []
    notes = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(flow_folder, "%s_%s.rpt" % (mode, corner))
            say("reading %s and sign-off's %s/%s" % (path, mode, corner))
            flow_groups, flow_references, flow_ends = read_flow(path)
            slacks, references, sinks, outputs = read_signoff(signoff_folder, mode, corner)

            # Check that the rows agree with sign-off's own items
            for role in ROLES:
                worst = min((slack for (kind, _), (slack, _) in slacks.items() if kind == role), default=None)
                name = "%s/%s/%s" % (role, mode, corner)
                if worst is None or name not in items:
                    raise Failure("sign-off has no %s" % name)
                # The report gives five significant digits
                digits = math.floor(math.log10(abs(items[name]))) if items[name] else 0
                if abs(worst - items[name]) > 0.5 * 10.0 ** (digits - 4) + 1e-6:
                    raise Failure("sign-off's %s reads %.6f ns in its rows and %.6f ns in its report"
                                  % (name, worst, items[name]))

            # Group sign-off's ends by check and capture clock
            signoff_groups = {}
            for (role, endpoint), (slack, startpoint) in slacks.items():
                clock = signoff_clock(role, endpoint, flow_ends, sinks, outputs)
                count = signoff_groups.get((role, clock), (None, 0))[1] + 1
                best = signoff_groups.get((role, clock))
                if best is None or slack < best[0]:
                    signoff_groups[(role, clock)] = (slack, count, endpoint, startpoint)
                else:
                    signoff_groups[(role, clock)] = best[:1] + (count,) + best[2:]

            # Compare each end that both timed
            apart = collections.defaultdict(float)
            for (role, endpoint), (slack, _) in slacks.items():
                if (role, endpoint) in flow_ends:
                    clock, flow_slack = flow_ends[(role, endpoint)]
                    key = (role, clock)
                    apart[key] = max(apart[key], abs(flow_slack - slack) * 1000.0)

            for key in sorted(set(flow_groups) | set(signoff_groups), key=lambda k: (ROLES.index(k[0])
                                                                                    if k[0] in ROLES else 9, k[1])):
                flow = flow_groups.get(key)
                signoff = signoff_groups.get(key)
                rows.append((mode, corner, key[0], key[1], flow, signoff, apart.get(key)))

            for clock, pins in sorted(references.items()):
                if flow_references.get(clock) != pins:
                    notes.append("%s %s: the reference register of %s is %s in the flow and %s at sign-off"
                                 % (mode, corner, clock, " ".join(flow_references.get(clock, ["none"])),
                                    " ".join(pins)))
    return rows, notes


def table(rows, limit):
    header = ("Mode", "Corner", "Check", "Clock", "Flow (ps)", "Sign-off (ps)", "Difference (ps)",
              "Ends apart (ps)", "Ends", "Worst end")
    body = []
    over = []
    for mode, corner, role, clock, flow, signoff, apart in rows:
        flow_text = "%.3f" % (flow[0] * 1000.0) if flow else "none"
        signoff_text = "%.3f" % (signoff[0] * 1000.0) if signoff else "none"
        if flow and signoff:
            difference = (flow[0] - signoff[0]) * 1000.0
            difference_text = "%+.3f" % difference
            if abs(difference) > limit:
                over.append("%s %s %s %s" % (mode, corner, role, clock))
        else:
            difference_text = "none"
            over.append("%s %s %s %s" % (mode, corner, role, clock))
        counts = "%s / %s" % (flow[1] if flow else 0, signoff[1] if signoff else 0)
        if flow and signoff and flow[1] != signoff[1]:
            over.append("%s %s %s %s ends" % (mode, corner, role, clock))
        same = "same" if flow and signoff and flow[2] == signoff[2] else "differs"
        body.append((mode, corner, role, clock, flow_text, signoff_text, difference_text,
                     "%.3f" % apart if apart is not None else "none", counts, same))
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines, over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE_CORNER.rpt reports")
    parser.add_argument("--signoff", required=True, help="sign-off's result folder of the level")
    parser.add_argument("--limit-ps", type=float, default=0.01, help="largest difference that counts as agreement")
    parser.add_argument("--out", help="write the table here as well as to standard output")
    args = parser.parse_args()
    try:
        rows, notes = compare(args.level, args.grade, args.flow, args.signoff, args.limit_ps)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        say("FAIL: %s" % error)
        return 2
    lines, over = table(rows, args.limit_ps)
    text = "\n".join(["%s at %s MHz" % (args.level, args.grade), ""] + lines + [""] + notes) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    for note in notes:
        say(note)
    if over:
        say("%d of %d groups differ by more than %.3f ps: %s" % (len(over), len(rows), args.limit_ps,
                                                                 ", ".join(over)))
        return 1
    say("all %d groups within %.3f ps of sign-off" % (len(rows), args.limit_ps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
