# Testbench build and runs in Verilator

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 1.176

# Design and bench sources as the sign-off configuration lists them, with the memory models and
# the clock-gate cell model that the sign-off command supplies by itself
TB_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_MODELS = models/fakeram_32x46.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv $(wildcard tb/cells/*.sv)
TB_BINARY = $(TB_BUILD)/obj/atc_tb

# Probes that look inside the banks, at the pending table's occupancy and at the wait after each fill. The sign-off
# bench must not reach inside the design, so they stay out of design.json and each run is told with +probes that they
# are there.
TB_PROBES = tb/atc_pending_probe.sv tb/atc_wait_probe.sv

$(TB_BINARY): $(TB_RTL) $(TB_FILES) $(TB_MODELS) $(TB_PROBES) design.json
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(TB_THREADS) \
		--top-module atc_tb -Mdir $(TB_BUILD)/obj -o atc_tb $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(TB_PROBES) \
		> $(TB_BUILD)/build.log 2>&1 || (grep -E '%Error' $(TB_BUILD)/build.log | head -40; exit 1)

.PHONY: tb tb-build
tb-build: $(TB_BINARY)

# Run every line of tb/runs.txt and print each verdict with its time
tb: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(TB_BINARY) $$args +probes +period_ns=$(TB_PERIOD_NS) > "$(TB_BUILD)/logs/$$name.log" 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' "$(TB_BUILD)/logs/$$name.log" | tail -1); \
		printf '%-64s %6.2f s  %s\n' "$$name" "$$seconds" "$${verdict:-NO VERDICT}"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done < tb/runs.txt; \
	printf 'total %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed
