# ==============================================================================
# Makefile    Pastor-TRG implementation flow
# ==============================================================================

DESIGN ?= pastor_corr

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OUT     := build/$(DESIGN)
SCRATCH := build/flow_scratch

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX      := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

export FLOW_HOME
export TECH_LEF      := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export SC_LEF        := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export KIT_LIB
export SLOW_LIB      := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB      := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_RULES_MAX := $(RCX).max.calibre
export RCX_RULES_NOM := $(RCX).nom.calibre
export RCX_RULES_MIN := $(RCX).min.calibre

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := build/platform/$(SRAM).lef
export SRAM_LIB := build/platform/$(SRAM)_TT_1p8V_25C.lib

export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_*

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

CORR_RTL := rtl/pastor_clock_gate.sv $(sort $(wildcard rtl/pastor_corr*.sv))

# Partition views, one Liberty file per corner
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORR_DIR     := build/pastor_corr
CORR_LEF     := $(CORR_DIR)/pastor_corr.lef
CORR_LIBS    := $(CORR_DIR)/pastor_corr_ss_100C_1v60.lib $(CORR_DIR)/pastor_corr_ff_n40C_1v95.lib
CORR_VIEWS   := $(CORR_LEF) $(foreach corner,$(VIEW_CORNERS),$(CORR_DIR)/pastor_corr_$(corner).lib)

ifeq ($(DESIGN),pastor_corr)
RTL_FILES    := $(CORR_RTL)
BLACKBOXES   :=
KEEP_MODULES := pastor_corr_lane
MACRO_LEFS   :=
MACRO_LIBS   :=
VIEW_LIBS    :=
MAX_LAYER    := met4
SCAN_CHAINS  := clk:0:6
PLACE_DENSITY := 0.60
LEVEL_THREADS := 8
FINAL_SOURCE  := 6_3_eco
else ifeq ($(DESIGN),pastor_trg)
RTL_FILES    := $(filter-out rtl/pastor_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES   := pastor_corr
KEEP_MODULES :=
MACRO_LEFS   := $(SRAM_LEF) $(CORR_LEF)
MACRO_LIBS   := $(SRAM_LIB) $(CORR_LIBS)
VIEW_LIBS    := $(SRAM_LIB) $(filter %.lib,$(CORR_VIEWS))
MAX_LAYER    := met5
SCAN_CHAINS  := clk:24:6 hclk:30:2
PLACE_DENSITY := 0.45
LEVEL_THREADS := 12
FINAL_SOURCE  := 6_5_result
else
$(error DESIGN must be pastor_corr or pastor_trg)
endif

CLOCK_PERIOD_NS    := 13.333
UTILIZATION_TARGET := 50
MIN_LAYER          := met1

SDC_FILE := constraints/$(DESIGN).sdc

# Synthesis reads the SRAM view only. The partitions are black boxes there,
# so a new partition view does not synthesize the top again.
SYNTH_LIBS := $(filter-out $(CORR_LIBS),$(MACRO_LIBS))

SYNTH_SETTINGS := DESIGN RTL_FILES BLACKBOXES KEEP_MODULES SYNTH_LIBS \
  CLOCK_PERIOD_NS DONT_USE_CELLS
SETTINGS := $(SYNTH_SETTINGS) MACRO_LEFS MACRO_LIBS MAX_LAYER MIN_LAYER \
  SCAN_CHAINS UTILIZATION_TARGET PLACE_DENSITY SDC_FILE
export $(SETTINGS) VIEW_LIBS
export OUT_DIR := $(OUT)

# A settings file changes only when one of its settings does, so that a stage
# reruns on a new setting and not on every edit of this file.
define write_settings
$(shell mkdir -p $(OUT) && \
  printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $(OUT)/$(1).new && \
  if cmp -s $(OUT)/$(1).new $(OUT)/$(1); then rm $(OUT)/$(1).new; \
  else mv $(OUT)/$(1).new $(OUT)/$(1); fi)
endef
$(call write_settings,synth.env,$(SYNTH_SETTINGS))
$(call write_settings,settings.env,$(SETTINGS))

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage whose inputs have the same content as at its last run is not run
# again, however new their dates. Its checkpoint is touched instead.
define stage
	@if [ -f $@ ] && sha256sum $^ | cmp -s - $@.inputs; then \
	  echo "$@: inputs unchanged"; touch $@; \
	else \
	  rm -f $@.inputs; \
	  start=$$(date +%s); \
	  $(1) && sha256sum $^ > $@.inputs && \
	  echo "$@: $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/runtimes.txt; \
	fi
endef

# Every stage runs on a pinned thread count, so that a run repeats exactly.
# The top is built once the partition's views are written, and takes twelve
# of the machine's fifteen cores. A count given on the command line wins, but
# one inherited from a calling level does not.
THREADS  := $(LEVEL_THREADS)
export THREADS
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: platform synth floorplan scan pdn global_place place cts global_route route eco_stage finish gds \
  views flat-views image

platform: $(SRAM_LEF) $(SRAM_LIB)
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
global_place: $(OUT)/5_1_global_place.odb
place: $(OUT)/5_place.odb
cts: $(OUT)/6_1_cts.odb
global_route: $(OUT)/6_2_1_grt.odb
route: $(OUT)/6_2_route.odb
eco_stage: $(OUT)/6_3_eco.odb
finish: $(OUT)/6_final.odb

$(SRAM_LEF) $(SRAM_LIB) &: scripts/prepare_platform.sh
	scripts/prepare_platform.sh build/platform

$(OUT)/1_synth.v: flow/synth.tcl rtl/pastor_pkg.sv $(RTL_FILES) $(SYNTH_LIBS) $(OUT)/synth.env
	$(call stage,yosys -c flow/synth.tcl -l $(OUT)/1_synth.log > /dev/null)

$(OUT)/2_floorplan.odb: flow/floorplan.tcl flow/common.tcl flow/$(DESIGN)/floorplan.tcl \
    flow/$(DESIGN)/pins.tcl $(OUT)/1_synth.v $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/2_floorplan.log flow/floorplan.tcl > /dev/null)

