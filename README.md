# Auriga-SCH

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards, binds a ready flow to a core that asks for work and grants that flow's oldest
event, at 893 MHz on ASAP7, or at 950 MHz in its faster speed grade. The top, `auriga_sch`, holds ingress, the request, grant and release
crossbars, configuration and a 576-bit pass-through bus. Four copies of the hardened partition
`sch_shard` hold the flow tables. The block has 44 SRAM macros and no `fakeram_256x128`.

<img src="doc/images/auriga_sch_place.png" alt="Placement of auriga_sch: four shards in a row, crossbars in the north strip, FIFOs in the end caps" width="560">

## Status

Release 1.1 is commit f26fd4e, with two speed grades of `sched_clk`: 893 MHz, the default build
and the grade of release 1.0, and 950 MHz (`GRADE=950`, 1.0526 ns). A fresh clone of it, with an
empty `build/`, ran `make signoff` and `make signoff GRADE=950` with no flags, `make handoff` and
`make handoff-check` for each grade, and the release runs of the sign-off command (`--release`) on
each level and grade, all to the end with exit code 0, and left the checkout unchanged
([release_1_1](runs/release_1_1.rst)). Both levels of both grades give **SIGNOFF PASS** there, the
shard with 29 checks passed and the top with 30, the run record included, with nothing on the
pending list. The project's own checks all pass at both grades: scan shift through all 43 chains
of the top and 8 of the shard, the four-state reset simulation, flat timing across the hierarchy,
the flat drop over both levels and the targets below. The hand-off constraints match sign-off in
all twelve sessions of each grade. Every figure of that run equals the run record of both grades
([signoff_4](runs/signoff_4.rst)).

The timing views state each clock pin's true minimum period ([shard_views_1](runs/shard_views_1.rst)).
How the 950 MHz grade was closed is in [grade950_reading](runs/grade950_reading.rst) and
[grade950_attempt_1](runs/grade950_attempt_1.rst). Release 1.0 is commit a3be797, the 893 MHz grade
alone ([release_1_0](runs/release_1_0.rst)); it first named c2d4299, whose clean checkout failed
the top's run record without `--record`.

What stays open, at both grades unless named:

