#!/usr/bin/env python3
# Flat static IR drop of the top and its shards

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import threading
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS", "BEGINEXT",
}
# Sections that carry nothing the supply grid needs
UNUSED = {
    "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}
PATHS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHAPES = {"RECT", "POLYGON", "VIA"}
INSIDE = {"SHAPE", "MASK", "STYLE"}
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
MAX_THREADS = 4

# Build folder and sign-off name suffix of the speed grade, as make sets them
BUILD = os.environ.get("BUILD_DIR", "build")
SUFFIX = os.environ.get("GRADE_SUFFIX", "")

# An ECO's folder with its slash and the suffix of its sign-off runs, empty for the base
ECO_ROOT = os.environ.get("ECO_ROOT", "")
ECO_TAG = os.environ.get("ECO_TAG", "")


class Failure(Exception):
    pass


def say(message):
    print("flat_ir: " + message, flush=True)


def path_of(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure("missing %s: %s" % (what, path))
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise Failure("%s: %r is not an integer coordinate" % (where, text))
    return int(text)


def line_of(tokens, indent="    "):
    return indent + " ".join(tokens) + " ;"


# DEF reading

class Def:
    def __init__(self, path):
        self.path = need_file(path, "DEF")
        self.header = []
        self.sections = {}
        self.design = None
        self.units = None
        self.die = None
        self.read()

    def read(self):
        current = None
        body = None
        declared = None
        ended = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if current is not None:
                    if words[:2] == ["END", current]:
                        self.sections[current] = (declared, body)
                        current = None
                    elif body is not None:
                        body.append(line)
                    continue
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in SECTIONS:
                    current = words[0]
                    declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    body = None if current in UNUSED else []
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Failure("%s:%d: die area is not a rectangle" % (self.path, number))
                    self.die = tuple(numbers)
                self.header.append(line)
        if current is not None or not ended:
            raise Failure("%s ends without END %s" % (self.path, current or "DESIGN"))
        if self.design is None or self.units is None or self.die is None:
            raise Failure("%s has no DESIGN, UNITS or DIEAREA line" % self.path)
        if "STYLES" in self.sections:
            raise Failure("%s has STYLES, which the merge does not carry" % self.path)

    def statements(self, section):
        if section not in self.sections:
            return []
        declared, body = self.sections[section]
        result = []
        tokens = []
        for line in body:
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    result.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
        if tokens:
            raise Failure("%s: %s ends inside a statement: %s" % (self.path, section, " ".join(tokens[:8])))
        if declared is not None and declared != len(result):
            raise Failure("%s: %s declares %d items, %d read" % (self.path, section, declared, len(result)))
        for tokens in result:
            if tokens[0] != "-" or len(tokens) < 2:
                raise Failure("%s: %s statement not understood: %s" % (self.path, section, " ".join(tokens[:8])))
        return result


def read_tech(tech_lef):
    kinds = {}
    widths = {}
    order = []
    vias = {}
    layer = None
    via = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2 and via is None:
                layer = words[1]
                order.append(layer)
            elif layer and words[:1] == ["TYPE"]:
                kinds[layer] = words[1]
            elif layer and layer not in widths and re.match(r"\s*WIDTH\s+[\d.]+\s*;", line):
                widths[layer] = float(words[1])
            elif layer and words == ["END", layer]:
                layer = None
            elif words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via and words[:1] == ["LAYER"]:
                vias[via].add(words[1])
            elif via and words == ["END", via]:
                via = None
    routing = [name for name in order if kinds.get(name) == "ROUTING"]
    return {"kinds": kinds, "widths": widths, "order": order, "routing": routing, "vias": vias}


def def_via_layers(definition):
    layers = {}
    for tokens in definition.statements("VIAS"):
        found = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                found.add(tokens[index + 1])
        layers[tokens[1]] = found
    return layers


def place_of(tokens, where):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise Failure("%s: placement not understood: %s" % (where, " ".join(tokens)))
            x = integer(tokens[index + 2], where)
            y = integer(tokens[index + 3], where)
            return index, x, y, tokens[index + 5]
    raise Failure("%s: component %s is not placed" % (where, tokens[1]))


def pin_rects(tokens, where):
    ports = [{"rects": [], "place": None}]
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "PORT":
            if ports[-1]["rects"] or ports[-1]["place"]:
                ports.append({"rects": [], "place": None})
            index += 2
        elif keyword == "LAYER":
            start = tokens.index("(", index)
            values = [tokens[start + 1], tokens[start + 2], tokens[start + 5], tokens[start + 6]]
            ports[-1]["rects"].append([tokens[index + 2]] + [integer(value, where) for value in values])
            index = start + 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x = integer(tokens[index + 3], where)
            y = integer(tokens[index + 4], where)
            ports[-1]["place"] = (x, y, tokens[index + 6])
            index += 7
        elif keyword in ("POLYGON", "VIA"):
            raise Failure("%s: supply pin shapes of kind %s are not handled" % (where, keyword))
        else:
            index += 2
    rects = []
    for port in ports:
        if port["rects"] and port["place"] is None:
            raise Failure("%s: supply pin port without placement" % where)
        for layer, x1, y1, x2, y2 in port["rects"]:
            x, y, orient = port["place"]
            ax, ay = ORIENTS[orient](x1, y1)
            bx, by = ORIENTS[orient](x2, y2)
            rects.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return rects


# Special nets

class Wiring:
    def __init__(self, tokens, where):
        self.name = tokens[1]
        self.head = []
        self.groups = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            self.head.append(tokens[index])
            index += 1
        while index < len(tokens):
            if tokens[index] == "+" and (index + 1 == len(tokens) or tokens[index + 1] not in INSIDE):
                self.groups.append(["+"])
            else:
                self.groups[-1].append(tokens[index])
            index += 1
        for group in self.groups:
            if len(group) < 2:
                raise Failure("%s: net %s ends in a bare '+'" % (where, self.name))

    def use(self):
        for group in self.groups:
            if group[1] == "USE":
                return group[2]
        return None

    def wiring(self):
        return [group for group in self.groups if group[1] in PATHS or group[1] in SHAPES]


def segments_of(group):
    segments = [[]]
    for token in group[2:]:
        if token == "NEW":
            segments.append([])
        else:
            segments[-1].append(token)
    return segments


def join_segments(keyword, segments):
    group = ["+", keyword]
    for number, segment in enumerate(segments):
        if number:
            group.append("NEW")
        group.extend(segment)
    return group


def move_group(group, dx, dy, vias, where):
    moved = []
    points = 0
    index = 0
    while index < len(group):
        token = group[index]
        if token == "(":
            end = group.index(")", index)
            values = group[index + 1:end]
            if len(values) not in (2, 3):
                raise Failure("%s: point not understood: ( %s )" % (where, " ".join(values)))
            x = values[0] if values[0] == "*" else str(integer(values[0], where) + dx)
            y = values[1] if values[1] == "*" else str(integer(values[1], where) + dy)
            moved.extend(["(", x, y] + values[2:] + [")"])
            points += 1
            index = end + 1
            continue
        if moved and moved[-1] == ")" and token in vias:
            token = vias[token]
        moved.append(token)
        index += 1
    return moved, points


def segment_rects(segment, where):
    # Rectangles of a path segment on its own layer, up to its first via
    layer = segment[0]
    half = integer(segment[1], where) // 2
    points = []
    index = 2
    while index < len(segment):
        token = segment[index]
        if token == "+":
            index += 3
        elif token == "(":
            end = segment.index(")", index)
            values = segment[index + 1:end]
            x = points[-1][0] if values[0] == "*" else integer(values[0], where)
            y = points[-1][1] if values[1] == "*" else integer(values[1], where)
            points.append((x, y))
            index = end + 1
        else:
            break
    rects = []
    for start, end in zip(points, points[1:]):
        if start[0] == end[0]:
            rects.append((layer, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])))
        elif start[1] == end[1]:
            rects.append((layer, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half))
    return rects


