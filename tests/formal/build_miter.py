"""Build the miter of the original shard and one mutant (run with yosys -y)."""

import argparse
import json
import sys

from pyosys import libyosys as ys

FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce")


def gate_clocks(module):
    """Give each register behind an ICG the ICG's clock and an enable of ENA | SE."""
    gates = {}
    icgs = []
    for name, cell in list(module.cells_.items()):
        if cell.type.str() == "\\ICGx1_ASAP7_75t_L":
            icgs.append(name)
            enable = module.Or(ys.IdString(f"$formal_enable{len(icgs)}"),
                               cell.getPort(ys.IdString("\\ENA")), cell.getPort(ys.IdString("\\SE")))
            gates[ys.log_signal(cell.getPort(ys.IdString("\\GCLK")))] = (
                cell.getPort(ys.IdString("\\CLK")), enable)

    moved = 0
    for name, cell in list(module.cells_.items()):
        if cell.type.str() not in FLOPS:
            continue
        key = ys.log_signal(cell.getPort(ys.IdString("\\CLK")))
        if key not in gates:
            continue
        if cell.type.str() != "$dff":
            sys.exit(f"build_miter: gated register {name.str()} is a {cell.type.str()}")
        clock, enable = gates[key]
        moved += 1
        held = module.Mux(ys.IdString(f"$formal_hold{moved}"), cell.getPort(ys.IdString("\\Q")),
                          cell.getPort(ys.IdString("\\D")), enable)
        cell.setPort(ys.IdString("\\D"), held)
        cell.setPort(ys.IdString("\\CLK"), clock)

    for name in icgs:
        module.remove(module.cell(name))
    print(f"build_miter: {len(icgs)} clock gates, {moved} registers moved to enables")

    # Check that every register now runs on the shard's clock, because the proof has one clock
    for name, cell in module.cells_.items():
        if cell.type.str().startswith("$") and cell.hasPort(ys.IdString("\\CLK")):
            clock = ys.log_signal(cell.getPort(ys.IdString("\\CLK")))
            if clock != "\\sched_clk":
                sys.exit(f"build_miter: {name.str()} is clocked by {clock}")


def read_side(design, side, files, args):
    defines = " ".join(f"-D {name}" for name in args.define)
    ys.run_pass(f"read_verilog -sv -lib {args.boxes}", design)
    ys.run_pass(f"read_slang --top sch_shard {defines} {' '.join(files)} {args.macros} "
                f"{' '.join(args.checks)}", design)
    ys.run_pass("hierarchy -top sch_shard", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)

    # Drop the RTL's own assertions, which are no part of the port equivalence, and keep the
    # proof's helper invariants
    ys.run_pass("select -set helpers t:$check a:src=tests/formal/* %i", design)
    ys.run_pass("chformal -remove t:$check @helpers %d", design)
    ys.run_pass("memory -nomap", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean", design)
    gate_clocks(design.top_module())
    ys.run_pass("opt_clean", design)

    # Start every register at 0, as both copies must start alike
    ys.run_pass("setundef -init -zero", design)

    # Share read values, compare writes, and compare every register left in the equality
    ys.run_pass("expose -evert t:formal_read t:formal_write", design)
    free = " ".join(f"w:{pattern} %d" for pattern in args.free)
    ys.run_pass(f"expose -dff sch_shard/w:* {free}", design)
    ys.run_pass("expose sch_shard/w:*.formal_view", design)
    ys.run_pass(f"rename sch_shard {side}", design)
    ys.run_pass(f"design -stash {side}", design)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the original")
    parser.add_argument("--gate", required=True, help="file list of the mutant")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--free", nargs="*", default=[], help="registers kept out of the equality")
    parser.add_argument("--hold-low", nargs="*", default=[], help="inputs held at 0")
    parser.add_argument("--out", required=True)
    given = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    args = parser.parse_args(given)

    design = ys.Design()
    with open(args.design) as handle:
        gold = json.load(handle)["files"]
    with open(args.gate) as handle:
        gate = [line.strip() for line in handle if line.strip()]
    for side, files in (("gold", gold), ("gate", gate)):
        read_side(design, side, files, args)

    ys.run_pass("design -copy-from gold -as gold gold", design)
    ys.run_pass("design -copy-from gate -as gate gate", design)
    ys.run_pass("miter -equiv -flatten -make_assert gold gate miter", design)
    ys.run_pass("hierarchy -top miter", design)

    # Start both copies in reset, then compare from the next cycle on
    miter = design.top_module()
    clock = ys.SigSpec(miter.wire(ys.IdString("\\in_sched_clk")))
    reset = ys.SigSpec(miter.wire(ys.IdString("\\in_rst_n")))
    started = miter.addWire(ys.IdString("\\formal_started"), 1)
    miter.addDff(ys.IdString("$formal_started"), clock, ys.SigSpec(ys.Const(1, 1)), ys.SigSpec(started))
    asserts = [cell for cell in miter.cells_.values() if cell.type.str() == "$assert"]
    if len(asserts) != 1:
        sys.exit(f"build_miter: expected the miter's one assert, found {len(asserts)}")
    asserts[0].setPort(ys.IdString("\\EN"), ys.SigSpec(started))
    for name in args.hold_low:
        port = ys.SigSpec(miter.wire(ys.IdString(f"\\in_{name}")))
        low = miter.Not(ys.IdString(f"$formal_low_{name}"), port)
        miter.addAssume(ys.IdString(f"$formal_hold_{name}"), low, ys.SigSpec(ys.Const(1, 1)))
    miter.addAssume(ys.IdString("$formal_reset"), miter.Not(ys.IdString("$formal_reset_low"), reset),
                    miter.Not(ys.IdString("$formal_first"), ys.SigSpec(started)))

    ys.run_pass("setattr -set init 1'0 miter/w:formal_started", design)
    ports = [wire.name.str() for wire in miter.wires_.values() if wire.port_output or wire.port_input]
    print(f"build_miter: miter has {len(ports)} ports")
    ys.run_pass(f"write_rtlil {args.out}", design)


main()
