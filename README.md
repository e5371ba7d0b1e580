# Auriga-SCH

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards, binds a ready flow to a core that asks for work and grants that flow's oldest
event, at 893 MHz on ASAP7, or at 950 MHz in its faster speed grade. The top, `auriga_sch`, holds ingress, the request, grant and release
crossbars, configuration and a 576-bit pass-through bus. Four copies of the hardened partition
`sch_shard` hold the flow tables. The block has 44 SRAM macros and no `fakeram_256x128`.

<img src="doc/images/auriga_sch_place.png" alt="Placement of auriga_sch: four shards in a row, crossbars in the north strip, FIFOs in the end caps" width="560">

## Status

Release 1.2 is commit 865b9bc, with both speed grades of `sched_clk`: 893 MHz, the default
build, and 950 MHz (`GRADE=950`, 1.0526 ns). Its fresh clone gave **SIGNOFF PASS** at both levels
of both grades, with the hand-off check and the release runs ([release_1_2](runs/release_1_2.rst)).
Release 1.2 adds to release 1.1 spare cells in both levels for metal-only fixes (the plan, section
Spare cells), a metal-only ECO stage that takes a change onto them (`make eco`, integration notes,
section ECOs), and the flow's final timing and post-route repair on sign-off's extraction, to
0.001 ps of sign-off's slack at every path group. Its layouts are those of the run record of both
grades, [signoff_5](runs/signoff_5.rst) (commit d963e02): the release runs' `record` check found
every recorded figure again at both levels of both grades, within its tolerances. The figures below come from
`signoff_5` unless they name another run. Release 1.1 is commit f26fd4e
([release_1_1](runs/release_1_1.rst)), and release 1.0 commit a3be797, the 893 MHz grade alone
([release_1_0](runs/release_1_0.rst)).

What stays open, at both grades unless named:

- Release 1.3 (a quantum write below 16,383 sets the quantum to 16,383, interface specification,
  section Quantum writes) is in progress as the metal-only ECO `quantum_clamp` on release 1.2. Its
  RTL patch, gate patches (17 gates on spares at each grade), testbench patch and sign-off
  configurations are in `eco/quantum_clamp/` ([eco_quantum_clamp_1](runs/eco_quantum_clamp_1.rst)).
  In the development checkout (commits 921c022 to 57cbf53) the whole sign-off of both ECO
  configurations gave SIGNOFF PASS at both levels of both grades and renewed their rows of
  `runs/signoff.csv`; every own check passed on the ECO's design, and the hand-off of the ECO's
  design passed its check at both grades ([signoff_6](runs/signoff_6.rst)). CI runs the ECO's lock,
  design, bench, coverage and mutant checks (`make ci-bench`). A second ECO chained on release
  1.3's shard (`after`) was tried at 893 MHz and passed the seven ECO checks
  ([eco_chain_trial_1](runs/eco_chain_trial_1.rst)); its top and the 950 MHz grade were not tried.
  Open: release 1.3 is not made. A first fresh clone of 57cbf53 passed `make signoff`, the hand-off
  and both release runs at 893 MHz (SIGNOFF PASS at both levels, the release runs' `lock` included), but lay where sign-off's `lock` check had no lock to compare
  with in `make signoff`, so it does not count ([release_1_3](runs/release_1_3.rst)); the 950 MHz
  half was not started. A shard port takes an add transfer in the first reset cycle (design review,
  row Q3), which the top never offers.
- The ECO stage was tried on scratch checkouts. On release 1.2's base both trial changes pass all
  seven of its sign-off checks, the top's with +41.0 ps of setup at SS
  ([eco_trial_3](runs/eco_trial_3.rst)). The same top change missed setup by 72.8 ps with the
  stage's earlier nearest-spare mapping ([eco_trial_2](runs/eco_trial_2.rst)); a change's
  timing still depends on where the base put the spares near its path. The mapping's timing is an estimate (25 ps a
  gate and 1.8 ps per um, taken from one path), and its moves stay within 16 um of each gate's
  first place. The stage copies whole fan-in cones, so a changed register with a deep cone is out
  of reach of the spares; the changed registers are listed by hand; a new load on a base net is
  added without regard to that net's own paths (the shard trial's reset load cost 9.5 ps of setup
  at FF, with 233 ps left). The 950 MHz grade was not tried.