def lone_via(segment):
    # A segment that is one via: layer width [+ SHAPE kind] ( x y ) via
    if segment.count("(") != 1:
        return None
    start = segment.index("(")
    end = segment.index(")", start)
    if end + 2 != len(segment) or "*" in segment[start + 1:end]:
        return None
    return int(segment[start + 1]), int(segment[start + 2]), segment[end + 1]


def cut_vias(net, box, names):
    removed = 0
    groups = []
    for group in net.groups:
        if group[1] not in PATHS:
            groups.append(group)
            continue
        kept = []
        for segment in segments_of(group):
            found = lone_via(segment)
            if found and found[2] in names and box[0] <= found[0] <= box[2] and box[1] <= found[1] <= box[3]:
                removed += 1
            else:
                kept.append(segment)
        if kept:
            groups.append(join_segments(group[1], kept))
    net.groups = groups
    return removed


def net_text(head, groups):
    text = "    " + " ".join(head)
    for group in groups:
        text += "\n     "
        for token in group:
            text += "\n      NEW" if token == "NEW" else " " + token
    return text + " ;\n"


# Inputs beside the layouts

def read_config(path):
    with open(need_file(path, "sign-off configuration"), "rb") as handle:
        config = tomllib.load(handle)
    limits = {}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name.endswith(".limits.toml"):
            with open(need_file(path_of(name), "limits file"), "rb") as handle:
                limits = tomllib.load(handle)
    return config, limits


