#!/usr/bin/env python3
"""Functional patch of an ECO"""

import argparse
import json
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)x(p?\d+)f?_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def fail(message):
    print(f"eco_patch: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else None


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def read_config_list(config, variable):
    text = Path(config).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(rf"^\s*export\s+{variable}\s*[:?]?=\s*(.*)$", line)
        if match:
            return match.group(1).split()
    fail(f"{config} sets no {variable}")


def read_lef_pins(paths):
    """Pin directions and block masters of every LEF macro"""
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins, blocks


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0] if " " in token else token[1:]
    return token


def read_netlist(path):
    """Ports, instances and assignments of a flat netlist"""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, instances, aliases = [], [], {}, []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = re.split(r";\s*(?=\S)", body)
    for statement in statements:
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            names = [name.strip() for name in match.group(4).split(",")]
            bits = []
            for name in names:
                name = net_name(name)
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
                else:
                    bits.append(name)
            (inputs if keyword == "input" else outputs).extend(bits)
        elif keyword in ("wire", "inout", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for connection in split_top(connections):
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin_match:
                    fail(f"{path}: cannot read the connection '{connection[:80]}' of {name}")
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = split_top(value[1:-1])
                    width = len(parts)
                    for i, part in enumerate(parts):
                        pins[f"{pin}[{width - 1 - i}]"] = net_name(part)
                else:
                    pins[pin] = net_name(value)
            instances[name] = (master, pins)
    return inputs, outputs, instances, aliases


def register_names(path):
    """Source names of the registers that synthesis wrote, by instance"""
    names = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


def base_instances(path):
    """Instance names and masters of the base layout's netlist"""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.\[\]$]*)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        found[name] = master
    return found


GATE_INPUTS = {
    "INV": ["A"], "BUF": ["A"], "AND2": ["A", "B"], "OR2": ["A", "B"], "NAND2": ["A", "B"],
    "NOR2": ["A", "B"], "XOR2": ["A", "B"], "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"],
    "AO21": ["A1", "A2", "B"],
}


