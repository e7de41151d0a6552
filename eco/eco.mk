# ==============================================================================
# eco.mk    Envelope revision sources and their simulations
# ==============================================================================

# The committed rtl/, model/, tb/, tests/ and doc/ are copied to ECO_SRC and
# eco/envelope.patch is applied there, so that the frozen tree still
# rebuilds the signed databases.
ECO_OUT    ?= build/eco
ECO_SRC    := $(ECO_OUT)/src
ECO_COMMIT ?= HEAD
ECO_PATCH  := eco/envelope.patch
ECO_MODELS := $(abspath eco/sim_models.sv)
ECO_JOBS   ?= 2
ECO_OPT    ?= -O0

.PHONY: eco-src eco-model eco-model-bad eco-frozen-cases eco-sim eco-sim-frozen eco-test eco-force

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco-src: $(ECO_SRC)/.patched

# The commit file changes only when ECO_COMMIT names another commit, so that
# the benches are built again only then.
$(ECO_OUT)/commit: eco-force
	@mkdir -p $(@D)
	@git rev-parse $(ECO_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_OUT)/commit
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git archive $(ECO_COMMIT) rtl model tb tests doc | tar -x -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

eco-model: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 model/make_cases.py --check

# The patched generator must write every frozen case file again, byte for
# byte, since those cases all run at ENV_ALLOW 0.
eco-frozen-cases: eco-src
	rm -rf $(ECO_OUT)/cases
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_OUT)/cases
	@count=0; for file in $$(git ls-tree --name-only $(ECO_COMMIT) tests/cases/ | grep '\.hex$$'); do \
	  git show $(ECO_COMMIT):$$file | cmp -s - $(ECO_OUT)/cases/$$(basename $$file) \
	    || { echo "differs: $$file"; exit 1; }; \
	  count=$$((count + 1)); \
	done; echo "$$count frozen case files written again unchanged"

# The envelope test of a model copy compares with < in place of <=, so that
# a window with exactly ENV_ALLOW samples outside fails. The tests must fail.
eco-model-bad: eco-src
	rm -rf $(ECO_OUT)/model_bad
	cp -r $(ECO_SRC)/model $(ECO_OUT)/model_bad
	sed -i 's/env_ok = outside_count(x, template) <= allow/env_ok = outside_count(x, template) < allow/' \
	  $(ECO_OUT)/model_bad/pastor_model.py
	grep -q 'outside_count(x, template) < allow' $(ECO_OUT)/model_bad/pastor_model.py
	@if (cd $(ECO_OUT)/model_bad && python3 -m pytest -q -p no:cacheprovider \
	    -k 'allowance or allow_cases' test_model.py) > $(ECO_OUT)/model_bad.log 2>&1; then \
	  echo "the model tests passed a model that fails at exactly ENV_ALLOW"; exit 1; \
	else \
	  tail -n 1 $(ECO_OUT)/model_bad.log; \
	  echo "the model tests failed on the bad model, as they must"; \
	fi

# ------------------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------------------

# The kit's clock gate and SRAM come from eco/sim_models.sv. The top bench
# becomes one C++ coroutine of about 300,000 lines, which g++ builds in about
# a minute at -O0 and had not built after 30 minutes at -O1, so ECO_OPT is
# -O0 and the runs are slower instead.
ECO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j $(ECO_JOBS) --build-jobs $(ECO_JOBS) --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=$(ECO_OPT) OPT_SLOW=-O0 OPT_GLOBAL=$(ECO_OPT)" -o bench

# $(1) is the tree whose RTL modules are simulated. The size package is
# always the patched one, which only adds to the frozen one.
ECO_PKG      = $(abspath $(ECO_SRC))/rtl/pastor_pkg.sv
ECO_TOP_RTL  = $(ECO_PKG) $(1)/rtl/pastor_ctrl_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
ECO_CORR_RTL = $(ECO_PKG) $(1)/rtl/pastor_clock_gate.sv $(sort $(wildcard $(1)/rtl/pastor_corr*.sv))
ECO_TOP_TB   := tb/pastor_tb_pkg.sv tb/pastor_ahb_master.sv tb/pastor_trg_tb.sv

# The sign-off runs of the top bench, and four seeds of the partition bench
ECO_RUNS      ?= workload findings swap bus sample_reset fabric_reset cases restart ranges neighbours \
  short_reset bypass_reset
ECO_CORR_SEEDS ?= 1 2 3 4

# $(1) output folder, $(2) RTL tree; the benches are the patched ones
define eco_benches
	mkdir -p $(1)
	cd $(ECO_SRC) && $(ECO_VERILATOR) --top-module pastor_trg_tb --Mdir $(abspath $(1))/top \
	  $(ECO_MODELS) $(call ECO_TOP_RTL,$(2)) $(ECO_TOP_TB) > $(abspath $(1))/top_build.log 2>&1
	cd $(ECO_SRC) && $(ECO_VERILATOR) --top-module pastor_corr_tb --Mdir $(abspath $(1))/corr \
	  $(ECO_MODELS) $(call ECO_CORR_RTL,$(2)) tb/pastor_corr_tb.sv > $(abspath $(1))/corr_build.log 2>&1
endef

# A run passes when its last line, Verilator's own report aside, is BENCH PASS
# and no line says BENCH FAIL
eco_passed = ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

# $(1) output folder; writes one line per run to $(1)/summary.txt
define eco_runs
	@rm -f $(1)/summary.txt
	@for run in $(ECO_RUNS); do \
	  (cd $(ECO_SRC) && $(abspath $(1))/top/bench +test=$$run +period_ns=13.333) > $(1)/$$run.log 2>&1; \
	  if $(call eco_passed,$(1)/$$run.log); then result=pass; else result=FAIL; fi; \
	  echo "pastor_trg_tb +test=$$run  $$result" | tee -a $(1)/summary.txt; \
	done
	@for seed in $(ECO_CORR_SEEDS); do \
	  $(abspath $(1))/corr/bench +seed=$$seed +period_ns=13.333 > $(1)/corr_seed$$seed.log 2>&1; \
	  if $(call eco_passed,$(1)/corr_seed$$seed.log); then result=pass; else result=FAIL; fi; \
	  echo "pastor_corr_tb +seed=$$seed  $$result" | tee -a $(1)/summary.txt; \
	done
endef

