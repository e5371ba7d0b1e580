#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "sch_shard": {
        "utilization": 52.0,
        "top_aspect": (1.8, 2.2),
        "strap_layer": "M5",
        "max_layer": "M5",
        "supply_layer": "M5",
        "pins": [("req_*", "top"), ("gnt_*", "top"), ("rel_*", "top"), ("cls_*", "top"),
                 ("add_*", "bottom"), ("sched_clk", "bottom"), ("rst_n", "bottom"),
                 ("scan_*", "bottom")],
        "chains": {index: "sched_clk" for index in range(8)},
        "plain_flops": [],
        "spare_clocks": ["sched_clk"],
    },
    "auriga_sch": {
        "max_layer": "M7",
        "supply_layer": "M9",
        "block": "sch_shard",
        "blocks": 4,
        "channel_um": 12.0,
        "aspect": (1.8, 2.2),
        "pins": [("core_*", "top"), ("nic_*", "bottom"), ("pbus_in*", "left"),
                 ("pbus_out*", "right"), ("sched_clk", "bottom"), ("bus_clk", "bottom"),
                 ("sched_rst_n", "bottom"), ("scan_*", "bottom")],
        "chains": dict([(index, "sched_clk") for index in range(9)] +
                       [(9, "bus_clk"), (10, "bus_clk")]),
        "block_chains": (11, 8),
        "plain_flops": ["*u_rst_sync.stage1*"],
        "spare_clocks": ["sched_clk", "bus_clk"],
    },
}

SPARE_PREFIX = "spare_"

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = def_name(words[1])
    text = " ".join(words)
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        design["components"][name] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        if "+ SPECIAL" in text:
            ports = []
            for port in text.split("+ PORT")[1:]:
                fixed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\b", port)
                if not fixed:
                    continue
                x, y = int(fixed.group(1)), int(fixed.group(2))
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    ports.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
            design.setdefault("supply_pins", {})[name] = ports
        layer = re.search(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "net": def_name(words[4]) if len(words) > 4 and words[3] == "NET" else name,
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    elif section == "NETS":
        members = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["nets"][name] = [(def_name(component), def_name(pin)) for component, pin in members]
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad) ", text):
            design["special_layers"].add(layer)


