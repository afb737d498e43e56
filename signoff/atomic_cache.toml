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
sources.VDD = [
  ["M9", 19.5, 3], ["M9", 19.5, 11], ["M9", 19.5, 19], ["M9", 29.5, 3], ["M9", 29.5, 11], ["M9", 29.5, 19],
  ["M9", 119.5, 3], ["M9", 119.5, 11], ["M9", 119.5, 19], ["M9", 129.5, 3], ["M9", 129.5, 11], ["M9", 129.5, 19],
  ["M9", 219.5, 3], ["M9", 219.5, 11], ["M9", 219.5, 19], ["M9", 229.5, 3], ["M9", 229.5, 11], ["M9", 229.5, 19],
  ["M9", 319.5, 3], ["M9", 319.5, 11], ["M9", 319.5, 19], ["M9", 329.5, 3], ["M9", 329.5, 11], ["M9", 329.5, 19],
  ["M9", 419.5, 3], ["M9", 419.5, 11], ["M9", 419.5, 19], ["M9", 429.5, 3], ["M9", 429.5, 11], ["M9", 429.5, 19],
  ["M9", 519.5, 3], ["M9", 519.5, 11], ["M9", 519.5, 19], ["M9", 529.5, 3], ["M9", 529.5, 11], ["M9", 529.5, 19],
  ["M9", 69.5, 53], ["M9", 69.5, 61], ["M9", 69.5, 69], ["M9", 79.5, 53], ["M9", 79.5, 61], ["M9", 79.5, 69],
  ["M9", 169.5, 53], ["M9", 169.5, 61], ["M9", 169.5, 69], ["M9", 179.5, 53], ["M9", 179.5, 61], ["M9", 179.5, 69],
  ["M9", 269.5, 53], ["M9", 269.5, 61], ["M9", 269.5, 69], ["M9", 279.5, 53], ["M9", 279.5, 61], ["M9", 279.5, 69],
  ["M9", 369.5, 53], ["M9", 369.5, 61], ["M9", 369.5, 69], ["M9", 379.5, 53], ["M9", 379.5, 61], ["M9", 379.5, 69],
  ["M9", 469.5, 53], ["M9", 469.5, 61], ["M9", 469.5, 69], ["M9", 479.5, 53], ["M9", 479.5, 61], ["M9", 479.5, 69],
  ["M9", 19.5, 103], ["M9", 19.5, 111], ["M9", 19.5, 119], ["M9", 29.5, 103], ["M9", 29.5, 111], ["M9", 29.5, 119],
  ["M9", 119.5, 103], ["M9", 119.5, 111], ["M9", 119.5, 119], ["M9", 129.5, 103], ["M9", 129.5, 111], ["M9", 129.5, 119],
  ["M9", 219.5, 103], ["M9", 219.5, 111], ["M9", 219.5, 119], ["M9", 229.5, 103], ["M9", 229.5, 111], ["M9", 229.5, 119],
  ["M9", 319.5, 103], ["M9", 319.5, 111], ["M9", 319.5, 119], ["M9", 329.5, 103], ["M9", 329.5, 111], ["M9", 329.5, 119],
  ["M9", 419.5, 103], ["M9", 419.5, 111], ["M9", 419.5, 119], ["M9", 429.5, 103], ["M9", 429.5, 111], ["M9", 429.5, 119],
  ["M9", 519.5, 103], ["M9", 519.5, 111], ["M9", 519.5, 119], ["M9", 529.5, 103], ["M9", 529.5, 111], ["M9", 529.5, 119],
  ["M9", 69.5, 153], ["M9", 69.5, 161], ["M9", 69.5, 169], ["M9", 79.5, 153], ["M9", 79.5, 161], ["M9", 79.5, 169],
  ["M9", 169.5, 153], ["M9", 169.5, 161], ["M9", 169.5, 169], ["M9", 179.5, 153], ["M9", 179.5, 161], ["M9", 179.5, 169],
  ["M9", 269.5, 153], ["M9", 269.5, 161], ["M9", 269.5, 169], ["M9", 279.5, 153], ["M9", 279.5, 161], ["M9", 279.5, 169],
  ["M9", 369.5, 153], ["M9", 369.5, 161], ["M9", 369.5, 169], ["M9", 379.5, 153], ["M9", 379.5, 161], ["M9", 379.5, 169],
  ["M9", 469.5, 153], ["M9", 469.5, 161], ["M9", 469.5, 169], ["M9", 479.5, 153], ["M9", 479.5, 161], ["M9", 479.5, 169],
  ["M9", 19.5, 203], ["M9", 19.5, 211], ["M9", 19.5, 219], ["M9", 29.5, 203], ["M9", 29.5, 211], ["M9", 29.5, 219],
  ["M9", 119.5, 203], ["M9", 119.5, 211], ["M9", 119.5, 219], ["M9", 129.5, 203], ["M9", 129.5, 211], ["M9", 129.5, 219],
  ["M9", 219.5, 203], ["M9", 219.5, 211], ["M9", 219.5, 219], ["M9", 229.5, 203], ["M9", 229.5, 211], ["M9", 229.5, 219],
  ["M9", 319.5, 203], ["M9", 319.5, 211], ["M9", 319.5, 219], ["M9", 329.5, 203], ["M9", 329.5, 211], ["M9", 329.5, 219],
  ["M9", 419.5, 203], ["M9", 419.5, 211], ["M9", 419.5, 219], ["M9", 429.5, 203], ["M9", 429.5, 211], ["M9", 429.5, 219],
  ["M9", 519.5, 203], ["M9", 519.5, 211], ["M9", 519.5, 219], ["M9", 529.5, 203], ["M9", 529.5, 211], ["M9", 529.5, 219],
  ["M9", 69.5, 253], ["M9", 69.5, 261], ["M9", 69.5, 269], ["M9", 79.5, 253], ["M9", 79.5, 261], ["M9", 79.5, 269],
  ["M9", 169.5, 253], ["M9", 169.5, 261], ["M9", 169.5, 269], ["M9", 179.5, 253], ["M9", 179.5, 261], ["M9", 179.5, 269],
  ["M9", 269.5, 253], ["M9", 269.5, 261], ["M9", 269.5, 269], ["M9", 279.5, 253], ["M9", 279.5, 261], ["M9", 279.5, 269],
  ["M9", 369.5, 253], ["M9", 369.5, 261], ["M9", 369.5, 269], ["M9", 379.5, 253], ["M9", 379.5, 261], ["M9", 379.5, 269],
  ["M9", 469.5, 253], ["M9", 469.5, 261], ["M9", 469.5, 269], ["M9", 479.5, 253], ["M9", 479.5, 261], ["M9", 479.5, 269],
]
sources.VSS = [
  ["M9", 64.5, 3], ["M9", 64.5, 11], ["M9", 64.5, 19], ["M9", 74.5, 3], ["M9", 74.5, 11], ["M9", 74.5, 19],
  ["M9", 164.5, 3], ["M9", 164.5, 11], ["M9", 164.5, 19], ["M9", 174.5, 3], ["M9", 174.5, 11], ["M9", 174.5, 19],
  ["M9", 264.5, 3], ["M9", 264.5, 11], ["M9", 264.5, 19], ["M9", 274.5, 3], ["M9", 274.5, 11], ["M9", 274.5, 19],
  ["M9", 364.5, 3], ["M9", 364.5, 11], ["M9", 364.5, 19], ["M9", 374.5, 3], ["M9", 374.5, 11], ["M9", 374.5, 19],
  ["M9", 464.5, 3], ["M9", 464.5, 11], ["M9", 464.5, 19], ["M9", 474.5, 3], ["M9", 474.5, 11], ["M9", 474.5, 19],
  ["M9", 14.5, 53], ["M9", 14.5, 61], ["M9", 14.5, 69], ["M9", 24.5, 53], ["M9", 24.5, 61], ["M9", 24.5, 69],
  ["M9", 114.5, 53], ["M9", 114.5, 61], ["M9", 114.5, 69], ["M9", 124.5, 53], ["M9", 124.5, 61], ["M9", 124.5, 69],
  ["M9", 214.5, 53], ["M9", 214.5, 61], ["M9", 214.5, 69], ["M9", 224.5, 53], ["M9", 224.5, 61], ["M9", 224.5, 69],
  ["M9", 314.5, 53], ["M9", 314.5, 61], ["M9", 314.5, 69], ["M9", 324.5, 53], ["M9", 324.5, 61], ["M9", 324.5, 69],
  ["M9", 414.5, 53], ["M9", 414.5, 61], ["M9", 414.5, 69], ["M9", 424.5, 53], ["M9", 424.5, 61], ["M9", 424.5, 69],
  ["M9", 514.5, 53], ["M9", 514.5, 61], ["M9", 514.5, 69], ["M9", 524.5, 53], ["M9", 524.5, 61], ["M9", 524.5, 69],
  ["M9", 64.5, 103], ["M9", 64.5, 111], ["M9", 64.5, 119], ["M9", 74.5, 103], ["M9", 74.5, 111], ["M9", 74.5, 119],
  ["M9", 164.5, 103], ["M9", 164.5, 111], ["M9", 164.5, 119], ["M9", 174.5, 103], ["M9", 174.5, 111], ["M9", 174.5, 119],
  ["M9", 264.5, 103], ["M9", 264.5, 111], ["M9", 264.5, 119], ["M9", 274.5, 103], ["M9", 274.5, 111], ["M9", 274.5, 119],
  ["M9", 364.5, 103], ["M9", 364.5, 111], ["M9", 364.5, 119], ["M9", 374.5, 103], ["M9", 374.5, 111], ["M9", 374.5, 119],
  ["M9", 464.5, 103], ["M9", 464.5, 111], ["M9", 464.5, 119], ["M9", 474.5, 103], ["M9", 474.5, 111], ["M9", 474.5, 119],
  ["M9", 14.5, 153], ["M9", 14.5, 161], ["M9", 14.5, 169], ["M9", 24.5, 153], ["M9", 24.5, 161], ["M9", 24.5, 169],
  ["M9", 114.5, 153], ["M9", 114.5, 161], ["M9", 114.5, 169], ["M9", 124.5, 153], ["M9", 124.5, 161], ["M9", 124.5, 169],
  ["M9", 214.5, 153], ["M9", 214.5, 161], ["M9", 214.5, 169], ["M9", 224.5, 153], ["M9", 224.5, 161], ["M9", 224.5, 169],
  ["M9", 314.5, 153], ["M9", 314.5, 161], ["M9", 314.5, 169], ["M9", 324.5, 153], ["M9", 324.5, 161], ["M9", 324.5, 169],
  ["M9", 414.5, 153], ["M9", 414.5, 161], ["M9", 414.5, 169], ["M9", 424.5, 153], ["M9", 424.5, 161], ["M9", 424.5, 169],
  ["M9", 514.5, 153], ["M9", 514.5, 161], ["M9", 514.5, 169], ["M9", 524.5, 153], ["M9", 524.5, 161], ["M9", 524.5, 169],
  ["M9", 64.5, 203], ["M9", 64.5, 211], ["M9", 64.5, 219], ["M9", 74.5, 203], ["M9", 74.5, 211], ["M9", 74.5, 219],
  ["M9", 164.5, 203], ["M9", 164.5, 211], ["M9", 164.5, 219], ["M9", 174.5, 203], ["M9", 174.5, 211], ["M9", 174.5, 219],
  ["M9", 264.5, 203], ["M9", 264.5, 211], ["M9", 264.5, 219], ["M9", 274.5, 203], ["M9", 274.5, 211], ["M9", 274.5, 219],
  ["M9", 364.5, 203], ["M9", 364.5, 211], ["M9", 364.5, 219], ["M9", 374.5, 203], ["M9", 374.5, 211], ["M9", 374.5, 219],
  ["M9", 464.5, 203], ["M9", 464.5, 211], ["M9", 464.5, 219], ["M9", 474.5, 203], ["M9", 474.5, 211], ["M9", 474.5, 219],
  ["M9", 14.5, 253], ["M9", 14.5, 261], ["M9", 14.5, 269], ["M9", 24.5, 253], ["M9", 24.5, 261], ["M9", 24.5, 269],
  ["M9", 114.5, 253], ["M9", 114.5, 261], ["M9", 114.5, 269], ["M9", 124.5, 253], ["M9", 124.5, 261], ["M9", 124.5, 269],
  ["M9", 214.5, 253], ["M9", 214.5, 261], ["M9", 214.5, 269], ["M9", 224.5, 253], ["M9", 224.5, 261], ["M9", 224.5, 269],
  ["M9", 314.5, 253], ["M9", 314.5, 261], ["M9", 314.5, 269], ["M9", 324.5, 253], ["M9", 324.5, 261], ["M9", 324.5, 269],
  ["M9", 414.5, 253], ["M9", 414.5, 261], ["M9", 414.5, 269], ["M9", 424.5, 253], ["M9", 424.5, 261], ["M9", 424.5, 269],
  ["M9", 514.5, 253], ["M9", 514.5, 261], ["M9", 514.5, 269], ["M9", 524.5, 253], ["M9", 524.5, 261], ["M9", 524.5, 269],
]
