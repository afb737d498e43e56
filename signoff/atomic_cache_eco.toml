# Atomic cache top after its functional ECO
include = ["signoff/atomic_cache.limits.toml", "signoff/atomic_cache.common.toml"]
name = "atomic_cache-eco"
design = "build/eco/design.json"
patience = 3

[vars]
bank_views = "build/cache_bank/views"
bank_results = "build/cache_bank/results/asap7/cache_bank/base"
frozen_results = "build/atomic_cache/results/asap7/atomic_cache/base"
top_results = "build/atomic_cache/results/asap7/atomic_cache/eco"

# The patched RTL's synthesis, which the changed layout is compared with
[files]
synth = "build/eco/synth.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# The frozen layout of run r19, rebuilt by make, is the ECO's start
[frozen]
start = "$frozen_results/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The change: one gate added beside the request synchronizer, and only its three nets routed again
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
