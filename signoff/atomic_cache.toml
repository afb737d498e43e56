# Atomic cache top
include = ["signoff/atomic_cache.limits.toml", "signoff/atomic_cache.common.toml"]
design = "design.json"
patience = 3

[vars]
bank_views = "build/cache_bank/views"
bank_results = "build/cache_bank/results/asap7/cache_bank/base"
top_results = "build/atomic_cache/results/asap7/atomic_cache/base"

[files]
synth = "build/atomic_cache/synth.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"