# The benches are built again only when the simulated sources change, and
# not for a change of the documents or the model.
$(ECO_OUT)/sim/sources: $(ECO_SRC)/.patched eco-force
	@mkdir -p $(@D)
	@cd $(ECO_SRC) && cat rtl/*.sv tb/*.sv $(ECO_MODELS) | sha256sum > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/sim/.built: $(ECO_OUT)/sim/sources
	$(call eco_benches,$(ECO_OUT)/sim,$(abspath $(ECO_SRC)))
	touch $@

eco-sim: $(ECO_OUT)/sim/.built
	$(call eco_runs,$(ECO_OUT)/sim)
	@! grep -q 'FAIL$$' $(ECO_OUT)/sim/summary.txt

# The patched benches on the frozen RTL, which ignores ENV_ALLOW: the runs
# that set it must fail.
$(ECO_OUT)/frozen/.copied: $(ECO_OUT)/commit
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(ECO_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(ECO_OUT)/sim_frozen/.built: $(ECO_OUT)/sim/sources $(ECO_OUT)/frozen/.copied
	$(call eco_benches,$(ECO_OUT)/sim_frozen,$(abspath $(ECO_OUT)/frozen))
	touch $@

eco-sim-frozen: ECO_RUNS := bus ranges cases
eco-sim-frozen: $(ECO_OUT)/sim_frozen/.built
	$(call eco_runs,$(ECO_OUT)/sim_frozen)
	@if grep -q 'ranges  FAIL$$' $(ECO_OUT)/sim_frozen/summary.txt \
	    && grep -q 'cases  FAIL$$' $(ECO_OUT)/sim_frozen/summary.txt \
	    && grep -q 'pastor_corr_tb .*FAIL$$' $(ECO_OUT)/sim_frozen/summary.txt; then \
	  echo "the benches failed on the frozen RTL, as they must"; \
	else \
	  echo "the benches passed the frozen RTL"; exit 1; \
	fi

eco-test: eco-model eco-frozen-cases eco-model-bad eco-sim eco-sim-frozen

# ------------------------------------------------------------------------------
# Functional ECO of both levels
# ------------------------------------------------------------------------------

# The partition first, from its signed database, then the top from its own
# on the patched partition's views.
.PHONY: eco
eco:
	$(MAKE) DESIGN=pastor_corr eco-partition
	$(MAKE) DESIGN=pastor_trg eco-top

# ------------------------------------------------------------------------------
# Functional ECO of the partition
# ------------------------------------------------------------------------------

# ECO_BASE holds the routed partition (6_final.odb, its SPEF files and the
# 1_synth.v it was built from), and ECO_PART_OUT receives the patched one.
ECO_BASE     ?= $(CORR_DIR)
ECO_PART_OUT ?= build/pastor_corr_eco
ECO_THREADS  ?= 4

.PHONY: eco-partition eco-partition-config eco-partition-views

ECO_PART_VIEWS := $(ECO_PART_OUT)/pastor_corr.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_PART_OUT)/pastor_corr_$(corner).lib)

eco-partition: $(ECO_PART_OUT)/6_final.odb $(ECO_PART_OUT)/6_final.gds eco-partition-config \
  eco-partition-views

# The revised RTL goes through the partition's own synthesis and settings,
# so that its register names match the frozen netlist's.
$(ECO_PART_OUT)/eco_1_synth.v: flow/synth.tcl $(ECO_SRC)/.patched
	@test "$(DESIGN)" = pastor_corr || { echo "eco-partition needs DESIGN=pastor_corr"; exit 1; }
	mkdir -p $(@D)
	cd $(ECO_SRC) && OUT_DIR=$(abspath $(@D)) yosys -c $(abspath flow/synth.tcl) \
	  -l $(abspath $(@D))/eco_1_synth.log > /dev/null
	mv $(@D)/1_synth.v $@

$(ECO_PART_OUT)/eco_patch.tcl: eco/functional_eco.py $(ECO_BASE)/1_synth.v $(ECO_PART_OUT)/eco_1_synth.v
	python3 eco/functional_eco.py --liberty $(SLOW_LIB) --frozen $(ECO_BASE)/1_synth.v \
	  --revised $(ECO_PART_OUT)/eco_1_synth.v --patch $@ --report $(ECO_PART_OUT)/eco_cones.rpt

# The patch and its route run in one session, each of the three repair
# passes with its route in another (antenna rounds in the last), each of the
# three sizing passes on the routed nets in another, and the fill and views
# in a last one. The sessions' output goes to their logs, since a Tcl error
# is printed there and not to the -log file.
ECO_OPENROAD = ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PART_OUT)/eco_patch.tcl OUT_DIR=$(ECO_PART_OUT) \
  THREADS=$(ECO_THREADS) openroad -exit -no_init -no_splash -threads $(ECO_THREADS)

$(ECO_PART_OUT)/eco_4_repair.odb: eco/functional_eco.tcl eco/functional_eco_repair.tcl \
    eco/eco_place.tcl flow/common.tcl flow/report.tcl \
    $(ECO_PART_OUT)/eco_patch.tcl $(ECO_BASE)/6_final.odb $(SDC_FILE)
	$(ECO_OPENROAD) eco/functional_eco.tcl > $(ECO_PART_OUT)/eco_1.log 2>&1
	ECO_PASS=1 $(ECO_OPENROAD) eco/functional_eco_repair.tcl > $(ECO_PART_OUT)/eco_2_repair.log 2>&1
	ECO_PASS=2 $(ECO_OPENROAD) eco/functional_eco_repair.tcl > $(ECO_PART_OUT)/eco_3_repair.log 2>&1
	ECO_PASS=3 $(ECO_OPENROAD) eco/functional_eco_repair.tcl > $(ECO_PART_OUT)/eco_4_repair.log 2>&1

# Drivers of the nets that the last pass's route left over the limits are
# sized on the routed parasitics, in two passes.
$(ECO_PART_OUT)/eco_5_sizing.odb: eco/functional_eco_sizing.tcl eco/eco_place.tcl flow/common.tcl \
    flow/report.tcl $(ECO_PART_OUT)/eco_4_repair.odb $(SDC_FILE)
	ECO_PASS=1 $(ECO_OPENROAD) eco/functional_eco_sizing.tcl > $(ECO_PART_OUT)/eco_5_sizing_1.log 2>&1
	ECO_PASS=2 $(ECO_OPENROAD) eco/functional_eco_sizing.tcl > $(ECO_PART_OUT)/eco_5_sizing.log 2>&1

# Passes 3 and 4 route the nets still over the limits on a direct global
# route and buffer the weak drivers among them, each pass a target of its
# own, since each takes about 40 minutes.
$(ECO_PART_OUT)/eco_6_sizing_1.odb: eco/functional_eco_sizing.tcl eco/eco_place.tcl flow/common.tcl \
    flow/report.tcl $(ECO_PART_OUT)/eco_5_sizing.odb $(SDC_FILE)
	ECO_PASS=3 $(ECO_OPENROAD) eco/functional_eco_sizing.tcl > $(ECO_PART_OUT)/eco_6_sizing_1.log 2>&1

$(ECO_PART_OUT)/eco_6_sizing.odb: eco/functional_eco_sizing.tcl eco/eco_place.tcl flow/common.tcl \
    flow/report.tcl $(ECO_PART_OUT)/eco_6_sizing_1.odb $(SDC_FILE)
	ECO_PASS=4 $(ECO_OPENROAD) eco/functional_eco_sizing.tcl > $(ECO_PART_OUT)/eco_6_sizing.log 2>&1

$(ECO_PART_OUT)/6_final.odb: eco/functional_eco_finish.tcl flow/common.tcl flow/report.tcl \
    $(ECO_PART_OUT)/eco_6_sizing.odb $(SDC_FILE)
	$(ECO_OPENROAD) eco/functional_eco_finish.tcl > $(ECO_PART_OUT)/eco.log 2>&1
	cat $(ECO_PART_OUT)/eco.rpt

# Views of the patched partition for the top, written as the flow writes the
# frozen ones: the abstract, and each corner's Liberty in a session of its
# own.
eco-partition-views: $(ECO_PART_VIEWS)

$(ECO_PART_OUT)/pastor_corr.lef: flow/abstract.tcl flow/common.tcl $(ECO_PART_OUT)/6_final.odb
	OUT_DIR=$(ECO_PART_OUT) VIEW_SOURCE=6_final $(OPENROAD) -log $(ECO_PART_OUT)/abstract.log \
	  flow/abstract.tcl > /dev/null

$(ECO_PART_OUT)/pastor_corr_%.lib: flow/timing_model.tcl flow/common.tcl $(ECO_PART_OUT)/6_final.odb \
    $(SDC_FILE)
	OUT_DIR=$(ECO_PART_OUT) VIEW_SOURCE=6_final VIEW_CORNER=$* $(OPENROAD) \
	  -log $(ECO_PART_OUT)/timing_model_$*.log flow/timing_model.tcl > /dev/null

# The stream takes its own copy of the platform's layer file, with the LEFs
# named by full path as in the flow.
$(ECO_PART_OUT)/klayout.lyt: $(PLATFORM)/sky130hd.lyt
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM)</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $< > $@

$(ECO_PART_OUT)/6_final.gds: $(ECO_PART_OUT)/6_final.odb $(ECO_PART_OUT)/klayout.lyt $(KIT_GDS)
	klayout -zz -rd design_name=pastor_corr -rd in_def=$(ECO_PART_OUT)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO_PART_OUT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_PART_OUT)/6_final_gds.log 2>&1

# The committed sign-off configuration names the default folders. Its copy
# for this build names ECO_PART_OUT and ECO_BASE, and its design file, which
# is written from the frozen one, names the patched sources.
ECO_CONFIG := signoff/pastor_corr_eco.toml

eco-partition-config: $(ECO_PART_OUT)/pastor_corr_eco.toml $(ECO_PART_OUT)/pastor_corr_eco.json

$(ECO_PART_OUT)/pastor_corr_eco.json: designs/pastor_corr.json $(ECO_SRC)/.patched
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["spec"] = root + "/" + design["spec"]; design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(abspath $(ECO_SRC)) $@

$(ECO_PART_OUT)/pastor_corr_eco.toml: $(ECO_CONFIG)
	mkdir -p $(@D)
	sed -e 's|"build/pastor_corr_eco/|"$(abspath $(ECO_PART_OUT))/|' \
	  -e 's|"build/pastor_corr/6_final.odb"|"$(abspath $(ECO_BASE))/6_final.odb"|' $< > $@

# ------------------------------------------------------------------------------
# Functional ECO of the top
# ------------------------------------------------------------------------------

include eco/eco_top.mk
