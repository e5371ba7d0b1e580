# Top at 950 MHz
name = "$label-950"
design = "${root}designs/auriga_sch-950.json"

[files]
synth = "${root}build/grade950/synth/auriga_sch.v"
def = "${root}build/grade950/layout/auriga_sch/final/auriga_sch.def"
gds = "${root}build/grade950/layout/auriga_sch/final/auriga_sch.gds"

[[macro]]
name = "sch_shard"
lef = "${shard_root}build/grade950/layout/sch_shard/sch_shard.lef"
gds = "${shard_root}build/grade950/layout/sch_shard/final/sch_shard.gds"
lib = { slow = "${shard_root}build/grade950/layout/sch_shard/sch_shard_slow.lib", typical = "${shard_root}build/grade950/layout/sch_shard/sch_shard_typical.lib", fast = "${shard_root}build/grade950/layout/sch_shard/sch_shard_fast.lib" }
# The shard's own sign-off gives its power at this level and its verdict to the levels check
report = "build/signoff/$shard_label-950/report.json"

# Four shards at 950 MHz, 6.4% above the minimum-size packet rate of both ports
[[goal]]
figure = "bench_mevents_per_s"
min = 1266.0

# Name of the run, folder of the base layout, and the shard's views and run. An ECO's run gives its
# own (flow/eco/eco.mk).
[vars]
label = "auriga_sch"
build = "build/grade950"
shard_root = ""
shard_label = "sch_shard"