$(OUT)/3_scan.odb: flow/scan.tcl flow/common.tcl $(OUT)/2_floorplan.odb $(SDC_FILE) $(MACRO_LIBS) \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/3_scan.log flow/scan.tcl > /dev/null)

$(OUT)/4_pdn.odb: flow/pdn.tcl flow/common.tcl flow/$(DESIGN)/pdn.tcl $(OUT)/3_scan.odb \
    $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/4_pdn.log flow/pdn.tcl > /dev/null)

$(OUT)/5_1_global_place.odb: flow/global_place.tcl flow/common.tcl $(OUT)/4_pdn.odb \
    $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/5_1_global_place.log flow/global_place.tcl > /dev/null)

$(OUT)/5_place.odb: flow/place.tcl flow/common.tcl $(OUT)/5_1_global_place.odb \
    $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/5_place.log flow/place.tcl > /dev/null)

$(OUT)/6_1_cts.odb: flow/cts.tcl flow/common.tcl flow/report.tcl $(wildcard flow/$(DESIGN)/clock_tree.tcl) \
    $(OUT)/5_place.odb $(SDC_FILE) \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_1_cts.log flow/cts.tcl > /dev/null)

# A level with a slew repair of its own on the routed estimate runs it in the
# same stage, after the stage's own script.
GRT_HOOK := $(wildcard flow/$(DESIGN)/global_route_slew.tcl)
$(OUT)/6_2_1_grt.odb: flow/global_route.tcl flow/common.tcl flow/report.tcl $(GRT_HOOK) \
    flow/$(DESIGN)/route_layers.tcl $(OUT)/6_1_cts.odb $(SDC_FILE) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_2_1_grt.log flow/global_route.tcl > /dev/null \
	  $(if $(GRT_HOOK),&& $(OPENROAD) -log $(OUT)/6_2_1_grt_slew.log $(GRT_HOOK) > /dev/null))

