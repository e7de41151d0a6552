# ==============================================================================
# eco_top.mk    Functional ECO of the trigger top
# ==============================================================================

# ECO_TOP_BASE holds the routed top (6_final.odb, its SPEF files and the
# 1_synth.v it was built from), ECO_CORR_VIEWS the partition views that the
# top reads, and ECO_TOP_OUT receives the patched top.
ECO_TOP_BASE     ?= build/pastor_trg
ECO_TOP_OUT      ?= build/pastor_trg_eco
ECO_CORR_VIEWS   ?= build/pastor_corr_eco
ECO_TOP_THREADS  ?= 10
ECO_TOP_ANTENNAS ?= 4
ECO_SIZING_ANTENNAS ?= 3
ECO_TOP_PASSES   ?= 36
ECO_ROUND_PASSES ?= 64
ECO_TOP_TRIES    ?= 6
ECO_TOP_GLOBAL   ?= full
ECO_TOP_SIZING   ?= 0

# The finish session takes the patch session's route, or with
# ECO_TOP_SIZING=1 that of the repair session, whose direct routes did not
# converge (trg_feco_13 to trg_feco_15)
ECO_TOP_ROUTED := $(if $(filter 1,$(ECO_TOP_SIZING)),eco_2_sizing,eco_1_route)

ECO_CORR_LEF  := $(ECO_CORR_VIEWS)/pastor_corr.lef
ECO_CORR_LIBS := $(ECO_CORR_VIEWS)/pastor_corr_ss_100C_1v60.lib $(ECO_CORR_VIEWS)/pastor_corr_ff_n40C_1v95.lib
ECO_CORR_GDS  := $(ECO_CORR_VIEWS)/6_final.gds

.PHONY: eco-top eco-top-config

eco-top: $(ECO_TOP_OUT)/6_final.odb $(ECO_TOP_OUT)/6_final.gds eco-top-config

# ------------------------------------------------------------------------------
# Synthesis and patch
# ------------------------------------------------------------------------------

# The revised RTL goes through the top's own synthesis and settings, with
# the partition a black box as in the frozen top. The SRAM view is named by
# full path, since the script runs in the patched tree.
$(ECO_TOP_OUT)/eco_1_synth.v: flow/synth.tcl $(ECO_SRC)/.patched $(SYNTH_LIBS)
	@test "$(DESIGN)" = pastor_trg || { echo "eco-top needs DESIGN=pastor_trg"; exit 1; }
	mkdir -p $(@D)
	cd $(ECO_SRC) && OUT_DIR=$(abspath $(@D)) SYNTH_LIBS="$(abspath $(SYNTH_LIBS))" \
	  yosys -c $(abspath flow/synth.tcl) -l $(abspath $(@D))/eco_1_synth.log > /dev/null
	mv $(@D)/1_synth.v $@

$(ECO_TOP_OUT)/eco_patch.tcl: eco/functional_eco_top.py eco/functional_eco.py $(ECO_TOP_BASE)/1_synth.v \
    $(ECO_TOP_OUT)/eco_1_synth.v $(SRAM_LEF) $(ECO_CORR_LEF)
	python3 eco/functional_eco_top.py --liberty $(SLOW_LIB) --macro-lef $(SRAM_LEF) \
	  --macro-lef $(ECO_CORR_LEF) --frozen $(ECO_TOP_BASE)/1_synth.v \
	  --revised $(ECO_TOP_OUT)/eco_1_synth.v --patch $@ --report $(ECO_TOP_OUT)/eco_cones.rpt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The patch, repair, route and diode rounds run in one session, the repair