- The 950 MHz top keeps +9.4 ps of setup at SS (`nic_data[128]` to `u_ing1.nic_ready`), and
  +10.2 ps flat. After the route stage's third round, 93 of its paths were still within 40 ps of
  setup.
- The repairs before detailed routing (placement, clock tree, global routes) time on estimates,
  since no extraction exists there ([timing_correlation_2](runs/timing_correlation_2.rst)).
- Release 1.0's hand-off constraints give each port's `-min` and `-max` delays different
  reference registers in one file a mode; OpenSTA keeps only the last, so there the `-min` delays
  count from the `-max` register. Release 1.1 holds one file a mode and corner.
- One mutant of the shard bench (13 of the whole draw, the link store's write enable held at 1)
  survives and is not proved equivalent. Three other survivors are proved equivalent at the
  shard's ports ([mutants_1](runs/mutants_1.rst)).
- The memories have typical timing views only, so paths into them and every power and drop figure
  are estimates.
- The 950 MHz grade's throughput exceeds its goals by little: 316.68 M events/s a shard against
  316.5, and 1,266.6 at the top against 1,266.
- GDS files carry their time of writing, so a rebuilt layout's GDS differs from the earlier one in
  those bytes alone.

| Target | Required | 893 MHz grade | 950 MHz grade | Check |
|---|---|---|---|---|
| Throughput, top | at least 1,190 M events/s (893 MHz), 1,266 (950 MHz) | 1,190.6 M events/s | 1,266.6 M events/s | top bench `+test=workload` under sign-off |
| Throughput, shard | at least 297.5 M events/s (893 MHz), 316.5 (950 MHz) | 297.67 M events/s | 316.68 M events/s | shard bench `+test=workload` under sign-off |
| Release to grant, no contention | at most 9 cycles | 8 cycles | 8 cycles | shard bench `+test=latency` |
| `sched_clk`, setup at SS with 5% OCV | slack at least 0 at 1.1198 ns and at 1.0526 ns | shard +37.0 ps, top +89.2 ps, flat +37.0 ps | shard +33.1 ps, top +9.4 ps, flat +10.2 ps | sign-off `slack`, own flat timing |
| Minimum period of the shard's view at the top | at most the period | +28.6 ps | +24.6 ps | sign-off `slack` at the top |
| `bus_clk` 1.0 GHz, setup at SS | slack at least 0 | +225.9 ps (stage 1 to stage 2) | +166.3 ps (stage 1 to stage 2) | sign-off `slack`, its `bus_clk` path group |
| Hold at SS and FF | slack at least 0 | shard +7.3 ps, top +7.6 ps, flat +7.7 ps | shard +8.3 ps, top +9.6 ps, flat +9.6 ps | sign-off `slack`, own flat timing |
| Shift mode, 100 MHz | slack at least 0 | top setup +1,071.5 ps, hold +7.6 ps | top setup +1,000.3 ps, hold +9.6 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | sign-off `electrical` |
| Shard utilization | 52% | 52.70% | 52.66% | own targets check |
| Channels between shards | at most 12 um | 11.826 um | 11.826 um | own targets check |
| Outline | about 2:1, fixed at RTL freeze | 364.01 x 181.98 um (66,243 um2), aspect 2.00; shard 71.98 x 157.14 um | the same | sign-off `goals` (locked limits) |
| Cells over all levels | plan corrected to about 73,600 (12,000 a shard, 25,600 top); first estimate 113,000 | 72,046 logic cells (25,158 top, 11,722 a shard); placed 43,720 top, 14,407 a shard | 72,913 logic cells (25,281 top, 11,908 a shard); placed 46,552 top, 14,137 a shard | sign-off `size`, `placement` |
| Spare cells | every logic cell within 16 um of a group of its kind (the plan, section Spare cells) | shard 34 groups, 476 cells, 2.17% of its logic area, farthest cell 12.8 um; top 129 logic and 29 `bus_clk` groups, 1,951 cells, 3.09%, 14.3 and 12.5 um; none on a scan chain | shard 33 groups, 462 cells, 2.11%, 12.6 um; top 129 and 27 groups, 1,941 cells, 2.89%, 14.6 and 13.5 um | own targets, floorplan and scan checks |
| Flow timing against sign-off | worst setup and hold of every path group within 0.01 ps | largest difference 0.001 ps over 24 groups of the shard and 48 of the top | largest difference 0.001 ps | [timing_correlation_2](runs/timing_correlation_2.rst) |
| Routing layers | shard M1-M5, top M1-M7, power M8-M9 | as required, 0 router violations at both levels | the same | sign-off `routing` |
| SLVT share | at most 32% of cells | shard 11.5%, top 18.2% | shard 18.1%, top 19.5% | own targets check |
| Static IR drop | 3% per rail over both levels; shares 2.0% top, 1.0% shard | top 1.36% (VDD), 1.45% (VSS); shard 0.62%, 0.58%; flat 1.65% and 1.76% | top 1.43% (VDD), 1.52% (VSS); shard 0.65%, 0.64%; flat 1.74% and 1.85% | sign-off `ir`, own flat drop check |
| DRC and LVS | no error beyond a stock block's | shard and top pass | shard and top pass | sign-off `drc`, `lvs` |
| Scan chains | at most 600 flops, one clock each | shard 8 of 296 or 297; top 9 of 580 or 581 (`sched_clk`), 2 of 576 (`bus_clk`); every chain shifts, every scan flop is stitched, spare flops (34 a shard, 187 at the top) on none | the same chains; every chain shifts | own scan shift check |
| Coverage, mutants | lines and branches at least 90% | shard 100% and 100%, mutants 27 of 30 and 19 of 20 (3 survivors proved equivalent); top 100% and 99.68%, mutants 30 of 30 and 20 of 20 | the same | sign-off `coverage`, `mutants`; [mutants_1](runs/mutants_1.rst) |
| Power at the workload | reported | top 342.5 mW, shard 71.68 mW | top 358.6 mW, shard 74.83 mW | sign-off `power` |
| `fakeram_256x128` instances | none | none; an instance fails the build | the same | `make check-kit` |
| Release 1.3 ECO (`quantum_clamp`) | metal only on release 1.2's base: no cell added, moved or resized, base layers, pins, outline and clock tree unchanged, spares of the shard's logic groups alone | 24 spares used (17 gates, 7 buffers), 62 nets routed again, 418 of 442 shard spares and every top spare left; shard setup +37.3 ps, hold +7.7 ps; top unchanged; changed ends keep their base slack within 1.1 ps ([signoff_6](runs/signoff_6.rst)) | 21 spares (17 and 4), 53 nets, 408 of 429 left; shard setup +32.5 ps, hold +8.2 ps; top unchanged | sign-off `frozen`, `goals`, `equiv`, `rtl` on the ECO configurations; own targets and scan checks |
| Sign-off | SIGNOFF PASS at both levels | shard PASS, top PASS ([signoff_5](runs/signoff_5.rst)); releases 1.0, 1.1 and 1.2 ([release_1_2](runs/release_1_2.rst)); ECO configurations PASS at both levels ([signoff_6](runs/signoff_6.rst)) | shard PASS, top PASS (`signoff_5`); releases 1.1 and 1.2; ECO configurations PASS at both levels (`signoff_6`) | `make signoff` |
| Hand-off constraints | worst slack of every mode and corner within 1 ps of sign-off | 12 of 12 sessions within 0.001 ps in release 1.2's clean clone; fails on a copy with one port budget taken out | the same | [release_1_2](runs/release_1_2.rst) |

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
RTL, and the testbenches under the sign-off command (`make ci-bench`). CI checks the design that
release 1.3 ships: the ECO configurations of `quantum_clamp` get the lock, design, bench, coverage
and mutant checks at both levels, on the patched copy that `make eco-rtl` writes. Release 1.2's base
keeps its lock, design and bench checks; its coverage and mutants are left out of CI so that both
fit its time, and run in `make signoff-base`.

| Command | What it does |
|---|---|
| `make` | Synthesizes both levels, takes them to GDS and checks the floorplan |
| `make signoff` | Builds both levels and the release's ECO (`RELEASE_ECO`, `quantum_clamp`), runs the whole sign-off of each ECO configuration and the project's own checks on the ECO's design (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`); `make signoff-base`, or `RELEASE_ECO=`, signs off release 1.2's base alone |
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
the ASAP7 kit with OpenROAD-flow-scripts in `$FLOW_HOME`, the stock OpenROAD (`openroad`), which
the final stage runs to extract and time each layout as sign-off does, Verilator, KLayout, Python 3 with pytest,
the rumur model checker (Debian package `rumur`) for `make model`, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names.
