# Top at 893 MHz, release 1.0's grade
design = "${root}design.json"

[files]
synth = "${root}build/synth/auriga_sch.v"
def = "${root}build/layout/auriga_sch/final/auriga_sch.def"
gds = "${root}build/layout/auriga_sch/final/auriga_sch.gds"

[[macro]]
name = "sch_shard"
lef = "build/layout/sch_shard/sch_shard.lef"
gds = "build/layout/sch_shard/final/sch_shard.gds"
lib = { slow = "build/layout/sch_shard/sch_shard_slow.lib", typical = "build/layout/sch_shard/sch_shard_typical.lib", fast = "build/layout/sch_shard/sch_shard_fast.lib" }
# The shard's own sign-off gives its power at this level and its verdict to the levels check
report = "build/signoff/sch_shard/report.json"
