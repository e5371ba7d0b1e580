# Shard at 893 MHz, release 1.0's grade
name = "$label"
design = "${root}designs/sch_shard.json"

[files]
synth = "${root}build/synth/sch_shard.v"
def = "${root}build/layout/sch_shard/final/sch_shard.def"
gds = "${root}build/layout/sch_shard/final/sch_shard.gds"

# Every shard port meets a top register: 616 ps outside, 504 ps inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Name of the run and folder of the base layout. An ECO's run gives its own label (flow/eco/eco.mk).
[vars]
label = "sch_shard"
build = "build"
