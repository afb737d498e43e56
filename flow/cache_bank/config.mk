# Cache bank partition

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = cache_bank
export DESIGN_NICKNAME = cache_bank
export PLATFORM = asap7

# Netlist from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/cache_bank/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/cache_bank/bank.sdc

# SRAM views
BANK_MACROS = fakeram_32x46 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages, RVT first for flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT

# Slow and fast corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: a 128 um x 108 um outline with the core on the row grid
export DIE_AREA = 0 0 128 108
export CORE_AREA = 1.08 1.08 126.90 106.92
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(BANK_FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(BANK_FLOW_DIR)/pins/cache_bank.pins
export PIN_LAYER = M5
export PIN_EDGE_MARGIN = 8

# Macros and their keep-out rings
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/cache_bank/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK_FLOW_DIR)/check_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R

# Taps and power grid
export TAPCELL_TCL = $(BANK_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(BANK_FLOW_DIR)/cache_bank/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW_DIR)/check_supplies.tcl

# Routing layers: the partition stays on M1 to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/check_constraints.tcl
export SCAN_CHAINS = core_clk:0-3
export SCAN_ORDER = loop

# Clock tree of LVT buffers, which take about 20% off the insertion delay of RVT ones;
# timing is repaired once the port budgets follow the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
