# Atomic cache top: modes, macros, interface, crossings and power, shared by the frozen layout and its ECO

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
reason = "scan flops are swapped in after the floorplan and the top's chains 32 to 48 stitched after a first placement"

# Interface bits that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["lsu0_req_addr[0]", "lsu0_req_addr[1]", "lsu0_req_addr[2]", "lsu0_req_addr[3]",
         "lsu1_req_addr[0]", "lsu1_req_addr[1]", "lsu1_req_addr[2]", "lsu1_req_addr[3]"]
reason = "an operation covers one 16-byte word, so the LSU address bits [3:0] are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers sit at word offsets and take 32-bit transfers only, and NONSEQ and SEQ transfers are treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no configuration register has a field above bit 15"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]"]
reason = "L2 requests carry byte addresses of 16-byte words, whose bits [3:0] are zero"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asynchronous and enters a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_control.u_tap.*"]
modes = ["func", "mbist"]
reason = "the test reset clears the TAP's controller, instruction and BIST requester at once, with or without TCK, as IEEE 1149.1 asks; the host releases it with TMS high or TCK stopped, so no TAP register leaves its reset value at the release"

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
from = ["u_control.u_config_sync.request_q*", "u_control.u_config_sync.ack_q*", "u_control.u_fabric_reset.stage[2]",
        "u_control.u_ahb_requester.request_q*", "u_control.u_tap.u_requester.request_q*",
        "u_control.u_bist_seq.ack_q*", "u_control.u_bist_seq.hold_q*"]
reason = "four-phase levels, each into a two-stage synchronizer of the receiving domain"

