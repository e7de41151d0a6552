# ==============================================================================
# sim.mk    Scan shift and four-state runs on placed netlists
# ==============================================================================

# ------------------------------------------------------------------------------
# Levels checked
# ------------------------------------------------------------------------------

# REVISION=eco runs the project's checks on the envelope revision. Its final
# netlists and parasitics are those of the ECO databases and their sign-off
# folders, and every result goes to CHECK_OUT, so that the frozen results
# are kept. measure.mk takes the same folders.
REVISION ?= frozen

ECO_CORR_SIGNOFF := build/signoff/pastor_corr_eco
ECO_TOP_SIGNOFF  := build/signoff/pastor_trg_eco
ECO_CHECK_OUT    := build/eco_checks

ifeq ($(REVISION),eco)
CHECK_CORR_DIR     ?= build/pastor_corr_eco
CHECK_TOP_DIR      ?= build/pastor_trg_eco
CHECK_CORR_SIGNOFF ?= $(ECO_CORR_SIGNOFF)
CHECK_TOP_SIGNOFF  ?= $(ECO_TOP_SIGNOFF)
CHECK_OUT          ?= $(ECO_CHECK_OUT)
else ifneq ($(REVISION),frozen)
$(error REVISION must be frozen or eco)
endif

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The ECO databases hold their final netlists already, written by the ECO's
# last session, so only the frozen levels are exported by stage.
ifeq ($(REVISION),eco)
SIM_OUT      := $(CHECK_OUT)/sim
CORR_NETLIST := $(CHECK_CORR_DIR)/6_final.v
TRG_NETLIST  := $(CHECK_TOP_DIR)/6_final.v
else
SIM_OUT      := build/sim
SIM_STAGE    ?= 5_place
CORR_NETLIST := build/pastor_corr/$(SIM_STAGE).v
TRG_NETLIST  := build/pastor_trg/$(SIM_STAGE).v
endif

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS  := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
SIM_SRAM    := $(SIM_OUT)/$(SRAM).v

# Flip-flop outputs change 1 ns after the edge, so that a register behind a
# zero-delay clock gate still samples its neighbours' old values.
IVERILOG    := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_TRACE  := python3 scripts/scan_chains.py

# The stitching leaves the synthesis tie buffers on the scan outputs' old
# nets, which the written netlist names like the ports. drop removes them
# from copies, so that the chains themselves can be flushed. The tracer names
# each copy after the folder of its netlist.
SCAN_OUT_DRIVERS ?= keep

folder_name = $(notdir $(patsubst %/,%,$(dir $(1))))
CLEAN_CORR  := $(SIM_OUT)/netlist/$(call folder_name,$(CORR_NETLIST)).v
CLEAN_TRG   := $(SIM_OUT)/netlist/$(call folder_name,$(TRG_NETLIST)).v

ifeq ($(SCAN_OUT_DRIVERS),drop)
SCAN_CORR := $(CLEAN_CORR)
SCAN_TRG  := $(CLEAN_TRG)
else
SCAN_CORR := $(CORR_NETLIST)
SCAN_TRG  := $(TRG_NETLIST)
endif

.PHONY: sim-netlists scan-shift scan-shift-bad four-state four-state-bad

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

sim-netlists:
ifeq ($(REVISION),eco)
	@for netlist in $(CORR_NETLIST) $(TRG_NETLIST); do \
	  test -s $$netlist || { echo "$$netlist is missing or empty"; exit 1; }; \
	done
else
	$(MAKE) --no-print-directory DESIGN=pastor_corr EXPORT_STAGE=$(SIM_STAGE) flat-views
	$(MAKE) --no-print-directory DESIGN=pastor_trg EXPORT_STAGE=$(SIM_STAGE) flat-views
endif