def read_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            match = re.match(r"^export (\w+) \??= (.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def side_of(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(plan, design, macros, figures):
    dbu = design["dbu"]
    area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        if master["class"].startswith("CORE SPACER") or "DECAP" in component["master"] or "FILL" in component["master"]:
            continue
        area += master["size"][0] * master["size"][1]
    core = figures["core_um"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report("utilization", abs(utilization - plan["utilization"]) <= 1.0,
           f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
           f"limit {plan['utilization']:.0f} +- 1")


def check_channels(plan, design, macros):
    dbu = design["dbu"]
    blocks = sorted((component["location"][0] / dbu, component["location"][1] / dbu, name)
                    for name, component in design["components"].items()
                    if component["master"] == plan["block"])
    width = macros[plan["block"]]["size"][0]
    report("blocks", len(blocks) == plan["blocks"] and len({round(y, 3) for _, y, _ in blocks}) == 1,
           f"{len(blocks)} {plan['block']} in one row at y {sorted({round(y, 3) for _, y, _ in blocks})}")
    gaps = [blocks[index + 1][0] - blocks[index][0] - width for index in range(len(blocks) - 1)]
    report("channels", bool(gaps) and max(gaps) <= plan["channel_um"] + 1e-3,
           f"{', '.join(f'{gap:.3f}' for gap in gaps)} um, limit {plan['channel_um']}")


def check_outline(plan, design):
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    low, high = plan["aspect"]
    report("outline", low <= ratio <= high,
           f"{(die[2] - die[0]) / design['dbu']:.2f} x {(die[3] - die[1]) / design['dbu']:.2f} um, "
           f"{ratio:.2f}:1, limit {low} to {high}")


def check_top_aspect(plan, design):
    """Work out the top that this shard gives, from the top's own outline figures."""
    figures = {}
    with open(os.path.join(ROOT, "flow", "scripts", "top_outline.mk")) as outline:
        for line in outline:
            match = re.match(r"^export (\w+) = (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    pitch = snap(width + figures["TOP_CHANNEL"], 0.432, math.floor)
    top_width = 2 * snap(figures["TOP_END_CAP"], 0.432, math.ceil) + (figures["TOP_SHARDS"] - 1) * pitch + width
    top_height = snap(snap(figures["TOP_SOUTH"], 2.16, math.ceil) + height + figures["TOP_NORTH"], 0.27, math.ceil)
    ratio = top_width / top_height
    low, high = plan["top_aspect"]
    report("top_aspect", low <= ratio <= high,
           f"shard {width:.2f} x {height:.2f} um gives a top of {top_width:.2f} x {top_height:.2f} um, "
           f"{ratio:.2f}:1, limit {low} to {high}")


def snap(value, grid, rounding):
    return rounding(value / grid + (1e-9 if rounding is math.floor else -1e-9)) * grid


def check_macro_straps(plan, design, macros):
    """Each macro needs supply pins of both nets across it that run on into rows beyond its column."""
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"].startswith("BLOCK"):
            x, y = component["location"]
            width, height = (value * dbu for value in master["size"])
            boxes[name] = (x, y, x + width, y + height)

    def row_length(pin):
        """Length of the pin outside every macro that it crosses."""
        covered = sorted((box[1], box[3]) for box in boxes.values() if box[0] < pin[3] and box[2] > pin[1])
        free = 0
        position = pin[2]
        for bottom, top in covered:
            if bottom > position:
                free += min(bottom, pin[4]) - position
            position = max(position, top)
        return free + max(0, pin[4] - position)

    faults = []
    for name, box in boxes.items():
        for net in ("VDD", "VSS"):
            crossing = [pin for pin in design.get("supply_pins", {}).get(net, [])
                        if pin[0] == plan["strap_layer"] and pin[1] < box[2] and pin[3] > box[0]
                        and pin[2] <= box[1] and pin[4] >= box[3]]
            if not crossing:
                faults.append(f"{name} has no {net} strap pin across it")
            elif max(row_length(pin) for pin in crossing) < dbu:
                faults.append(f"{name} {net} straps stop at its column")
    report("macro_straps", bool(boxes) and not faults, f"{len(boxes)} macros, faults: {faults[:5]}")


def check_keep_outs(design, macros):
    dbu = design["dbu"]
    blocked = []
    missing = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        halo = component["halo"]
        if not halo or min(halo) <= 0:
            missing.append(name)
            continue
        x, y = component["location"]
        width, height = (value * dbu for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked.append((x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]))
    intruders = 0
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("CORE") or component["location"] is None:
            continue
        x, y = component["location"]
        right = x + master["size"][0] * dbu
        top = y + master["size"][1] * dbu
        for box in blocked:
            if x < box[2] and right > box[0] and y < box[3] and top > box[1]:
                intruders += 1
                break
    report("keep_outs", not missing and blocked and intruders == 0,
           f"{len(blocked)} macros with halos, {len(missing)} without, {intruders} cells inside them")


def check_pins(plan, design):
    die = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        side = side_of(pin["location"], die)
        for pattern, expected in plan["pins"]:
            if fnmatch.fnmatchcase(name, pattern):
                if side != expected:
                    wrong.append(f"{name} on {side}")
                break
        else:
            wrong.append(f"{name} has no side")
        if plan.get("block") and name.startswith("nic_"):
            link = int(re.search(r"\[(\d+)\]", name).group(1))
            link = link // 128 if name.startswith("nic_data") else link
            middle = (die[0] + die[2]) / 2
            if (pin["location"][0] < middle) != (link == 0):
                wrong.append(f"{name} in the wrong half")
    report("pin_sides", not wrong and not unplaced,
           f"{len(design['pins'])} pins, {len(unplaced)} unplaced, wrong: {wrong[:5]}")


def check_orientations(plan, design, macros):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    wrong = []
    count = 0
    for name, component in design["components"].items():
        master = component["master"]
        if not macros[master]["class"].startswith("BLOCK"):
            continue
        count += 1
        if master == plan.get("block"):
            expected = "N"
        else:
            expected = "FN" if component["location"][0] < middle else "N"
        if component["orient"] != expected:
            wrong.append(f"{name} {component['orient']} (expected {expected})")
        if re.search(r"_(lo|hi)\.", name) and not plan.get("block"):
            west = component["location"][0] < middle
            if west != ("_lo." in name):
                wrong.append(f"{name} in the wrong column")
    report("macro_orientation", count > 0 and not wrong, f"{count} macros, wrong: {wrong[:5]}")


def check_layers(plan, design, settings):
    limit = LAYERS.index(plan["max_layer"])
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report("routing_layer_setting", setting in LAYERS and LAYERS.index(setting) <= limit,
           f"MAX_ROUTING_LAYER {setting}, limit {plan['max_layer']}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and LAYERS.index(pin["layer"]) > limit
                 and pin["net"] not in ("VDD", "VSS")]
    report("pin_layers", not high_pins, f"signal pins above {plan['max_layer']}: {high_pins[:5]}")
    supply = sorted(design["special_layers"], key=LAYERS.index)
    report("supply_layers", bool(supply) and LAYERS.index(supply[-1]) <= LAYERS.index(plan["supply_layer"]),
           f"grid on {', '.join(supply)}, limit {plan['supply_layer']}")


def check_scan(plan, design, macros):
    pin_net = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = {}
    for name, pin in design["pins"].items():
        net_ports.setdefault(pin["net"], []).append(name)

    def driver(net):
        for port in net_ports.get(net, []):
            if design["pins"][port]["direction"] == "INPUT":
                return ("PIN", port)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                continue
            direction = macros[design["components"][component]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                return (component, pin)
        return None

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design["components"][source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    def scan_load(net):
        """Follow a chain net through its repair buffers to the next flops and ports."""
        loads = []
        ports = []
        pending = [net]
        seen = set()
        while pending and len(seen) < 256:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [port for port in net_ports.get(net, []) if port.startswith("scan_out")]
            for component, pin in design["nets"].get(net, []):
                if component == "PIN":
                    continue
                master = design["components"][component]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    loads.append(component)
                elif pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    pending.append(pin_net.get((component, "Y")))
        return loads, ports

    def port_source(net):
        """Trace a net back through repair buffers to the input port that drives it."""
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not re.match(r"^(BUF|HB|INV)", design["components"][source[0]]["master"]):
                return None
            net = pin_net.get((source[0], "A"))
        return None

    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    spares = {name: component for name, component in design["components"].items()
              if name.startswith(SPARE_PREFIX)}
    plain = [name for name, component in design["components"].items()
             if re.match(r"^DFF", component["master"]) and name not in spares]
    allowed = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in plan["plain_flops"])]
    report("scan_flops", len(plain) == len(allowed) == len(plan["plain_flops"]),
           f"{len(scan_flops)} scan flops, plain flops {plain[:5]}")

    # Count spares apart: each input on its group's tie cell, a flop's clock from a clock port
    loose = []
    spare_flops = 0
    for name, component in sorted(spares.items()):
        master = component["master"]
        for pin, direction in macros[master]["pins"].items():
            if direction != "INPUT":
                continue
            net = pin_net.get((name, pin))
            if pin == "CLK":
                spare_flops += 1
                if clock_of(name) not in plan["spare_clocks"]:
                    loose.append(f"{name}/CLK on {clock_of(name)}")
                continue
            source = driver(net) if net else None
            if source is None or not design["components"].get(source[0], {}).get("master", "").startswith("TIELO"):
                loose.append(f"{name}/{pin} on {net}")
        if master.startswith("SDF"):
            loose.append(f"{name} is a scan flop")
    report("spare_cells", bool(spares) and not loose,
           f"{len(spares)} spare cells, {spare_flops} of them flops, none on a chain; untied: {loose[:5]}")

    stitched = set()
    problems = []
    lengths = []
    for index, clock in sorted(plan["chains"].items()):
        net = port_net.get(f"scan_in[{index}]")
        flops = []
        clocks = set()
        while True:
            loads, out_ports = scan_load(net) if net else ([], [])
            if out_ports:
                if out_ports != [f"scan_out[{index}]"] or loads:
                    problems.append(f"chain {index} ends on {out_ports} with {len(loads)} more loads")
                break
            if len(loads) != 1 or loads[0] in stitched:
                problems.append(f"chain {index} breaks after {len(flops)} flops")
                break
            flop = loads[0]
            stitched.add(flop)
            flops.append(flop)
            clocks.add(clock_of(flop))
            net = pin_net.get((flop, "QN"))
        lengths.append(len(flops))
        if len(flops) > 600 or clocks != {clock}:
            problems.append(f"chain {index}: {len(flops)} flops on {sorted(map(str, clocks))}")
    if len(stitched) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(stitched)} scan flops on no chain")
    if "block_chains" in plan:
        first, per_block = plan["block_chains"]
        blocks = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                        for name, component in design["components"].items()
                        if component["master"] == plan["block"])
        for number, name in blocks:
            for chain in range(per_block):
                port = first + number * per_block + chain
                source = port_source(pin_net.get((name, f"scan_in[{chain}]")))
                _, ports = scan_load(pin_net.get((name, f"scan_out[{chain}]")))
                if source != f"scan_in[{port}]" or ports != [f"scan_out[{port}]"]:
                    problems.append(f"{name} chain {chain} not on port {port}")
    report("scan_chains", not problems,
           f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, problems: {problems[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--layout", required=True, help="folder with placed.def, floorplan.json and views.tcl")
    args = parser.parse_args()
    plan = LEVELS[args.level]

    print(f"Checking the floorplan of {args.level} in {args.layout}", flush=True)
    try:
        with open(os.path.join(args.layout, "views.tcl")) as views:
            lefs = [line.split()[1] for line in views if line.startswith("read_lef")]
        macros = read_lefs(lefs)
        with open(os.path.join(args.layout, "floorplan.json")) as figures_file:
            figures = json.load(figures_file)
        design = read_def(os.path.join(args.layout, "placed.def"))
        settings = read_settings(args.level)
    except (OSError, ValueError, IndexError) as error:
        report("inputs", False, str(error))
        print("0 passed, 1 failed")
        return 1
    report("inputs", figures.get("level") == args.level, f"{len(design['components'])} components, level {figures.get('level')}")

    checks = [
        lambda: check_pins(plan, design),
        lambda: check_orientations(plan, design, macros),
        lambda: check_keep_outs(design, macros),
        lambda: check_layers(plan, design, settings),
        lambda: check_scan(plan, design, macros),
    ]
    if "utilization" in plan:
        checks.insert(0, lambda: check_utilization(plan, design, macros, figures))
    if "top_aspect" in plan:
        checks.insert(1, lambda: check_top_aspect(plan, design))
    if "strap_layer" in plan:
        checks.append(lambda: check_macro_straps(plan, design, macros))
    if "block" in plan:
        checks.insert(0, lambda: check_outline(plan, design))
        checks.insert(0, lambda: check_channels(plan, design, macros))
    for check in checks:
        try:
            check()
        except (KeyError, ValueError, AttributeError, TypeError, IndexError) as error:
            report(check.__code__.co_names[0] if check.__code__.co_names else "check", False,
                   f"could not run: {error!r}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
