include flow/settings.mk

BUILD ?= build
CHECKS_DIR = $(RELEASE_BUILD)/checks
FLOW_DIR ?= $(BUILD)/flow
include mk/release.mk
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# DESIGNS UNDER CHECK
# The final layout and the floorplan are those of the release (mk/release.mk).
VT_DESIGN ?= $(FINAL_DIR)/6_final.def
GATED_DESIGN ?= $(FINAL_DIR)/6_final.def
CLOCK_DESIGN ?= $(FINAL_DIR)/6_final.def
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_SHIFT_SDC ?= $(SHIFT_SDC)
CLOCK_PENDING ?= signoff/pending
CLOCK_SPEF ?= $(if $(filter $(FINAL_DIR)/6_final.def,$(CLOCK_DESIGN)),$(wildcard $(FINAL_DIR)/6_final.spef))
SCAN_NETLIST ?= $(FINAL_DIR)/6_final.v
SHIFT_NETLIST ?= $(FINAL_DIR)/6_final.v
FLOORPLAN_DEF ?= $(FLOW_DIR)/4_place.def
FLOORPLAN_ONLY ?= outline,utilization,macros,keepouts,pins,layers,chains
ROUTE_CORNERS ?= func=$(FINAL_DIR)/reports/6_final.corners.txt shift=$(FINAL_DIR)/reports/6_final.shift.corners.txt
ROUTE_DRC ?= $(lastword $(wildcard $(addprefix $(FINAL_DIR)/reports/,$(FINAL_DRC_REPORTS))))
LATENCY_CASE ?=

# SIMULATION MODELS
# The kit models its cells at one threshold only, so the other thresholds get
# renamed copies, without the primitives that the first copy already defines.
RTL_MODELS = $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
KIT_MODEL_FILES = asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
GATE_MODELS = $(addprefix $(KIT_MODEL_DIR)/,$(KIT_MODEL_FILES)) \
    $(foreach vt,L SL,$(addprefix $(CHECKS_DIR)/cells/$(vt)/,$(KIT_MODEL_FILES)))
MACRO_MODELS = $(wildcard rtl/macros/*.v)

$(CHECKS_DIR)/cells/%.v:
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$(notdir $(@D))/g" \
	    $(KIT_MODEL_DIR)/$(notdir $@) > $@

.PHONY: checks vt-share gated-share read-issue-latency return-latency gate-check gate-share shift-exceptions issue-rates check-views \
    check-cases floorplan-targets route-targets

checks: vt-share gated-share clock-report read-issue-latency return-latency gate-check xcheck scan-shift shift-exceptions \
    spare-capacity gate-share issue-rates

# CELL AND CLOCK SHARES
vt-share:
	python3 scripts/vt_share.py $(VT_DESIGN)

gated-share:
	python3 scripts/gated_share.py $(GATED_DESIGN) --lef $(CELL_LEFS) $(MACRO_LEFS)

# READ-ISSUE LATENCY
# The testbench is built for the release's core period, in a folder of its own.
read-issue-latency: $(DESIGN_READY)
	python3 scripts/read_issue_latency.py --period-ns $(CORE_PERIOD_NS) --build-dir $(CHECKS_DIR)/latency_$(CORE_PERIOD_PS)ps \
	    --rtl-dir $(DESIGN_RTL_DIR) $(if $(LATENCY_CASE),--case $(LATENCY_CASE))

# READ RETURN BOUND
# The testbench's return-latency run, which fails above 2 phy_clk plus 6 core_clk cycles.
# The bound that it prints must also be the one of the release's clock periods.
RETURN_CASE ?=
RETURN_BOUND_NS = $(shell python3 -c 'import json; \
    period = {clock["port"]: clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]}; \
    print(format(2 * period["phy_clk"] + 6 * period["core_clk"], ".3f"))')

return-latency:
	@mkdir -p $(CHECKS_DIR)
	@$(MAKE) --no-print-directory -f Makefile sim-run RUN="+test=return_latency $(RETURN_CASE)" \
	    > $(CHECKS_DIR)/return_latency.log 2>&1; \
	grep -E "read return|BENCH" $(CHECKS_DIR)/return_latency.log; \
	grep -q "bound $(RETURN_BOUND_NS) ns" $(CHECKS_DIR)/return_latency.log \
	    || { echo "return-latency: FAIL, the run's bound is not $(if $(RETURN_BOUND_NS),$(RETURN_BOUND_NS) ns,known)"; exit 1; }; \
	grep -q "BENCH PASS" $(CHECKS_DIR)/return_latency.log

# REGIONAL GATES
# The second testbench build of the release's sign-off configuration, which
# carries the gate checks, on its runs in the simulator that sign-off runs it in.
# GATE_RUN names one run instead. For the bad input, GATE_CASE names a sed script
# that edits the release's RTL file named by GATE_CASE_RTL into a copy, which
# stands in for it. GATE_RTL_RELEASE=1.0 puts release 1.0's RTL under the
# release's testbench, the bad input of the staging gate check.
GATE_CONFIG = $(SIGNOFF_CONFIG)
GATE_CASE ?=
GATE_CASE_RTL ?=
GATE_RUN ?=
GATE_JOBS ?= 4
GATE_RTL_RELEASE ?= $(RELEASE)
GATE_DESIGN_DIR = $(if $(filter 1.0,$(GATE_RTL_RELEASE)),$(RELEASE_1_0_DIR)/rtl,$(DESIGN_RTL_DIR))
GATE_DESIGN_RTL = $(if $(filter 1.0,$(GATE_RTL_RELEASE)),$(RELEASE_1_0_RTL),$(DESIGN_RTL))
GATE_READY = $(if $(filter 1.0,$(GATE_RTL_RELEASE) $(RELEASE)),$(RELEASE_1_0_READY))
GATE_DIR = $(CHECKS_DIR)/$(if $(GATE_CASE),$(basename $(notdir $(GATE_CASE))),gate$(if $(filter-out $(RELEASE),$(GATE_RTL_RELEASE)),_rtl_$(subst .,_,$(GATE_RTL_RELEASE))))
GATE_SOURCE = $(if $(GATE_CASE),$(GATE_DESIGN_DIR)/$(GATE_CASE_RTL))
GATE_REPLACED = $(if $(GATE_CASE),$(GATE_DIR)/$(GATE_CASE_RTL))
GATE_RTL = $(filter-out $(GATE_SOURCE),$(GATE_DESIGN_RTL)) $(GATE_REPLACED)
GATE_BENCH_READ = import tomllib; bench = tomllib.load(open("$(GATE_CONFIG)", "rb"))["extra_bench"][0];
GATE_BENCH = $(shell python3 -c '$(GATE_BENCH_READ) print(" ".join(bench["files"]))')
GATE_BUILD = taskset -c $(FLOW_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module pluvialis_rts_tb -j $(GATE_JOBS)

gate-check: $(GATE_READY)
	mkdir -p $(GATE_DIR)
	$(if $(GATE_CASE),sed -f $(GATE_CASE) $(GATE_SOURCE) > $(GATE_REPLACED) && ! cmp -s $(GATE_SOURCE) $(GATE_REPLACED) \
	    || { echo "gate-check: $(GATE_CASE) changes nothing in $(GATE_SOURCE)"; exit 1; })
	$(GATE_BUILD) -Mdir $(GATE_DIR)/obj $(GATE_RTL) $(GATE_BENCH) $(MACRO_MODELS) $(RTL_MODELS) \
	    > $(GATE_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(GATE_DIR)/build.log | head -20; exit 1; }
	$(if $(GATE_RUN),echo '$(GATE_RUN)',python3 -c '$(GATE_BENCH_READ) print("\n".join(bench["plusargs"]))') > $(GATE_DIR)/runs.txt
	@status=0; \
	while read -r arguments; do \
	    log=$(GATE_DIR)/sim_$$(echo $$arguments | tr -d '+' | tr ' =' '_-').log; \
	    taskset -c $(FLOW_CPUS) $(GATE_DIR)/obj/Vpluvialis_rts_tb $$arguments +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    verdict=$$(grep -E '^BENCH' $$log | tail -1); \
	    echo "$$arguments: $${verdict:-no verdict}"; \
	    grep -E "BENCH FAIL|Error" $$log | head -3; \
	    [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "%Error" $$log || status=1; \
	done < $(GATE_DIR)/runs.txt; \
	exit $$status

# OPEN SHARE OF THE REGIONAL GATES
# The second testbench build prints, with +gate_share, the core_clk edges at which
# each regional gate was open, counted where its gate check is armed. GATE_SHARE_RTL
# names the RTL under it (the release's by default, or 1.0 for release 1.0's drain
# window), GATE_SHARE_RUNS the runs, one plusarg set between commas.
# The error limit is raised because the simulator ends a run at its first error,
# before the shares are printed, and release 1.0's RTL fails the staging check.
# The errors are counted instead, and they still fail the target.
GATE_SHARE_RTL ?= $(RELEASE)
GATE_SHARE_RUNS ?= +test=workload,+test=core_reset,+test=reset_idle
GATE_SHARE_DIR = $(CHECKS_DIR)/gate_share_$(subst .,_,$(GATE_SHARE_RTL))
GATE_SHARE_SOURCES = $(if $(filter 1.0,$(GATE_SHARE_RTL)),$(RELEASE_1_0_RTL),$(DESIGN_RTL))
GATE_SHARE_BENCH = $(shell python3 -c 'import tomllib; \
    bench = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"][0]; print(" ".join(bench["files"]))')
ifneq ($(filter gate-share,$(MAKECMDGOALS)),)
ifeq ($(filter 1.0 $(RELEASE),$(GATE_SHARE_RTL)),)
$(error GATE_SHARE_RTL is $(GATE_SHARE_RTL), not 1.0 or $(RELEASE))
endif
endif

$(GATE_SHARE_DIR)/obj/Vpluvialis_rts_tb: $(GATE_SHARE_SOURCES) $(GATE_SHARE_BENCH) $(MACRO_MODELS)
	mkdir -p $(GATE_SHARE_DIR)
	$(GATE_BUILD) -Mdir $(GATE_SHARE_DIR)/obj $(GATE_SHARE_SOURCES) $(GATE_SHARE_BENCH) $(MACRO_MODELS) $(RTL_MODELS) \
	    > $(GATE_SHARE_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(GATE_SHARE_DIR)/build.log | head -20; exit 1; }

gate-share: $(GATE_SHARE_DIR)/obj/Vpluvialis_rts_tb
	@echo '$(GATE_SHARE_RUNS)' | tr ',' '\n' > $(GATE_SHARE_DIR)/runs.txt
	@echo "gate-share: release $(GATE_SHARE_RTL) RTL under the release's testbench"
	@while read -r arguments; do \
	    log=$(GATE_SHARE_DIR)/sim_$$(echo $$arguments | tr -d '+' | tr ' =' '_-').log; \
	    { taskset -c $(FLOW_CPUS) $< $$arguments +gate_share +verilator+error+limit+1000000000 +period_ns=$(CORE_PERIOD_NS) \
	        > $$log 2>&1 < /dev/null; echo $$? > $$log.code; } & \
	done < $(GATE_SHARE_DIR)/runs.txt; \
	wait
	@status=0; \
	while read -r arguments; do \
	    log=$(GATE_SHARE_DIR)/sim_$$(echo $$arguments | tr -d '+' | tr ' =' '_-').log; \
	    verdict=$$(grep -E '^BENCH' $$log | tail -1); \
	    cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	    errors=$$(grep -c '%Error' $$log); \
	    echo "$$arguments: $${verdict:-no verdict}, $${cycles:-no} core cycles, $$errors errors"; \
	    grep -m 1 '%Error' $$log; \
	    grep '^GATE u_cg_stage_' $$log; \
	    awk '/^GATE u_cg_/ { open += $$4; edges += $$6; gates++ } \
	        END { printf "GATE total of %d gates open %d of %d edges (%.1f%%)\n", gates, open, edges, edges ? 100 * open / edges : 0 }' $$log; \
	    [ "$$(cat $$log.code)" -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$errors -eq 0 ] && grep -q '^GATE u_cg_stage_' $$log \
	        || status=1; \
	done < $(GATE_SHARE_DIR)/runs.txt; \
	exit $$status

# SHIFT-MODE EXCEPTIONS
# Every D pin that the shift constraints cut from hold must sit on a scan flop whose
# SE follows scan_en through buffers and inverters only.
shift-exceptions:
	python3 scripts/check_shift_exceptions.py $(SHIFT_NETLIST) --sdc $(SHIFT_SDC) --lib $(SLOW_LIBS)

# ISSUE RATE BY DEPTH AND LEAD
# The rates that the specification gives at other queue depths and stream leads, at the
# release's core period, and the design's own setting held to the 85% bar. For the bad
# input, ISSUE_RATE_CASE names a file of plusargs for the design's run, which then runs
# alone. Outside CI, about five minutes on four processors. The testbench's file list is
# made by the Makefile, because this file is also read alone, before the one that names it.
ISSUE_RATE_CASE ?=
# The bench folder is the simulation include's, when this file is read alone.
BENCH_DIR ?= $(RELEASE_BUILD)/bench
ISSUE_RATE_JOBS ?= 4
issue-rates:
	@$(MAKE) --no-print-directory -f Makefile sim-files > /dev/null
	python3 scripts/issue_rates.py --period-ns $(CORE_PERIOD_NS) --file-list $(BENCH_DIR)/bench.f \
	    --build-dir $(BENCH_DIR)/rates --jobs $(ISSUE_RATE_JOBS) \
	    $(if $(ISSUE_RATE_CASE),--case $(ISSUE_RATE_CASE) --depths --leads)

# HAND-OFF VIEWS
# Written by make views. The die area comes from the hand-off DEF. A bad case
# may leave out the LEF or a set of models to test one part alone.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_TOP ?= $(DESIGN_TOP)
VIEWS_NETLIST ?= $(VIEWS_DIR)/$(VIEWS_TOP).v
VIEWS_LEF ?= $(VIEWS_DIR)/$(VIEWS_TOP).lef
VIEWS_LIBS ?= $(foreach corner,slow typical fast,$(corner)=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SHIFT_LIBS ?= $(foreach corner,slow fast,$(corner)=$(VIEWS_DIR)/$(VIEWS_TOP)_shift_$(corner).lib)
VIEWS_DEF ?= $(VIEWS_DIR)/$(VIEWS_TOP).def

check-views:
	python3 scripts/check_views.py --top $(VIEWS_TOP) --netlist $(VIEWS_NETLIST) \
	    $(if $(VIEWS_LEF),--lef $(VIEWS_LEF)) $(if $(VIEWS_DEF),--def $(VIEWS_DEF)) \
	    $(if $(VIEWS_LIBS),--lib $(VIEWS_LIBS)) $(if $(VIEWS_SHIFT_LIBS),--shift-lib $(VIEWS_SHIFT_LIBS))

# FLOORPLAN AND ROUTING TARGETS
floorplan-targets:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --only $(FLOORPLAN_ONLY)

route-targets:
	python3 scripts/route_gate.py --corners $(ROUTE_CORNERS) --drc $(ROUTE_DRC)

# HAND-OFF SDC
# Each mode's hand-off SDC is read alone, one corner to a session, on the hand-off
# netlist and SPEF with the kit's Liberty. It must match every object, constrain every
# port and reproduce the port slacks of the block's own constraints. HANDOFF_SDC_CASE
# names a sed script that spoils the files first, for the bad input.
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CASE ?=
HANDOFF_SDC_DIR = $(CHECKS_DIR)/$(if $(HANDOFF_SDC_CASE),cases/$(basename $(notdir $(HANDOFF_SDC_CASE))),handoff_sdc)
HANDOFF_SDC_CORNERS = slow fast
# On the final layout the two sessions agree to 0.04 ps (paths from the register files
# at the fast corner) and to the printed 1 fs elsewhere. Dropping the driving cells
# moves the PHY inputs' fast hold by 1.2 ps, and the plain clock in place of the
# reference pin moves every port group by 160 ps or more.
HANDOFF_SDC_TOLERANCE = 0.5

.PHONY: check-views-sdc handoff-sdc-files handoff-sdc-sessions
# The small views of the bad case for check-views come without constraints.
check-views: $(if $(filter $(DESIGN_TOP),$(VIEWS_TOP)),check-views-sdc)

handoff-sdc-files:
	mkdir -p $(HANDOFF_SDC_DIR)
	for mode in $(HANDOFF_SDC_MODES); do \
	    $(if $(HANDOFF_SDC_CASE),sed -f $(HANDOFF_SDC_CASE),cat) $(VIEWS_DIR)/$(VIEWS_TOP).$${mode}$(BIN_SUFFIX).sdc > $(HANDOFF_SDC_DIR)/$$mode.sdc || exit 1; \
	done

check-views-sdc: handoff-sdc-sessions
	status=0; \
	for mode in $(HANDOFF_SDC_MODES); do \
	    python3 scripts/handoff_sdc.py check --mode $$mode --sdc $(HANDOFF_SDC_DIR)/$$mode.sdc \
	        --own $(VIEWS_DIR)/work/$${mode}$(BIN_SUFFIX).own.txt --tolerance $(HANDOFF_SDC_TOLERANCE) \
	        $(foreach corner,$(HANDOFF_SDC_CORNERS),--session $(corner) $(HANDOFF_SDC_DIR)/$$mode.$(corner).log $(HANDOFF_SDC_DIR)/$$mode.$(corner).txt) \
	        || status=1; \
	done; \
	exit $$status

# BAD INPUTS
# Each check runs on its own bad case and must fail there, for the reason that
# the case was written for.
define expect_failure
	@if $(MAKE) --no-print-directory -f mk/checks.mk $(1) > $(CHECKS_DIR)/cases/$(2).log 2>&1; then \
	    echo "check-cases: $(2) passed its bad input"; exit 1; \
	elif grep -q "$(3)" $(CHECKS_DIR)/cases/$(2).log; then \
	    echo "check-cases: $(2) failed as expected"; grep -E "$(3)" $(CHECKS_DIR)/cases/$(2).log | head -3; \
	else \
	    echo "check-cases: $(2) failed for another reason"; tail -5 $(CHECKS_DIR)/cases/$(2).log; exit 1; \
	fi
endef

check-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	$(call expect_failure,floorplan-targets FLOORPLAN_DEF=tests/cases/floorplan_other_die.def FLOORPLAN_ONLY=outline,floorplan_die,frozen outline)
	$(call expect_failure,floorplan-targets FLOORPLAN_DEF=tests/cases/floorplan_rotated_macro.def FLOORPLAN_ONLY=macros,floorplan_macro,is W)
	$(call expect_failure,route-targets ROUTE_CORNERS=func=tests/cases/route_gate_negative_slack.txt \
	    ROUTE_DRC=/dev/null,route_slack,slow/setup/core_clk .*FAIL)
	$(call expect_failure,route-targets ROUTE_CORNERS=func=$(FINAL_DIR)/reports/6_final.corners.txt \
	    ROUTE_DRC=tests/cases/route_gate_drc_marker.rpt,route_drc,route-gate/drc .*FAIL)
	$(call expect_failure,vt-share VT_DESIGN=tests/cases/vt_share_slvt_heavy.def,vt_share,vt_share: FAIL)
	$(call expect_failure,gated-share GATED_DESIGN=tests/cases/gated_share_trunk_heavy.v,gated_share,gated_share: FAIL)
	$(call expect_failure,clock-report CLOCK_DESIGN=tests/cases/clock_report_no_tree.v CLOCK_SDC=tests/cases/clock_report_small.sdc CLOCK_PENDING=/dev/null \
	    CLOCK_SHIFT_SDC=tests/cases/clock_report_small_shift.sdc CLOCK_REPORT_FILE=$(CHECKS_DIR)/cases/clock_report_table.txt,clock_report,exceeds)
	$(call expect_failure,clock-report CLOCK_DESIGN=tests/cases/clock_report_unshared_branches.v CLOCK_SDC=tests/cases/clock_report_small.sdc CLOCK_PENDING=/dev/null \
	    CLOCK_SHIFT_SDC=tests/cases/clock_report_small_shift.sdc CLOCK_REPORT_FILE=$(CHECKS_DIR)/cases/clock_report_unshared.txt,clock_report_unshared,\
	    FAIL. func: core_clk OCV spread [0-9.]* ps exceeds 60 ps; shift: scan_clk OCV spread [0-9.]* ps exceeds 60 ps$$)
	$(call expect_failure,read-issue-latency LATENCY_CASE=tests/cases/latency_busy_bank.args,read_issue_latency,exceeds)
	$(call expect_failure,return-latency RETURN_CASE=+earlier_read,return_latency,read return took)
	$(call expect_failure,-f tools/sim.mk issue-rates ISSUE_RATE_CASE=tests/cases/issue_rate_lead_3.args,issue_rates,\
	    setting .design .lead=3. gives [0-9.]*%. below 85%)
	$(call expect_failure,-f mk/model.mk model-rates MODEL_RATE_CASE=tests/cases/model_rate_lead_2.args,model_rates,\
	    depth 16 gives [0-9.]*%. below the required 85%)
	$(call expect_failure,xcheck XCHECK_CASE=tests/cases/xcheck_reset_dropped,xcheck,unknown)
	$(call expect_failure,gate-check GATE_CASE=tests/cases/gate_group3_held_open.sed GATE_CASE_RTL=rts_bank_group.sv,gate_group3,u_cg_bank_group3.*gate open)
	$(call expect_failure,gate-check GATE_RTL_RELEASE=1.0,gate_staging_release_1_0,u_cg_stage_.*gate open)
	$(call expect_failure,gate-check GATE_CASE=tests/cases/gate_staging_request_on_retire.sed GATE_CASE_RTL=rts_drain.sv,gate_staging,u_cg_stage_.*gate open)
	$(call expect_failure,scan-shift SCAN_NETLIST=tests/cases/scan_crossed_chains.v SCAN_DIR=$(CHECKS_DIR)/cases/crossed,scan_crossed,MISORDERED)
	$(call expect_failure,scan-shift SCAN_NETLIST=tests/cases/scan_broken_chain.v SCAN_DIR=$(CHECKS_DIR)/cases/broken,scan_broken,BROKEN)
	$(call expect_failure,scan-shift SCAN_NETLIST=tests/cases/scan_skipped_flop.v SCAN_DIR=$(CHECKS_DIR)/cases/skipped,scan_skipped,chains hold)
	$(call expect_failure,shift-exceptions SHIFT_NETLIST=tests/cases/shift_exceptions_nand_enable.v \
	    SHIFT_SDC=tests/cases/shift_exceptions_small.sdc,shift_exceptions,SE is driven by NAND2)
	$(call expect_failure,check-views VIEWS_TOP=views_small VIEWS_NETLIST=tests/cases/views_small.v VIEWS_LEF=tests/cases/views_pin_removed.lef \
	    VIEWS_DEF=tests/cases/views_small.def VIEWS_LIBS="slow=tests/cases/views_small_slow.lib fast=tests/cases/views_small_fast.lib" \
	    VIEWS_SHIFT_LIBS=,check_views,missing from the lef)
	$(call expect_failure,check-views VIEWS_TOP=views_shift_small VIEWS_NETLIST=tests/cases/views_shift_small.v VIEWS_LEF= VIEWS_DEF= VIEWS_LIBS= \
	    VIEWS_SHIFT_LIBS="slow=tests/cases/views_shift_small_slow.lib fast=tests/cases/views_shift_fast_with_slow_delays.lib",check_views_shift,FAIL  shift clock-to-q late)
	$(call expect_failure,check-views-sdc HANDOFF_SDC_MODES=func \
	    HANDOFF_SDC_CASE=tests/cases/handoff_sdc_ideal_clock.sed,handoff_sdc_ideal_clock,ps with the hand-off constraints)
	$(call expect_failure,check-views-sdc HANDOFF_SDC_MODES=func \
	    HANDOFF_SDC_CASE=tests/cases/handoff_sdc_unknown_port.sed,handoff_sdc_unknown_port,reading the constraints)
	@$(MAKE) --no-print-directory -f mk/checks.mk spare-cases

include tools/checks.mk
include mk/spares.mk
