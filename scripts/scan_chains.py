#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = " ".join(net.split())
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins["%s[%d]" % (pin, bit)] = part
            elif net:
                pins[pin] = net
        instances.append((cell, name, pins, match.start(), match.end()))

    # Take each assignment as a buffer
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        instances.append(("BUF_assign", "assign", {"A": match.group(2), "Y": match.group(1)}, match.start(), match.end()))
    return instances


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain":
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
            chains[int(fields[1])] = fields[2:]
    return chains


def next_stop(instances, loads, net, blocks, passed):
    # Search through buffers and inverters for the next scan input, nearest first, and add the
    # buffers and inverters on the way to passed
    frontier = [net]
    seen = {net}
    driver = {}

    def walk_back(current):
        while current in driver:
            index, current = driver[current]
            passed.append(index)

    for _ in range(64):
        following = []
        for current in frontier:
            if current.startswith("scan_out["):
                walk_back(current)
                return "port", None, current, 0
            for index, pin in loads.get(current, []):
                cell, name, pins, _, _ = instances[index]
                if pin == "SI" and cell.startswith("SDF"):
                    walk_back(current)
                    return "flop", index, pins.get("QN") or pins.get("Q"), 1
                if cell in blocks and pin.startswith("scan_in["):
                    walk_back(current)
                    bit = pin[len("scan_in"):]
                    return "block", index, pins.get("scan_out" + bit), blocks[cell][int(bit[1:-1])]
                if re.match(r"(BUF|HB|INV)", cell) and pin == "A" and pins.get("Y") not in seen:
                    seen.add(pins.get("Y"))
                    driver[pins.get("Y")] = (index, current)
                    following.append(pins.get("Y"))
        frontier = following
    return None


def trace(instances, start, blocks, passed=None):
    # Follow a chain from its scan input to the output port, counting flops. Every instance on
    # the way goes to passed.
    passed = [] if passed is None else passed
    loads = {}
    for index, (cell, name, pins, _, _) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    net = start
    flops = []
    length = 0
    for _ in range(200000):
        stop = next_stop(instances, loads, net, blocks, passed)
        if stop is None:
            return length, flops, net
        kind, index, net, added = stop
        if kind == "port":
            return length, flops, net
        passed.append(index)
        if kind == "flop":
            flops.append(index)
        length += added
        if net is None:
            return length, flops, None
    raise RuntimeError("chain from %s does not end" % start)


def read_used_spares(path):
    # Spare instances of an ECO report's spare lines
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError("cannot read %s: %s" % (path, error.strerror))
    header = "spares\tgate\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um"
    if header not in lines:
        raise ValueError("%s has no spares header line" % path)
    spares = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "spare":
            continue
        if len(fields) != 8 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in fields[5:]):
            raise ValueError("%s:%d: spare line not understood: %s" % (path, number, " ".join(fields)))
        spares.append(fields[3])
    return spares


def read_spoil(path):
    # Splices of a bad-input case: splice SPARE CHAIN
    splices = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "splice" or len(words) != 3 or not words[2].isdigit():
                raise ValueError("%s:%d: line not understood: %s" % (path, number, line.strip()))
            splices.append((words[1], int(words[2])))
    if not splices:
        raise ValueError("%s names no splice" % path)
    return splices