# A level with antenna rounds of its own on the routed database runs them
# after the detailed route, which is a stage of its own (6_2_route_detailed),
# so that new rounds start from the kept route and a failed round cannot take
# the route with it. Each round runs in a session of its own.
ROUTE_HOOK := $(wildcard flow/$(DESIGN)/route_antennas.sh)
ifeq ($(ROUTE_HOOK),)
$(OUT)/6_2_route.odb: flow/route.tcl flow/common.tcl flow/report.tcl $(OUT)/6_2_1_grt.odb \
    $(SDC_FILE) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_2_route.log flow/route.tcl > /dev/null)
else
$(OUT)/6_2_route_detailed.odb: flow/route.tcl flow/common.tcl flow/report.tcl $(OUT)/6_2_1_grt.odb \
    $(SDC_FILE) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_2_route.log flow/route.tcl > /dev/null \
	  && mv $(OUT)/6_2_route.odb $@)

$(OUT)/6_2_route.odb: $(ROUTE_HOOK) flow/$(DESIGN)/route_antennas.tcl flow/common.tcl \
    flow/report.tcl $(OUT)/6_2_route_detailed.odb $(SDC_FILE) $(OUT)/settings.env
	$(call stage,OPENROAD="$(OPENROAD)" $(ROUTE_HOOK))
endif

# Electrical, timing and antenna repair on the routed database. The partition
# runs two passes and the top three, each pass on the SPEF files that come
# with its input database.
# The top runs a stage of its own: its port taps are balanced on the routed
# parasitics, drivers of nets over the slew limit are resized, and hold is
# repaired. Its count of 8 threads is that of run trg_eco_9.
ifeq ($(DESIGN),pastor_trg)
$(OUT)/6_3_eco.odb: OPENROAD := openroad -exit -no_init -no_splash -threads 8
$(OUT)/6_3_eco.odb: flow/pastor_trg/eco.tcl flow/common.tcl flow/report.tcl $(OUT)/6_2_route.odb \
    $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,ECO_PASS=1 THREADS=8 $(OPENROAD) -log $(OUT)/6_3_eco_1.log flow/pastor_trg/eco.tcl > /dev/null && \
	  ECO_PASS=2 THREADS=8 $(OPENROAD) -log $(OUT)/6_3_eco_2.log flow/pastor_trg/eco.tcl > /dev/null && \
	  ECO_PASS=3 THREADS=8 $(OPENROAD) -log $(OUT)/6_3_eco.log flow/pastor_trg/eco.tcl > /dev/null)
else
$(OUT)/6_3_eco.odb: flow/eco.tcl flow/common.tcl flow/report.tcl $(OUT)/6_2_route.odb \
    $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,ECO_PASS=1 $(OPENROAD) -log $(OUT)/6_3_eco_1.log flow/eco.tcl > /dev/null && \
	  ECO_PASS=2 $(OPENROAD) -log $(OUT)/6_3_eco.log flow/eco.tcl > /dev/null)
endif

# The top's leaf clock drivers that the tree builder left far from their
# registers are moved to them on the routed database.
ifeq ($(DESIGN),pastor_trg)
$(OUT)/6_4_clock.odb: flow/pastor_trg/clock_leaf.tcl flow/common.tcl flow/report.tcl \
    $(OUT)/6_3_eco.odb $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_4_clock.log flow/pastor_trg/clock_leaf.tcl > /dev/null)
endif

