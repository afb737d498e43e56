# Atomic cache top
include = "signoff/atomic_cache.limits.toml"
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

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/atomic_cache/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atomic_cache/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/atomic_cache/mbist.sdc"]

# Bank partition, hardened once and placed eight times
[[macro]]
name = "cache_bank"
lef = "$bank_views/cache_bank.lef"
gds = "$bank_results/6_final.gds"
lib = { slow = "$bank_views/cache_bank_slow.lib", typical = "$bank_views/cache_bank_typ.lib", fast = "$bank_views/cache_bank_fast.lib" }

# SRAMs inside the bank: the kit's views, typical only, with the project's models
[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib" }
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# The top's own chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains 32 to 39 stitched after a first placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "jtag_trst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asynchronous and enters a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "jtag_trst_n"]
modes = ["shift"]
reason = "test_mode takes every reset straight from its pin, which the tester holds still while it shifts"

# Scan inputs of the banks' chains, which only shift mode times
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "the tester holds the scan inputs still outside scan shift"

# Requests and acknowledges of the configuration and BIST handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_sync.request_q*", "u_control.u_config_sync.ack_q*", "u_control.u_fabric_reset.stage3*",
        "u_control.u_ahb_requester.request_q*", "u_control.u_tap.u_requester.request_q*",
        "u_control.u_bist_seq.ack_q*", "u_control.u_bist_seq.hold_q*"]
reason = "four-phase levels, each into a two-stage synchronizer of the receiving domain"

