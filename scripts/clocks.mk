# Clock trees and flat timing

PYTHON ?= python3
CLOCKS_CPUS ?= 12-13

# Layouts of the final stage; openroad can't read the layout tool's database, so the stage's DEF is read,
# with the level's 6_final.spef unless a SPEF is named
CLOCK_STAGE ?= 6_final
CLOCK_BANK_DEF ?= build/cache_bank/results/asap7/cache_bank/base/$(CLOCK_STAGE).def
CLOCK_TOP_DEF ?= build/atomic_cache/results/asap7/atomic_cache/base/$(CLOCK_STAGE).def
CLOCK_BANK_SPEF ?=
CLOCK_TOP_SPEF ?=
CLOCK_BUILD := build/checks/clocks
CLOCK_ARGS ?=

# Netlists of the final stage, with each level's SPEF beside them unless named
FLAT_STAGE ?= 6_final
FLAT_TOP_NETLIST ?= build/atomic_cache/results/asap7/atomic_cache/base/$(FLAT_STAGE).v
FLAT_BANK_NETLIST ?= build/cache_bank/results/asap7/cache_bank/base/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?=
FLAT_BANK_SPEF ?=
FLAT_BUILD := build/checks/flat_timing
FLAT_ARGS ?=

.PHONY: clock-report flat-timing

# Both levels are reported even when the first fails
clock-report:
	@status=0; \
	$(PYTHON) scripts/clock_report.py --level cache_bank --stage $(CLOCK_STAGE) --def $(CLOCK_BANK_DEF) \
	  $(if $(CLOCK_BANK_SPEF),--spef $(CLOCK_BANK_SPEF)) \
	  --out $(CLOCK_BUILD) --cpus $(CLOCKS_CPUS) $(CLOCK_ARGS) || status=1; \
	$(PYTHON) scripts/clock_report.py --level atomic_cache --stage $(CLOCK_STAGE) --def $(CLOCK_TOP_DEF) \
	  $(if $(CLOCK_TOP_SPEF),--spef $(CLOCK_TOP_SPEF)) \
	  --out $(CLOCK_BUILD) --cpus $(CLOCKS_CPUS) $(CLOCK_ARGS) || status=1; \
	exit $$status

# Six sessions, two at a time, one thread each
flat-timing:
	$(PYTHON) scripts/flat_timing.py --stage $(FLAT_STAGE) --top-netlist $(FLAT_TOP_NETLIST) \
	  --bank-netlist $(FLAT_BANK_NETLIST) $(if $(FLAT_TOP_SPEF),--top-spef $(FLAT_TOP_SPEF)) \
	  $(if $(FLAT_BANK_SPEF),--bank-spef $(FLAT_BANK_SPEF)) --out $(FLAT_BUILD) --jobs 2 --cpus $(CLOCKS_CPUS) $(FLAT_ARGS)
