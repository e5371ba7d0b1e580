# Quantum clamp, shard
include = ["signoff/sch_shard.toml"]

# Run through make eco-signoff, which gives root = build/eco/quantum_clamp/ and
# label = sch_shard-quantum_clamp, so that the design, RTL, bench and layout are the ECO's.

[frozen]
start = "${build}/layout/sch_shard/final/sch_shard.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
reason = "a metal-only change on release 1.2's shard: spare cells are rewired, every cell stays where it was"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the patch's nets and the base nets that it meets are routed again
[[goal]]
figure = "nets_rerouted"
max = 80