# Icarus cannot bind the model's messages to the memory declared below them,
# so the copy declares it first and is quiet.
$(SIM_SRAM): $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
	  -e 's/^\( *reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
	  -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(CLEAN_CORR) $(CLEAN_TRG) &: $(CORR_NETLIST) $(TRG_NETLIST) \
    scripts/scan_chains.py
	@mkdir -p $(@D)
	-$(SCAN_TRACE) --top pastor_trg --partition-chains 6 --lengths /dev/null \
	  --without-stale $(@D) $(TRG_NETLIST) $(CORR_NETLIST) | grep -v '^ *[0-9]'

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# $(1) level, $(2) tracer options, $(3) netlists, $(4) compile options
define scan_shift
	$(SCAN_TRACE) --top $(1) $(2) --lengths $(SIM_OUT)/$(1)_chains.txt $(3) \
	  | tee $(SIM_OUT)/$(1)_chains.log
	$(IVERILOG) $(4) -s scan_shift_tb -o $(SIM_OUT)/$(1)_scan.vvp scripts/scan_shift_tb.sv \
	  $(KIT_MODELS) $(3) $(SIM_SRAM)
	start=$$(date +%s); \
	vvp -n $(SIM_OUT)/$(1)_scan.vvp +lengths=$(SIM_OUT)/$(1)_chains.txt > $(SIM_OUT)/$(1)_scan.log; \
	status=$$?; tail -n 40 $(SIM_OUT)/$(1)_scan.log; \
	echo "$(1) scan shift: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q 'scan shift PASS' $(SIM_OUT)/$(1)_scan.log
endef

scan-shift: sim-netlists $(SIM_SRAM) $(if $(filter drop,$(SCAN_OUT_DRIVERS)),$(SCAN_CORR))
	$(call scan_shift,pastor_corr,,$(SCAN_CORR),)
	$(call scan_shift,pastor_trg,--partition-chains 6,$(SCAN_TRG) $(SCAN_CORR),-DTOP)

# Chain 2 of the partition skips its middle flip-flop in a copy. The copy is
# flushed with the lengths of the intact netlist and must fail.
scan-shift-bad: sim-netlists $(SIM_SRAM) $(CLEAN_CORR)
	$(SCAN_TRACE) --top pastor_corr --lengths $(SIM_OUT)/bad_chains.txt \
	  --bypass 2 --bypass-copy $(SIM_OUT)/netlist/pastor_corr_bypass.v \
	  $(CLEAN_CORR) | tail -n 1
	$(IVERILOG) -s scan_shift_tb -o $(SIM_OUT)/bad_scan.vvp scripts/scan_shift_tb.sv \
	  $(KIT_MODELS) $(SIM_OUT)/netlist/pastor_corr_bypass.v
	@if vvp -n $(SIM_OUT)/bad_scan.vvp +lengths=$(SIM_OUT)/bad_chains.txt > $(SIM_OUT)/bad_scan.log; then \
	  echo "scan shift passed a chain with a bypassed flip-flop"; exit 1; \
	else \
	  grep -E 'mismatches +[1-9]|FAIL' $(SIM_OUT)/bad_scan.log; \
	  echo "scan shift failed on the bypassed chain, as it must"; \
	fi

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

$(SIM_OUT)/four_state.vvp: scripts/four_state_tb.sv $(TRG_NETLIST) $(CORR_NETLIST) $(SIM_SRAM)
	$(IVERILOG) -s four_state_tb -o $@ $< $(KIT_MODELS) $(TRG_NETLIST) $(CORR_NETLIST) $(SIM_SRAM)

four-state: sim-netlists
	$(MAKE) --no-print-directory $(SIM_OUT)/four_state.vvp
	start=$$(date +%s); \
	vvp -n $(SIM_OUT)/four_state.vvp > $(SIM_OUT)/four_state.log; \
	status=$$?; cat $(SIM_OUT)/four_state.log; \
	echo "four-state: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q 'four-state PASS' $(SIM_OUT)/four_state.log

# rst_n is driven X in place of its reset, and the outputs must be seen as X.
four-state-bad: sim-netlists
	$(MAKE) --no-print-directory $(SIM_OUT)/four_state.vvp
	@if vvp -n $(SIM_OUT)/four_state.vvp +unknown_reset > $(SIM_OUT)/four_state_bad.log; then \
	  echo "four-state passed with rst_n unknown"; exit 1; \
	else \
	  grep -E 'is x|FAIL' $(SIM_OUT)/four_state_bad.log | tail -n 4; \
	  echo "four-state failed with rst_n unknown, as it must"; \
	fi
