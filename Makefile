# ==============================================================================
#  Makefile  synthesis, floorplan and placement of msp
# ==============================================================================

FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
export FLOW_DIR FLOW_SDC

design_key = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d$(1) or []))' 2>/dev/null)

RTL_FILES      ?= $(call design_key,["files"])
RTL_INCLUDES   ?= $(call design_key,["inc"])
BENCH_TOP      ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES    ?= $(call design_key,["bench"]["files"])
BENCH_INCLUDES ?= $(call design_key,["bench"]["inc"])
BENCH_TESTS    ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

KIT_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS = $(KIT_LIB) $(SRAM_LIB)

# The kit's SRAM and cell models stand in for the macro and the clock gate cell.
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

include tools/tools.mk

CONSTRAINTS = $(wildcard constraints/*.sdc)
STAGE_DEPS  = flow/settings.tcl flow/open.tcl $(CONSTRAINTS)

.PHONY: all ci synth floorplan taps scan pdn place detail reports picture check sim reset-x equiv clean

all: reports check

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json names none"; exit 1; }
	$(call run_synthesis,$(FLOW_DIR),$(FLOW_SDC),$(RTL_FILES))

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/floorplan.odb
taps:      $(FLOW_DIR)/taps.odb
scan:      $(FLOW_DIR)/scan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
detail:    $(FLOW_DIR)/detail.odb

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/cell_counts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/floorplan.odb flow/taps.tcl $(STAGE_DEPS)
	$(call run_layout,flow/taps.tcl,$(FLOW_DIR)/taps.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/taps.odb flow/scan.tcl $(STAGE_DEPS)
	$(call run_layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb flow/place.tcl flow/pins.tcl $(STAGE_DEPS)
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place.log)

$(FLOW_DIR)/detail.odb: $(FLOW_DIR)/place.odb flow/detail.tcl $(STAGE_DEPS)
	$(call run_layout,flow/detail.tcl,$(FLOW_DIR)/detail.log)

reports: $(FLOW_DIR)/reports/placed_summary.rpt

$(FLOW_DIR)/reports/placed_summary.rpt: $(FLOW_DIR)/detail.odb flow/reports.tcl flow/cell_counts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/reports.tcl,$(FLOW_DIR)/reports.log)
	@cat $@

# ------------------------------------------------------------------------------
#  Picture and floorplan check
# ------------------------------------------------------------------------------

picture: doc/images/placed.png

doc/images/placed.png: $(FLOW_DIR)/detail.odb flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(FLOW_DIR)/detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

check: $(FLOW_DIR)/detail.odb
	CHECK_DEF=$(FLOW_DIR)/detail.def CHECK_START_DEF=$(FLOW_DIR)/pdn.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
#  Simulation and equivalence
# ------------------------------------------------------------------------------

# One run for each plusargs entry of design.json, or the run given as TEST.
# Blanks inside an entry travel as @ through make's word lists.
sim:
	@mkdir -p $(FLOW_DIR)/sim
	@printf '%s\n' +define+FUNCTIONAL $(foreach dir,$(RTL_INCLUDES) $(BENCH_INCLUDES),+incdir+$(dir)) \
	    $(foreach model,$(SRAM_MODELS) $(CELL_MODELS),-v $(model)) $(RTL_FILES) $(BENCH_FILES) > $(FLOW_DIR)/sim/files.f
	$(if $(TEST),$(call run_simulation,$(FLOW_DIR)/sim/files.f,$(BENCH_TOP),$(TEST),$(FLOW_DIR)/sim/run.log),\
	    $(foreach test,$(BENCH_TESTS),$(call run_simulation,$(FLOW_DIR)/sim/files.f,$(BENCH_TOP),$(subst @, ,$(test)),$(FLOW_DIR)/sim/$(subst @,_,$(subst =,_,$(subst +,,$(test)))).log)$(newline)))

# Four-state check that no control output is unknown once reset has acted.
reset-x:
	@mkdir -p $(FLOW_DIR)/reset_x
	@printf '%s\n' +define+FUNCTIONAL $(foreach model,$(SRAM_MODELS) $(CELL_MODELS),-v $(model)) \
	    $(RTL_FILES) tb/reset_x_tb.sv > $(FLOW_DIR)/reset_x/files.f
	$(call run_simulation,$(FLOW_DIR)/reset_x/files.f,reset_x_tb,,$(FLOW_DIR)/reset_x/run.log)
	@grep -E '^RESET_X (PASS|FAIL)' $(FLOW_DIR)/reset_x/run.log
	@grep -q '^RESET_X PASS' $(FLOW_DIR)/reset_x/run.log

equiv: $(FLOW_DIR)/synth.v
	$(call run_equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/synth.v,$(FLOW_DIR)/synth_stages,$(RTL_FILES))

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

# Model and cases, sign-off of the sources, the flow at full size through
# detailed placement with its checks, and the constraints on the placed DEF.
ci:
	python3 -m model.test_model
	python3 tests/gen_cases.py --check
	signoff run signoff/msp.toml --only lock,design,bench,coverage,mutants
	$(MAKE) reports check reset-x equiv
	python3 scripts/check_pending.py $(FLOW_DIR)/reports/placed_summary.rpt signoff/pending
	signoff run signoff/msp.toml --early $(FLOW_DIR)/detail.def

clean:
	rm -rf $(FLOW_DIR)