# Buffers on the result paths that drive their routed wires slowly are
# resized in place on the routed database.
ifeq ($(DESIGN),pastor_trg)
$(OUT)/6_5_result.odb: flow/pastor_trg/result_drive.tcl flow/common.tcl flow/report.tcl \
    $(OUT)/6_4_clock.odb constraints/pastor_corr.sdc $(SDC_FILE) $(MACRO_LIBS) $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_5_result.log flow/pastor_trg/result_drive.tcl > /dev/null)
endif

# The final database and its GDS are the names that sign-off reads.
export FINAL_SOURCE
$(OUT)/6_final.odb: flow/finish.tcl flow/common.tcl $(OUT)/$(FINAL_SOURCE).odb $(SDC_FILE) \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/6_final.log flow/finish.tcl > /dev/null)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The DEF is streamed with the kit's own cell layouts. The platform's .lyt
# names its LEF relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with warnings only, so a copy with full paths is used.
KIT_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KLAYOUT_LYT := $(OUT)/klayout.lyt

gds: $(OUT)/6_final.gds

# The macros' LEFs are listed too: without a macro's size the DEF reader
# mirrors a flipped macro about its origin rather than its outline, and the
# top's flipped SRAMs and partitions came out one height off their places.
$(KLAYOUT_LYT): $(PLATFORM)/sky130hd.lyt $(MACRO_LEFS)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM)</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $< > $@

# The top's stream takes the SRAM layout from the kit and the partition's own.
ifeq ($(DESIGN),pastor_trg)
MACRO_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(CORR_DIR)/6_final.gds
else
MACRO_GDS :=
endif

$(OUT)/6_final.gds: $(OUT)/6_final.odb $(KLAYOUT_LYT) $(KIT_GDS) $(MACRO_GDS)
	$(call stage,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(MACRO_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_LYT) -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final_gds.log 2>&1)

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# Written from the routed partition by default. Each corner gets its
# own session with only its own Liberty loaded, since write_timing_model gives
# every corner's view the clock-to-output of a slow corner that shares the
# session.
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE

views: $(OUT)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(DESIGN)_$(corner).lib)

$(OUT)/$(DESIGN).lef: flow/abstract.tcl flow/common.tcl $(OUT)/$(VIEW_SOURCE).odb \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/abstract.log flow/abstract.tcl > /dev/null)

$(OUT)/$(DESIGN)_%.lib: flow/timing_model.tcl flow/common.tcl $(OUT)/$(VIEW_SOURCE).odb \
    $(SDC_FILE) $(OUT)/settings.env
	$(call stage,VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/timing_model_$*.log \
	  flow/timing_model.tcl > /dev/null)

# The top reads the views that the partition level writes.
ifeq ($(DESIGN),pastor_trg)
$(CORR_VIEWS) &: FORCE
	$(MAKE) DESIGN=pastor_corr views
endif

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

EXPORT_STAGE ?= 5_place
export EXPORT_STAGE

flat-views: $(OUT)/$(EXPORT_STAGE).v

$(OUT)/$(EXPORT_STAGE).v $(OUT)/$(EXPORT_STAGE)_slow.spef $(OUT)/$(EXPORT_STAGE)_fast.spef &: \
    flow/export.tcl flow/common.tcl $(OUT)/$(EXPORT_STAGE).odb $(SDC_FILE) $(MACRO_LIBS) \
    $(OUT)/settings.env
	$(call stage,$(OPENROAD) -log $(OUT)/export_$(EXPORT_STAGE).log flow/export.tcl > /dev/null)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# save_image needs a Qt platform, and offscreen serves without a display.
IMAGE_STAGE ?= 5_place
export IMAGE_STAGE

image: $(OUT)/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/image_$(IMAGE_STAGE).log flow/image.tcl > /dev/null

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad ci-place

export CHECK_DB ?= $(OUT)/5_place.odb

check-floorplan: $(CHECK_DB)
	$(OPENROAD) -log $(OUT)/check_floorplan.log scripts/check_floorplan.tcl \
	  > /dev/null

