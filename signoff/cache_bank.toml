# Cache bank partition
include = "signoff/cache_bank.limits.toml"
design = "designs/cache_bank.json"

[files]
synth = "build/cache_bank/synth/synth.v"
def = "build/cache_bank/results/asap7/cache_bank/base/6_final.def"
gds = "build/cache_bank/results/asap7/cache_bank/base/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/cache_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cache_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cache_bank/mbist.sdc"]

# Port budgets from the top floorplan: every input comes from a register in the strip
# under the bank's column, and every output goes into one, the grants and valids included.
# Outputs drive 110 fF, the load that the flow sizes them for: the straight wires from a north-row
# bank over the bank below carry up to 49 fF, and routed detours up to 275 um long more.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 110.0
against = "mean"

# Scan shift at the top's test pins
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# SRAMs: the kit's views, typical only, with the project's models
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

# The kit's model of this register file has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# The bank's reset arrives from the top's reset tree, whose stages already bypass their
# registers in test mode, so the bank itself has no use for test_mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the test pin of its interface; the top applies test mode to the bank's reset"