# of the route's detours in a second (with ECO_TOP_SIZING=1), the fill and
# views in a third, and a last one reads the layout back with the ECO
# partition's abstract. A
# session whose detailed route stops on a pin without an access point exits
# with code 3, having listed the pin's net, and is run again from the start
# with that net's wires removed too.
ECO_TOP_OPENROAD = ECO_BASE=$(ECO_TOP_BASE) ECO_PATCH=$(ECO_TOP_OUT)/eco_patch.tcl OUT_DIR=$(ECO_TOP_OUT) \
  MACRO_LIBS="$(SRAM_LIB) $(ECO_CORR_LIBS)" ECO_ANTENNA_ROUNDS=$(ECO_TOP_ANTENNAS) ECO_SIZING_ANTENNA_ROUNDS=$(ECO_SIZING_ANTENNAS) ECO_ROUTE_PASSES=$(ECO_TOP_PASSES) ECO_ROUND_PASSES=$(ECO_ROUND_PASSES) \
  ECO_TOP_GLOBAL=$(ECO_TOP_GLOBAL) ECO_TOP_ROUTED=$(ECO_TOP_ROUTED) THREADS=$(ECO_TOP_THREADS) openroad -exit -no_init -no_splash -threads $(ECO_TOP_THREADS)

# $(1): the script, $(2): the log's stem, $(3): the file of nets to clear.
# A try after the patch session's first checkpoint resumes at its last one
# (eco_1_grt, eco_1_routed, then eco_1_round_<n>) instead of starting
# again. A session that ends with code 5 has written the checkpoint of its
# full global route, and the next try goes on from it in a fresh session. The
# checkpoints of an earlier run go first, unless ECO_TOP_RESUME=1 asks a
# stopped run on the same inputs to go on from its last one.
ECO_TOP_RESUME ?= 0
define eco_top_session
	rm -f $(3) $(ECO_TOP_OUT)/$(2)_[0-9]*.log
	$(if $(filter 1,$(ECO_TOP_RESUME)),,rm -f $(ECO_TOP_OUT)/$(2)_grt.* $(ECO_TOP_OUT)/$(2)_routed.* $(ECO_TOP_OUT)/$(2)_round_*)
	@for try in $$(seq 1 $(ECO_TOP_TRIES)); do \
	  status=0; resume=; \
	  for stem in $(ECO_TOP_OUT)/$(2)_grt $(ECO_TOP_OUT)/$(2)_routed $$(ls $(ECO_TOP_OUT)/$(2)_round_*.odb 2>/dev/null | sed 's/\.odb$$//' | sort -V); do \
	    if [ -f $$stem.odb ] && [ -f $$stem.state.tcl ]; then resume=$$stem; fi; \
	  done; \
	  if [ -n "$$resume" ]; then echo "$(1), try $$try: resumes at $$resume.odb"; fi; \
	  ECO_TOP_RESUME_AT=$$resume $(ECO_TOP_OPENROAD) $(1) > $(ECO_TOP_OUT)/$(2)_$$try.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -eq 5 ] && [ $$try -lt $(ECO_TOP_TRIES) ]; then \
	    echo "$(1), try $$try: global route written, the next session goes on from it"; continue; \
	  fi; \
	  if [ $$status -ne 3 ] || [ $$try -eq $(ECO_TOP_TRIES) ]; then \
	    echo "$(1), try $$try: failed with status $$status" >&2; exit 1; \
	  fi; \
	  echo "$(1), try $$try: route stopped on a pin without access, run again"; \
	done
endef

$(ECO_TOP_OUT)/eco_1_route.odb: eco/functional_eco_top.tcl eco/functional_eco_top_route.tcl \
    eco/functional_eco_top_rounds.tcl eco/functional_eco_top_slew.tcl eco/eco_place.tcl eco/keep_parasitics.py \
    flow/common.tcl flow/report.tcl $(ECO_TOP_OUT)/eco_patch.tcl $(ECO_TOP_BASE)/6_final.odb \
    $(ECO_TOP_BASE)/6_final_slow.spef $(ECO_TOP_BASE)/6_final_fast.spef $(ECO_CORR_LIBS) $(SRAM_LIB) $(SDC_FILE)
	$(call eco_top_session,eco/functional_eco_top.tcl,eco_1,$(ECO_TOP_OUT)/eco_1.clear)

