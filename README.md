# Auriga-SCH

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards, binds a ready flow to a core that asks for work and grants that flow's oldest
event, at 893 MHz on ASAP7. The top, `auriga_sch`, holds ingress, the request, grant and release
crossbars, configuration and a 576-bit pass-through bus. Four copies of the hardened partition
`sch_shard` hold the flow tables. The block has 44 SRAM macros and no `fakeram_256x128`.

<img src="doc/images/auriga_sch_place.png" alt="Placement of auriga_sch: four shards in a row, crossbars in the north strip, FIFOs in the end caps" width="560">

## Status

Release 1.0 is commit a3be797. A fresh clone of it, with an empty `build/`, ran `make signoff`
with no flags, `make handoff`, `make handoff-check` and the release runs of the sign-off command
(`--release`) to the end, and left the checkout unchanged. Both levels give **SIGNOFF PASS** there,
the shard with 29 checks passed and the top with 30, with nothing on the pending list, and the
project's own checks (scan shift through all 43 chains of the top and 8 of the shard, the
four-state reset simulation, flat timing across the hierarchy, the flat drop over both levels and
the targets below) all pass ([release_1_0](runs/release_1_0.rst)). Release 1.0 first named
c2d4299, whose clean checkout failed the top's run record without `--record`. Commit a3be797 changes no
design input from it.

Every figure below comes from that clean run and equals that of [signoff_3](runs/signoff_3.rst),
unless its row names another run. What stays open:

- One mutant of the shard bench (13 of the whole draw, the link store's write enable held at 1)
  survives and is not proved equivalent. Three other survivors are proved equivalent at the
  shard's ports ([mutants_1](runs/mutants_1.rst)).
- The memories have typical timing views only, so paths into them and every power and drop figure
  are estimates.
- The shard's slow timing view states a minimum period 0.005 ps under the clock period, which
  leaves an integrator who reads it no margin, though the shard meets setup inside with +34.8 ps.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, top | at least 1,190 M events/s | 1,190.6 M events/s | top bench `+test=workload` under sign-off |
| Throughput, shard | at least 297.5 M events/s | 297.67 M events/s | shard bench `+test=workload` under sign-off |
| Release to grant, no contention | at most 9 cycles | 8 cycles | shard bench `+test=latency` |
| `sched_clk` 893 MHz, setup at SS with 5% OCV | slack at least 0 | shard +34.8 ps; top +38.7 ps; flat +31.3 ps | sign-off `slack`, own flat timing |
| `bus_clk` 1.0 GHz, setup at SS | slack at least 0 | +193.9 ps (stage 1 to stage 2) | sign-off `slack`, its `bus_clk` path group |
| Hold at SS and FF | slack at least 0 | shard +7.6 ps, top +8.3 ps, flat +2.9 ps | sign-off `slack`, own flat timing |
| Shift mode, 100 MHz | slack at least 0 | top setup +1,066.1 ps, hold +8.3 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | sign-off `electrical` |
| Shard utilization | 52% | 52.44% | own targets check |
| Channels between shards | at most 12 um | 11.826 um | own targets check |
| Outline | about 2:1, fixed at RTL freeze | 364.01 x 181.98 um (66,243 um2), aspect 2.00; shard 71.98 x 157.14 um | sign-off `goals` (locked limits) |
| Cells over all levels | plan corrected to about 73,600 (12,000 a shard, 25,600 top); first estimate 113,000 | 72,519 logic cells (`all_levels_cells`: 25,631 top, 11,722 a shard); 99,180 placed instances with taps, buffers and macros (top 43,916, shard 13,816 each) | sign-off `size`, `placement` |
| Routing layers | shard M1-M5, top M1-M7, power M8-M9 | as required, 0 router violations at both levels | sign-off `routing` |
| SLVT share | at most 32% of cells | shard 11.8%, top 19.9% | own targets check |
| Static IR drop | 3% per rail over both levels; shares 2.0% top, 1.0% shard | top 1.36% (VDD), 1.45% (VSS); shard 0.62%, 0.58%; flat over both levels 1.65% and 1.76% | sign-off `ir`, own flat drop check |
| DRC and LVS | no error beyond a stock block's | shard and top pass | sign-off `drc`, `lvs` |
| Scan chains | at most 600 flops, one clock each | shard 8 of 296 or 297; top 9 of 580 or 581 (`sched_clk`), 2 of 576 (`bus_clk`); every chain shifts | own scan shift check |
| Coverage, mutants | lines and branches at least 90% | shard 100% and 100%, mutants 27 of 30 and 19 of 20 (3 survivors proved equivalent); top 100% and 99.68%, mutants 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants`; [mutants_1](runs/mutants_1.rst) |
| Power at the workload | reported | top 342.2 mW with the shards, shard 71.75 mW | sign-off `power` |
| `fakeram_256x128` instances | none | none; an instance fails the build | `make check-kit` |
| Sign-off | SIGNOFF PASS at both levels | shard PASS, top PASS | [signoff_3](runs/signoff_3.rst) |
| Hand-off constraints | worst slack of every mode and corner within 1 ps of sign-off | 12 of 12 level, mode and corner sessions within 1 ps (largest difference 0.704 ps); fails on a copy with one port budget taken out | [release_1_0](runs/release_1_0.rst) |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: rate, clocks, units, frame schedule, memories, floorplan, power, test, with the sizes and margins derived |
| [doc/interface.rst](doc/interface.rst) | Ports, ingress word, operations and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | What chip integration needs: views, clocks, reset, port budgets, scan, power |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/rebank.rst](doc/rebank.rst) | Every memory macro and what it replaced |
| [doc/models.rst](doc/models.rst) | The reference model and the two protocol models |
| [runs/runs.rst](runs/runs.rst) | Every run that decided something |
| [tools/README.rst](tools/README.rst) | The tools that run each step, and their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs, step by
step: the reference model's unit tests, the kit check (an instance of `fakeram_256x128` must fail
the build), synthesis of both levels and placement of the shard, the floorplan and scan check of
the placed shard, the early sign-off of both levels, the equivalence of the placed shard with its
RTL, and both testbenches with mutants and coverage under the sign-off command.

| Command | What it does |
|---|---|
| `make` | Synthesizes both levels, takes them to GDS and checks the floorplan |
| `make signoff` | Builds both levels, runs the whole sign-off on each and the project's own checks (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, the flat drop over both levels, and the targets that sign-off does not measure |
| `make handoff` | After `make signoff`: the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF at each sign-off corner, stand-alone SDC of each mode), then the check of the hand-off constraints against sign-off's slacks |
| `make kit` | The kit set-up script, `flow/kit_setup.sh`: copies the ASAP7 platform to `build/kit/` and deletes the withdrawn `fakeram_256x128` views; synthesis runs it first, so every later step uses that copy |
| `make rebank` | Writes the rows of the rebank record from the final layouts and sign-off's power |
| `make formal-mutants` | Proves the shard bench's three surviving mutants equivalent (outside CI, about 10 minutes) |
| `make model` | The two protocol models (outside CI, about 8 minutes) |

Every target builds the 893 MHz grade by default. With `GRADE=950` the same targets build and
check the 950 MHz grade (`make signoff GRADE=950`, `make handoff GRADE=950` and so on): its results
go to `build/grade950/`, its sign-off runs as `sch_shard-950` and `auriga_sch-950`, and its layout
pictures are `doc/images/*_950_*.png`.

Results go to `build/`. The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 kit with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest,
the rumur model checker (Debian package `rumur`) for `make model`, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names.