# Data held steady while its request or acknowledge crosses
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_sync.snapshot_q*", "u_control.u_bist_seq.fail_flags_q*", "u_control.u_bist_seq.fail_any_q*"]
reason = "the configuration snapshot and the BIST result flags stay unchanged until the receiver has loaded them"

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating. Each
# bump feeds the M9 straps of its net under its 20 um pad.
[power]
# Written by scripts/bump_sources.py from the die and the grid rules
sources.VDD = [
  ["M9", 12.5, 15], ["M9", 12.5, 23], ["M9", 12.5, 31], ["M9", 18.5, 15], ["M9", 18.5, 23], ["M9", 18.5, 31], ["M9", 24.5, 15], ["M9", 24.5, 23], ["M9", 24.5, 31],
  ["M9", 114.5, 15], ["M9", 114.5, 23], ["M9", 114.5, 31], ["M9", 120.5, 15], ["M9", 120.5, 23], ["M9", 120.5, 31], ["M9", 126.5, 15], ["M9", 126.5, 23], ["M9", 126.5, 31],
  ["M9", 216.5, 15], ["M9", 216.5, 23], ["M9", 216.5, 31], ["M9", 222.5, 15], ["M9", 222.5, 23], ["M9", 222.5, 31], ["M9", 228.5, 15], ["M9", 228.5, 23], ["M9", 228.5, 31],
  ["M9", 312.5, 15], ["M9", 312.5, 23], ["M9", 312.5, 31], ["M9", 318.5, 15], ["M9", 318.5, 23], ["M9", 318.5, 31], ["M9", 324.5, 15], ["M9", 324.5, 23], ["M9", 324.5, 31],
  ["M9", 414.5, 15], ["M9", 414.5, 23], ["M9", 414.5, 31], ["M9", 420.5, 15], ["M9", 420.5, 23], ["M9", 420.5, 31], ["M9", 426.5, 15], ["M9", 426.5, 23], ["M9", 426.5, 31],
  ["M9", 516.5, 15], ["M9", 516.5, 23], ["M9", 516.5, 31], ["M9", 522.5, 15], ["M9", 522.5, 23], ["M9", 522.5, 31], ["M9", 528.5, 15], ["M9", 528.5, 23], ["M9", 528.5, 31],
  ["M9", 66.5, 65], ["M9", 66.5, 73], ["M9", 66.5, 81], ["M9", 72.5, 65], ["M9", 72.5, 73], ["M9", 72.5, 81], ["M9", 78.5, 65], ["M9", 78.5, 73], ["M9", 78.5, 81],
  ["M9", 162.5, 65], ["M9", 162.5, 73], ["M9", 162.5, 81], ["M9", 168.5, 65], ["M9", 168.5, 73], ["M9", 168.5, 81], ["M9", 174.5, 65], ["M9", 174.5, 73], ["M9", 174.5, 81],
  ["M9", 264.5, 65], ["M9", 264.5, 73], ["M9", 264.5, 81], ["M9", 270.5, 65], ["M9", 270.5, 73], ["M9", 270.5, 81], ["M9", 276.5, 65], ["M9", 276.5, 73], ["M9", 276.5, 81],
  ["M9", 366.5, 65], ["M9", 366.5, 73], ["M9", 366.5, 81], ["M9", 372.5, 65], ["M9", 372.5, 73], ["M9", 372.5, 81], ["M9", 378.5, 65], ["M9", 378.5, 73], ["M9", 378.5, 81],
  ["M9", 462.5, 65], ["M9", 462.5, 73], ["M9", 462.5, 81], ["M9", 468.5, 65], ["M9", 468.5, 73], ["M9", 468.5, 81], ["M9", 474.5, 65], ["M9", 474.5, 73], ["M9", 474.5, 81],
  ["M9", 564.5, 65], ["M9", 564.5, 73], ["M9", 564.5, 81], ["M9", 570.5, 65], ["M9", 570.5, 73], ["M9", 570.5, 81], ["M9", 576.5, 65], ["M9", 576.5, 73], ["M9", 576.5, 81],
  ["M9", 12.5, 115], ["M9", 12.5, 123], ["M9", 12.5, 131], ["M9", 18.5, 115], ["M9", 18.5, 123], ["M9", 18.5, 131], ["M9", 24.5, 115], ["M9", 24.5, 123], ["M9", 24.5, 131],
  ["M9", 114.5, 115], ["M9", 114.5, 123], ["M9", 114.5, 131], ["M9", 120.5, 115], ["M9", 120.5, 123], ["M9", 120.5, 131], ["M9", 126.5, 115], ["M9", 126.5, 123], ["M9", 126.5, 131],
  ["M9", 216.5, 115], ["M9", 216.5, 123], ["M9", 216.5, 131], ["M9", 222.5, 115], ["M9", 222.5, 123], ["M9", 222.5, 131], ["M9", 228.5, 115], ["M9", 228.5, 123], ["M9", 228.5, 131],
  ["M9", 312.5, 115], ["M9", 312.5, 123], ["M9", 312.5, 131], ["M9", 318.5, 115], ["M9", 318.5, 123], ["M9", 318.5, 131], ["M9", 324.5, 115], ["M9", 324.5, 123], ["M9", 324.5, 131],
  ["M9", 414.5, 115], ["M9", 414.5, 123], ["M9", 414.5, 131], ["M9", 420.5, 115], ["M9", 420.5, 123], ["M9", 420.5, 131], ["M9", 426.5, 115], ["M9", 426.5, 123], ["M9", 426.5, 131],
  ["M9", 516.5, 115], ["M9", 516.5, 123], ["M9", 516.5, 131], ["M9", 522.5, 115], ["M9", 522.5, 123], ["M9", 522.5, 131], ["M9", 528.5, 115], ["M9", 528.5, 123], ["M9", 528.5, 131],
  ["M9", 66.5, 165], ["M9", 66.5, 173], ["M9", 66.5, 181], ["M9", 72.5, 165], ["M9", 72.5, 173], ["M9", 72.5, 181], ["M9", 78.5, 165], ["M9", 78.5, 173], ["M9", 78.5, 181],
  ["M9", 162.5, 165], ["M9", 162.5, 173], ["M9", 162.5, 181], ["M9", 168.5, 165], ["M9", 168.5, 173], ["M9", 168.5, 181], ["M9", 174.5, 165], ["M9", 174.5, 173], ["M9", 174.5, 181],
  ["M9", 264.5, 165], ["M9", 264.5, 173], ["M9", 264.5, 181], ["M9", 270.5, 165], ["M9", 270.5, 173], ["M9", 270.5, 181], ["M9", 276.5, 165], ["M9", 276.5, 173], ["M9", 276.5, 181],
  ["M9", 366.5, 165], ["M9", 366.5, 173], ["M9", 366.5, 181], ["M9", 372.5, 165], ["M9", 372.5, 173], ["M9", 372.5, 181], ["M9", 378.5, 165], ["M9", 378.5, 173], ["M9", 378.5, 181],
  ["M9", 462.5, 165], ["M9", 462.5, 173], ["M9", 462.5, 181], ["M9", 468.5, 165], ["M9", 468.5, 173], ["M9", 468.5, 181], ["M9", 474.5, 165], ["M9", 474.5, 173], ["M9", 474.5, 181],
  ["M9", 564.5, 165], ["M9", 564.5, 173], ["M9", 564.5, 181], ["M9", 570.5, 165], ["M9", 570.5, 173], ["M9", 570.5, 181], ["M9", 576.5, 165], ["M9", 576.5, 173], ["M9", 576.5, 181],
  ["M9", 12.5, 215], ["M9", 12.5, 223], ["M9", 12.5, 231], ["M9", 18.5, 215], ["M9", 18.5, 223], ["M9", 18.5, 231], ["M9", 24.5, 215], ["M9", 24.5, 223], ["M9", 24.5, 231],
  ["M9", 114.5, 215], ["M9", 114.5, 223], ["M9", 114.5, 231], ["M9", 120.5, 215], ["M9", 120.5, 223], ["M9", 120.5, 231], ["M9", 126.5, 215], ["M9", 126.5, 223], ["M9", 126.5, 231],
  ["M9", 216.5, 215], ["M9", 216.5, 223], ["M9", 216.5, 231], ["M9", 222.5, 215], ["M9", 222.5, 223], ["M9", 222.5, 231], ["M9", 228.5, 215], ["M9", 228.5, 223], ["M9", 228.5, 231],
  ["M9", 312.5, 215], ["M9", 312.5, 223], ["M9", 312.5, 231], ["M9", 318.5, 215], ["M9", 318.5, 223], ["M9", 318.5, 231], ["M9", 324.5, 215], ["M9", 324.5, 223], ["M9", 324.5, 231],
  ["M9", 414.5, 215], ["M9", 414.5, 223], ["M9", 414.5, 231], ["M9", 420.5, 215], ["M9", 420.5, 223], ["M9", 420.5, 231], ["M9", 426.5, 215], ["M9", 426.5, 223], ["M9", 426.5, 231],
  ["M9", 516.5, 215], ["M9", 516.5, 223], ["M9", 516.5, 231], ["M9", 522.5, 215], ["M9", 522.5, 223], ["M9", 522.5, 231], ["M9", 528.5, 215], ["M9", 528.5, 223], ["M9", 528.5, 231],
  ["M9", 66.5, 265], ["M9", 66.5, 273], ["M9", 66.5, 281], ["M9", 72.5, 265], ["M9", 72.5, 273], ["M9", 72.5, 281], ["M9", 78.5, 265], ["M9", 78.5, 273], ["M9", 78.5, 281],
  ["M9", 162.5, 265], ["M9", 162.5, 273], ["M9", 162.5, 281], ["M9", 168.5, 265], ["M9", 168.5, 273], ["M9", 168.5, 281], ["M9", 174.5, 265], ["M9", 174.5, 273], ["M9", 174.5, 281],
  ["M9", 264.5, 265], ["M9", 264.5, 273], ["M9", 264.5, 281], ["M9", 270.5, 265], ["M9", 270.5, 273], ["M9", 270.5, 281], ["M9", 276.5, 265], ["M9", 276.5, 273], ["M9", 276.5, 281],
  ["M9", 366.5, 265], ["M9", 366.5, 273], ["M9", 366.5, 281], ["M9", 372.5, 265], ["M9", 372.5, 273], ["M9", 372.5, 281], ["M9", 378.5, 265], ["M9", 378.5, 273], ["M9", 378.5, 281],
  ["M9", 462.5, 265], ["M9", 462.5, 273], ["M9", 462.5, 281], ["M9", 468.5, 265], ["M9", 468.5, 273], ["M9", 468.5, 281], ["M9", 474.5, 265], ["M9", 474.5, 273], ["M9", 474.5, 281],
  ["M9", 564.5, 265], ["M9", 564.5, 273], ["M9", 564.5, 281], ["M9", 570.5, 265], ["M9", 570.5, 273], ["M9", 570.5, 281], ["M9", 576.5, 265], ["M9", 576.5, 273], ["M9", 576.5, 281],
]
sources.VSS = [
  ["M9", 63.5, 15], ["M9", 63.5, 23], ["M9", 63.5, 31], ["M9", 69.5, 15], ["M9", 69.5, 23], ["M9", 69.5, 31], ["M9", 75.5, 15], ["M9", 75.5, 23], ["M9", 75.5, 31],
  ["M9", 165.5, 15], ["M9", 165.5, 23], ["M9", 165.5, 31], ["M9", 171.5, 15], ["M9", 171.5, 23], ["M9", 171.5, 31], ["M9", 177.5, 15], ["M9", 177.5, 23], ["M9", 177.5, 31],
  ["M9", 267.5, 15], ["M9", 267.5, 23], ["M9", 267.5, 31], ["M9", 273.5, 15], ["M9", 273.5, 23], ["M9", 273.5, 31], ["M9", 279.5, 15], ["M9", 279.5, 23], ["M9", 279.5, 31],
  ["M9", 363.5, 15], ["M9", 363.5, 23], ["M9", 363.5, 31], ["M9", 369.5, 15], ["M9", 369.5, 23], ["M9", 369.5, 31], ["M9", 375.5, 15], ["M9", 375.5, 23], ["M9", 375.5, 31],
  ["M9", 465.5, 15], ["M9", 465.5, 23], ["M9", 465.5, 31], ["M9", 471.5, 15], ["M9", 471.5, 23], ["M9", 471.5, 31], ["M9", 477.5, 15], ["M9", 477.5, 23], ["M9", 477.5, 31],
  ["M9", 567.5, 15], ["M9", 567.5, 23], ["M9", 567.5, 31], ["M9", 573.5, 15], ["M9", 573.5, 23], ["M9", 573.5, 31], ["M9", 579.5, 15], ["M9", 579.5, 23], ["M9", 579.5, 31],
  ["M9", 15.5, 65], ["M9", 15.5, 73], ["M9", 15.5, 81], ["M9", 21.5, 65], ["M9", 21.5, 73], ["M9", 21.5, 81], ["M9", 27.5, 65], ["M9", 27.5, 73], ["M9", 27.5, 81],
  ["M9", 117.5, 65], ["M9", 117.5, 73], ["M9", 117.5, 81], ["M9", 123.5, 65], ["M9", 123.5, 73], ["M9", 123.5, 81], ["M9", 129.5, 65], ["M9", 129.5, 73], ["M9", 129.5, 81],
  ["M9", 213.5, 65], ["M9", 213.5, 73], ["M9", 213.5, 81], ["M9", 219.5, 65], ["M9", 219.5, 73], ["M9", 219.5, 81], ["M9", 225.5, 65], ["M9", 225.5, 73], ["M9", 225.5, 81],
  ["M9", 315.5, 65], ["M9", 315.5, 73], ["M9", 315.5, 81], ["M9", 321.5, 65], ["M9", 321.5, 73], ["M9", 321.5, 81], ["M9", 327.5, 65], ["M9", 327.5, 73], ["M9", 327.5, 81],
  ["M9", 417.5, 65], ["M9", 417.5, 73], ["M9", 417.5, 81], ["M9", 423.5, 65], ["M9", 423.5, 73], ["M9", 423.5, 81], ["M9", 429.5, 65], ["M9", 429.5, 73], ["M9", 429.5, 81],
  ["M9", 513.5, 65], ["M9", 513.5, 73], ["M9", 513.5, 81], ["M9", 519.5, 65], ["M9", 519.5, 73], ["M9", 519.5, 81], ["M9", 525.5, 65], ["M9", 525.5, 73], ["M9", 525.5, 81],
  ["M9", 63.5, 115], ["M9", 63.5, 123], ["M9", 63.5, 131], ["M9", 69.5, 115], ["M9", 69.5, 123], ["M9", 69.5, 131], ["M9", 75.5, 115], ["M9", 75.5, 123], ["M9", 75.5, 131],
  ["M9", 165.5, 115], ["M9", 165.5, 123], ["M9", 165.5, 131], ["M9", 171.5, 115], ["M9", 171.5, 123], ["M9", 171.5, 131], ["M9", 177.5, 115], ["M9", 177.5, 123], ["M9", 177.5, 131],
  ["M9", 267.5, 115], ["M9", 267.5, 123], ["M9", 267.5, 131], ["M9", 273.5, 115], ["M9", 273.5, 123], ["M9", 273.5, 131], ["M9", 279.5, 115], ["M9", 279.5, 123], ["M9", 279.5, 131],
  ["M9", 363.5, 115], ["M9", 363.5, 123], ["M9", 363.5, 131], ["M9", 369.5, 115], ["M9", 369.5, 123], ["M9", 369.5, 131], ["M9", 375.5, 115], ["M9", 375.5, 123], ["M9", 375.5, 131],
  ["M9", 465.5, 115], ["M9", 465.5, 123], ["M9", 465.5, 131], ["M9", 471.5, 115], ["M9", 471.5, 123], ["M9", 471.5, 131], ["M9", 477.5, 115], ["M9", 477.5, 123], ["M9", 477.5, 131],
  ["M9", 567.5, 115], ["M9", 567.5, 123], ["M9", 567.5, 131], ["M9", 573.5, 115], ["M9", 573.5, 123], ["M9", 573.5, 131], ["M9", 579.5, 115], ["M9", 579.5, 123], ["M9", 579.5, 131],
  ["M9", 15.5, 165], ["M9", 15.5, 173], ["M9", 15.5, 181], ["M9", 21.5, 165], ["M9", 21.5, 173], ["M9", 21.5, 181], ["M9", 27.5, 165], ["M9", 27.5, 173], ["M9", 27.5, 181],
  ["M9", 117.5, 165], ["M9", 117.5, 173], ["M9", 117.5, 181], ["M9", 123.5, 165], ["M9", 123.5, 173], ["M9", 123.5, 181], ["M9", 129.5, 165], ["M9", 129.5, 173], ["M9", 129.5, 181],
  ["M9", 213.5, 165], ["M9", 213.5, 173], ["M9", 213.5, 181], ["M9", 219.5, 165], ["M9", 219.5, 173], ["M9", 219.5, 181], ["M9", 225.5, 165], ["M9", 225.5, 173], ["M9", 225.5, 181],
  ["M9", 315.5, 165], ["M9", 315.5, 173], ["M9", 315.5, 181], ["M9", 321.5, 165], ["M9", 321.5, 173], ["M9", 321.5, 181], ["M9", 327.5, 165], ["M9", 327.5, 173], ["M9", 327.5, 181],
  ["M9", 417.5, 165], ["M9", 417.5, 173], ["M9", 417.5, 181], ["M9", 423.5, 165], ["M9", 423.5, 173], ["M9", 423.5, 181], ["M9", 429.5, 165], ["M9", 429.5, 173], ["M9", 429.5, 181],
  ["M9", 513.5, 165], ["M9", 513.5, 173], ["M9", 513.5, 181], ["M9", 519.5, 165], ["M9", 519.5, 173], ["M9", 519.5, 181], ["M9", 525.5, 165], ["M9", 525.5, 173], ["M9", 525.5, 181],
  ["M9", 63.5, 215], ["M9", 63.5, 223], ["M9", 63.5, 231], ["M9", 69.5, 215], ["M9", 69.5, 223], ["M9", 69.5, 231], ["M9", 75.5, 215], ["M9", 75.5, 223], ["M9", 75.5, 231],
  ["M9", 165.5, 215], ["M9", 165.5, 223], ["M9", 165.5, 231], ["M9", 171.5, 215], ["M9", 171.5, 223], ["M9", 171.5, 231], ["M9", 177.5, 215], ["M9", 177.5, 223], ["M9", 177.5, 231],
  ["M9", 267.5, 215], ["M9", 267.5, 223], ["M9", 267.5, 231], ["M9", 273.5, 215], ["M9", 273.5, 223], ["M9", 273.5, 231], ["M9", 279.5, 215], ["M9", 279.5, 223], ["M9", 279.5, 231],
  ["M9", 363.5, 215], ["M9", 363.5, 223], ["M9", 363.5, 231], ["M9", 369.5, 215], ["M9", 369.5, 223], ["M9", 369.5, 231], ["M9", 375.5, 215], ["M9", 375.5, 223], ["M9", 375.5, 231],
  ["M9", 465.5, 215], ["M9", 465.5, 223], ["M9", 465.5, 231], ["M9", 471.5, 215], ["M9", 471.5, 223], ["M9", 471.5, 231], ["M9", 477.5, 215], ["M9", 477.5, 223], ["M9", 477.5, 231],
  ["M9", 567.5, 215], ["M9", 567.5, 223], ["M9", 567.5, 231], ["M9", 573.5, 215], ["M9", 573.5, 223], ["M9", 573.5, 231], ["M9", 579.5, 215], ["M9", 579.5, 223], ["M9", 579.5, 231],
  ["M9", 15.5, 265], ["M9", 15.5, 273], ["M9", 15.5, 281], ["M9", 21.5, 265], ["M9", 21.5, 273], ["M9", 21.5, 281], ["M9", 27.5, 265], ["M9", 27.5, 273], ["M9", 27.5, 281],
  ["M9", 117.5, 265], ["M9", 117.5, 273], ["M9", 117.5, 281], ["M9", 123.5, 265], ["M9", 123.5, 273], ["M9", 123.5, 281], ["M9", 129.5, 265], ["M9", 129.5, 273], ["M9", 129.5, 281],
  ["M9", 213.5, 265], ["M9", 213.5, 273], ["M9", 213.5, 281], ["M9", 219.5, 265], ["M9", 219.5, 273], ["M9", 219.5, 281], ["M9", 225.5, 265], ["M9", 225.5, 273], ["M9", 225.5, 281],
  ["M9", 315.5, 265], ["M9", 315.5, 273], ["M9", 315.5, 281], ["M9", 321.5, 265], ["M9", 321.5, 273], ["M9", 321.5, 281], ["M9", 327.5, 265], ["M9", 327.5, 273], ["M9", 327.5, 281],
  ["M9", 417.5, 265], ["M9", 417.5, 273], ["M9", 417.5, 281], ["M9", 423.5, 265], ["M9", 423.5, 273], ["M9", 423.5, 281], ["M9", 429.5, 265], ["M9", 429.5, 273], ["M9", 429.5, 281],
  ["M9", 513.5, 265], ["M9", 513.5, 273], ["M9", 513.5, 281], ["M9", 519.5, 265], ["M9", 519.5, 273], ["M9", 519.5, 281], ["M9", 525.5, 265], ["M9", 525.5, 273], ["M9", 525.5, 281],
]