def read_sources(config, path):
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise Failure("%s has no [power] sources" % path)
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise Failure("%s: feed point %r of %s is not [layer, x, y]" % (path, point, net))
    return sources


def read_power(path, where, macro_mw):
    need_file(path, "power table")
    rows = {}
    allowance = 0.0
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in columns:
                raise Failure("%s: no %s column" % (path, column))
        name_at = columns.index("instance")
        cell_at = columns.index("cell")
        power_at = columns.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure("%s:%d: line not understood" % (path, number))
            try:
                watts = float(fields[power_at])
            except ValueError:
                raise Failure("%s:%d: power %r is not a number" % (path, number, fields[power_at]))
            if fields[name_at] in rows:
                raise Failure("%s:%d: %s is listed twice" % (path, number, fields[name_at]))
            extra = macro_mw.get(fields[cell_at], 0.0) / 1e3
            allowance += extra
            rows[fields[name_at]] = (fields[cell_at], watts + extra)
    if not rows:
        raise Failure("%s lists no instance" % path)
    total = sum(watts for _, watts in rows.values())
    say("%s power: %d instances, %.3f mW, of which %.3f mW is the macro allowance"
        % (where, len(rows), 1e3 * total, 1e3 * allowance))
    return rows


def find_lefs(kit, tech_lef, masters):
    found = {}
    for path in sorted(glob.glob(os.path.join(kit, "lef", "*.lef"))):
        if os.path.samefile(path, tech_lef):
            continue
        with open(path) as handle:
            for line in handle:
                if line.startswith("MACRO "):
                    found.setdefault(line.split()[1], []).append(path)
    missing = sorted(master for master in masters if master not in found)
    if missing:
        raise Failure("no LEF under %s/lef for %d masters, first %s" % (kit, len(missing), missing[0]))
    twice = sorted(master for master in masters if len(found[master]) > 1)
    if twice:
        raise Failure("master %s is in %s" % (twice[0], " and ".join(found[twice[0]])))
    return sorted({found[master][0] for master in masters})


def read_resistance(kit, tech, used):
    # Read the resistance unit of the kit's Liberty
    unit = None
    for library in sorted(glob.glob(os.path.join(kit, "lib", "**", "*.lib*"), recursive=True)):
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            for number, line in enumerate(handle):
                found = re.search(r'pulling_resistance_unit\s*:\s*"?1\s*(k?ohm)', line)
                if found:
                    unit = 1e3 if found.group(1) == "kohm" else 1.0
                    break
                if number > 200:
                    break
        if unit:
            break
    if unit is None:
        raise Failure("no pulling_resistance_unit in the Liberty under %s/lib" % kit)

    # Take each layer's resistance per length and each via's per cut
    per_length = {}
    per_cut = {}
    settings = need_file(os.path.join(kit, "setRC.tcl"), "RC settings")
    with open(settings) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                table = per_length if found.group(1) == "layer" else per_cut
                table[found.group(2)] = float(found.group(3)) * unit
    if not per_length or not per_cut:
        raise Failure("%s sets no layer or no via resistance" % settings)

    # Convert to ohms per square at the minimum width
    routing = tech["routing"]
    highest = max(per_length, key=routing.index)
    ohms = {}
    borrowed = []
    for layer in sorted(used, key=tech["order"].index):
        kind = tech["kinds"].get(layer)
        if kind == "ROUTING" and layer in per_length:
            ohms[layer] = per_length[layer] * tech["widths"][layer]
        elif kind == "ROUTING" and routing.index(layer) > routing.index(highest):
            ohms[layer] = per_length[highest] * tech["widths"][highest]
            borrowed.append(layer)
        elif kind == "CUT" and layer in per_cut:
            ohms[layer] = per_cut[layer]
        else:
            raise Failure("no resistance for %s layer %s in %s" % (kind, layer, settings))
    for layer, value in ohms.items():
        kind = "ohm per square" if tech["kinds"][layer] == "ROUTING" else "ohm per cut"
        note = ", %s's value, since the kit gives none" % highest if layer in borrowed else ""
        say("resistance %s %.4f %s%s" % (layer, value, kind, note))
    return ohms, borrowed, highest


