# Auriga-SCH

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards, binds a ready flow to a core that asks for work and grants that flow's oldest
event, at 893 MHz on ASAP7, or at 950 MHz in its faster speed grade. The top, `auriga_sch`, holds ingress, the request, grant and release
crossbars, configuration and a 576-bit pass-through bus. Four copies of the hardened partition
`sch_shard` hold the flow tables. The block has 44 SRAM macros and no `fakeram_256x128`.

<img src="doc/images/auriga_sch_place.png" alt="Placement of auriga_sch: four shards in a row, crossbars in the north strip, FIFOs in the end caps" width="560">

## Status

Release 1.3 is the latest release: commit 9596ad1, with both speed grades of `sched_clk`, 893 MHz
(the default build) and 950 MHz (`GRADE=950`, 1.0526 ns). It holds two changes in the RTL: a quantum
write below 16,383 sets the quantum to 16,383, and a waiting core is held for a class parked at a
shard only when no class of its set is ready at any shard (interface specification, sections
Quantum writes and Requests, grants and releases; [parked_ready_1](runs/parked_ready_1.rst)). Both
levels are laid out anew for it. A fresh clone of 9596ad1 beside the lock gave **SIGNOFF PASS** at
both levels of both grades in whole sign-off runs with the release's `lock` and `record` checks,
and the hand-off views passed their check ([release_1_3](runs/release_1_3.rst)). The project's own
checks pass there except the targets check, which fails on the spare-cell target. That target is
pending (`signoff/pending`) after four flow changes, so release 1.3 is not signed off in full.
Release 1.2 is commit 865b9bc, release 1.1 commit f26fd4e and release 1.0 commit a3be797.

The figures below come from the release runs of 9596ad1, which equal those of the run record
[signoff_7](runs/signoff_7.rst) on the same layouts, unless they name another run.

What stays open, at both grades unless named:

- The spare-cell target (the plan, section Spare cells) is missed and pending. In release 1.3 a
  logic cell lies 20.5 um from its group at the 893 MHz top and 27.1 um in the 950 MHz shard, against
  16 um, and groups of the top are scattered over 11.7 um (893 MHz) and 129.1 um (950 MHz) against 8.
  The repairs after the groups are sited move cells away from them, and groups sited over a shard or
  in a bus fence are scattered by legalization. Four flow changes were tried
  ([spare_cells_2](runs/spare_cells_2.rst), [spare_cells_3](runs/spare_cells_3.rst)). Siting the
  groups after the placement's repair met the target wherever it finished, and with the groups
  legalized alone at two of the four level and grade pairs, but with each the top missed setup at
  global routing at one grade, so the flow stays as it is.
- The top keeps little setup margin since the parked-hold mend: +4.7 ps at 893 MHz and +6.1 ps at
  950 MHz, both in the request crossbar's group pick, and +4.2 ps and +5.4 ps flat. The top is
  placed for wire length alone (`GPL_TIMING_DRIVEN = 0`), because with timing-driven placement it
  did not route ([top_route_3](runs/top_route_3.rst)).
- The 893 MHz top's slow Liberty view states a minimum period of 1,119.84 ps on `sched_clk`, 0.04 ps
  above the period, so a minimum-period check of that view fails by 0.04 ps. The views are timed on
  the place-and-route tool's own extraction of the final layout (`6_final.spef`), not on the
  extraction that sign-off makes and the final stage repeats (`6_signoff.spef`). On the latter the
  same session reads +4.20 ps on the worst register path and a minimum period of 1,115.60 ps
  ([release_1_3](runs/release_1_3.rst)). The shard's views come from the same script and feed the
  top's layout, so the mend waits for the next layout of both levels.
- The shards' hold at FF is +3.9 ps (893 MHz) and +5.7 ps (950 MHz), where release 1.2 had +7.3 and
  +8.3 ps.
- The quantum rule was first made as the metal-only ECO `eco/quantum_clamp` on release 1.2's base
  ([eco_quantum_clamp_1](runs/eco_quantum_clamp_1.rst), [signoff_6](runs/signoff_6.rst)). Its
  scripts and patches stay in the tree, outside the build and CI, and run at commit 2acd0a3, whose
  RTL is release 1.2's. The parked-hold mend does not fit on the spares
  ([parked_ready_1](runs/parked_ready_1.rst)).
- The ECO stage was tried on scratch checkouts of release 1.2's base
  ([eco_trial_3](runs/eco_trial_3.rst)). Its mapping's timing is an estimate, its moves stay within
  16 um of each gate's first place, the changed registers are listed by hand, and a new load on a
  base net is added without regard to that net's own paths. The 950 MHz grade was not tried.
- The bench's deficit round robin model carries up to 64 candidate states through grants where a
  class's readiness cannot be told from the ports, and counts only the grants that it predicts
  uniquely (0 to 4 a shard at seeds 1 to 12 are not). A fault that shows only on such grants could
  go unseen, and the count of such grants has no bar of its own.
- No design review of the parked-hold mend other than its tests and mutants was made. The
  `parked_classes` test's release bound has one cycle of margin, and a `ready_anywhere` bit stuck at
  0 is caught for four classes only ([parked_ready_1](runs/parked_ready_1.rst)).
- A shard port takes an add transfer in the first reset cycle (design review, row Q3), which the top
  never offers.
- The repairs before detailed routing time on estimates, since no extraction exists there
  ([timing_correlation_2](runs/timing_correlation_2.rst)).
- One mutant of the shard bench (13 of the whole draw, the link store's write enable held at 1)
  survives and is not proved equivalent. Mutants 3, 27 and 96 were proved equivalent again on the
  present RTL by `make formal-mutants` ([signoff_7](runs/signoff_7.rst)).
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
| `sched_clk`, setup at SS with 5% OCV | slack at least 0 at 1.1198 ns and at 1.0526 ns | shard +42.7 ps, top +4.7 ps, flat +4.2 ps | shard +32.2 ps, top +6.1 ps, flat +5.4 ps | sign-off `slack`, own flat timing |
| Minimum period of the shard's view at the top | at most the period | +36.2 ps | +25.5 ps | sign-off `slack` at the top |
| `bus_clk` 1.0 GHz, setup at SS | slack at least 0 | +188.8 ps (stage 1 to stage 2) | +207.8 ps (stage 1 to stage 2) | the flow's final timing on sign-off's extraction, its `bus_clk` path group; sign-off `slack` |
| Hold at SS and FF | slack at least 0 | shard +3.9 ps, top +9.1 ps, flat +9.1 ps | shard +5.7 ps, top +10.2 ps, flat +9.9 ps | sign-off `slack`, own flat timing |
| Shift mode, 100 MHz | slack at least 0 | top setup +1,065.5 ps, hold +9.1 ps | top setup +974.9 ps, hold +10.2 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | sign-off `electrical` |
| Shard utilization | 52% | 52.95% | 52.83% | own targets check |
| Channels between shards | at most 12 um | 11.826 um | 11.826 um | own targets check |
| Outline | about 2:1, fixed at RTL freeze | 364.01 x 181.98 um (66,243 um2), aspect 2.00; shard 71.98 x 157.14 um | the same | sign-off `goals` (locked limits) |
| Cells over all levels | plan corrected to about 73,600 (12,000 a shard, 25,600 top); first estimate 113,000 | 72,184 logic cells (25,304 top, 11,720 a shard); placed 45,870 top, 14,511 a shard | 72,733 logic cells (25,549 top, 11,796 a shard); placed 43,264 top, 14,399 a shard | sign-off `size`, `placement` |
| Spare cells | every logic cell within 16 um of a group of its kind, a group's cells within 8 um of its centre (the plan, section Spare cells) | **missed at the top, pending**: shard 33 groups, farthest cell 12.8 um, widest group 3.6 um; top 132 logic and 16 bus groups, farthest 20.5 um, widest 11.7 um | **missed at both levels, pending**: shard farthest 27.1 um; top widest group 129.1 um | own targets check; [spare_cells_2](runs/spare_cells_2.rst), [spare_cells_3](runs/spare_cells_3.rst) |
| Routing layers | shard M1-M5, top M1-M7, power M8-M9 | as required, 0 router violations at both levels | the same | sign-off `routing` |
| SLVT share | at most 32% of cells | shard 13.7%, top 23.9% | shard 18.8%, top 25.4% | own targets check |
| Static IR drop | 3% per rail over both levels; shares 2.0% top, 1.0% shard | top 1.37% (VDD), 1.51% (VSS); shard 0.62%, 0.58%; flat 1.65% and 1.81% | top 1.42%, 1.51%; shard 0.65%, 0.60%; flat 1.72% and 1.84% | sign-off `ir`, own flat drop check |
| DRC and LVS | no error beyond a stock block's | shard and top pass | shard and top pass | sign-off `drc`, `lvs` |
| Scan chains | at most 600 flops, one clock each | shard 8 chains, top 9 on `sched_clk` and 2 on `bus_clk`; every chain shifts, spare flops on none | the same chains; every chain shifts | own scan shift check |
| Coverage, mutants | lines and branches at least 90% | shard 100% and 100%, mutants 27 of 30 and 19 of 20 (3 survivors proved equivalent); top 100% and 99.68%, mutants 30 of 30 and 20 of 20 | the same | sign-off `coverage`, `mutants`; [mutants_1](runs/mutants_1.rst) |
| Power at the workload | reported | top 342.6 mW, shard 71.75 mW | top 356.9 mW, shard 74.85 mW | sign-off `power` |
| `fakeram_256x128` instances | none | none; an instance fails the build | the same | `make check-kit` |
| Sign-off | SIGNOFF PASS at both levels | release 1.3 (9596ad1): shard PASS, top PASS ([release_1_3](runs/release_1_3.rst)); releases 1.0, 1.1 and 1.2 ([release_1_2](runs/release_1_2.rst)) | release 1.3: shard PASS, top PASS (`release_1_3`); releases 1.1 and 1.2 | `make signoff SIGNOFF_FLAGS=--release` |
| Hand-off constraints | worst slack of every mode and corner within 1 ps of sign-off | 12 of 12 sessions within 0.001 ps on release 1.3 (`release_1_3`); fails on a copy with one port budget taken out | the same | `make handoff`; [release_1_3](runs/release_1_3.rst) |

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
RTL, and the testbenches under the sign-off command (`make ci-bench`): the lock, design, bench,
coverage and mutant checks of both levels on the RTL in `rtl/`. On a fresh clone of commit 28b89ef
with an empty home folder, `.ci/run` passed all seven steps in 9 minutes on this machine.

| Command | What it does |
|---|---|
| `make` | Synthesizes both levels, takes them to GDS and checks the floorplan |
| `make signoff` | Builds both levels, runs the whole sign-off of each level, one at a time, and the project's own checks (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`, or `SIGNOFF_FLAGS=--release` for a release's runs, which add the lock and record checks). With `RELEASE_ECO=NAME` it builds and signs off a metal-only ECO on the layouts instead (integration notes, section ECOs) |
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
