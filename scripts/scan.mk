# Scan shift simulation of the layout netlists

ifndef TOOLS_DIR
include tools/tools.mk
endif

PYTHON ?= python3
SCAN_FLUSH_BUILD := build/checks/scan_flush
SCAN_FLUSH_CORES ?= 8-9

# Netlists of the final stage, unless a stage is given (SCAN_FLUSH_STAGE=3_place)
SCAN_FLUSH_STAGE ?= 6_final
SCAN_BANK_STAGE ?= $(SCAN_FLUSH_STAGE)
SCAN_TOP_STAGE ?= $(SCAN_FLUSH_STAGE)
SCAN_BANK_RESULTS := build/cache_bank/results/asap7/cache_bank/base
SCAN_TOP_RESULTS := build/atomic_cache/results/asap7/atomic_cache/base
SCAN_BANK_NETLIST ?= $(SCAN_BANK_RESULTS)/$(SCAN_BANK_STAGE).v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/$(SCAN_TOP_STAGE).v

SCAN_FLUSH_RUN = SIM_SCAN_FLUSH='$(SIM_SCAN_FLUSH)' taskset -c $(SCAN_FLUSH_CORES) $(PYTHON) scripts/scan_flush.py \
  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLUSH_BANK_ARGS = --level bank --netlist $(SCAN_BANK_NETLIST) --chains $(SCAN_BANK_RESULTS)/scan_chains.txt
SCAN_FLUSH_TOP_ARGS = --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_RESULTS)/scan_chains.txt \
  --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_RESULTS)/scan_chains.txt

.PHONY: scan-flush scan-flush-bank scan-flush-top scan-flush-selftest

# Every chain of the bank, and of the top with its eight banks
scan-flush-bank:
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_BANK_ARGS) --build $(SCAN_FLUSH_BUILD)/bank

scan-flush-top:
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_TOP_ARGS) --build $(SCAN_FLUSH_BUILD)/top

# Run both levels even when the first fails
scan-flush:
	@status=0; \
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_BANK_ARGS) --build $(SCAN_FLUSH_BUILD)/bank || status=1; \
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_TOP_ARGS) --build $(SCAN_FLUSH_BUILD)/top || status=1; \
	exit $$status

# The check must fail on a bank netlist with chain 2 cut at its scan input, and on one
# with the scan enable of a flop in chain 1 tied low, which only the simulation can see
scan-flush-selftest:
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_BANK_ARGS) --build $(SCAN_FLUSH_BUILD)/selftest_cut --break 2 --break-mode cut --expect-fail
	$(SCAN_FLUSH_RUN) $(SCAN_FLUSH_BANK_ARGS) --build $(SCAN_FLUSH_BUILD)/selftest_enable --break 1 --break-mode enable --expect-fail
