# Top level limits
kind = "block"
kit = "asap7"
cells = 34000                   # ceiling for the top's own logic, planned at about 25,600

[limits]
ir_drop_pct = 2.0               # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Functional clocks
[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 1.1198              # 893 MHz
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "sched_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "bus_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core-cluster links, north edge
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

# NIC ingress links, south edge
[[timing.port]]
name = "nic_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Pass-through bus, west to east
[[timing.port]]
name = "pbus_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput of both NIC ports at minimum-size packets
[[goal]]
figure = "bench_mevents_per_s"
min = 1190.0

# Outline fixed at RTL freeze: 364.01 x 181.98 um, about 2:1
[[goal]]
figure = "die_area_um2"
min = 66200.0
max = 66250.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