# The check must fail when the partition is set to route on met5.
check-floorplan-bad: $(CHECK_DB)
	@mkdir -p $(SCRATCH)
	sed 's/^MAX_LAYER=.*/MAX_LAYER=met5/' $(OUT)/settings.env > $(SCRATCH)/bad_settings.env
	@if SETTINGS_FILE=$(SCRATCH)/bad_settings.env \
	    $(OPENROAD) -log $(SCRATCH)/check_floorplan_bad.log scripts/check_floorplan.tcl \
	    > /dev/null; then \
	  echo "check_floorplan passed a partition routed on met5"; exit 1; \
	else \
	  grep 'FAIL' $(SCRATCH)/check_floorplan_bad.log; \
	  echo "check_floorplan failed on the bad setting, as it must"; \
	fi

ci-place: platform
	$(MAKE) DESIGN=pastor_corr global_place
	$(MAKE) DESIGN=pastor_corr check-floorplan CHECK_DB=build/pastor_corr/5_1_global_place.odb
	$(MAKE) DESIGN=pastor_corr check-floorplan-bad CHECK_DB=build/pastor_corr/5_1_global_place.odb

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# What chip assembly receives, from the envelope revision's databases. It
# builds nothing: the ECO levels, their sign-off and the flat run with
# REVISION=eco must be there already, and a missing input stops it.
HANDOFF          := build/handoff
HANDOFF_FLAT      = $(ECO_CHECK_OUT)/flat/signoff
HANDOFF_SESSIONS := func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95
HANDOFF_REPORTS  := setup.rpt hold.rpt clocks.rpt annotation.rpt check_setup.rpt budgets.rpt figures.txt
HANDOFF_SDC       = $(foreach level,$(1),$(foreach file,$(level).sdc $(level)_func.sdc $(level)_shift.sdc,\
  $(level)/$(file):constraints/$(file)))

# Each entry is the file's place in the hand-off and its source
HANDOFF_FILES = \
  pastor_trg/pastor_trg.gds:$(ECO_TOP_OUT)/6_final.gds \
  pastor_trg/pastor_trg.v:$(ECO_TOP_OUT)/6_final.v \
  pastor_trg/pastor_trg_max.spef:$(ECO_TOP_OUT)/6_final_slow.spef \
  pastor_trg/pastor_trg_min.spef:$(ECO_TOP_OUT)/6_final_fast.spef \
  pastor_corr/pastor_corr.lef:$(ECO_PART_OUT)/pastor_corr.lef \
  $(foreach corner,$(VIEW_CORNERS),pastor_corr/pastor_corr_$(corner).lib:$(ECO_PART_OUT)/pastor_corr_$(corner).lib) \
  pastor_corr/pastor_corr.v:$(ECO_PART_OUT)/6_final.v \
  pastor_corr/pastor_corr_max.spef:$(ECO_PART_OUT)/6_final_slow.spef \
  pastor_corr/pastor_corr_min.spef:$(ECO_PART_OUT)/6_final_fast.spef \
  pastor_corr/pastor_corr_budgets.txt:$(HANDOFF_FLAT)/budgets.txt \
  $(call HANDOFF_SDC,pastor_trg pastor_corr) \
  flat/summary.txt:$(HANDOFF_FLAT)/summary.txt \
  $(foreach session,$(HANDOFF_SESSIONS),$(foreach report,$(HANDOFF_REPORTS),\
    flat/$(session)/$(report):$(HANDOFF_FLAT)/$(session)/$(report))) \
  eco/corr_feco.rst:runs/corr_feco.rst \
  eco/trg_feco.rst:runs/trg_feco.rst \
  eco/eco_record.rst:runs/eco_record.rst \
  eco/pastor_corr_eco.rpt:$(ECO_PART_OUT)/eco.rpt \
  eco/pastor_trg_eco.rpt:$(ECO_TOP_OUT)/eco.rpt \
  eco/pastor_corr_eco_signoff.json:$(ECO_CORR_SIGNOFF)/report.json \
  eco/pastor_trg_eco_signoff.json:$(ECO_TOP_SIGNOFF)/report.json \
  doc/integration.rst:doc/integration.rst \
  doc/timing.rst:doc/timing.rst \
  doc/eco.rst:doc/eco.rst

