# Atomic cache top

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
TOP_FLOW_DIR := $(FLOW_DIR)/atomic_cache

export DESIGN_NAME = atomic_cache
export DESIGN_NICKNAME = atomic_cache
export PLATFORM = asap7

# Netlist from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/atomic_cache/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/atomic_cache/top.sdc

# Bank views, written by the bank flow
export BANK_LEF ?= $(PROJECT_DIR)/build/cache_bank/views/cache_bank.lef
export BANK_LIB_SLOW ?= $(PROJECT_DIR)/build/cache_bank/views/cache_bank_slow.lib
export BANK_LIB_FAST ?= $(PROJECT_DIR)/build/cache_bank/views/cache_bank_fast_hold.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)

# Threshold voltages, RVT first for flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT

# Slow and fast corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

# Floorplan: a 592 um x 296 um outline with the core on the row and site grid
export DIE_AREA = 0 0 592 296
export CORE_AREA = 1.08 1.08 590.868 294.84
export STRIP_HEIGHT = 64
export BANK_CHANNEL = 12
# 1.728 um is the least common multiple of the site width and the M1 to M7 track pitches
export BANK_PITCH_GRID = 1.728
export CONTROL_WIDTH = 14
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pins/atomic_cache.pins
export WEST_PIN_LAYER = M4
export SOUTH_PIN_LAYER = M5

# Scan flops, with the TAP's clock left off the chains
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_OFF_CLOCKS = jtag_tck

# Banks, and the rows left free beside them. place_macro puts the banks' pins on
# their tracks, which leaves the banks off the site grid and up to 0.1 um off their slots.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/check_banks.tcl
export MACRO_SITE_GRID = 0
export MACRO_MIN_GAP = 11.8
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Taps and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
export BUMP_PITCH = 50

# Routing layers: the top signals stay on M1 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Placement: units fenced along the strip, chains stitched after a first placement with the
# flops of each clock gate kept together, so that shift paths between neighbours see little skew
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export REGION_DENSITY = 0.5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:32-47 fabric_clk:48-48
export SCAN_ORDER = gates
export SCAN_BAND = 2.16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_constraints.tcl
export ASYNC_INPUTS = core_rst_n fabric_rst_n jtag_trst_n

# Keep repaired slews 5% under their limits; sign-off's extraction read one routed wire 1.5%
# slower than the flow's (0.3249 ns against 0.32 at SS in run r16)
export SLEW_MARGIN = 5

# Setup repair after the buffering at placement, LVT ahead of SLVT
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl
export SLVT_LIMIT = 32

# Clock tree and repair
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export BANK_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