def splice(text, instances, blocks, spare, chain):
    # Put a buffer or inverter between the middle flop of a chain and its scan input
    found = [index for index, (_, name, _, _, _) in enumerate(instances) if name == spare]
    if not found:
        raise ValueError("no instance %s to splice" % spare)
    cell, _, _, spare_begin, spare_end = instances[found[0]]
    if not re.match(r"(BUF|INV)", cell):
        raise ValueError("%s is a %s, not a buffer or inverter" % (spare, cell))
    _, flops, _ = trace(instances, "scan_in[%d]" % chain, blocks)
    if not flops:
        raise ValueError("chain %d has no flop to splice before" % chain)
    _, flop, pins, flop_begin, flop_end = instances[flops[len(flops) // 2]]
    net = "scan_splice_%d" % chain
    edits = [
        (flop_begin, flop_end, re.sub(r"\.SI\s*\([^()]*\)", ".SI(%s)" % net, text[flop_begin:flop_end])),
        (spare_begin, spare_end, " %s %s (.A(%s),\n    .Y(%s));" % (cell, spare, pins["SI"], net)),
    ]
    edits.sort()
    copy = text[:edits[0][0]] + "\n wire %s;\n" % net
    for (begin, end, body), following in zip(edits, edits[1:] + [(len(text), None, None)]):
        copy += body + text[end:following[0]]
    return copy, flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=REPORT of a block's chains")
    parser.add_argument("--report", help="chain report to compare with")
    parser.add_argument("--cut", type=int, help="chain to cut, in the middle, into --output")
    parser.add_argument("--spares", help="ECO report whose spares must stay off the chains")
    parser.add_argument("--spoil", help="bad-input case that splices a spare into a chain, into --output")
    parser.add_argument("--output")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, path = item.split("=", 1)
        report = read_report(path)
        blocks[module] = [int(report[chain][report[chain].index("flops") + 1]) for chain in sorted(report)]
    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    print("chains: %d instances in %s" % (len(instances), args.netlist), flush=True)

    # Read the spares that the ECO used
    used = None
    if args.spares:
        try:
            used = read_used_spares(args.spares)
        except ValueError as error:
            print("chains: FAIL, %s" % error, flush=True)
            return 1
        print("chains: %d spares used in %s" % (len(used), args.spares), flush=True)

    # Splice spares into a copy when a case asks
    if args.spoil:
        try:
            splices = read_spoil(args.spoil)
            for spare, chain in splices:
                text, flop = splice(text, instances, blocks, spare, chain)
                instances = read_instances(text)
                print("chains: BAD INPUT, %s spliced into chain %d before %s" % (spare, chain, flop), flush=True)
        except (OSError, ValueError) as error:
            print("chains: FAIL, case %s: %s" % (args.spoil, error), flush=True)
            return 1
        with open(args.output, "w") as handle:
            handle.write(text)
        print("chains: spoilt copy in %s" % args.output, flush=True)

    # Trace every chain
    lengths = []
    stitched = set()
    chain_of = {}
    status = 0
    for chain in range(args.chains):
        passed = []
        length, flops, end = trace(instances, "scan_in[%d]" % chain, blocks, passed)
        lengths.append(length)
        stitched.update(flops)
        for index in passed:
            chain_of.setdefault(index, chain)
        if end != "scan_out[%d]" % chain:
            print("chains: FAIL, chain %d ends at %s after %d flops" % (chain, end, length), flush=True)
            status = 1
        else:
            print("chains: chain %d has %d flops" % (chain, length), flush=True)

        # Cut a copy in the middle of one chain
        if args.cut == chain:
            cell, name, pins, begin, finish = instances[flops[len(flops) // 2]]
            body = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", text[begin:finish])
            with open(args.output, "w") as handle:
                handle.write(text[:begin] + body + text[finish:])
            print("chains: cut chain %d at the scan input of %s into %s" % (chain, name, args.output), flush=True)

    # Check that every scan flop is stitched, and count the spare flops apart
    scan_flops = [index for index, (cell, name, _, _, _) in enumerate(instances) if cell.startswith("SDF")]
    loose = [instances[index][1] for index in scan_flops if index not in stitched]
    spares = [name for cell, name, _, _, _ in instances
              if cell.startswith("DFF") and name.lstrip("\\").startswith("spare_")]
    if loose:
        print("chains: FAIL, %d scan flops on no chain, such as %s" % (len(loose), ", ".join(loose[:3])), flush=True)
        status = 1
    else:
        print("chains: all %d scan flops stitched" % len(scan_flops), flush=True)
    print("chains: %d spare flops, on no chain" % len(spares), flush=True)

    # Hold the used spares off every chain
    if used is not None:
        index_of = {name.lstrip("\\"): index for index, (_, name, _, _, _) in enumerate(instances)}
        absent = [name for name in used if name not in index_of]
        on_chain = [(name, chain_of[index_of[name]]) for name in used if index_of.get(name) in chain_of]
        if absent:
            print("chains: FAIL, %d spares of %s are not in the netlist, such as %s"
                  % (len(absent), args.spares, ", ".join(absent[:3])), flush=True)
            status = 1
        for name, chain in on_chain:
            print("chains: FAIL, used spare %s sits on chain %d" % (name, chain), flush=True)
            status = 1
        if not absent and not on_chain:
            print("chains: %d used spares, on no chain" % len(used), flush=True)

    # Compare with the layout's report
    if args.report:
        report = read_report(args.report)
        for chain in range(args.chains):
            fields = report.get(chain)
            if fields is None:
                print("chains: FAIL, chain %d is not in %s" % (chain, args.report))
                status = 1
                continue
            if "flops" in fields:
                expected = int(fields[fields.index("flops") + 1])
            else:
                cell = [cell for cell, name, _, _, _ in instances if name == fields[1]]
                if not cell or cell[0] not in blocks:
                    print("chains: FAIL, no block for chain %d of %s" % (chain, args.report))
                    status = 1
                    continue
                expected = blocks[cell[0]][int(fields[3])]
            if expected != lengths[chain]:
                print("chains: FAIL, chain %d has %d flops, the report %d" % (chain, lengths[chain], expected))
                status = 1
    print("lengths: " + " ".join("+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)))
    return status


if __name__ == "__main__":
    sys.exit(main())
