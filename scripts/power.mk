# Power runs at TT

ifndef TOOLS_DIR
include tools/tools.mk
endif

PYTHON ?= python3
POWER_BUILD ?= build/checks/power

# Two threads on two cores, beside the layout runs
POWER_THREADS ?= 2
POWER_PIN ?= taskset -c 10-11

# Final stage of both levels
POWER_STAGE ?= 6_final
POWER_BANK_RESULTS ?= build/cache_bank/results/asap7/cache_bank/base
POWER_TOP_RESULTS ?= build/atomic_cache/results/asap7/atomic_cache/base
POWER_BANK_NETLIST ?= $(POWER_BANK_RESULTS)/$(POWER_STAGE).v
POWER_BANK_SPEF ?= $(POWER_BANK_RESULTS)/$(POWER_STAGE).spef
POWER_BANK_DB ?= $(POWER_BANK_RESULTS)/$(POWER_STAGE).odb
POWER_BANK_SDC ?= $(POWER_BANK_RESULTS)/$(POWER_STAGE).sdc
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/$(POWER_STAGE).v
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/$(POWER_STAGE).spef
POWER_TOP_DB ?= $(POWER_TOP_RESULTS)/$(POWER_STAGE).odb
POWER_TOP_SDC ?= $(POWER_TOP_RESULTS)/$(POWER_STAGE).sdc

# A missing SPEF is extracted from the routed database; placed stages take placement instead
POWER_BANK_PARASITICS ?= spef
POWER_TOP_PARASITICS ?= spef

POWER_SIMULATOR ?= verilator
POWER_TIMER ?= sta
POWER_LAYOUT_TOOL ?= $(PNR_EXE)

.PHONY: power-runs

# Full load, partial load, idle and BIST on the netlists of both levels
power-runs:
	$(POWER_PIN) $(PYTHON) scripts/power_runs.py --build=$(POWER_BUILD) --jobs=$(POWER_THREADS) \
	  --bank-netlist=$(POWER_BANK_NETLIST) --bank-spef=$(POWER_BANK_SPEF) --bank-db=$(POWER_BANK_DB) \
	  --bank-sdc=$(POWER_BANK_SDC) --bank-parasitics=$(POWER_BANK_PARASITICS) \
	  --top-netlist=$(POWER_TOP_NETLIST) --top-spef=$(POWER_TOP_SPEF) --top-db=$(POWER_TOP_DB) \
	  --top-sdc=$(POWER_TOP_SDC) --top-parasitics=$(POWER_TOP_PARASITICS) \
	  --simulator='$(POWER_SIMULATOR)' --sta='$(POWER_TIMER)' --layout-tool='$(POWER_LAYOUT_TOOL)'
