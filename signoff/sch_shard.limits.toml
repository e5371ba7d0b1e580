# Shard partition limits
kind = "block"
kit = "asap7"
cells = 24000                   # ceiling, twice the planned 12,000 at twelve classes

[limits]
ir_drop_pct = 1.0               # shard share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 1.1198              # 893 MHz
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "sched_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Throughput, a quarter of 1.19 G events/s
[[goal]]
figure = "bench_mevents_per_s"
min = 297.5

# Release to grant without contention
[[goal]]
figure = "bench_release_to_grant_cycles"
max = 9

# Outline fixed at RTL freeze: 71.98 x 157.14 um
[[goal]]
figure = "die_area_um2"
min = 11300.0
max = 11315.0