# Merge the levels

def merge(args, top, shard, tech, out_def):
    if top.units != shard.units:
        raise Failure("DEF units differ: top %d, shard %d" % (top.units, shard.units))
    say("feed points: " + ", ".join("%d on %s" % (len(points), net) for net, points in args.sources.items()))

    # Find the shard copies in the top
    copies = []
    kept = []
    for tokens in top.statements("COMPONENTS"):
        if tokens[2] != shard.design:
            kept.append(tokens)
            continue
        _, x, y, orient = place_of(tokens, top.path)
        if orient != "N":
            raise Failure("%s is placed %s, and only N is handled" % (tokens[1], orient))
        copies.append((tokens[1], x - shard.die[0], y - shard.die[1]))
    if not copies:
        raise Failure("no %s instance in %s" % (shard.design, top.path))
    for name, dx, dy in copies:
        say("copy %s at (%.3f, %.3f) um" % (name, dx / top.units, dy / top.units))

    # Rename the shard's vias once for all copies
    via_layers = dict(tech["vias"])
    via_layers.update(def_via_layers(top))
    vias = [line_of(tokens) for tokens in top.statements("VIAS")]
    top_count = len(vias)
    renamed = {}
    shard_layers = def_via_layers(shard)
    for tokens in shard.statements("VIAS"):
        name = "%s_%s" % (shard.design, tokens[1])
        while name in via_layers:
            name += "_1"
        renamed[tokens[1]] = name
        via_layers[name] = shard_layers[tokens[1]]
        vias.append(line_of(["-", name] + tokens[2:]))
    say("vias: %d of the top, %d of the shard renamed" % (top_count, len(renamed)))

    # Add every shard component under its copy's name
    shard_components = shard.statements("COMPONENTS")
    components = [line_of(tokens) for tokens in kept]
    names = [tokens[1] for tokens in kept]
    for copy, dx, dy in copies:
        for tokens in shard_components:
            index, x, y, _ = place_of(tokens, shard.path)
            moved = ["-", "%s/%s" % (copy, tokens[1])] + tokens[2:]
            moved[index + 2] = str(x + dx)
            moved[index + 3] = str(y + dy)
            components.append(line_of(moved))
            names.append(moved[1])
    added = len(components) - len(kept)
    if added != len(copies) * len(shard_components) or len(set(names)) != len(names):
        raise Failure("%d components added, %d expected" % (added, len(copies) * len(shard_components)))
    say("components: %d of the top kept, %d added (%d copies x %d)"
        % (len(kept), added, len(copies), len(shard_components)))
    masters = {tokens[2] for tokens in kept} | {tokens[2] for tokens in shard_components}

    # Keep the top's supply pins as plain wires
    pin_shapes = {net: [] for net in args.sources}
    pins = top.statements("PINS")
    for tokens in pins:
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        if net in pin_shapes:
            pin_shapes[net].extend(pin_rects(tokens, top.path))
    say("pins: %d of the top left out, their supply shapes kept as wires (%s)"
        % (len(pins), ", ".join("%d on %s" % (len(shapes), net) for net, shapes in pin_shapes.items())))

    # Read both levels' special nets
    top_nets = [Wiring(tokens, top.path) for tokens in top.statements("SPECIALNETS")]
    shard_nets = [Wiring(tokens, shard.path) for tokens in shard.statements("SPECIALNETS")]
    by_name = {net.name: net for net in top_nets}
    for net in args.sources:
        if net not in by_name:
            raise Failure("no special net %s in %s" % (net, top.path))
        if by_name[net].use() not in ("POWER", "GROUND"):
            raise Failure("special net %s is neither POWER nor GROUND" % net)
    for net in shard_nets:
        if net.name not in by_name:
            raise Failure("shard special net %s is not in the top" % net.name)

    # Remove one copy's vias onto its top supply layer when asked
    if args.cut_stacks:
        found = [copy for copy in copies if copy[0] == args.cut_stacks]
        if not found:
            raise Failure("--cut-stacks %s names no shard copy" % args.cut_stacks)
        shard_layers_used = {segment[0] for net in shard_nets for group in net.wiring() if group[1] in PATHS
                             for segment in segments_of(group) if segment}
        strap = max(shard_layers_used, key=tech["routing"].index)
        above = tech["routing"][tech["routing"].index(strap) + 1]
        targets = {name for name, layers in via_layers.items() if strap in layers and above in layers}
        _, dx, dy = found[0]
        box = (shard.die[0] + dx, shard.die[1] + dy, shard.die[2] + dx, shard.die[3] + dy)
        removed = sum(cut_vias(by_name[net], box, targets) for net in args.sources)
        if removed == 0:
            raise Failure("--cut-stacks found no %s to %s via over %s" % (strap, above, args.cut_stacks))
        say("BAD INPUT: %d %s to %s vias over %s removed" % (removed, strap, above, args.cut_stacks))

    # Place each feed box on a wire of its net and layer
    feeds = {}
    for net, points in args.sources.items():
        layers = {layer for layer, _, _ in points}
        shapes = [shape for shape in pin_shapes[net] if shape[0] in layers]
        for group in by_name[net].wiring():
            if group[1] in PATHS:
                for segment in segments_of(group):
                    if segment and segment[0] in layers:
                        shapes.extend(segment_rects(segment, top.path))
        feeds[net] = []
        for layer, x, y in points:
            cx = round(x * top.units)
            cy = round(y * top.units)
            box = (cx - top.units, cy - top.units, cx + top.units, cy + top.units)
            if not any(shape[0] == layer and shape[1] < box[2] and box[0] < shape[3]
                       and shape[2] < box[3] and box[1] < shape[4] for shape in shapes):
                raise Failure("feed point of %s at (%.3f, %.3f) um touches no %s wire of the net" % (net, x, y, layer))
            feeds[net].append((layer, cx, cy))

    # Join the shard wiring to the top's nets
    texts = []
    used = set()
    translated = 0
    expected = 0
    for net in top_nets:
        groups = list(net.groups)
        for layer, x1, y1, x2, y2 in pin_shapes.get(net.name, []):
            groups.append(["+", "RECT", layer, "(", str(x1), str(y1), ")", "(", str(x2), str(y2), ")"])
        for other in shard_nets:
            if other.name != net.name:
                continue
            expected += len(copies) * sum(group.count("(") for group in other.wiring())
            for copy, dx, dy in copies:
                for group in other.wiring():
                    moved, points = move_group(group, dx, dy, renamed, shard.path)
                    groups.append(moved)
                    translated += points
        for group in groups:
            if group[1] in PATHS:
                for segment in segments_of(group):
                    if segment:
                        used.add(segment[0])
                    used.update(layer for token in segment for layer in via_layers.get(token, ()))
            elif group[1] in ("RECT", "POLYGON"):
                used.add(group[2])
            elif group[1] == "VIA":
                used.update(via_layers.get(group[2], ()))
        texts.append(net_text(["-", net.name] + net.head, groups))
    if translated != expected:
        raise Failure("%d shard wiring points translated, %d expected" % (translated, expected))
    say("special wiring: %d shard points translated (%d copies x %d)"
        % (translated, len(copies), translated // len(copies)))
    unknown = sorted(layer for layer in used if layer not in tech["kinds"])
    if unknown:
        raise Failure("supply wiring names unknown layer or via %s" % unknown[0])

    # Write the flat DEF
    with open(out_def, "w") as handle:
        handle.writelines(top.header)
        handle.write("VIAS %d ;\n%s\nEND VIAS\n" % (len(vias), "\n".join(vias)))
        handle.write("COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(components), "\n".join(components)))
        handle.write("PINS %d ;\n" % len(feeds))
        for net, boxes in feeds.items():
            handle.write("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n" % (net, net, by_name[net].use()))
            for layer, cx, cy in boxes:
                handle.write("      + PORT + LAYER %s ( %d %d ) ( %d %d ) + FIXED ( %d %d ) N\n"
                             % (layer, -top.units, -top.units, top.units, top.units, cx, cy))
            handle.write("    ;\n")
        handle.write("END PINS\n")
        handle.write("SPECIALNETS %d ;\n" % len(texts))
        handle.writelines(texts)
        handle.write("END SPECIALNETS\nEND DESIGN\n")
    say("flat DEF: %s, %.1f MB" % (out_def, os.path.getsize(out_def) / 1e6))
    return masters, names, copies, used, {net: by_name[net].use() for net in args.sources}


# Solve

def run_openroad(args, environment, log_path):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts", "flat_ir.tcl")]
    env = dict(os.environ)
    env.update(environment)
    env["OMP_NUM_THREADS"] = str(args.threads)
    try:
        process = subprocess.Popen(command, cwd=args.out, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise Failure("openroad is not on the PATH")
    expired = []
    timer = threading.Timer(args.timeout, lambda: (expired.append(1), process.kill()))
    timer.start()
    lines = []
    warnings = 0
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "[WARNING" in line:
                warnings += 1
                if warnings > 10:
                    continue
            print("  | " + line.rstrip("\n"), flush=True)
    if warnings > 10:
        print("  | (%d more warnings in %s)" % (warnings - 10, log_path), flush=True)
    process.wait()
    timer.cancel()
    if expired:
        raise Failure("openroad stopped after the %d s time limit" % args.timeout)
    return process.returncode, lines


def read_voltages(path, net, ground, volts, names, groups):
    need_file(path, "voltage file of %s" % net)
    worst = {}
    seen = set()
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise Failure("%s: header not understood: %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (ValueError, IndexError):
                raise Failure("%s:%d: line not understood" % (path, number))
            name = fields[0]
            seen.add(name)
            drop = voltage if ground else volts - voltage
            group = groups(name)
            for key in ("all", group):
                if key not in worst or drop > worst[key]["drop_v"]:
                    worst[key] = {"drop_v": drop, "instance": name, "x_um": x, "y_um": y, "layer": fields[2]}
    missing = [name for name in names if name not in seen]
    if missing:
        raise Failure("%s: %d instances have no voltage, first %s" % (path, len(missing), missing[0]))
    for entry in worst.values():
        entry["drop_pct"] = 100.0 * entry["drop_v"] / volts
    return worst


def git_commit():
    try:
        commit = subprocess.run(["git", "-C", ROOT, "log", "-1", "--format=%h", "--",
                                 "scripts/flat_ir.py", "scripts/flat_ir.tcl"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--",
                                  "scripts/flat_ir.py", "scripts/flat_ir.tcl"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return (commit or "uncommitted") + (" with local changes" if changed else "")


def check(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    say("scripts at commit %s" % args.commit)

    # Read the configuration of both levels
    top_config, top_limits = read_config(args.top_config)
    _, shard_limits = read_config(args.shard_config)
    args.sources = read_sources(top_config, args.top_config)
    top_share = top_limits.get("limits", {}).get("ir_drop_pct")
    if top_share is None:
        raise Failure("no [limits] ir_drop_pct in the top's limits file")
    say("limits: %.2f%% in total, %.2f%% for the top's own cells" % (args.limit_pct, top_share))

    # Read the layouts and the kit
    top = Def(args.top_def)
    shard = Def(args.shard_def)
    tech = read_tech(need_file(args.tech_lef, "technology LEF"))
    say("read %s and %s in %.0f s" % (top.design, shard.design, time.time() - started))

    # Merge them into one flat DEF
    out_def = os.path.join(args.out, "flat.def")
    masters, names, copies, used, uses = merge(args, top, shard, tech, out_def)
    lefs = [args.tech_lef] + find_lefs(args.kit, args.tech_lef, masters)
    say("LEFs: " + " ".join(os.path.basename(path) for path in lefs))
    ohms, borrowed, highest = read_resistance(args.kit, tech, used)
    merged = time.time()
    say("merge took %.0f s" % (merged - started))

    # Give every flat instance its power
    top_power = read_power(args.top_power, top.design, top_limits.get("power", {}).get("macro_mw", {}))
    shard_power = read_power(args.shard_power, shard.design, shard_limits.get("power", {}).get("macro_mw", {}))
    copy_names = {copy for copy, _, _ in copies}
    top_kept = sum(1 for name in names if not (name.partition("/")[0] in copy_names and "/" in name))
    shard_count = (len(names) - top_kept) // len(copies)
    power_lines = []
    missing = []
    for name in names:
        copy, _, local = name.partition("/")
        table, key = (shard_power, unescape(local)) if copy in copy_names and local else (top_power, unescape(name))
        if key not in table:
            missing.append(name)
            continue
        power_lines.append("%s\t%r\n" % (name, table[key][1]))
    if missing:
        raise Failure("%d instances have no power, first %s (the tables list %d and %d instances, the layouts %d and %d)"
                      % (len(missing), missing[0], len(top_power), len(shard_power), top_kept + len(copies), shard_count))
    shard_copies = [name for name in top_power if name in copy_names]
    extra = len(top_power) - len(shard_copies) - top_kept
    if extra:
        raise Failure("%s lists %d instances that are not in the top's layout" % (args.top_power, extra))
    extra = len(shard_power) - shard_count
    if extra:
        raise Failure("%s lists %d instances that are not in the shard's layout" % (args.shard_power, extra))
    top_own = sum(watts for name, (_, watts) in top_power.items() if name not in copy_names)
    shard_total = sum(watts for _, watts in shard_power.values())
    inputs_w = top_own + len(copies) * shard_total
    say("power: top's own %.3f mW, shard %.3f mW x %d, %.3f mW in total (the top's %d lumped rows left out)"
        % (1e3 * top_own, 1e3 * shard_total, len(copies), 1e3 * inputs_w, len(shard_copies)))
    power_file = os.path.join(args.out, "power.tsv")
    with open(power_file, "w") as handle:
        handle.writelines(power_lines)
    resistance_file = os.path.join(args.out, "resistance.tsv")
    with open(resistance_file, "w") as handle:
        handle.writelines("%s\t%r\n" % item for item in ohms.items())

    # Solve both nets
    nets = list(args.sources)
    for net in nets:
        for suffix in ("voltage.csv", "current.csv"):
            if os.path.exists(os.path.join(args.out, "%s.%s" % (net, suffix))):
                os.remove(os.path.join(args.out, "%s.%s" % (net, suffix)))
    environment = {
        "FLAT_IR_LEFS": " ".join(lefs),
        "FLAT_IR_DEF": out_def,
        "FLAT_IR_RESISTANCE": resistance_file,
        "FLAT_IR_POWER": power_file,
        "FLAT_IR_NETS": " ".join(nets),
        "FLAT_IR_VOLTS": repr(args.volts),
        "FLAT_IR_THREADS": str(args.threads),
    }
    log_path = os.path.join(args.out, "openroad.log")
    say("openroad on %d instances, log %s" % (len(names), log_path))
    code, lines = run_openroad(args, environment, log_path)
    solved = time.time()
    say("openroad took %.0f s" % (solved - merged))
    errors = [line for line in lines if "[ERROR" in line or line.startswith("Error")]
    if code != 0 or errors or "flat_ir: done" not in lines:
        raise Failure("openroad exit %d, %s" % (code, errors[0] if errors else "no completion line"))
    warnings = [line for line in lines if "[WARNING PSM" in line]
    if warnings:
        raise Failure("%d solver warnings, first: %s" % (len(warnings), warnings[0]))

    # Compare the applied power with the inputs
    applied = None
    for line in lines:
        found = re.match(r"flat_ir: power set on (\d+) of (\d+) instances, ([\d.eE+-]+) W", line)
        if found:
            applied = (int(found.group(1)), int(found.group(2)), float(found.group(3)))
    if applied is None:
        raise Failure("no applied power line in %s" % log_path)
    if applied[0] != len(names) or applied[1] != len(names):
        raise Failure("power set on %d of %d instances, %d expected" % (applied[0], applied[1], len(names)))
    solver_w = [float(found.group(1)) for found in
                (re.match(r"Total power\s*:\s*([\d.eE+-]+) W", line) for line in lines) if found]
    if len(solver_w) != len(nets):
        raise Failure("%d IR reports in %s, %d expected" % (len(solver_w), log_path, len(nets)))
    deviation = abs(applied[2] - inputs_w) / inputs_w
    say("power applied %.3f mW against %.3f mW of inputs (%.4f%% apart), solver reports %s W"
        % (1e3 * applied[2], 1e3 * inputs_w, 100 * deviation, ", ".join("%.3g" % value for value in solver_w)))
    if deviation > 0.001:
        raise Failure("applied power differs from the inputs by %.3f%%" % (100 * deviation))
    for value in solver_w:
        # The solver prints three digits and cuts rather than rounds them, so it is held to one
        # unit of its last digit
        digit = 10 ** (int(f"{value:e}".split("e")[1]) - 2)
        if abs(value - applied[2]) > digit + 1e-12:
            raise Failure("solver total %.3g W does not match the applied %.6f W" % (value, applied[2]))

    # Read the drop at every cell
    def group_of(name):
        copy = name.split("/", 1)[0]
        return copy if copy in copy_names and "/" in name else "top"

    figures = {}
    for net in nets:
        ground = uses[net] == "GROUND"
        figures[net] = read_voltages(os.path.join(args.out, "%s.voltage.csv" % net), net, ground,
                                     args.volts, names, group_of)
    causes = []
    for net in nets:
        for key, label, limit in [("all", "every cell", args.limit_pct), ("top", "top's own cells", top_share)] + \
                [(copy, "cells of " + copy, None) for copy, _, _ in copies]:
            entry = figures[net][key]
            verdict = ""
            if limit is not None:
                verdict = "  limit %.2f%%  %s" % (limit, "pass" if entry["drop_pct"] <= limit else "FAIL")
                entry["limit_pct"] = limit
                if entry["drop_pct"] > limit:
                    causes.append("%s %s %.3f%% over %.2f%%" % (net, label, entry["drop_pct"], limit))
            say("%s %-22s %6.3f%% (%5.2f mV) at %s (%.3f, %.3f)%s"
                % (net, label, entry["drop_pct"], 1e3 * entry["drop_v"], entry["instance"],
                   entry["x_um"], entry["y_um"], verdict))

    # Write the figures
    result = {
        "verdict": "FAIL" if causes else "PASS",
        "causes": causes,
        "commit": args.commit,
        "inputs": {
            "top_def": os.path.relpath(args.top_def, ROOT),
            "shard_def": os.path.relpath(args.shard_def, ROOT),
            "top_power": os.path.relpath(args.top_power, ROOT),
            "shard_power": os.path.relpath(args.shard_power, ROOT),
            "top_config": os.path.relpath(args.top_config, ROOT),
            "lefs": [os.path.relpath(path, ROOT) for path in lefs],
            "cut_stacks": args.cut_stacks,
        },
        "supply_v": args.volts,
        "instances": len(names),
        "copies": [{"name": copy, "x_um": dx / top.units, "y_um": dy / top.units} for copy, dx, dy in copies],
        "power_mw": {"top_own": 1e3 * top_own, "shard": 1e3 * shard_total, "inputs": 1e3 * inputs_w,
                     "applied": 1e3 * applied[2], "solver": [1e3 * value for value in solver_w]},
        "resistance": ohms,
        "borrowed_resistance": {"layers": borrowed, "from": highest},
        "drop": figures,
        "seconds": {"merge": round(merged - started), "solve": round(solved - merged),
                    "total": round(time.time() - started)},
    }
    with open(os.path.join(args.out, "flat_ir.json"), "w") as handle:
        json.dump(result, handle, indent=2)
    say("figures in %s, %.0f s in all" % (os.path.join(args.out, "flat_ir.json"), time.time() - started))
    if causes:
        say("FAIL: " + "; ".join(causes))
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top flattened with its shards")
    parser.add_argument("--top-def", default=ECO_ROOT + BUILD + "/layout/auriga_sch/final/auriga_sch.def")
    parser.add_argument("--shard-def", default=ECO_ROOT + BUILD + "/layout/sch_shard/final/sch_shard.def")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--tech-lef", default="lef/asap7_tech_1x_201209.lef", help="inside the kit folder")
    parser.add_argument("--top-config", default="signoff/auriga_sch.toml")
    parser.add_argument("--shard-config", default="signoff/sch_shard.toml")
    parser.add_argument("--top-power", default="build/signoff/auriga_sch%s%s/power/instances.tsv" % (ECO_TAG, SUFFIX))
    parser.add_argument("--shard-power", default="build/signoff/sch_shard%s%s/power/instances.tsv" % (ECO_TAG, SUFFIX))
    parser.add_argument("--out", default=ECO_ROOT + BUILD + "/flat_ir")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the typical corner")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop over both levels")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for openroad")
    parser.add_argument("--cut-stacks", metavar="COPY", help="remove the vias onto one shard copy's straps")
    args = parser.parse_args()
    for name in ("top_def", "shard_def", "kit", "top_config", "shard_config", "top_power", "shard_power", "out"):
        setattr(args, name, path_of(getattr(args, name)))
    args.tech_lef = os.path.join(args.kit, args.tech_lef)
    args.commit = git_commit()
    try:
        if bool(ECO_ROOT) != bool(ECO_TAG):
            raise Failure("ECO_ROOT and ECO_TAG must be set together")
        if ECO_ROOT:
            say("ECO in %s, power from the sign-off runs LEVEL%s%s" % (ECO_ROOT, ECO_TAG, SUFFIX))
        if not 1 <= args.threads <= MAX_THREADS:
            raise Failure("--threads must be 1 to %d" % MAX_THREADS)
        return check(args)
    except Failure as error:
        say("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
