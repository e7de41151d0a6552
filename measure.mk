# ==============================================================================
# measure.mk    Flat timing and own measurements of both levels
# ==============================================================================

.PHONY: flat flat-bad flat-budget-bad flat-slack-bad measure measure-bad budget-probe

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# FLAT_SOURCE=signoff reads the layout and parasitics of the sign-off runs of
# both levels. FLAT_SOURCE=stage reads the exports of FLAT_STAGE that
# flat-views writes into each level's folder, or with REVISION=eco the final
# netlist and SPEF files of each ECO database. The SPEF names hold the shell
# variables corner or side, which the recipe sets for each session.
FLAT_SOURCE   ?= signoff
FLAT_STAGE    ?= 6_final
FLAT_CLOCKS   ?= propagated
FLAT_THREADS  ?= 4

ifeq ($(REVISION),eco)
FLAT_OUT          := $(CHECK_OUT)/flat
FLAT_TOP_DIR      ?= $(CHECK_TOP_DIR)
FLAT_CORR_DIR     ?= $(CHECK_CORR_DIR)
FLAT_TOP_SIGNOFF  := $(CHECK_TOP_SIGNOFF)
FLAT_CORR_SIGNOFF := $(CHECK_CORR_SIGNOFF)
else
FLAT_OUT          := build/flat
FLAT_TOP_DIR      ?= build/pastor_trg
FLAT_CORR_DIR     ?= build/pastor_corr
FLAT_TOP_SIGNOFF  := build/signoff/pastor_trg
FLAT_CORR_SIGNOFF := build/signoff/pastor_corr
endif

ifeq ($(FLAT_SOURCE),stage)
FLAT_RUN          := $(FLAT_OUT)/$(FLAT_STAGE)
FLAT_TOP_NETLIST  := $(FLAT_TOP_DIR)/$(FLAT_STAGE).v
FLAT_CORR_NETLIST := $(FLAT_CORR_DIR)/$(FLAT_STAGE).v
FLAT_TOP_SPEF     := $(FLAT_TOP_DIR)/$(FLAT_STAGE)_$$side.spef
FLAT_CORR_SPEF    := $(FLAT_CORR_DIR)/$(FLAT_STAGE)_$$side.spef
else
FLAT_RUN          := $(FLAT_OUT)/signoff
FLAT_TOP_NETLIST  := $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_CORR_NETLIST := $(FLAT_CORR_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF     := $(FLAT_TOP_SIGNOFF)/parasitics/$$corner.spef
FLAT_CORR_SPEF    := $(FLAT_CORR_SIGNOFF)/parasitics/$$corner.spef
endif

ifeq ($(FLAT_CLOCKS),ideal)
FLAT_RUN := $(FLAT_RUN)_ideal
endif

# One sta session for each mode and corner, since a second corner's SPEF
# would replace the first's. Every session runs, and the summary fails the
# target when any of them failed.
flat:
	@case "$(FLAT_SOURCE)" in signoff|stage) ;; \
	  *) echo "FLAT_SOURCE must be signoff or stage"; exit 1 ;; esac
	rm -rf $(FLAT_RUN)
	@for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    case $$corner in ss_*) side=slow ;; *) side=fast ;; esac; \
	    session=$(FLAT_RUN)/$${mode}_$$corner; \
	    mkdir -p $$session; \
	    echo "flat timing, $$mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$$session \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORR_SPEF=$(FLAT_CORR_SPEF) \
	      sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	      > $$session/sta.log 2>&1; \
	    echo $$? > $$session/exit_status; \
	  done; \
	done
	@for session in $(FLAT_RUN)/*_*/; do \
	  echo "$$(basename $$session)"; cat $$session/budgets.rpt 2>/dev/null || echo "no budget table"; echo; \
	done > $(FLAT_RUN)/budgets.txt
	python3 scripts/measure.py flat $(FLAT_RUN)

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

# Each level's stage can be set apart while the other is not yet routed. The
# ECO databases have their final stage only. A database must be named as its
# sign-off report names it, since the report's digest of that path is
# checked.
MEASURE_STAGE      ?= 6_final
MEASURE_CORR_STAGE ?= $(MEASURE_STAGE)
MEASURE_TOP_STAGE  ?= $(MEASURE_STAGE)
MEASURE_FLAT       ?= $(FLAT_RUN)

ifeq ($(REVISION),eco)
MEASURE_CORR_DB      ?= $(CHECK_CORR_DIR)/6_final.odb
MEASURE_TOP_DB       ?= $(CHECK_TOP_DIR)/6_final.odb
MEASURE_CORR_SIGNOFF ?= $(CHECK_CORR_SIGNOFF)
MEASURE_TOP_SIGNOFF  ?= $(CHECK_TOP_SIGNOFF)
MEASURE_OUT          := $(CHECK_OUT)/measure
MEASURE_RESULTS      := $(MEASURE_OUT)/levels
else
MEASURE_CORR_DB      ?= build/pastor_corr/$(MEASURE_CORR_STAGE).odb
MEASURE_TOP_DB       ?= build/pastor_trg/$(MEASURE_TOP_STAGE).odb
MEASURE_CORR_SIGNOFF ?= build/signoff/pastor_corr
MEASURE_TOP_SIGNOFF  ?= build/signoff/pastor_trg
MEASURE_OUT          := build/measure
MEASURE_RESULTS      := $(MEASURE_OUT)/top_$(MEASURE_TOP_STAGE)_corr_$(MEASURE_CORR_STAGE)
endif
MEASURE_BENCH ?= $(MEASURE_TOP_SIGNOFF)/bench