# Data held steady while its request or acknowledge crosses
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_sync.snapshot_q*", "u_control.u_bist_seq.fail_flags_q*", "u_control.u_bist_seq.fail_any_q*"]
reason = "the configuration snapshot and the BIST result flags stay unchanged until the receiver has loaded them"

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating. Each
# bump feeds the two M9 straps of its net under its 20 um pad.
[power]
# Written by scripts/bump_sources.py from the die and the grid rules
sources.VDD = [
  ["M9", 14.5, 13], ["M9", 14.5, 21], ["M9", 14.5, 29], ["M9", 24.5, 13], ["M9", 24.5, 21], ["M9", 24.5, 29],
  ["M9", 114.5, 13], ["M9", 114.5, 21], ["M9", 114.5, 29], ["M9", 124.5, 13], ["M9", 124.5, 21], ["M9", 124.5, 29],
  ["M9", 214.5, 13], ["M9", 214.5, 21], ["M9", 214.5, 29], ["M9", 224.5, 13], ["M9", 224.5, 21], ["M9", 224.5, 29],
  ["M9", 314.5, 13], ["M9", 314.5, 21], ["M9", 314.5, 29], ["M9", 324.5, 13], ["M9", 324.5, 21], ["M9", 324.5, 29],
  ["M9", 414.5, 13], ["M9", 414.5, 21], ["M9", 414.5, 29], ["M9", 424.5, 13], ["M9", 424.5, 21], ["M9", 424.5, 29],
  ["M9", 514.5, 13], ["M9", 514.5, 21], ["M9", 514.5, 29], ["M9", 524.5, 13], ["M9", 524.5, 21], ["M9", 524.5, 29],
  ["M9", 64.5, 63], ["M9", 64.5, 71], ["M9", 64.5, 79], ["M9", 74.5, 63], ["M9", 74.5, 71], ["M9", 74.5, 79],
  ["M9", 164.5, 63], ["M9", 164.5, 71], ["M9", 164.5, 79], ["M9", 174.5, 63], ["M9", 174.5, 71], ["M9", 174.5, 79],
  ["M9", 264.5, 63], ["M9", 264.5, 71], ["M9", 264.5, 79], ["M9", 274.5, 63], ["M9", 274.5, 71], ["M9", 274.5, 79],
  ["M9", 364.5, 63], ["M9", 364.5, 71], ["M9", 364.5, 79], ["M9", 374.5, 63], ["M9", 374.5, 71], ["M9", 374.5, 79],
  ["M9", 464.5, 63], ["M9", 464.5, 71], ["M9", 464.5, 79], ["M9", 474.5, 63], ["M9", 474.5, 71], ["M9", 474.5, 79],
  ["M9", 564.5, 63], ["M9", 564.5, 71], ["M9", 564.5, 79], ["M9", 574.5, 63], ["M9", 574.5, 71], ["M9", 574.5, 79],
  ["M9", 14.5, 113], ["M9", 14.5, 121], ["M9", 14.5, 129], ["M9", 24.5, 113], ["M9", 24.5, 121], ["M9", 24.5, 129],
  ["M9", 114.5, 113], ["M9", 114.5, 121], ["M9", 114.5, 129], ["M9", 124.5, 113], ["M9", 124.5, 121], ["M9", 124.5, 129],
  ["M9", 214.5, 113], ["M9", 214.5, 121], ["M9", 214.5, 129], ["M9", 224.5, 113], ["M9", 224.5, 121], ["M9", 224.5, 129],
  ["M9", 314.5, 113], ["M9", 314.5, 121], ["M9", 314.5, 129], ["M9", 324.5, 113], ["M9", 324.5, 121], ["M9", 324.5, 129],
  ["M9", 414.5, 113], ["M9", 414.5, 121], ["M9", 414.5, 129], ["M9", 424.5, 113], ["M9", 424.5, 121], ["M9", 424.5, 129],
  ["M9", 514.5, 113], ["M9", 514.5, 121], ["M9", 514.5, 129], ["M9", 524.5, 113], ["M9", 524.5, 121], ["M9", 524.5, 129],
  ["M9", 64.5, 163], ["M9", 64.5, 171], ["M9", 64.5, 179], ["M9", 74.5, 163], ["M9", 74.5, 171], ["M9", 74.5, 179],
  ["M9", 164.5, 163], ["M9", 164.5, 171], ["M9", 164.5, 179], ["M9", 174.5, 163], ["M9", 174.5, 171], ["M9", 174.5, 179],
  ["M9", 264.5, 163], ["M9", 264.5, 171], ["M9", 264.5, 179], ["M9", 274.5, 163], ["M9", 274.5, 171], ["M9", 274.5, 179],
  ["M9", 364.5, 163], ["M9", 364.5, 171], ["M9", 364.5, 179], ["M9", 374.5, 163], ["M9", 374.5, 171], ["M9", 374.5, 179],
  ["M9", 464.5, 163], ["M9", 464.5, 171], ["M9", 464.5, 179], ["M9", 474.5, 163], ["M9", 474.5, 171], ["M9", 474.5, 179],
  ["M9", 564.5, 163], ["M9", 564.5, 171], ["M9", 564.5, 179], ["M9", 574.5, 163], ["M9", 574.5, 171], ["M9", 574.5, 179],
  ["M9", 14.5, 213], ["M9", 14.5, 221], ["M9", 14.5, 229], ["M9", 24.5, 213], ["M9", 24.5, 221], ["M9", 24.5, 229],
  ["M9", 114.5, 213], ["M9", 114.5, 221], ["M9", 114.5, 229], ["M9", 124.5, 213], ["M9", 124.5, 221], ["M9", 124.5, 229],
  ["M9", 214.5, 213], ["M9", 214.5, 221], ["M9", 214.5, 229], ["M9", 224.5, 213], ["M9", 224.5, 221], ["M9", 224.5, 229],
  ["M9", 314.5, 213], ["M9", 314.5, 221], ["M9", 314.5, 229], ["M9", 324.5, 213], ["M9", 324.5, 221], ["M9", 324.5, 229],
  ["M9", 414.5, 213], ["M9", 414.5, 221], ["M9", 414.5, 229], ["M9", 424.5, 213], ["M9", 424.5, 221], ["M9", 424.5, 229],
  ["M9", 514.5, 213], ["M9", 514.5, 221], ["M9", 514.5, 229], ["M9", 524.5, 213], ["M9", 524.5, 221], ["M9", 524.5, 229],
  ["M9", 64.5, 263], ["M9", 64.5, 271], ["M9", 64.5, 279], ["M9", 74.5, 263], ["M9", 74.5, 271], ["M9", 74.5, 279],
  ["M9", 164.5, 263], ["M9", 164.5, 271], ["M9", 164.5, 279], ["M9", 174.5, 263], ["M9", 174.5, 271], ["M9", 174.5, 279],
  ["M9", 264.5, 263], ["M9", 264.5, 271], ["M9", 264.5, 279], ["M9", 274.5, 263], ["M9", 274.5, 271], ["M9", 274.5, 279],
  ["M9", 364.5, 263], ["M9", 364.5, 271], ["M9", 364.5, 279], ["M9", 374.5, 263], ["M9", 374.5, 271], ["M9", 374.5, 279],
  ["M9", 464.5, 263], ["M9", 464.5, 271], ["M9", 464.5, 279], ["M9", 474.5, 263], ["M9", 474.5, 271], ["M9", 474.5, 279],
  ["M9", 564.5, 263], ["M9", 564.5, 271], ["M9", 564.5, 279], ["M9", 574.5, 263], ["M9", 574.5, 271], ["M9", 574.5, 279],
]
sources.VSS = [
  ["M9", 59.5, 13], ["M9", 59.5, 21], ["M9", 59.5, 29], ["M9", 69.5, 13], ["M9", 69.5, 21], ["M9", 69.5, 29],
  ["M9", 159.5, 13], ["M9", 159.5, 21], ["M9", 159.5, 29], ["M9", 169.5, 13], ["M9", 169.5, 21], ["M9", 169.5, 29],
  ["M9", 259.5, 13], ["M9", 259.5, 21], ["M9", 259.5, 29], ["M9", 269.5, 13], ["M9", 269.5, 21], ["M9", 269.5, 29],
  ["M9", 359.5, 13], ["M9", 359.5, 21], ["M9", 359.5, 29], ["M9", 369.5, 13], ["M9", 369.5, 21], ["M9", 369.5, 29],
  ["M9", 459.5, 13], ["M9", 459.5, 21], ["M9", 459.5, 29], ["M9", 469.5, 13], ["M9", 469.5, 21], ["M9", 469.5, 29],
  ["M9", 559.5, 13], ["M9", 559.5, 21], ["M9", 559.5, 29], ["M9", 569.5, 13], ["M9", 569.5, 21], ["M9", 569.5, 29],
  ["M9", 9.5, 63], ["M9", 9.5, 71], ["M9", 9.5, 79], ["M9", 19.5, 63], ["M9", 19.5, 71], ["M9", 19.5, 79],
  ["M9", 109.5, 63], ["M9", 109.5, 71], ["M9", 109.5, 79], ["M9", 119.5, 63], ["M9", 119.5, 71], ["M9", 119.5, 79],
  ["M9", 209.5, 63], ["M9", 209.5, 71], ["M9", 209.5, 79], ["M9", 219.5, 63], ["M9", 219.5, 71], ["M9", 219.5, 79],
  ["M9", 309.5, 63], ["M9", 309.5, 71], ["M9", 309.5, 79], ["M9", 319.5, 63], ["M9", 319.5, 71], ["M9", 319.5, 79],
  ["M9", 409.5, 63], ["M9", 409.5, 71], ["M9", 409.5, 79], ["M9", 419.5, 63], ["M9", 419.5, 71], ["M9", 419.5, 79],
  ["M9", 509.5, 63], ["M9", 509.5, 71], ["M9", 509.5, 79], ["M9", 519.5, 63], ["M9", 519.5, 71], ["M9", 519.5, 79],
  ["M9", 59.5, 113], ["M9", 59.5, 121], ["M9", 59.5, 129], ["M9", 69.5, 113], ["M9", 69.5, 121], ["M9", 69.5, 129],
  ["M9", 159.5, 113], ["M9", 159.5, 121], ["M9", 159.5, 129], ["M9", 169.5, 113], ["M9", 169.5, 121], ["M9", 169.5, 129],
  ["M9", 259.5, 113], ["M9", 259.5, 121], ["M9", 259.5, 129], ["M9", 269.5, 113], ["M9", 269.5, 121], ["M9", 269.5, 129],
  ["M9", 359.5, 113], ["M9", 359.5, 121], ["M9", 359.5, 129], ["M9", 369.5, 113], ["M9", 369.5, 121], ["M9", 369.5, 129],
  ["M9", 459.5, 113], ["M9", 459.5, 121], ["M9", 459.5, 129], ["M9", 469.5, 113], ["M9", 469.5, 121], ["M9", 469.5, 129],
  ["M9", 559.5, 113], ["M9", 559.5, 121], ["M9", 559.5, 129], ["M9", 569.5, 113], ["M9", 569.5, 121], ["M9", 569.5, 129],
  ["M9", 9.5, 163], ["M9", 9.5, 171], ["M9", 9.5, 179], ["M9", 19.5, 163], ["M9", 19.5, 171], ["M9", 19.5, 179],
  ["M9", 109.5, 163], ["M9", 109.5, 171], ["M9", 109.5, 179], ["M9", 119.5, 163], ["M9", 119.5, 171], ["M9", 119.5, 179],
  ["M9", 209.5, 163], ["M9", 209.5, 171], ["M9", 209.5, 179], ["M9", 219.5, 163], ["M9", 219.5, 171], ["M9", 219.5, 179],
  ["M9", 309.5, 163], ["M9", 309.5, 171], ["M9", 309.5, 179], ["M9", 319.5, 163], ["M9", 319.5, 171], ["M9", 319.5, 179],
  ["M9", 409.5, 163], ["M9", 409.5, 171], ["M9", 409.5, 179], ["M9", 419.5, 163], ["M9", 419.5, 171], ["M9", 419.5, 179],
  ["M9", 509.5, 163], ["M9", 509.5, 171], ["M9", 509.5, 179], ["M9", 519.5, 163], ["M9", 519.5, 171], ["M9", 519.5, 179],
  ["M9", 59.5, 213], ["M9", 59.5, 221], ["M9", 59.5, 229], ["M9", 69.5, 213], ["M9", 69.5, 221], ["M9", 69.5, 229],
  ["M9", 159.5, 213], ["M9", 159.5, 221], ["M9", 159.5, 229], ["M9", 169.5, 213], ["M9", 169.5, 221], ["M9", 169.5, 229],
  ["M9", 259.5, 213], ["M9", 259.5, 221], ["M9", 259.5, 229], ["M9", 269.5, 213], ["M9", 269.5, 221], ["M9", 269.5, 229],
  ["M9", 359.5, 213], ["M9", 359.5, 221], ["M9", 359.5, 229], ["M9", 369.5, 213], ["M9", 369.5, 221], ["M9", 369.5, 229],
  ["M9", 459.5, 213], ["M9", 459.5, 221], ["M9", 459.5, 229], ["M9", 469.5, 213], ["M9", 469.5, 221], ["M9", 469.5, 229],
  ["M9", 559.5, 213], ["M9", 559.5, 221], ["M9", 559.5, 229], ["M9", 569.5, 213], ["M9", 569.5, 221], ["M9", 569.5, 229],
  ["M9", 9.5, 263], ["M9", 9.5, 271], ["M9", 9.5, 279], ["M9", 19.5, 263], ["M9", 19.5, 271], ["M9", 19.5, 279],
  ["M9", 109.5, 263], ["M9", 109.5, 271], ["M9", 109.5, 279], ["M9", 119.5, 263], ["M9", 119.5, 271], ["M9", 119.5, 279],
  ["M9", 209.5, 263], ["M9", 209.5, 271], ["M9", 209.5, 279], ["M9", 219.5, 263], ["M9", 219.5, 271], ["M9", 219.5, 279],
  ["M9", 309.5, 263], ["M9", 309.5, 271], ["M9", 309.5, 279], ["M9", 319.5, 263], ["M9", 319.5, 271], ["M9", 319.5, 279],
  ["M9", 409.5, 263], ["M9", 409.5, 271], ["M9", 409.5, 279], ["M9", 419.5, 263], ["M9", 419.5, 271], ["M9", 419.5, 279],
  ["M9", 509.5, 263], ["M9", 509.5, 271], ["M9", 509.5, 279], ["M9", 519.5, 263], ["M9", 519.5, 271], ["M9", 519.5, 279],
]
