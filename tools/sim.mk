# TESTBENCH RUNS
# Sources and runs are read from the release's design file, so that these targets run
# what sign-off runs.
BENCH_DIR ?= $(RELEASE_BUILD)/bench
BENCH_PERIOD_NS ?= $(CORE_PERIOD_NS)
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_VERILATOR = $(BENCH_DIR)/verilator/Vpluvialis_rts_tb

.PHONY: sim-verilator sim-poppy sim-run sim-files

sim-files: $(BENCH_DIR)/bench.f $(BENCH_DIR)/runs.txt

$(BENCH_DIR)/bench.f: $(DESIGN_JSON) $(DESIGN_READY)
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	ls rtl/macros/*.v >> $@
	printf '%s\n' $(BENCH_KIT_MODELS) >> $@

$(BENCH_DIR)/runs.txt: $(DESIGN_JSON)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $@

$(BENCH_VERILATOR): $(BENCH_DIR)/bench.f $(shell cat $(BENCH_DIR)/bench.f 2>/dev/null)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --top-module pluvialis_rts_tb -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/verilator \
	    -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/verilator_build.log 2>&1 \
	    || { grep -A4 '%Error' $(BENCH_DIR)/verilator_build.log | head -40; exit 1; }

sim-verilator: $(BENCH_VERILATOR) $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; total=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(BENCH_VERILATOR) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	    last=$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$${last:-no verdict}"; \
	    grep -h '^FIGURE' $(BENCH_DIR)/logs/$$name.log | grep -v 'FIGURE cycles' | sed 's/^/    /'; \
	    case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'total %.2f s\n' "$$total"; exit $$status

# one run, for example make sim-run RUN="+test=case +case=tests/cases/ordering_war_waw.txt"
sim-run: $(BENCH_VERILATOR)
	$(BENCH_VERILATOR) $(RUN) +period_ns=$(BENCH_PERIOD_NS)

sim-poppy: $(BENCH_DIR)/bench.f $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/poppy
	@status=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
	    poppy sim --threads $(BENCH_THREADS) --timescale 1ns/1ps -nospecify -f $(BENCH_DIR)/bench.f \
	        --top pluvialis_rts_tb --seed $(BENCH_SEED) $$arguments +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_DIR)/poppy/$$name.log 2>&1 < /dev/null; \
	    code=$$?; \
	    last=$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/poppy/$$name.log | tail -1); \
	    printf '%-28s exit %d  %s\n' "$$name" "$$code" "$${last:-no verdict}"; \
	    if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