# Static drop of the top from the power of its sign-off run, fed at the ends
# of its met5 straps (MEASURE_IR_FEED=pins feeds the whole strips instead),
# added to the partition's own drop and held to 3% per rail
MEASURE_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
MEASURE_IR_FEED  ?= ends
MEASURE_IR_LIMIT ?= 3.0

MEASURE_INPUTS := --corr-db $(MEASURE_CORR_DB) \
  --top-db $(MEASURE_TOP_DB) --flat $(MEASURE_FLAT) \
  --top-power $(MEASURE_TOP_SIGNOFF)/power/instances.tsv --top-report $(MEASURE_TOP_SIGNOFF)/report.json \
  --limits signoff/pastor_trg.limits.toml --tech-lef $(MEASURE_TECH_LEF) \
  --ir-feed $(MEASURE_IR_FEED) --ir-limit $(MEASURE_IR_LIMIT)

measure:
	python3 scripts/measure.py report $(MEASURE_INPUTS) --corr-report $(MEASURE_CORR_SIGNOFF)/report.json \
	  --bench $(MEASURE_BENCH) --out $(MEASURE_RESULTS)

# The measurement must fail on a workload log whose throughput line does not
# read as a number, and on a partition report whose VPWR drop of 3.0% leaves
# the top nothing of the 3%. Each bad input must give its own failure.
measure-bad:
	@mkdir -p $(MEASURE_OUT)/bad/bench
	sed 's/^FIGURE scores_per_cycle .*/FIGURE scores_per_cycle four/' \
	  $(MEASURE_BENCH)/run.test=workload.log > $(MEASURE_OUT)/bad/bench/run.test=workload.log
	@grep -q 'scores_per_cycle four' $(MEASURE_OUT)/bad/bench/run.test=workload.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text="3.0 % (at most 1)") for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VPWR"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(MEASURE_CORR_SIGNOFF)/report.json $(MEASURE_OUT)/bad/corr_report.json
	@grep -q '"text": "3.0 % (at most 1)"' $(MEASURE_OUT)/bad/corr_report.json
	@if python3 scripts/measure.py report $(MEASURE_INPUTS) --corr-report $(MEASURE_OUT)/bad/corr_report.json \
	    --bench $(MEASURE_OUT)/bad/bench --out $(MEASURE_OUT)/bad > $(MEASURE_OUT)/bad/measure.log 2>&1; then \
	  echo "measure.py passed a bad workload log and a bad partition drop"; exit 1; \
	fi
	@missed=0; \
	if grep 'FAIL.*scores_per_cycle' $(MEASURE_OUT)/bad/measure.log; then \
	  echo "measure.py failed on the bad workload log, as it must"; \
	else \
	  echo "measure.py did not fail on the bad workload log"; missed=1; \
	fi; \
	if grep 'FAIL.*ir_VPWR_total_pct.*over' $(MEASURE_OUT)/bad/measure.log; then \
	  echo "measure.py failed on the drop of both levels over 3%, as it must"; \
	else \
	  echo "measure.py did not fail on the drop of both levels over 3%"; missed=1; \
	fi; \
	if [ $$missed -ne 0 ]; then grep FAIL $(MEASURE_OUT)/bad/measure.log; exit 1; fi

# One session must fail when an internal net of the partition has lost its
# parasitics. The first D_NET without a port is cut from the partition SPEF.
FLAT_BAD := $(FLAT_OUT)/bad

flat-bad:
	rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)/session
	@corner=ss_100C_1v60; side=slow; \
	awk '/^\*D_NET/ { block = ""; inside = 1 } \
	  inside { block = block $$0 "\n"; if (/^\*END/) { inside = 0; \
	    if (!cut && block !~ /\n\*P /) cut = 1; else printf "%s", block }; next } \
	  { print }' $(FLAT_CORR_SPEF) > $(FLAT_BAD)/corr.spef; \
	if FLAT_MODE=func FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_BAD)/session \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORR_SPEF=$(FLAT_BAD)/corr.spef \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_BAD)/sta.log 2>&1; then \
	  echo "flat_timing.tcl passed a partition SPEF with a net cut out"; exit 1; \
	elif awk '$$1 == "drivers_missing" && $$2 > 0 { found = 1 } END { exit !found }' \
	    $(FLAT_BAD)/session/figures.txt; then \
	  grep FAIL $(FLAT_BAD)/sta.log; \
	  echo "flat_timing.tcl failed on the net without parasitics, as it must"; \
	else \
	  grep -E 'FAIL|Error' $(FLAT_BAD)/sta.log; \
	  echo "flat_timing.tcl failed, but not on the net without parasitics"; exit 1; \
	fi

