# Auriga-SCH

Auriga-SCH is the DPU's atomic-flow event scheduler. It tracks 2,048 flows hashed over four
identical shards, binds a ready flow to a core that asks for work and grants that flow's oldest
event, at 893 MHz on ASAP7. The top, `auriga_sch`, holds ingress, the request, grant and release
crossbars, configuration and a 576-bit pass-through bus. Four copies of the hardened partition
`sch_shard` hold the flow tables. The block has 44 SRAM macros and no `fakeram_256x128`.

<img src="doc/images/auriga_sch_place.png" alt="Placement of auriga_sch: four shards in a row, crossbars in the north strip, FIFOs in the end caps" width="560">

## Status

The RTL is frozen at commit 7d722db and the outline is fixed (top 364.01 x 181.98 um, shard
71.98 x 157.14 um). The design is **not signed off**: the shard gives SIGNOFF PASS, and the top
passes every sign-off check but its static IR drop, which stands open in
[signoff/pending](signoff/pending) as a fault of the sign-off command. That check draws each
hardened shard's power at one row of its supply pins and reads 6.92%. The project's flat drop check
over the top and its four shards, with each cell's own power, stands in for it and reads 1.76% at
worst. The project's own checks (scan shift through all 43 chains of the top and 8 of the shard,
the four-state reset simulation, flat timing across the hierarchy, the flat drop and the targets
below) all pass.

Figures come from the layout of commit 3fb7e24 (top layout run 8, `runs/top_route_2.rst`), the
shard's whole sign-off at commit 0a3f982 and the top's at commit 2a76550, named in each row.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, top | at least 1,190 M events/s | 1,190.6 M events/s | top bench `+test=workload` under sign-off ([signoff_top_2](runs/signoff_top_2.rst)) |
| Throughput, shard | at least 297.5 M events/s | 297.67 M events/s | shard bench `+test=workload` under sign-off ([signoff_top_2](runs/signoff_top_2.rst)) |
| Release to grant, no contention | at most 9 cycles | 8 cycles | shard bench `+test=latency` |
| `sched_clk` 893 MHz, setup at SS with 5% OCV | slack at least 0 | shard +34.8 ps; top +38.7 ps; flat +31.3 ps | [signoff_top_2](runs/signoff_top_2.rst), [own_checks_2](runs/own_checks_2.rst) |
| `bus_clk` 1.0 GHz, setup at SS | slack at least 0 | +188.0 ps (top layout run 8, final report) | [top_route_2](runs/top_route_2.rst) |
| Hold at SS and FF | slack at least 0 | shard +7.6 ps, top +8.3 ps, flat +2.9 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | sign-off `electrical` |
| Shard utilization | 52% | 52.44% | [own_checks_2](runs/own_checks_2.rst) |
| Channels between shards | at most 12 um | 11.826 um | [own_checks_2](runs/own_checks_2.rst) |
| Outline | about 2:1, fixed at RTL freeze | 364.01 x 181.98 um, 2.00:1, held by a sign-off goal | [plan, RTL freeze](doc/plan.rst) |
| Routing layers | shard M1-M5, top M1-M7, power M8-M9 | as required, 0 router violations at both levels | sign-off `routing` |
| SLVT share | at most 32% of cells | shard 11.8%, top 19.9% | [own_checks_2](runs/own_checks_2.rst) |
| Static IR drop | 3% per rail over both levels; shares 2.0% top, 1.0% shard | flat over both levels 1.65% (VDD), 1.76% (VSS), the top's own cells the same; shard 0.62%; top's sign-off 6.92% (listed as a fault of the command) | [flat_ir_2](runs/flat_ir_2.rst), [signoff_top_2](runs/signoff_top_2.rst) |
| DRC and LVS | no error beyond a stock block's | shard and top pass | sign-off `drc`, `lvs` |
| Scan chains | at most 600 flops, one clock each | shard 8 of 296 or 297; top 9 of 580 or 581 (`sched_clk`), 2 of 576 (`bus_clk`); every chain shifts | [own_checks_2](runs/own_checks_2.rst) |
| Coverage, mutants | lines and branches at least 90% | shard 100% and 100%, mutants 27 of 30 and 19 of 20; top 100% and 99.68%, mutants 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| `fakeram_256x128` instances | none | none; an instance fails the build | `make check-kit` |
| Sign-off | SIGNOFF PASS at both levels | shard PASS; top OPEN, with the drop check listed as a fault of the command | [signoff_top_2](runs/signoff_top_2.rst) |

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
| `make signoff` | Builds both levels, runs the whole sign-off on each and the project's own checks |
| `make own-checks` | Scan shift through every chain, four-state reset simulation, flat timing, the flat drop over both levels, and the targets that sign-off does not measure |
| `make model` | The two protocol models (outside CI, about 8 minutes) |

Results go to `build/`. The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 kit with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest,
the rumur model checker (Debian package `rumur`) for `make model`, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names.