.PHONY: handoff handoff-frozen

# A clean flat session leaves check_setup.rpt empty.
handoff:
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  source=$${entry#*:}; \
	  case $$source in */check_setup.rpt) test -f $$source ;; *) test -s $$source ;; esac \
	    || { echo "hand-off input missing or empty: $$source"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "hand-off not written"; exit 1; fi

# The flat reports must be those of the ECO levels' sign-off layouts, and
# each sign-off report must name the database that is handed off.
	@for session in $(HANDOFF_SESSIONS); do \
	  figures=$(HANDOFF_FLAT)/$$session/figures.txt; \
	  grep -Eq '^input_top_netlist +$(ECO_TOP_SIGNOFF)/layout/final\.v$$' $$figures \
	    && grep -Eq '^input_corr_netlist +$(ECO_CORR_SIGNOFF)/layout/final\.v$$' $$figures \
	    || { echo "$$figures: flat timing was not run on the ECO sign-off layouts"; exit 1; }; \
	done
	@python3 -c 'import hashlib, json, sys; \
	  pairs = zip(sys.argv[1::2], sys.argv[2::2]); \
	  stale = [report for report, database in pairs \
	    if json.load(open(report)).get("inputs", {}).get(database) \
	      != hashlib.sha256(open(database, "rb").read()).hexdigest()]; \
	  [print(f"{report} was not made on the database handed off") for report in stale]; \
	  sys.exit(1 if stale else 0)' \
	  $(ECO_CORR_SIGNOFF)/report.json $(ECO_PART_OUT)/6_final.odb \
	  $(ECO_TOP_SIGNOFF)/report.json $(ECO_TOP_OUT)/6_final.odb

	rm -rf $(HANDOFF)
	@for entry in $(HANDOFF_FILES); do \
	  target=$(HANDOFF)/$${entry%%:*}; \
	  mkdir -p $$(dirname $$target) && cp $${entry#*:} $$target || exit 1; \
	  echo "$${entry%%:*}  $${entry#*:}" >> $(HANDOFF)/SOURCES; \
	done
	echo "commit  $$(git rev-parse HEAD)" >> $(HANDOFF)/SOURCES
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

# The frozen levels' views: GDS, LEF, Liberty at each corner, netlist, SPEF
# at the slow and fast extraction and the SDC of each mode, for each level.
HANDOFF_FROZEN := build/handoff_frozen

handoff-frozen:
	$(MAKE) DESIGN=pastor_corr gds views
	$(MAKE) DESIGN=pastor_corr EXPORT_STAGE=6_final flat-views
	$(MAKE) DESIGN=pastor_trg gds views
	$(MAKE) DESIGN=pastor_trg EXPORT_STAGE=6_final flat-views
	rm -rf $(HANDOFF_FROZEN)
	for level in pastor_corr pastor_trg; do \
	  mkdir -p $(HANDOFF_FROZEN)/$$level && \
	  cp build/$$level/6_final.gds $(HANDOFF_FROZEN)/$$level/$$level.gds && \
	  cp build/$$level/$$level.lef $(HANDOFF_FROZEN)/$$level/ && \
	  cp build/$$level/$${level}_*.lib $(HANDOFF_FROZEN)/$$level/ && \
	  cp build/$$level/6_final.v $(HANDOFF_FROZEN)/$$level/$$level.v && \
	  cp build/$$level/6_final_slow.spef $(HANDOFF_FROZEN)/$$level/$${level}_max.spef && \
	  cp build/$$level/6_final_fast.spef $(HANDOFF_FROZEN)/$$level/$${level}_min.spef && \
	  cp constraints/$$level.sdc constraints/$${level}_func.sdc constraints/$${level}_shift.sdc \
	    $(HANDOFF_FROZEN)/$$level/ || exit 1; \
	done
	cd $(HANDOFF_FROZEN) && find . -type f | sort | xargs sha256sum > MANIFEST

# ------------------------------------------------------------------------------
# Sign-off rebuild
# ------------------------------------------------------------------------------

# Every level from the committed files to GDS and both levels of the
# envelope revision from them, the sign-off command on each configuration,
# then the project's own scripts on the frozen and the ECO levels and the
# hand-off. The summary lists each verdict and each result, and the target
# fails unless every level says SIGNOFF PASS and every script passes.
SUMMARY := build/signoff/summary.txt

PROJECT_CHECKS := flat flat-bad flat-budget-bad flat-slack-bad measure measure-bad scan-shift scan-shift-bad \
  four-state four-state-bad
CHECK_SETTINGS_frozen := REVISION=frozen SIM_STAGE=6_final EXPORT_STAGE=6_final FLAT_SOURCE=signoff
CHECK_SETTINGS_eco     = REVISION=eco CHECK_CORR_DIR=$(ECO_PART_OUT) CHECK_TOP_DIR=$(ECO_TOP_OUT) \
  FLAT_SOURCE=signoff

# $(1) is frozen or eco
define check_loop
	@mkdir -p build/signoff/checks_$(1)
	@for check in $(PROJECT_CHECKS); do \
	  log=build/signoff/checks_$(1)/$$check.log; \
	  if $(MAKE) --no-print-directory $(CHECK_SETTINGS_$(1)) $$check > $$log 2>&1; then \
	    printf '%-16s %-16s pass\n' $(1) $$check >> $(SUMMARY); \
	  else \
	    printf '%-16s %-16s FAIL (%s)\n' $(1) $$check $$log >> $(SUMMARY); \
	  fi; \
	done
endef

.PHONY: signoff
signoff: handoff-frozen eco
	@mkdir -p build/signoff
	@rm -f $(SUMMARY)
	-signoff run signoff/pastor_corr.toml -j 8 --record > build/signoff/pastor_corr.log 2>&1
	@echo "pastor_corr      $$(tail -n 1 build/signoff/pastor_corr.log)" >> $(SUMMARY)
	-signoff run signoff/pastor_trg.toml -j 8 --record > build/signoff/pastor_trg.log 2>&1
	@echo "pastor_trg       $$(tail -n 1 build/signoff/pastor_trg.log)" >> $(SUMMARY)
	-signoff run $(ECO_PART_OUT)/pastor_corr_eco.toml -j 8 --record > build/signoff/pastor_corr_eco.log 2>&1
	@echo "pastor_corr_eco  $$(tail -n 1 build/signoff/pastor_corr_eco.log)" >> $(SUMMARY)
	-signoff run $(ECO_TOP_OUT)/pastor_trg_eco.toml -j 8 --record > build/signoff/pastor_trg_eco.log 2>&1
	@echo "pastor_trg_eco   $$(tail -n 1 build/signoff/pastor_trg_eco.log)" >> $(SUMMARY)
	$(call check_loop,frozen)
	$(call check_loop,eco)
	@if $(MAKE) --no-print-directory handoff > build/signoff/handoff.log 2>&1; then \
	  printf '%-16s %-16s pass\n' eco handoff >> $(SUMMARY); \
	else \
	  printf '%-16s %-16s FAIL (%s)\n' eco handoff build/signoff/handoff.log >> $(SUMMARY); \
	fi
	@cat $(SUMMARY)
	@! grep -v -E 'SIGNOFF PASS$$| pass$$' $(SUMMARY) > /dev/null

.PHONY: clean
clean:
	rm -rf $(OUT)

# Landing checks
include ci.mk
include sim.mk
include measure.mk
include eco/eco.mk
