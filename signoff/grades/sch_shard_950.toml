# Shard at 950 MHz
name = "$label-950"
design = "${root}designs/sch_shard-950.json"

[files]
synth = "${root}build/grade950/synth/sch_shard.v"
def = "${root}build/grade950/layout/sch_shard/final/sch_shard.def"
gds = "${root}build/grade950/layout/sch_shard/final/sch_shard.gds"

# Every shard port meets a top register: the top side keeps its 616 ps, the shard 436.6 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# A quarter of 1,266 M events/s
[[goal]]
figure = "bench_mevents_per_s"
min = 316.5

# Name of the run and folder of the base layout. An ECO's run gives its own label (flow/eco/eco.mk).
[vars]
label = "sch_shard"
build = "build/grade950"
