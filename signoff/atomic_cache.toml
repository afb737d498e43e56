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
  ["M9", 18.5, 15], ["M9", 18.5, 23], ["M9", 18.5, 31], ["M9", 28.5, 15], ["M9", 28.5, 23], ["M9", 28.5, 31],
  ["M9", 118.5, 15], ["M9", 118.5, 23], ["M9", 118.5, 31], ["M9", 128.5, 15], ["M9", 128.5, 23], ["M9", 128.5, 31],
  ["M9", 218.5, 15], ["M9", 218.5, 23], ["M9", 218.5, 31], ["M9", 228.5, 15], ["M9", 228.5, 23], ["M9", 228.5, 31],
  ["M9", 318.5, 15], ["M9", 318.5, 23], ["M9", 318.5, 31], ["M9", 328.5, 15], ["M9", 328.5, 23], ["M9", 328.5, 31],
  ["M9", 418.5, 15], ["M9", 418.5, 23], ["M9", 418.5, 31], ["M9", 428.5, 15], ["M9", 428.5, 23], ["M9", 428.5, 31],
  ["M9", 518.5, 15], ["M9", 518.5, 23], ["M9", 518.5, 31], ["M9", 528.5, 15], ["M9", 528.5, 23], ["M9", 528.5, 31],
  ["M9", 68.5, 65], ["M9", 68.5, 73], ["M9", 68.5, 81], ["M9", 78.5, 65], ["M9", 78.5, 73], ["M9", 78.5, 81],
  ["M9", 168.5, 65], ["M9", 168.5, 73], ["M9", 168.5, 81], ["M9", 178.5, 65], ["M9", 178.5, 73], ["M9", 178.5, 81],
  ["M9", 268.5, 65], ["M9", 268.5, 73], ["M9", 268.5, 81], ["M9", 278.5, 65], ["M9", 278.5, 73], ["M9", 278.5, 81],
  ["M9", 368.5, 65], ["M9", 368.5, 73], ["M9", 368.5, 81], ["M9", 378.5, 65], ["M9", 378.5, 73], ["M9", 378.5, 81],
  ["M9", 468.5, 65], ["M9", 468.5, 73], ["M9", 468.5, 81], ["M9", 478.5, 65], ["M9", 478.5, 73], ["M9", 478.5, 81],
  ["M9", 568.5, 65], ["M9", 568.5, 73], ["M9", 568.5, 81], ["M9", 578.5, 65], ["M9", 578.5, 73], ["M9", 578.5, 81],
  ["M9", 18.5, 115], ["M9", 18.5, 123], ["M9", 18.5, 131], ["M9", 28.5, 115], ["M9", 28.5, 123], ["M9", 28.5, 131],
  ["M9", 118.5, 115], ["M9", 118.5, 123], ["M9", 118.5, 131], ["M9", 128.5, 115], ["M9", 128.5, 123], ["M9", 128.5, 131],
  ["M9", 218.5, 115], ["M9", 218.5, 123], ["M9", 218.5, 131], ["M9", 228.5, 115], ["M9", 228.5, 123], ["M9", 228.5, 131],
  ["M9", 318.5, 115], ["M9", 318.5, 123], ["M9", 318.5, 131], ["M9", 328.5, 115], ["M9", 328.5, 123], ["M9", 328.5, 131],
  ["M9", 418.5, 115], ["M9", 418.5, 123], ["M9", 418.5, 131], ["M9", 428.5, 115], ["M9", 428.5, 123], ["M9", 428.5, 131],
  ["M9", 518.5, 115], ["M9", 518.5, 123], ["M9", 518.5, 131], ["M9", 528.5, 115], ["M9", 528.5, 123], ["M9", 528.5, 131],
  ["M9", 68.5, 165], ["M9", 68.5, 173], ["M9", 68.5, 181], ["M9", 78.5, 165], ["M9", 78.5, 173], ["M9", 78.5, 181],
  ["M9", 168.5, 165], ["M9", 168.5, 173], ["M9", 168.5, 181], ["M9", 178.5, 165], ["M9", 178.5, 173], ["M9", 178.5, 181],
  ["M9", 268.5, 165], ["M9", 268.5, 173], ["M9", 268.5, 181], ["M9", 278.5, 165], ["M9", 278.5, 173], ["M9", 278.5, 181],
  ["M9", 368.5, 165], ["M9", 368.5, 173], ["M9", 368.5, 181], ["M9", 378.5, 165], ["M9", 378.5, 173], ["M9", 378.5, 181],
  ["M9", 468.5, 165], ["M9", 468.5, 173], ["M9", 468.5, 181], ["M9", 478.5, 165], ["M9", 478.5, 173], ["M9", 478.5, 181],
  ["M9", 568.5, 165], ["M9", 568.5, 173], ["M9", 568.5, 181], ["M9", 578.5, 165], ["M9", 578.5, 173], ["M9", 578.5, 181],
  ["M9", 18.5, 215], ["M9", 18.5, 223], ["M9", 18.5, 231], ["M9", 28.5, 215], ["M9", 28.5, 223], ["M9", 28.5, 231],
  ["M9", 118.5, 215], ["M9", 118.5, 223], ["M9", 118.5, 231], ["M9", 128.5, 215], ["M9", 128.5, 223], ["M9", 128.5, 231],
  ["M9", 218.5, 215], ["M9", 218.5, 223], ["M9", 218.5, 231], ["M9", 228.5, 215], ["M9", 228.5, 223], ["M9", 228.5, 231],
  ["M9", 318.5, 215], ["M9", 318.5, 223], ["M9", 318.5, 231], ["M9", 328.5, 215], ["M9", 328.5, 223], ["M9", 328.5, 231],
  ["M9", 418.5, 215], ["M9", 418.5, 223], ["M9", 418.5, 231], ["M9", 428.5, 215], ["M9", 428.5, 223], ["M9", 428.5, 231],
  ["M9", 518.5, 215], ["M9", 518.5, 223], ["M9", 518.5, 231], ["M9", 528.5, 215], ["M9", 528.5, 223], ["M9", 528.5, 231],
  ["M9", 68.5, 265], ["M9", 68.5, 273], ["M9", 68.5, 281], ["M9", 78.5, 265], ["M9", 78.5, 273], ["M9", 78.5, 281],
  ["M9", 168.5, 265], ["M9", 168.5, 273], ["M9", 168.5, 281], ["M9", 178.5, 265], ["M9", 178.5, 273], ["M9", 178.5, 281],
  ["M9", 268.5, 265], ["M9", 268.5, 273], ["M9", 268.5, 281], ["M9", 278.5, 265], ["M9", 278.5, 273], ["M9", 278.5, 281],
  ["M9", 368.5, 265], ["M9", 368.5, 273], ["M9", 368.5, 281], ["M9", 378.5, 265], ["M9", 378.5, 273], ["M9", 378.5, 281],
  ["M9", 468.5, 265], ["M9", 468.5, 273], ["M9", 468.5, 281], ["M9", 478.5, 265], ["M9", 478.5, 273], ["M9", 478.5, 281],
  ["M9", 568.5, 265], ["M9", 568.5, 273], ["M9", 568.5, 281], ["M9", 578.5, 265], ["M9", 578.5, 273], ["M9", 578.5, 281],
]
sources.VSS = [
  ["M9", 63.5, 15], ["M9", 63.5, 23], ["M9", 63.5, 31], ["M9", 73.5, 15], ["M9", 73.5, 23], ["M9", 73.5, 31],
  ["M9", 163.5, 15], ["M9", 163.5, 23], ["M9", 163.5, 31], ["M9", 173.5, 15], ["M9", 173.5, 23], ["M9", 173.5, 31],
  ["M9", 263.5, 15], ["M9", 263.5, 23], ["M9", 263.5, 31], ["M9", 273.5, 15], ["M9", 273.5, 23], ["M9", 273.5, 31],
  ["M9", 363.5, 15], ["M9", 363.5, 23], ["M9", 363.5, 31], ["M9", 373.5, 15], ["M9", 373.5, 23], ["M9", 373.5, 31],
  ["M9", 463.5, 15], ["M9", 463.5, 23], ["M9", 463.5, 31], ["M9", 473.5, 15], ["M9", 473.5, 23], ["M9", 473.5, 31],
  ["M9", 563.5, 15], ["M9", 563.5, 23], ["M9", 563.5, 31], ["M9", 573.5, 15], ["M9", 573.5, 23], ["M9", 573.5, 31],
  ["M9", 13.5, 65], ["M9", 13.5, 73], ["M9", 13.5, 81], ["M9", 23.5, 65], ["M9", 23.5, 73], ["M9", 23.5, 81],
  ["M9", 113.5, 65], ["M9", 113.5, 73], ["M9", 113.5, 81], ["M9", 123.5, 65], ["M9", 123.5, 73], ["M9", 123.5, 81],
  ["M9", 213.5, 65], ["M9", 213.5, 73], ["M9", 213.5, 81], ["M9", 223.5, 65], ["M9", 223.5, 73], ["M9", 223.5, 81],
  ["M9", 313.5, 65], ["M9", 313.5, 73], ["M9", 313.5, 81], ["M9", 323.5, 65], ["M9", 323.5, 73], ["M9", 323.5, 81],
  ["M9", 413.5, 65], ["M9", 413.5, 73], ["M9", 413.5, 81], ["M9", 423.5, 65], ["M9", 423.5, 73], ["M9", 423.5, 81],
  ["M9", 513.5, 65], ["M9", 513.5, 73], ["M9", 513.5, 81], ["M9", 523.5, 65], ["M9", 523.5, 73], ["M9", 523.5, 81],
  ["M9", 63.5, 115], ["M9", 63.5, 123], ["M9", 63.5, 131], ["M9", 73.5, 115], ["M9", 73.5, 123], ["M9", 73.5, 131],
  ["M9", 163.5, 115], ["M9", 163.5, 123], ["M9", 163.5, 131], ["M9", 173.5, 115], ["M9", 173.5, 123], ["M9", 173.5, 131],
  ["M9", 263.5, 115], ["M9", 263.5, 123], ["M9", 263.5, 131], ["M9", 273.5, 115], ["M9", 273.5, 123], ["M9", 273.5, 131],
  ["M9", 363.5, 115], ["M9", 363.5, 123], ["M9", 363.5, 131], ["M9", 373.5, 115], ["M9", 373.5, 123], ["M9", 373.5, 131],
  ["M9", 463.5, 115], ["M9", 463.5, 123], ["M9", 463.5, 131], ["M9", 473.5, 115], ["M9", 473.5, 123], ["M9", 473.5, 131],
  ["M9", 563.5, 115], ["M9", 563.5, 123], ["M9", 563.5, 131], ["M9", 573.5, 115], ["M9", 573.5, 123], ["M9", 573.5, 131],
  ["M9", 13.5, 165], ["M9", 13.5, 173], ["M9", 13.5, 181], ["M9", 23.5, 165], ["M9", 23.5, 173], ["M9", 23.5, 181],
  ["M9", 113.5, 165], ["M9", 113.5, 173], ["M9", 113.5, 181], ["M9", 123.5, 165], ["M9", 123.5, 173], ["M9", 123.5, 181],
  ["M9", 213.5, 165], ["M9", 213.5, 173], ["M9", 213.5, 181], ["M9", 223.5, 165], ["M9", 223.5, 173], ["M9", 223.5, 181],
  ["M9", 313.5, 165], ["M9", 313.5, 173], ["M9", 313.5, 181], ["M9", 323.5, 165], ["M9", 323.5, 173], ["M9", 323.5, 181],
  ["M9", 413.5, 165], ["M9", 413.5, 173], ["M9", 413.5, 181], ["M9", 423.5, 165], ["M9", 423.5, 173], ["M9", 423.5, 181],
  ["M9", 513.5, 165], ["M9", 513.5, 173], ["M9", 513.5, 181], ["M9", 523.5, 165], ["M9", 523.5, 173], ["M9", 523.5, 181],
  ["M9", 63.5, 215], ["M9", 63.5, 223], ["M9", 63.5, 231], ["M9", 73.5, 215], ["M9", 73.5, 223], ["M9", 73.5, 231],
  ["M9", 163.5, 215], ["M9", 163.5, 223], ["M9", 163.5, 231], ["M9", 173.5, 215], ["M9", 173.5, 223], ["M9", 173.5, 231],
  ["M9", 263.5, 215], ["M9", 263.5, 223], ["M9", 263.5, 231], ["M9", 273.5, 215], ["M9", 273.5, 223], ["M9", 273.5, 231],
  ["M9", 363.5, 215], ["M9", 363.5, 223], ["M9", 363.5, 231], ["M9", 373.5, 215], ["M9", 373.5, 223], ["M9", 373.5, 231],
  ["M9", 463.5, 215], ["M9", 463.5, 223], ["M9", 463.5, 231], ["M9", 473.5, 215], ["M9", 473.5, 223], ["M9", 473.5, 231],
  ["M9", 563.5, 215], ["M9", 563.5, 223], ["M9", 563.5, 231], ["M9", 573.5, 215], ["M9", 573.5, 223], ["M9", 573.5, 231],
  ["M9", 13.5, 265], ["M9", 13.5, 273], ["M9", 13.5, 281], ["M9", 23.5, 265], ["M9", 23.5, 273], ["M9", 23.5, 281],
  ["M9", 113.5, 265], ["M9", 113.5, 273], ["M9", 113.5, 281], ["M9", 123.5, 265], ["M9", 123.5, 273], ["M9", 123.5, 281],
  ["M9", 213.5, 265], ["M9", 213.5, 273], ["M9", 213.5, 281], ["M9", 223.5, 265], ["M9", 223.5, 273], ["M9", 223.5, 281],
  ["M9", 313.5, 265], ["M9", 313.5, 273], ["M9", 313.5, 281], ["M9", 323.5, 265], ["M9", 323.5, 273], ["M9", 323.5, 281],
  ["M9", 413.5, 265], ["M9", 413.5, 273], ["M9", 413.5, 281], ["M9", 423.5, 265], ["M9", 423.5, 273], ["M9", 423.5, 281],
  ["M9", 513.5, 265], ["M9", 513.5, 273], ["M9", 513.5, 281], ["M9", 523.5, 265], ["M9", 523.5, 273], ["M9", 523.5, 281],
]
