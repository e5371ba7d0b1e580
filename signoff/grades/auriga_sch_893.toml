# Top at 893 MHz, release 1.0's grade
name = "$label"
design = "${root}design.json"

[files]
synth = "${root}build/synth/auriga_sch.v"
def = "${root}build/layout/auriga_sch/final/auriga_sch.def"
gds = "${root}build/layout/auriga_sch/final/auriga_sch.gds"

[[macro]]
name = "sch_shard"
lef = "${shard_root}build/layout/sch_shard/sch_shard.lef"
gds = "${shard_root}build/layout/sch_shard/final/sch_shard.gds"
lib = { slow = "${shard_root}build/layout/sch_shard/sch_shard_slow.lib", typical = "${shard_root}build/layout/sch_shard/sch_shard_typical.lib", fast = "${shard_root}build/layout/sch_shard/sch_shard_fast.lib" }
# The shard's own sign-off gives its power at this level and its verdict to the levels check
report = "build/signoff/$shard_label/report.json"

# Name of the run, folder of the base layout, and the shard's views and run. An ECO's run gives its
# own (flow/eco/eco.mk).
[vars]
label = "auriga_sch"
build = "build"
shard_root = ""
shard_label = "sch_shard"