# One session must fail when a partition budget is broken. The results get
# 70% of the period outside, 9.333 ns, which the top side of stage n+7
# overruns in every instance.
FLAT_BUDGET_BAD ?= $(FLAT_OUT)/budget-bad

flat-budget-bad:
	rm -rf $(FLAT_BUDGET_BAD)
	@mkdir -p $(FLAT_BUDGET_BAD)/session
	sed -E 's/^(  func +\{[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +)[0-9.]+/\10.70/' \
	  constraints/pastor_corr.sdc > $(FLAT_BUDGET_BAD)/pastor_corr.sdc
	@grep -Eq '^  func +\{[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +0\.70 ' $(FLAT_BUDGET_BAD)/pastor_corr.sdc
	@corner=ss_100C_1v60; side=slow; \
	if FLAT_MODE=func FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_BUDGET_BAD)/session \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORR_SPEF=$(FLAT_CORR_SPEF) \
	    FLAT_BUDGET_SDC=$(FLAT_BUDGET_BAD)/pastor_corr.sdc \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_BUDGET_BAD)/sta.log 2>&1; then \
	  echo "flat_timing.tcl passed a result budget of 70%"; exit 1; \
	elif grep -E '^FAIL +u_corr[0-3] results: top side .* over its outside budget of 9\.333 ns' \
	    $(FLAT_BUDGET_BAD)/sta.log; then \
	  echo "flat_timing.tcl failed on the broken result budget, as it must"; \
	else \
	  grep -E 'FAIL|Error' $(FLAT_BUDGET_BAD)/sta.log; \
	  echo "flat_timing.tcl failed, but not on the broken result budget"; exit 1; \
	fi

# One session must fail on slack alone. A copy of the top's level SDC raises
# the setup uncertainty of hclk by one hclk period, so that every path into
# an hclk register misses setup. No partition port group is timed on hclk,
# so the budget table must equal that of the flat run's own session.
FLAT_SLACK_BAD ?= $(FLAT_OUT)/slack-bad

flat-slack-bad:
	rm -rf $(FLAT_SLACK_BAD)
	@mkdir -p $(FLAT_SLACK_BAD)/session
	@test -s $(FLAT_RUN)/func_ss_100C_1v60/budgets.rpt \
	  || { echo "$(FLAT_RUN)/func_ss_100C_1v60/budgets.rpt is missing: run make flat first"; exit 1; }
	sed -E '/^set_clock_uncertainty -setup 0\.40 \[get_clocks \{clk hclk\}\]$$/a set_clock_uncertainty -setup 20.40 [get_clocks hclk]' \
	  constraints/pastor_trg.sdc > $(FLAT_SLACK_BAD)/pastor_trg.sdc
	@grep -q '^set_clock_uncertainty -setup 20\.40 \[get_clocks hclk\]$$' $(FLAT_SLACK_BAD)/pastor_trg.sdc
	@corner=ss_100C_1v60; side=slow; \
	if FLAT_MODE=func FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_SLACK_BAD)/session \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORR_SPEF=$(FLAT_CORR_SPEF) \
	    FLAT_LEVEL_SDC=$(FLAT_SLACK_BAD)/pastor_trg.sdc \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_SLACK_BAD)/sta.log 2>&1; then \
	  echo "flat_timing.tcl passed with hclk setup uncertainty of 20.40 ns"; exit 1; \
	elif ! cmp -s $(FLAT_RUN)/func_ss_100C_1v60/budgets.rpt $(FLAT_SLACK_BAD)/session/budgets.rpt; then \
	  grep -E 'FAIL|Error' $(FLAT_SLACK_BAD)/sta.log; \
	  echo "the budget table differs from that of $(FLAT_RUN)/func_ss_100C_1v60"; exit 1; \
	elif grep -E '^FAIL +setup WNS -[0-9.]+ ns, .* worst at ' $(FLAT_SLACK_BAD)/sta.log; then \
	  echo "flat_timing.tcl failed on setup slack with the budgets intact, as it must"; \
	else \
	  grep -E 'FAIL|Error' $(FLAT_SLACK_BAD)/sta.log; \
	  echo "flat_timing.tcl failed, but not on setup slack"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Result budget trial
# ------------------------------------------------------------------------------

# Later result branches and hold repair against the -min of 0 on a copy of
# the routed top in memory (run trg_budget_1). It writes build/budget only.
budget-probe:
	@test "$(DESIGN)" = pastor_trg || { echo "budget-probe needs DESIGN=pastor_trg"; exit 1; }
	mkdir -p build/budget
	$(OPENROAD) -log build/budget/probe.log scripts/result_budget_probe.tcl > /dev/null
	cat build/budget/probe.rpt
