# Top at 950 MHz
name = "auriga_sch-950"
design = "${root}designs/auriga_sch-950.json"

[files]
synth = "${root}build/grade950/synth/auriga_sch.v"
def = "${root}build/grade950/layout/auriga_sch/final/auriga_sch.def"
gds = "${root}build/grade950/layout/auriga_sch/final/auriga_sch.gds"

[[macro]]
name = "sch_shard"
lef = "build/grade950/layout/sch_shard/sch_shard.lef"
gds = "build/grade950/layout/sch_shard/final/sch_shard.gds"
lib = { slow = "build/grade950/layout/sch_shard/sch_shard_slow.lib", typical = "build/grade950/layout/sch_shard/sch_shard_typical.lib", fast = "build/grade950/layout/sch_shard/sch_shard_fast.lib" }
# The shard's own sign-off gives its power at this level and its verdict to the levels check
report = "build/signoff/sch_shard-950/report.json"

# Four shards at 950 MHz, 6.4% above the minimum-size packet rate of both ports
[[goal]]
figure = "bench_mevents_per_s"
min = 1266.0
