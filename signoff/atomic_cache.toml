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
  ["M9", 10.5, 11], ["M9", 10.5, 19], ["M9", 10.5, 27], ["M9", 20.5, 11], ["M9", 20.5, 19], ["M9", 20.5, 27],
  ["M9", 110.5, 11], ["M9", 110.5, 19], ["M9", 110.5, 27], ["M9", 120.5, 11], ["M9", 120.5, 19], ["M9", 120.5, 27],
  ["M9", 210.5, 11], ["M9", 210.5, 19], ["M9", 210.5, 27], ["M9", 220.5, 11], ["M9", 220.5, 19], ["M9", 220.5, 27],
  ["M9", 310.5, 11], ["M9", 310.5, 19], ["M9", 310.5, 27], ["M9", 320.5, 11], ["M9", 320.5, 19], ["M9", 320.5, 27],
  ["M9", 410.5, 11], ["M9", 410.5, 19], ["M9", 410.5, 27], ["M9", 420.5, 11], ["M9", 420.5, 19], ["M9", 420.5, 27],
  ["M9", 510.5, 11], ["M9", 510.5, 19], ["M9", 510.5, 27], ["M9", 520.5, 11], ["M9", 520.5, 19], ["M9", 520.5, 27],
  ["M9", 60.5, 61], ["M9", 60.5, 69], ["M9", 60.5, 77], ["M9", 70.5, 61], ["M9", 70.5, 69], ["M9", 70.5, 77],
  ["M9", 160.5, 61], ["M9", 160.5, 69], ["M9", 160.5, 77], ["M9", 170.5, 61], ["M9", 170.5, 69], ["M9", 170.5, 77],
  ["M9", 260.5, 61], ["M9", 260.5, 69], ["M9", 260.5, 77], ["M9", 270.5, 61], ["M9", 270.5, 69], ["M9", 270.5, 77],
  ["M9", 360.5, 61], ["M9", 360.5, 69], ["M9", 360.5, 77], ["M9", 370.5, 61], ["M9", 370.5, 69], ["M9", 370.5, 77],
  ["M9", 460.5, 61], ["M9", 460.5, 69], ["M9", 460.5, 77], ["M9", 470.5, 61], ["M9", 470.5, 69], ["M9", 470.5, 77],
  ["M9", 560.5, 61], ["M9", 560.5, 69], ["M9", 560.5, 77], ["M9", 570.5, 61], ["M9", 570.5, 69], ["M9", 570.5, 77],
  ["M9", 10.5, 111], ["M9", 10.5, 119], ["M9", 10.5, 127], ["M9", 20.5, 111], ["M9", 20.5, 119], ["M9", 20.5, 127],
  ["M9", 110.5, 111], ["M9", 110.5, 119], ["M9", 110.5, 127], ["M9", 120.5, 111], ["M9", 120.5, 119], ["M9", 120.5, 127],
  ["M9", 210.5, 111], ["M9", 210.5, 119], ["M9", 210.5, 127], ["M9", 220.5, 111], ["M9", 220.5, 119], ["M9", 220.5, 127],
  ["M9", 310.5, 111], ["M9", 310.5, 119], ["M9", 310.5, 127], ["M9", 320.5, 111], ["M9", 320.5, 119], ["M9", 320.5, 127],
  ["M9", 410.5, 111], ["M9", 410.5, 119], ["M9", 410.5, 127], ["M9", 420.5, 111], ["M9", 420.5, 119], ["M9", 420.5, 127],
  ["M9", 510.5, 111], ["M9", 510.5, 119], ["M9", 510.5, 127], ["M9", 520.5, 111], ["M9", 520.5, 119], ["M9", 520.5, 127],
  ["M9", 60.5, 161], ["M9", 60.5, 169], ["M9", 60.5, 177], ["M9", 70.5, 161], ["M9", 70.5, 169], ["M9", 70.5, 177],
  ["M9", 160.5, 161], ["M9", 160.5, 169], ["M9", 160.5, 177], ["M9", 170.5, 161], ["M9", 170.5, 169], ["M9", 170.5, 177],
  ["M9", 260.5, 161], ["M9", 260.5, 169], ["M9", 260.5, 177], ["M9", 270.5, 161], ["M9", 270.5, 169], ["M9", 270.5, 177],
  ["M9", 360.5, 161], ["M9", 360.5, 169], ["M9", 360.5, 177], ["M9", 370.5, 161], ["M9", 370.5, 169], ["M9", 370.5, 177],
  ["M9", 460.5, 161], ["M9", 460.5, 169], ["M9", 460.5, 177], ["M9", 470.5, 161], ["M9", 470.5, 169], ["M9", 470.5, 177],
  ["M9", 560.5, 161], ["M9", 560.5, 169], ["M9", 560.5, 177], ["M9", 570.5, 161], ["M9", 570.5, 169], ["M9", 570.5, 177],
  ["M9", 10.5, 211], ["M9", 10.5, 219], ["M9", 10.5, 227], ["M9", 20.5, 211], ["M9", 20.5, 219], ["M9", 20.5, 227],
  ["M9", 110.5, 211], ["M9", 110.5, 219], ["M9", 110.5, 227], ["M9", 120.5, 211], ["M9", 120.5, 219], ["M9", 120.5, 227],
  ["M9", 210.5, 211], ["M9", 210.5, 219], ["M9", 210.5, 227], ["M9", 220.5, 211], ["M9", 220.5, 219], ["M9", 220.5, 227],
  ["M9", 310.5, 211], ["M9", 310.5, 219], ["M9", 310.5, 227], ["M9", 320.5, 211], ["M9", 320.5, 219], ["M9", 320.5, 227],
  ["M9", 410.5, 211], ["M9", 410.5, 219], ["M9", 410.5, 227], ["M9", 420.5, 211], ["M9", 420.5, 219], ["M9", 420.5, 227],
  ["M9", 510.5, 211], ["M9", 510.5, 219], ["M9", 510.5, 227], ["M9", 520.5, 211], ["M9", 520.5, 219], ["M9", 520.5, 227],
  ["M9", 60.5, 261], ["M9", 60.5, 269], ["M9", 60.5, 277], ["M9", 70.5, 261], ["M9", 70.5, 269], ["M9", 70.5, 277],
  ["M9", 160.5, 261], ["M9", 160.5, 269], ["M9", 160.5, 277], ["M9", 170.5, 261], ["M9", 170.5, 269], ["M9", 170.5, 277],
  ["M9", 260.5, 261], ["M9", 260.5, 269], ["M9", 260.5, 277], ["M9", 270.5, 261], ["M9", 270.5, 269], ["M9", 270.5, 277],
  ["M9", 360.5, 261], ["M9", 360.5, 269], ["M9", 360.5, 277], ["M9", 370.5, 261], ["M9", 370.5, 269], ["M9", 370.5, 277],
  ["M9", 460.5, 261], ["M9", 460.5, 269], ["M9", 460.5, 277], ["M9", 470.5, 261], ["M9", 470.5, 269], ["M9", 470.5, 277],
  ["M9", 560.5, 261], ["M9", 560.5, 269], ["M9", 560.5, 277], ["M9", 570.5, 261], ["M9", 570.5, 269], ["M9", 570.5, 277],
]
sources.VSS = [
  ["M9", 55.5, 11], ["M9", 55.5, 19], ["M9", 55.5, 27], ["M9", 65.5, 11], ["M9", 65.5, 19], ["M9", 65.5, 27],
  ["M9", 155.5, 11], ["M9", 155.5, 19], ["M9", 155.5, 27], ["M9", 165.5, 11], ["M9", 165.5, 19], ["M9", 165.5, 27],
  ["M9", 255.5, 11], ["M9", 255.5, 19], ["M9", 255.5, 27], ["M9", 265.5, 11], ["M9", 265.5, 19], ["M9", 265.5, 27],
  ["M9", 355.5, 11], ["M9", 355.5, 19], ["M9", 355.5, 27], ["M9", 365.5, 11], ["M9", 365.5, 19], ["M9", 365.5, 27],
  ["M9", 455.5, 11], ["M9", 455.5, 19], ["M9", 455.5, 27], ["M9", 465.5, 11], ["M9", 465.5, 19], ["M9", 465.5, 27],
  ["M9", 555.5, 11], ["M9", 555.5, 19], ["M9", 555.5, 27], ["M9", 565.5, 11], ["M9", 565.5, 19], ["M9", 565.5, 27],
  ["M9", 5.5, 61], ["M9", 5.5, 69], ["M9", 5.5, 77], ["M9", 15.5, 61], ["M9", 15.5, 69], ["M9", 15.5, 77],
  ["M9", 105.5, 61], ["M9", 105.5, 69], ["M9", 105.5, 77], ["M9", 115.5, 61], ["M9", 115.5, 69], ["M9", 115.5, 77],
  ["M9", 205.5, 61], ["M9", 205.5, 69], ["M9", 205.5, 77], ["M9", 215.5, 61], ["M9", 215.5, 69], ["M9", 215.5, 77],
  ["M9", 305.5, 61], ["M9", 305.5, 69], ["M9", 305.5, 77], ["M9", 315.5, 61], ["M9", 315.5, 69], ["M9", 315.5, 77],
  ["M9", 405.5, 61], ["M9", 405.5, 69], ["M9", 405.5, 77], ["M9", 415.5, 61], ["M9", 415.5, 69], ["M9", 415.5, 77],
  ["M9", 505.5, 61], ["M9", 505.5, 69], ["M9", 505.5, 77], ["M9", 515.5, 61], ["M9", 515.5, 69], ["M9", 515.5, 77],
  ["M9", 55.5, 111], ["M9", 55.5, 119], ["M9", 55.5, 127], ["M9", 65.5, 111], ["M9", 65.5, 119], ["M9", 65.5, 127],
  ["M9", 155.5, 111], ["M9", 155.5, 119], ["M9", 155.5, 127], ["M9", 165.5, 111], ["M9", 165.5, 119], ["M9", 165.5, 127],
  ["M9", 255.5, 111], ["M9", 255.5, 119], ["M9", 255.5, 127], ["M9", 265.5, 111], ["M9", 265.5, 119], ["M9", 265.5, 127],
  ["M9", 355.5, 111], ["M9", 355.5, 119], ["M9", 355.5, 127], ["M9", 365.5, 111], ["M9", 365.5, 119], ["M9", 365.5, 127],
  ["M9", 455.5, 111], ["M9", 455.5, 119], ["M9", 455.5, 127], ["M9", 465.5, 111], ["M9", 465.5, 119], ["M9", 465.5, 127],
  ["M9", 555.5, 111], ["M9", 555.5, 119], ["M9", 555.5, 127], ["M9", 565.5, 111], ["M9", 565.5, 119], ["M9", 565.5, 127],
  ["M9", 5.5, 161], ["M9", 5.5, 169], ["M9", 5.5, 177], ["M9", 15.5, 161], ["M9", 15.5, 169], ["M9", 15.5, 177],
  ["M9", 105.5, 161], ["M9", 105.5, 169], ["M9", 105.5, 177], ["M9", 115.5, 161], ["M9", 115.5, 169], ["M9", 115.5, 177],
  ["M9", 205.5, 161], ["M9", 205.5, 169], ["M9", 205.5, 177], ["M9", 215.5, 161], ["M9", 215.5, 169], ["M9", 215.5, 177],
  ["M9", 305.5, 161], ["M9", 305.5, 169], ["M9", 305.5, 177], ["M9", 315.5, 161], ["M9", 315.5, 169], ["M9", 315.5, 177],
  ["M9", 405.5, 161], ["M9", 405.5, 169], ["M9", 405.5, 177], ["M9", 415.5, 161], ["M9", 415.5, 169], ["M9", 415.5, 177],
  ["M9", 505.5, 161], ["M9", 505.5, 169], ["M9", 505.5, 177], ["M9", 515.5, 161], ["M9", 515.5, 169], ["M9", 515.5, 177],
  ["M9", 55.5, 211], ["M9", 55.5, 219], ["M9", 55.5, 227], ["M9", 65.5, 211], ["M9", 65.5, 219], ["M9", 65.5, 227],
  ["M9", 155.5, 211], ["M9", 155.5, 219], ["M9", 155.5, 227], ["M9", 165.5, 211], ["M9", 165.5, 219], ["M9", 165.5, 227],
  ["M9", 255.5, 211], ["M9", 255.5, 219], ["M9", 255.5, 227], ["M9", 265.5, 211], ["M9", 265.5, 219], ["M9", 265.5, 227],
  ["M9", 355.5, 211], ["M9", 355.5, 219], ["M9", 355.5, 227], ["M9", 365.5, 211], ["M9", 365.5, 219], ["M9", 365.5, 227],
  ["M9", 455.5, 211], ["M9", 455.5, 219], ["M9", 455.5, 227], ["M9", 465.5, 211], ["M9", 465.5, 219], ["M9", 465.5, 227],
  ["M9", 555.5, 211], ["M9", 555.5, 219], ["M9", 555.5, 227], ["M9", 565.5, 211], ["M9", 565.5, 219], ["M9", 565.5, 227],
  ["M9", 5.5, 261], ["M9", 5.5, 269], ["M9", 5.5, 277], ["M9", 15.5, 261], ["M9", 15.5, 269], ["M9", 15.5, 277],
  ["M9", 105.5, 261], ["M9", 105.5, 269], ["M9", 105.5, 277], ["M9", 115.5, 261], ["M9", 115.5, 269], ["M9", 115.5, 277],
  ["M9", 205.5, 261], ["M9", 205.5, 269], ["M9", 205.5, 277], ["M9", 215.5, 261], ["M9", 215.5, 269], ["M9", 215.5, 277],
  ["M9", 305.5, 261], ["M9", 305.5, 269], ["M9", 305.5, 277], ["M9", 315.5, 261], ["M9", 315.5, 269], ["M9", 315.5, 277],
  ["M9", 405.5, 261], ["M9", 405.5, 269], ["M9", 405.5, 277], ["M9", 415.5, 261], ["M9", 415.5, 269], ["M9", 415.5, 277],
  ["M9", 505.5, 261], ["M9", 505.5, 269], ["M9", 505.5, 277], ["M9", 515.5, 261], ["M9", 515.5, 269], ["M9", 515.5, 277],
]