- Release 1.0's hand-off constraints give each port's `-min` and `-max` delays different
  reference registers in one file a mode; OpenSTA keeps only the last, so there the `-min` delays
  count from the `-max` register (within 0.704 ps of sign-off in release 1.0's check). Release 1.1
  holds one file a mode and corner with sign-off's own register.
- One mutant of the shard bench (13 of the whole draw, the link store's write enable held at 1)
  survives and is not proved equivalent. Three other survivors are proved equivalent at the
  shard's ports ([mutants_1](runs/mutants_1.rst)).
- The memories have typical timing views only, so paths into them and every power and drop figure
  are estimates.
- The 950 MHz grade's throughput exceeds its goals by little: 316.68 M events/s a shard against
  316.5, and 1,266.6 at the top against 1,266.

Each figure in the table names its run. Release 1.1's figures come from
[release_1_1](runs/release_1_1.rst) and equal those of [signoff_4](runs/signoff_4.rst); in the
893 MHz column, release 1.0's figure ([release_1_0](runs/release_1_0.rst), equal to
[signoff_3](runs/signoff_3.rst)) is given where the two differ.

| Target | Required | 893 MHz grade | 950 MHz grade | Check |
|---|---|---|---|---|
| Throughput, top | at least 1,190 M events/s (893 MHz), 1,266 (950 MHz) | 1,190.6 M events/s (releases 1.0 and 1.1) | 1,266.6 M events/s | top bench `+test=workload` under sign-off |
| Throughput, shard | at least 297.5 M events/s (893 MHz), 316.5 (950 MHz) | 297.67 M events/s (releases 1.0 and 1.1) | 316.68 M events/s | shard bench `+test=workload` under sign-off |
| Release to grant, no contention | at most 9 cycles | 8 cycles | 8 cycles | shard bench `+test=latency` |
| `sched_clk`, setup at SS with 5% OCV | slack at least 0 at 1.1198 ns and at 1.0526 ns | release 1.0: shard +34.8 ps, top +38.7 ps, flat +31.3 ps; release 1.1: shard +34.8 ps, top +35.0 ps, flat +33.6 ps | shard +40.4 ps, top +29.0 ps, flat +30.4 ps | sign-off `slack`, own flat timing |
| Minimum period of the shard's view at the top | at most the period | release 1.0: 0.005 ps under it (the writer's figure); release 1.1: +30.6 ps | +35.8 ps | sign-off `slack` at the top |
| `bus_clk` 1.0 GHz, setup at SS | slack at least 0 | +193.9 ps (release 1.0) | +154.6 ps (stage 2 to `pbus_out`) | sign-off `slack`, its `bus_clk` path group |
| Hold at SS and FF | slack at least 0 | release 1.0: shard +7.6 ps, top +8.3 ps, flat +2.9 ps; release 1.1: shard +7.6 ps, top +10.3 ps, flat +7.1 ps | shard +8.9 ps, top +9.0 ps, flat +5.2 ps | sign-off `slack`, own flat timing |
| Shift mode, 100 MHz | slack at least 0 | release 1.0: top setup +1,066.1 ps, hold +8.3 ps; release 1.1: +905.3 ps, +10.3 ps | top setup +810.4 ps, hold +9.0 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | sign-off `electrical` |
| Shard utilization | 52% | 52.44% | 52.91% | own targets check |
| Channels between shards | at most 12 um | 11.826 um | 11.826 um | own targets check |
| Outline | about 2:1, fixed at RTL freeze | 364.01 x 181.98 um (66,243 um2), aspect 2.00; shard 71.98 x 157.14 um | the same | sign-off `goals` (locked limits) |
| Cells over all levels | plan corrected to about 73,600 (12,000 a shard, 25,600 top); first estimate 113,000 | release 1.0: 72,519 logic cells (25,631 top, 11,722 a shard), 99,180 placed instances; release 1.1: 72,476 (25,588 top) | 72,684 logic cells (25,052 top, 11,908 a shard); placed 43,409 top, 14,405 a shard | sign-off `size`, `placement` |
| Routing layers | shard M1-M5, top M1-M7, power M8-M9 | as required, 0 router violations at both levels | the same | sign-off `routing` |
| SLVT share | at most 32% of cells | release 1.0: shard 11.8%, top 19.9%; release 1.1: top 17.1% | shard 16.1%, top 22.0% | own targets check |
| Static IR drop | 3% per rail over both levels; shares 2.0% top, 1.0% shard | release 1.0: top 1.36% (VDD), 1.45% (VSS); shard 0.62%, 0.58%; flat 1.65% and 1.76%; release 1.1: top 1.36%, 1.45%, flat 1.65%, 1.76% | top 1.44% (VDD), 1.52% (VSS); shard 0.65%, 0.60%; flat 1.75% and 1.85% | sign-off `ir`, own flat drop check |
| DRC and LVS | no error beyond a stock block's | shard and top pass | shard and top pass | sign-off `drc`, `lvs` |
| Scan chains | at most 600 flops, one clock each | shard 8 of 296 or 297; top 9 of 580 or 581 (`sched_clk`), 2 of 576 (`bus_clk`); every chain shifts | the same chains; every chain shifts | own scan shift check |
| Coverage, mutants | lines and branches at least 90% | shard 100% and 100%, mutants 27 of 30 and 19 of 20 (3 survivors proved equivalent); top 100% and 99.68%, mutants 30 of 30 and 20 of 20 | the same | sign-off `coverage`, `mutants`; [mutants_1](runs/mutants_1.rst) |
| Power at the workload | reported | release 1.0: top 342.2 mW, shard 71.75 mW; release 1.1: top 342.6 mW | top 359.0 mW, shard 75.03 mW | sign-off `power` |
| `fakeram_256x128` instances | none | none; an instance fails the build | the same | `make check-kit` |
| Sign-off | SIGNOFF PASS at both levels | releases 1.0 and 1.1: shard PASS, top PASS | release 1.1: shard PASS, top PASS | [release_1_1](runs/release_1_1.rst) |
| Hand-off constraints | worst slack of every mode and corner within 1 ps of sign-off | release 1.0: 12 of 12 sessions within 1 ps (largest difference 0.704 ps); fails on a copy with one port budget taken out; release 1.1: 12 of 12 within 0.001 ps | release 1.1: 12 of 12 sessions within 0.001 ps, one file a mode and corner; fails on the same copy | [release_1_0](runs/release_1_0.rst), [release_1_1](runs/release_1_1.rst) |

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
| `make handoff` | After `make signoff`: the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF at each sign-off corner, stand-alone SDC of each mode and corner), then the check of the hand-off constraints against sign-off's slacks |
| `make kit` | The kit set-up script, `flow/kit_setup.sh`: copies the ASAP7 platform to `build/kit/` and deletes the withdrawn `fakeram_256x128` views; synthesis runs it first, so every later step uses that copy |
| `make eco ECO=NAME` | Takes the change in `eco/NAME` onto its level's routed layout with spare cells and metal alone, and `make eco-signoff ECO=NAME` signs it off (integration notes, section ECOs) |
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