def write_gates(args):
    """Check a gate-level patch against the base netlist and write it for the layout step.

    Lines, with # for comments:
      leaf LABEL pin INSTANCE PIN     the base net on that pin
      leaf LABEL port PORT            the base net of that port
      gate NAME FUNCTION PIN=VALUE... a new gate on a spare, Y= its output
      endpoint INSTANCE PIN VALUE     moves that base pin to a new gate's output, or to tie (logic 0)
    """
    spare_functions = set()
    for cell in read_config_list(args.config, args.variable):
        spare_functions.add(function_of(f"{cell}_ASAP7_75t_R"))
    pins, _ = read_lef_pins(args.lef)
    inputs, outputs, instances, _ = read_netlist(args.base)
    leaves, gates, endpoints, outputs_of = {}, [], [], {}
    for number, raw in enumerate(Path(args.gates).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        where = f"{args.gates}:{number}"
        if fields[0] == "leaf" and len(fields) == 5 and fields[2] == "pin":
            _, label, _, name, pin = fields
            if name not in instances:
                fail(f"{where}: the base netlist has no instance {name}")
            if pin not in instances[name][1]:
                fail(f"{where}: {name} ({instances[name][0]}) has no connected pin {pin}")
            leaves[label] = ("pin", name, pin)
        elif fields[0] == "leaf" and len(fields) == 4 and fields[2] == "port":
            _, label, _, port = fields
            if port not in inputs and port not in outputs:
                fail(f"{where}: the base netlist has no port {port}")
            leaves[label] = ("port", port, "-")
        elif fields[0] == "gate" and len(fields) >= 4:
            _, name, function = fields[:3]
            terms = dict(term.split("=", 1) for term in fields[3:])
            if function not in GATE_INPUTS:
                fail(f"{where}: {function} is no function that a spare serves")
            if not any(kind in spare_functions for kind in (function, "AO21", "AOI21", "OAI21")):
                fail(f"{where}: no spare group gives {function}")
            if sorted(terms) != sorted(GATE_INPUTS[function] + ["Y"]):
                fail(f"{where}: {function} {name} needs the pins {' '.join(GATE_INPUTS[function])} and Y")
            if terms["Y"] in outputs_of or terms["Y"] in leaves:
                fail(f"{where}: {terms['Y']} has two drivers")
            outputs_of[terms["Y"]] = name
            gates.append((name, function, terms))
        elif fields[0] == "endpoint" and len(fields) == 4:
            _, name, pin, value = fields
            if name not in instances or pin not in instances[name][1]:
                fail(f"{where}: the base netlist has no connected pin {name}/{pin}")
            direction = pins.get(instances[name][0], {}).get(pin)
            if direction != "INPUT":
                fail(f"{where}: {name}/{pin} is no input pin ({direction})")
            endpoints.append((name, pin, value))
        else:
            fail(f"{where}: cannot read '{line}'")
    for name, function, terms in gates:
        for pin in GATE_INPUTS[function]:
            if terms[pin] not in leaves and terms[pin] not in outputs_of:
                fail(f"gate {name} reads {terms[pin]}, which no leaf or gate gives")
    for name, pin, value in endpoints:
        if value != "tie" and value not in outputs_of:
            fail(f"endpoint {name}/{pin} takes {value}, which no gate gives")
    if not endpoints:
        fail(f"{args.gates} moves no pin")

    lines = ["\t".join(["leaf", label] + list(key)) for label, key in leaves.items()]
    for name, function, terms in gates:
        lines.append("\t".join(["gate", name, function]
                               + [f"{pin}={terms[pin]}" for pin in sorted(terms)]))
    for name, pin, value in endpoints:
        lines.append("\t".join(["endpoint", name, pin, value]))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = {}
    for _, function, _ in gates:
        counts[function] = counts.get(function, 0) + 1
    print(f"eco_patch: {len(gates)} gates ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(leaves)} leaves, {len(endpoints)} base pins moved, "
          f"{sum(1 for endpoint in endpoints if endpoint[2] == 'tie')} of them to the tie")
    print(f"eco_patch: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of an ECO's changed registers")
    sub = parser.add_subparsers(dest="command", required=True)
    functions = sub.add_parser("functions", help="print the functions of a spare group")
    functions.add_argument("--config", required=True)
    functions.add_argument("--variable", default="SPARE_LOGIC_GROUP")
    design = sub.add_parser("design", help="write a design file that reads the patched RTL")
    design.add_argument("--design", required=True)
    design.add_argument("--rtl", required=True, help="folder of the patched copy of rtl/")
    design.add_argument("--tb", help="folder of the patched copy of tb/")
    design.add_argument("--plusargs", help="file of bench runs, one a line: a run to add, or OLD -> NEW")
    design.add_argument("--out", required=True)
    gates = sub.add_parser("gates", help="check a gate-level patch against the base netlist and write it")
    gates.add_argument("--gates", required=True, help="gate-level patch of the ECO")
    gates.add_argument("--base", required=True, help="netlist of the base layout")
    gates.add_argument("--lef", nargs="+", required=True)
    gates.add_argument("--config", required=True, help="the level's flow configuration")
    gates.add_argument("--variable", default="SPARE_LOGIC_GROUP")
    gates.add_argument("--out", required=True)
    cones = sub.add_parser("cones", help="write the patch of the changed registers")
    cones.add_argument("--netlist", required=True, help="resynthesized netlist")
    cones.add_argument("--registers", required=True, help="register record of that synthesis")
    cones.add_argument("--base", required=True, help="netlist of the base layout")
    cones.add_argument("--changed", required=True, help="file of changed registers, one a line")
    cones.add_argument("--lef", nargs="+", required=True)
    cones.add_argument("--config", required=True, help="the level's flow configuration")
    cones.add_argument("--variable", default="SPARE_LOGIC_GROUP")
    cones.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "functions":
        group = read_config_list(args.config, args.variable)
        names = []
        for cell in group:
            function = function_of(f"{cell}_ASAP7_75t_R")
            if function is None:
                fail(f"cannot tell the function of spare cell {cell}")
            if function not in names:
                names.append(function)
        print(" ".join(names))
        return

    if args.command == "design":
        data = json.loads(Path(args.design).read_text())
        rtl = args.rtl.rstrip("/")
        moved = 0
        for index, name in enumerate(data["files"]):
            if name.startswith("rtl/"):
                data["files"][index] = rtl + name[3:]
                moved += 1
        if moved == 0:
            fail(f"{args.design} lists no file under rtl/")
        benches = 0
        if args.tb:
            tb = args.tb.rstrip("/")
            for index, name in enumerate(data["bench"]["files"]):
                if name.startswith("tb/"):
                    data["bench"]["files"][index] = tb + name[2:]
                    benches += 1
            if benches == 0:
                fail(f"{args.design} lists no bench file under tb/")

            # Point the bench's include folders at the copy too, or the checkout's own files win
            includes = data["bench"].get("inc", [])
            for index, name in enumerate(includes):
                if name == "tb" or name.startswith("tb/"):
                    includes[index] = tb + name[2:]
        added = []
        replaced = 0
        if args.plusargs:
            runs = data["bench"]["plusargs"]
            for line in Path(args.plusargs).read_text().splitlines():
                line = line.split("#")[0].strip()
                if not line:
                    continue
                if "->" in line:
                    old, new = (part.strip() for part in line.split("->", 1))
                    if old not in runs:
                        fail(f"{args.plusargs}: the bench has no run '{old}' to replace")
                    runs[runs.index(old)] = new
                    replaced += 1
                else:
                    added.append(line)
            if not added and not replaced:
                fail(f"{args.plusargs} gives no bench run")
            runs += added
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(json.dumps(data, indent=1) + "\n")
        print(f"eco_patch: {args.out} reads {moved} files from {rtl}, {benches} bench files from {args.tb}, "
              f"adds {len(added)} bench runs and replaces {replaced}")
        return

    if args.command == "gates":
        write_gates(args)
        return

    spare_functions = set()
    for cell in read_config_list(args.config, args.variable):
        spare_functions.add(function_of(f"{cell}_ASAP7_75t_R"))
    pins, blocks = read_lef_pins(args.lef)
    inputs, outputs, instances, aliases = read_netlist(args.netlist)
    sources = register_names(args.registers)
    base = base_instances(args.base)
    print(f"eco_patch: {len(instances)} cells in {args.netlist}, {len(base)} in {args.base}", flush=True)

    # Resolve assignments to one name a net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    # Drivers and kinds of cells
    drivers = {}
    for port in inputs:
        drivers[find(port)] = ("port", port, None)
    for name, (master, connections) in instances.items():
        directions = pins.get(master)
        if directions is None:
            fail(f"no LEF gives the pins of {master} ({name})")
        for pin, net in connections.items():
            bare = pin
            if bare not in directions and re.sub(r"\[\d+\]$", "", pin) in directions:
                bare = re.sub(r"\[\d+\]$", "", pin)
            if directions.get(bare, directions.get(pin)) == "OUTPUT":
                drivers[find(net)] = ("cell", name, pin)

    def is_boundary(master):
        return master in blocks or master.startswith(SEQUENTIAL) or function_of(master) is None

    # Registers of the new netlist and their match in the base layout
    base_keys = {}
    for name, master in base.items():
        if master.startswith(("DFF", "SDF")):
            base_keys.setdefault(register_key(name), []).append(name)
    matched = {}
    new_registers = []
    for name, (master, _) in instances.items():
        if not master.startswith("DFF"):
            continue
        if name in base:
            matched[name] = name
            continue
        candidates = base_keys.get(register_key(name), [])
        if len(candidates) == 1:
            matched[name] = candidates[0]
        elif len(candidates) > 1:
            fail(f"register {name} matches {len(candidates)} base registers: {', '.join(candidates[:4])}")
        else:
            new_registers.append(name)

    # Changed registers: those the ECO names, and every new one
    patterns = []
    for line in Path(args.changed).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    endpoints = []
    for pattern in patterns:
        wildcard = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        found = [name for name in matched if wildcard.match(sources.get(name, register_key(name)))]
        if not found:
            fail(f"no register of the new netlist matches '{pattern}' of {args.changed}")
        endpoints += [name for name in found if name not in endpoints]
    endpoints += new_registers
    if not endpoints:
        fail("the ECO changes no register")

    # Walk each cone from its register's D pin back to registers, ports and macro pins
    leaves = {}
    gates = {}
    order = []
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"N{len(new_nets)}"
        return new_nets[net]

    def source_of(net, via):
        net = find(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            fail(f"{via} reads the constant {net}, which no spare gives")
        if net not in drivers:
            fail(f"net {net} of {via} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            key = ("port", name)
        else:
            master = instances[name][0]
            if master.startswith("DFF") and name in new_registers:
                return new_net(net)
            if master.startswith("DFF"):
                key = ("pin", matched[name], pin)
            elif function_of(master) == "BUF":
                return source_of(instances[name][1]["A"], via)
            elif function_of(master) == "INV" and inverter_pair(name):
                return source_of(instances[inverter_pair(name)][1]["A"], via)
            elif is_boundary(master):
                if name not in base:
                    fail(f"{via} reads {name}/{pin}, a {master} that the base layout lacks")
                key = ("pin", name, pin)
            else:
                visit(name)
                return new_net(net)
        if key not in leaves:
            leaves[key] = f"L{len(leaves)}"
        return leaves[key]

    # Pass over buffers and inverter pairs, which a spare need not repeat
    def inverter_pair(name):
        inner = drivers.get(find(instances[name][1]["A"]))
        if inner and inner[0] == "cell" and function_of(instances[inner[1]][0]) == "INV":
            return inner[1]
        return None

    def visit(name):
        if name in gates:
            return
        gates[name] = None
        master, connections = instances[name]
        function = function_of(master)
        if function not in spare_functions:
            fail(f"gate {name} is a {master}, a function that no spare gives ({' '.join(sorted(spare_functions))})")
        terms = []
        for pin in sorted(connections):
            net = connections[pin]
            if pins[master].get(pin) == "OUTPUT":
                terms.append(f"{pin}={new_net(net)}")
            else:
                terms.append(f"{pin}={source_of(net, f'{name}/{pin}')}")
        gates[name] = (function, master, terms)
        order.append(name)

    targets = []
    for name in endpoints:
        master, connections = instances[name]
        if "D" not in connections:
            fail(f"register {name} has no D connection")
        targets.append((name, source_of(connections["D"], f"{name}/D")))

    # Write the patch, leaves first and gates from the leaves on
    lines = []
    for key, label in leaves.items():
        lines.append("\t".join(["leaf", label] + list(key)))
    for name in new_registers:
        connections = instances[name][1]
        qn = new_nets.get(find(connections.get("QN", "")), "-")
        d = dict(targets)[name]
        lines.append("\t".join(["flop", name, "DFFHQN", f"D={d}", f"QN={qn}"]))
    for name in order:
        function, master, terms = gates[name]
        lines.append("\t".join(["gate", name, function] + terms))
    for name, driver in targets:
        if name in new_registers:
            continue
        lines.append("\t".join(["endpoint", matched[name], "D", driver]))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Report the cones
    counts = {}
    for name in order:
        counts[gates[name][0]] = counts.get(gates[name][0], 0) + 1
    print(f"eco_patch: {len(endpoints)} changed registers, {len(new_registers)} of them new: "
          + ", ".join(sources.get(name, name) for name in endpoints))
    print(f"eco_patch: {len(order)} gates ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(leaves)} leaves, {len(new_nets)} new nets")
    print(f"eco_patch: wrote {args.out}")


if __name__ == "__main__":
    main()
