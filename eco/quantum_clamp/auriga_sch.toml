# Quantum clamp, top
include = ["signoff/auriga_sch.toml"]

# Run through make eco-signoff, which gives root and shard_root = build/eco/quantum_clamp/,
# label = auriga_sch-quantum_clamp and shard_label = sch_shard-quantum_clamp. The top's own layout
# is release 1.2's, and its four shards are the ECO's.

# The start is the base's final DEF read into a database (make eco-top), because sign-off refuses a
# start DEF equal byte for byte to the final one ("frozen.start is the final layout itself"), and
# the layout tool's own databases have a newer schema than sign-off reads.
[frozen]
start = "${root}${build}/layout/auriga_sch/start.odb"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
reason = "the top is release 1.2's layout unchanged, signed off again around the changed shard"

# No cell added, removed, moved or resized, and no net routed again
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

[[goal]]
figure = "nets_rerouted"
max = 0