# The repair session extracts the routed patch in a session of its own, and
# runs up to ECO_SIZING_ANTENNAS antenna rounds
$(ECO_TOP_OUT)/eco_2_sizing.odb: eco/functional_eco_top_sizing.tcl eco/eco_place.tcl flow/common.tcl \
    flow/report.tcl $(ECO_TOP_OUT)/eco_1_route.odb $(ECO_CORR_LIBS) $(SRAM_LIB) $(SDC_FILE)
	ECO_SIZING_EXTRACT=1 $(ECO_TOP_OPENROAD) eco/functional_eco_top_sizing.tcl > $(ECO_TOP_OUT)/eco_2_extract.log 2>&1
	$(call eco_top_session,eco/functional_eco_top_sizing.tcl,eco_2,$(ECO_TOP_OUT)/eco_2.clear)

# The database keeps the partition master that the frozen top was built
# with, whose obstructions differ from the ECO partition's abstract, though
# the pins are the same. The last session reads the finished layout back
# from its DEF with the ECO partition's LEF.
$(ECO_TOP_OUT)/6_final.odb: eco/functional_eco_top_finish.tcl eco/functional_eco_top_master.tcl \
    flow/common.tcl flow/report.tcl $(ECO_TOP_OUT)/$(ECO_TOP_ROUTED).odb $(ECO_CORR_LEF) $(SRAM_LEF) $(SDC_FILE)
	$(ECO_TOP_OPENROAD) eco/functional_eco_top_finish.tcl > $(ECO_TOP_OUT)/eco.log 2>&1
	MACRO_LEFS="$(SRAM_LEF) $(ECO_CORR_LEF)" $(ECO_TOP_OPENROAD) eco/functional_eco_top_master.tcl \
	  > $(ECO_TOP_OUT)/eco_master.log 2>&1
	cat $(ECO_TOP_OUT)/eco.rpt

# The stream takes the kit's SRAM layout and the patched partition's own,
# with the LEFs named by full path as in the flow.
$(ECO_TOP_OUT)/klayout.lyt: $(PLATFORM)/sky130hd.lyt $(SRAM_LEF) $(ECO_CORR_LEF)
	mkdir -p $(@D)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM)</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(ECO_CORR_LEF),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $< > $@

ECO_TOP_GDS := $(KIT_GDS) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(ECO_CORR_GDS)

$(ECO_TOP_OUT)/6_final.gds: $(ECO_TOP_OUT)/6_final.odb $(ECO_TOP_OUT)/klayout.lyt $(ECO_TOP_GDS)
	klayout -zz -rd design_name=pastor_trg -rd in_def=$(ECO_TOP_OUT)/6_final.def \
	  -rd in_files="$(ECO_TOP_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO_TOP_OUT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TOP_OUT)/6_final_gds.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

# As for the partition: the folder's copy names ECO_TOP_OUT, ECO_TOP_BASE and
# ECO_CORR_VIEWS, and its design file names the patched sources. The bench
# runs from the project's root, so its case run is pointed at the patched
# case files, which hold the revision's cases too.
ECO_TOP_CONFIG := signoff/pastor_trg_eco.toml

eco-top-config: $(ECO_TOP_OUT)/pastor_trg_eco.toml $(ECO_TOP_OUT)/pastor_trg_eco.json

$(ECO_TOP_OUT)/pastor_trg_eco.json: designs/pastor_trg.json $(ECO_SRC)/.patched
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	  design["spec"] = root + "/" + design["spec"]; design["model"] = root + "/" + design["model"]; \
	  design["bench"]["plusargs"] = [entry + " +cases=" + root + "/tests/cases/" if entry == "+test=cases" else entry \
	    for entry in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(abspath $(ECO_SRC)) $@

$(ECO_TOP_OUT)/pastor_trg_eco.toml: $(ECO_TOP_CONFIG)
	mkdir -p $(@D)
	sed -e 's|"build/pastor_trg_eco/|"$(abspath $(ECO_TOP_OUT))/|' \
	  -e 's|"build/pastor_trg/6_final.odb"|"$(abspath $(ECO_TOP_BASE))/6_final.odb"|' \
	  -e 's|^corr_views = .*|corr_views = "$(abspath $(ECO_CORR_VIEWS))"|' $< > $@
