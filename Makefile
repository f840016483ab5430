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
STAGE_DEPS  = flow/settings.tcl flow/open.tcl flow/ties.tcl tools/layout_options.tcl $(CONSTRAINTS)

.PHONY: all ci synth floorplan taps scan pdn place stitch detail cts groute route-crossings route eco select-eco final gds handoff reports picture check sim reset-x equiv equiv-final scan-shift scan-shift-broken ci-sources ci-layout ir-map slew-compare signoff clean

all: reports check

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# The layout starts from the base netlist, synthesized from the RTL of release
# 2.0: the sources with the ECO patches taken out again. The stage select_eco
# makes their change in the routed metal. The netlist of the sources as they
# stand is synthesized beside it for the equivalence proof and the sign-off.
ECO_PATCHES = eco/group_select/01_rtl.patch
BASE_DIR    = $(FLOW_DIR)/base
NETLIST_DIR = $(FLOW_DIR)/netlist

synth: $(FLOW_DIR)/synth.v $(NETLIST_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(ECO_PATCHES) $(CONSTRAINTS) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json names none"; exit 1; }
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)
	cp --parents $(RTL_FILES) $(BASE_DIR)
	$(foreach patch,$(ECO_PATCHES),patch -R -s -p1 -d $(BASE_DIR) < $(patch)$(newline))
	$(call run_synthesis,$(FLOW_DIR),$(FLOW_SDC),$(addprefix $(BASE_DIR)/,$(RTL_FILES)))

$(NETLIST_DIR)/synth.v: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json names none"; exit 1; }
	$(call run_synthesis,$(NETLIST_DIR),$(FLOW_SDC),$(RTL_FILES))

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/floorplan.odb
taps:      $(FLOW_DIR)/taps.odb
scan:      $(FLOW_DIR)/scan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
stitch:    $(FLOW_DIR)/stitch.odb
detail:    $(FLOW_DIR)/detail.odb
cts:       $(FLOW_DIR)/cts.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb
select-eco: $(FLOW_DIR)/select_eco.odb
final:     $(FLOW_DIR)/final.v

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_plan.tcl flow/cell_counts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/floorplan.odb flow/taps.tcl $(STAGE_DEPS)
	$(call run_layout,flow/taps.tcl,$(FLOW_DIR)/taps.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/taps.odb flow/scan.tcl $(STAGE_DEPS)
	$(call run_layout,flow/scan.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(STAGE_DEPS)
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb flow/place.tcl $(STAGE_DEPS)
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place.log)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/place.odb flow/stitch.tcl $(STAGE_DEPS)
	$(call run_layout,flow/stitch.tcl,$(FLOW_DIR)/stitch.log)

$(FLOW_DIR)/detail.odb: $(FLOW_DIR)/stitch.odb flow/detail.tcl $(STAGE_DEPS)
	$(call run_layout,flow/detail.tcl,$(FLOW_DIR)/detail.log)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/detail.odb flow/cts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/route.tcl flow/layers.tcl $(STAGE_DEPS)
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route.log)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb flow/eco.tcl flow/layers.tcl $(STAGE_DEPS)
	$(call run_layout,flow/eco.tcl,$(FLOW_DIR)/eco.log)

$(FLOW_DIR)/select_eco.odb: $(FLOW_DIR)/eco.odb flow/select_eco.tcl $(STAGE_DEPS)
	$(call run_layout,flow/select_eco.tcl,$(FLOW_DIR)/select_eco.log)

$(FLOW_DIR)/final.v: $(FLOW_DIR)/select_eco.odb flow/final.tcl flow/cell_counts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/final.tcl,$(FLOW_DIR)/final.log)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/final_summary.rpt: $(FLOW_DIR)/final.v
	@test -f $@ || { echo "$@ missing: the final stage did not write it"; exit 1; }

# The GDS is merged by KLayout from the final DEF and the kit's cell layouts.
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.v scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --out $@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

# Views for the chip: abstract and netlist from the slow session, a timing
# view and parasitics from a session for each corner, the constraints of each
# mode from a session of their own, the GDS, and the checksums of them all.
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift mbist
handoff_files   = msp.gds msp.lef msp.v $(foreach corner,$(HANDOFF_CORNERS),msp_$(corner).lib msp_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),msp_$(mode).sdc)

handoff: $(FLOW_DIR)/handoff/SHA256SUMS

$(FLOW_DIR)/handoff/SHA256SUMS: $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/handoff/msp_$(corner).lib) \
                                $(foreach mode,$(HANDOFF_MODES),$(FLOW_DIR)/handoff/msp_$(mode).sdc) $(FLOW_DIR)/final.gds
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/handoff/msp.gds
	cd $(FLOW_DIR)/handoff && sha256sum $(handoff_files) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@cat $(FLOW_DIR)/handoff/SHA256SUMS

$(FLOW_DIR)/handoff/msp_%.lib: $(FLOW_DIR)/final.v flow/handoff.tcl $(STAGE_DEPS)
	@mkdir -p $(FLOW_DIR)/handoff
	HANDOFF_CORNER=$* $(call run_layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_$*.log)

$(FLOW_DIR)/handoff/msp_%.sdc: $(FLOW_DIR)/final.v flow/handoff_sdc.tcl $(STAGE_DEPS)
	@mkdir -p $(FLOW_DIR)/handoff
	HANDOFF_MODE=$* $(call run_layout,flow/handoff_sdc.tcl,$(FLOW_DIR)/handoff_sdc_$*.log)

# Global route alone, to judge congestion and timing before detailed routing.
groute: $(FLOW_DIR)/cts.odb
	ROUTE_GLOBAL_ONLY=1 $(call run_layout,flow/route.tcl,$(FLOW_DIR)/groute.log)

# Routes across the middle SRAM row in the global route: nets with pins on
# both sides, guides across the row by zone and layer, channel use.
route-crossings: $(FLOW_DIR)/groute.odb
	$(call run_layout,scripts/route_crossings.tcl,$(FLOW_DIR)/route_crossings.log)
	@cat $(FLOW_DIR)/reports/route_crossings.rpt

reports: $(FLOW_DIR)/reports/placed_summary.rpt

$(FLOW_DIR)/reports/placed_summary.rpt: $(FLOW_DIR)/detail.odb flow/reports.tcl flow/cell_counts.tcl $(STAGE_DEPS)
	$(call run_layout,flow/reports.tcl,$(FLOW_DIR)/reports.log)
	@cat $@

# ------------------------------------------------------------------------------
#  Pictures and floorplan check
# ------------------------------------------------------------------------------

# The pictures and IR maps are drawn with matplotlib, which the machine's
# python3 need not have. They run in a virtual environment under build/ that
# sees python3's own modules (NumPy among them) and takes matplotlib at the
# version that requirements.txt pins: from python3 when it has that version,
# otherwise from the package index, into build/ only. The install log is
# $(PLOT_ENV)/install.log.
PLOT_ENV    = build/python
PLOT_PYTHON = $(PLOT_ENV)/bin/python3

.PHONY: plot-env
plot-env: $(PLOT_ENV)/ready

$(PLOT_ENV)/ready: requirements.txt
	rm -rf $(PLOT_ENV)
	python3 -m venv --system-site-packages $(PLOT_ENV)
	$(PLOT_PYTHON) -m pip install --no-cache-dir --disable-pip-version-check -r requirements.txt \
	    > $(PLOT_ENV)/install.log 2>&1 \
	    || { tail -20 $(PLOT_ENV)/install.log; echo "plot-env: matplotlib could not be installed into $(PLOT_ENV) (see README, Requirements)"; exit 1; }
	$(PLOT_PYTHON) -c "import matplotlib, numpy; print('plot-env: matplotlib', matplotlib.__version__, 'numpy', numpy.__version__)"
	touch $@

# Pictures are drawn under build/, so that a build leaves the checkout as it
# was. make doc-images copies them into doc/images, as a step of its own.
IMAGE_DIR  ?= build/images
DOC_IMAGES  = placed.png routed.png congestion.png spare_cells.png \
              ir_workload_vdd.png ir_workload_vss.png ir_virus_vdd.png ir_virus_vss.png

picture: $(IMAGE_DIR)/placed.png $(IMAGE_DIR)/routed.png $(IMAGE_DIR)/congestion.png $(IMAGE_DIR)/spare_cells.png

$(IMAGE_DIR)/placed.png: $(FLOW_DIR)/detail.odb flow/picture.tcl
	@mkdir -p $(IMAGE_DIR)
	PICTURE_DEF=$(FLOW_DIR)/detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

$(IMAGE_DIR)/routed.png: $(FLOW_DIR)/final.v flow/picture.tcl
	@mkdir -p $(IMAGE_DIR)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1

$(IMAGE_DIR)/congestion.png: $(FLOW_DIR)/route.odb scripts/congestion_map.py scripts/congestion_use.tcl
	@mkdir -p $(IMAGE_DIR)
	$(call run_layout,scripts/congestion_use.tcl,$(FLOW_DIR)/congestion_use.log)
	python3 scripts/congestion_map.py $(FLOW_DIR)/groute.def $(FLOW_DIR)/reports/groute_use.tsv \
	    $(FLOW_DIR)/reports/groute_congestion.rpt $(FLOW_DIR)/reports/groute_summary.rpt $@

$(IMAGE_DIR)/spare_cells.png: $(FLOW_DIR)/final.v scripts/spare_cells_picture.py | $(PLOT_ENV)/ready
	@mkdir -p $(IMAGE_DIR)
	$(PLOT_PYTHON) scripts/spare_cells_picture.py --def $(FLOW_DIR)/final.def --out $@ \
	    --table $(FLOW_DIR)/reports/spare_clusters.rpt --rst $(FLOW_DIR)/reports/spare_clusters.rst \
	    --title "Spare cell clusters of the base layout ($(FLOW_DIR))"

.PHONY: doc-images
doc-images:
	@for image in $(DOC_IMAGES); do \
	    test -f $(IMAGE_DIR)/$$image || { echo "$(IMAGE_DIR)/$$image missing: run make signoff first"; exit 1; }; \
	done
	cp $(addprefix $(IMAGE_DIR)/,$(DOC_IMAGES)) doc/images/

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
	$(if $(TEST),$(call run_bench,$(TEST),$(FLOW_DIR)/sim/run.log),\
	    $(foreach test,$(BENCH_TESTS),$(call run_bench,$(subst @, ,$(test)),$(FLOW_DIR)/sim/$(subst @,_,$(subst =,_,$(subst +,,$(test)))).log)$(newline)))

# The simulator ends with status 0 after the bench's own failure report, so
# each log must hold the bench's pass line.
define run_bench
	$(call run_simulation,$(FLOW_DIR)/sim/files.f,$(BENCH_TOP),$(1),$(2))
	@grep -q '^BENCH PASS' $(2) || { grep -E 'BENCH FAIL|FAIL' $(2) | head -5; echo "$(2): no BENCH PASS"; exit 1; }
endef

# Four-state check that no control output is unknown once reset has acted.
reset-x:
	@mkdir -p $(FLOW_DIR)/reset_x
	@printf '%s\n' +define+FUNCTIONAL $(foreach model,$(SRAM_MODELS) $(CELL_MODELS),-v $(model)) \
	    $(RTL_FILES) tb/reset_x_tb.sv > $(FLOW_DIR)/reset_x/files.f
	$(call run_simulation,$(FLOW_DIR)/reset_x/files.f,reset_x_tb,,$(FLOW_DIR)/reset_x/run.log)
	@grep -E '^RESET_X (PASS|FAIL)' $(FLOW_DIR)/reset_x/run.log
	@grep -q '^RESET_X PASS' $(FLOW_DIR)/reset_x/run.log

equiv: $(NETLIST_DIR)/synth.v
	$(call run_equivalence,$(FLOW_DIR)/equiv,$(NETLIST_DIR)/synth.v,$(NETLIST_DIR)/synth_stages,$(RTL_FILES))

EQUIV_NETLIST ?= $(FLOW_DIR)/final.v

equiv-final: $(EQUIV_NETLIST)
	$(call run_layout_equivalence,$(FLOW_DIR)/equiv_final,$(EQUIV_NETLIST),$(RTL_FILES))

# Folding proof of version 2: the RTL of FOLD_COMMIT, where the minimum-quality
# patches were folded into the sources, is synthesized in a folder of its own
# and proved equal to release 1.1's patched RTL, which the release's own patch
# step rebuilds from RELEASE_1_1. Both come from the repository's history, so
# the proof repeats at any later commit.
RELEASE_1_1  ?= 1626237
FOLD_COMMIT  ?= 7a5cae3
FOLD_DIR     ?= build/equiv_fold
FOLD_RTL      = $(addprefix $(FOLD_DIR)/folded/,$(RTL_FILES))
RELEASE_RTL   = $(addprefix $(FOLD_DIR)/release_1_1/build/qual_min_src/,$(RTL_FILES))

.PHONY: equiv-fold
equiv-fold:
	rm -rf $(FOLD_DIR) && mkdir -p $(FOLD_DIR)/folded $(FOLD_DIR)/release_1_1
	git archive $(FOLD_COMMIT) rtl design.json | tar -x -C $(FOLD_DIR)/folded
	git archive $(RELEASE_1_1) | tar -x -C $(FOLD_DIR)/release_1_1
	cd $(FOLD_DIR)/release_1_1 && python3 scripts/eco_copy.py --out build/qual_min_src eco/qual_min/*.patch
	diff -rq $(FOLD_DIR)/folded/rtl $(FOLD_DIR)/release_1_1/build/qual_min_src/rtl \
	    && echo "folded RTL: same text as release 1.1's patched RTL" || echo "folded RTL: text differs"
	$(call run_synthesis,$(FOLD_DIR)/synth,$(FLOW_SDC),$(FOLD_RTL))
	$(call run_equivalence,$(FOLD_DIR)/equiv,$(FOLD_DIR)/synth/synth.v,$(FOLD_DIR)/synth/synth_stages,$(RELEASE_RTL))

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_BROKEN  ?= 21
SCAN_DIR     ?= $(FLOW_DIR)/scan_shift
SCAN_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.rpt
SCAN_ORDER   ?= $(FLOW_DIR)/reports/scan_order.txt

# $(1): netlist, $(2): file list
scan_file_list = printf '%s\n' +define+FUNCTIONAL +incdir+$(SCAN_DIR) \
    $(foreach model,$(SRAM_MODELS) $(CELL_MODELS),-v $(model)) $(1) tb/scan_shift_tb.sv > $(2)

# The stitch stage writes the chain report and order beside its database. A
# later ECO that adds flops to the chains writes its own, given with the
# stage that writes them as SCAN_STAGE.
SCAN_STAGE ?= $(FLOW_DIR)/stitch.odb

$(FLOW_DIR)/reports/scan_chains.rpt $(FLOW_DIR)/reports/scan_order.txt: $(FLOW_DIR)/stitch.odb
	@test -f $@ || { echo "$@ missing: the stitch stage did not write it"; exit 1; }

ifneq ($(SCAN_REPORT),$(FLOW_DIR)/reports/scan_chains.rpt)
$(SCAN_REPORT) $(SCAN_ORDER): $(SCAN_STAGE)
	@test -f $@ || { echo "$@ missing: $(SCAN_STAGE) did not come with it"; exit 1; }
endif

$(SCAN_DIR)/scan_lengths.svh: $(SCAN_REPORT) scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py lengths $(SCAN_REPORT) -o $@

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/scan_lengths.svh
	@$(call scan_file_list,$(SCAN_NETLIST),$(SCAN_DIR)/files.f)
	$(call run_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,,$(SCAN_DIR)/run.log)
	python3 scripts/scan_shift.py check $(SCAN_DIR)/run.log $(SCAN_REPORT)

# One chain is cut in a copy of the netlist. The run must fail, and on that
# chain alone.
scan-shift-broken: $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR)/scan_lengths.svh
	python3 scripts/scan_shift.py break $(SCAN_NETLIST) $(SCAN_ORDER) --chain $(SCAN_BROKEN) -o $(SCAN_DIR)/broken.v
	@$(call scan_file_list,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.f)
	! ( $(call run_simulation,$(SCAN_DIR)/broken.f,scan_shift_tb,,$(SCAN_DIR)/broken.log) )
	python3 scripts/scan_shift.py check $(SCAN_DIR)/broken.log $(SCAN_REPORT) --broken $(SCAN_BROKEN)

# ------------------------------------------------------------------------------
#  Clock skew
# ------------------------------------------------------------------------------

CLOCK_SKEW_STAGE   ?= final
CLOCK_SKEW_CORNERS ?= slow typ fast
clock_skew_log      = $(2)/clock_skew_$(CLOCK_SKEW_STAGE)_$(1).log

.PHONY: clock-skew

# One session for each corner, because a generated clock's latency mixes the
# corners loaded together. Every corner is measured before the verdict.
clock-skew: $(FLOW_DIR)/$(CLOCK_SKEW_STAGE).odb
	$(call clock_skew_check,$(FLOW_DIR))

# $(1): layout folder
define clock_skew_check
	@rm -f $(foreach corner,$(CLOCK_SKEW_CORNERS),$(call clock_skew_log,$(corner),$(1)))
	$(foreach corner,$(CLOCK_SKEW_CORNERS),-FLOW_DIR=$(1) CLOCK_SKEW_STAGE=$(CLOCK_SKEW_STAGE) CLOCK_SKEW_CORNER=$(corner) $(call run_layout,scripts/clock_skew.tcl,$(call clock_skew_log,$(corner),$(1)))$(newline))
	@failed=0; for log in $(foreach corner,$(CLOCK_SKEW_CORNERS),$(call clock_skew_log,$(corner),$(1))); do \
	    sed -n '/^clock skew of clk/,/^CLOCK_SKEW/p' $$log 2>/dev/null; \
	    grep -q '^CLOCK_SKEW PASS' $$log 2>/dev/null || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "CLOCK_SKEW PASS"; else echo "CLOCK_SKEW FAIL"; exit 1; fi
endef

# ------------------------------------------------------------------------------
#  IR maps
# ------------------------------------------------------------------------------

# Drawn from the pin voltages of the last whole sign-off run of each
# configuration, over the layout that it read, on the 0 to 14 mV scale of
# release 1.0's IR ECO maps.
SIGNOFF_OUT     ?= build/signoff/msp
SIGNOFF_ECO_OUT ?= build/signoff/msp_eco
IR_MAP_SCALE    ?= 14

.PHONY: ir-map
ir-map: | $(PLOT_ENV)/ready
	@mkdir -p $(IMAGE_DIR)
	$(PLOT_PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_OUT)/ir --def $(FLOW_DIR)/final.def \
	    --title "Base layout ($(FLOW_DIR)), workload activity, last whole sign-off of signoff/msp.toml" \
	    --out-dir $(IMAGE_DIR) --prefix ir_workload --scale-mv $(IR_MAP_SCALE)
	$(PLOT_PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_ECO_OUT)/ir --def $(FLOW_DIR)/final.def \
	    --title "Base layout ($(FLOW_DIR)), power virus activity, last whole sign-off of signoff/msp_eco.toml" \
	    --out-dir $(IMAGE_DIR) --prefix ir_virus --scale-mv $(IR_MAP_SCALE)

# ------------------------------------------------------------------------------
#  Slews of the flow against the sign-off's
# ------------------------------------------------------------------------------

# Every pin's slew as the repair stage reads it, beside OpenSTA's reading set
# up as the sign-off sets it, on the sign-off's slow parasitics of the last
# whole run. Tables of the SRAM inputs and the 50 worst slews go to
# reports/slew_compare_*.tsv.
slew-compare: $(FLOW_DIR)/final.v
	SLEW_TABLE=$(FLOW_DIR)/reports/layout_slews.tsv FLOW_SDC=constraints/flow.sdc \
	    $(call run_layout,scripts/layout_slews.tcl,$(FLOW_DIR)/layout_slews.log)
	SLEW_DEF=$(FLOW_DIR)/final.def SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    SLEW_TABLE=$(FLOW_DIR)/reports/layout_slews.tsv SLEW_REPORT_DIR=$(FLOW_DIR)/reports \
	    openroad -no_splash -exit scripts/slew_compare.tcl > $(FLOW_DIR)/slew_compare.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/slew_compare.log; exit 1; }
	@cat $(FLOW_DIR)/reports/slew_compare.rpt

# ------------------------------------------------------------------------------
#  Whole sign-off
# ------------------------------------------------------------------------------

# Every result from a clean checkout: the base layout to GDS, its hand-off
# views and pictures, the own checks, and a whole sign-off run of each
# configuration, one after the other: signoff/msp.toml at the workload and
# signoff/msp_eco.toml at the power virus. It runs outside CI. By default the
# runs record their figures in runs/signoff.csv; a release gives
# SIGNOFF_FLAGS=--release, which judges them against the recorded ones
# instead.
SIGNOFF_FLAGS ?= --record

signoff: prereqs
	$(MAKE) final gds handoff picture check reset-x equiv equiv-final scan-shift scan-shift-broken clock-skew
	python3 scripts/check_pending.py $(FLOW_DIR)/reports/final_summary.rpt signoff/pending
	signoff run signoff/msp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	signoff run signoff/msp_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)
	$(MAKE) ir-map

# The kit's extra DRC rules on the base layout's GDS, which the whole runs
# leave out, as a release does.
.PHONY: drc-extra frame-check
drc-extra: $(FLOW_DIR)/final.gds
	signoff run signoff/msp_extra.toml --only drc --out build/signoff/msp_extra

# The chip's frame: the outline and every pin of the hand-off abstract, taps
# included, against a reference abstract given as FRAME_REFERENCE, such as
# the one that release 1.1's commit builds.
frame-check: $(FLOW_DIR)/handoff/SHA256SUMS
	@test -n "$(FRAME_REFERENCE)" || { echo "frame-check: FRAME_REFERENCE must name the reference abstract"; exit 1; }
	python3 scripts/pin_plan.py compare $(FLOW_DIR)/handoff/msp.lef $(FRAME_REFERENCE)

# ------------------------------------------------------------------------------
#  Programs and modules
# ------------------------------------------------------------------------------

# Every program, Python module and setting that make signoff uses, checked
# before the first stage so that a missing one stops the run at once. The
# tools of each step are named in tools/.
PREREQ_PROGRAMS = $(TOOL_PROGRAMS) signoff openroad klayout python3 patch sha256sum
PREREQ_MODULES  = numpy
PLOT_MODULES    = numpy matplotlib

.PHONY: prereqs
prereqs: $(PLOT_ENV)/ready
	@missing=""; \
	for program in $(PREREQ_PROGRAMS); do \
	    command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	for module in $(PREREQ_MODULES); do \
	    python3 -c "import $$module" 2> /dev/null || missing="$$missing python3-module:$$module"; \
	done; \
	for module in $(PLOT_MODULES); do \
	    $(PLOT_PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing $(PLOT_ENV)-module:$$module"; \
	done; \
	for variable in PDK_ROOT FLOW_HOME PYTHON_EXE; do \
	    [ -n "$$(printenv $$variable)" ] || missing="$$missing environment:$$variable"; \
	done; \
	[ -z "$(PYTHON_EXE)" ] || $(PYTHON_EXE) -c "import klayout.db" 2> /dev/null || missing="$$missing PYTHON_EXE-module:klayout"; \
	if [ -n "$$missing" ]; then echo "make signoff needs:$$missing (see README, Requirements)"; exit 1; fi; \
	echo "prerequisites present"

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

# The sign-off of the sources runs beside the flow, which goes at full size
# through detailed routing and the repair rounds. The routed layout then gets
# its own checks and the pending check of routed slack, violations, tie nets,
# global route overflow and spare cells, and the constraints are judged on the
# placed DEF.
ci:
	python3 -m model.test_model
	python3 tests/gen_cases.py --check
	$(MAKE) -j2 ci-sources ci-layout

ci-sources:
	signoff run signoff/msp.toml --only lock,design,bench,coverage,mutants

ci-layout:
	$(MAKE) final reports check reset-x equiv equiv-final scan-shift scan-shift-broken clock-skew
	python3 scripts/check_pending.py $(FLOW_DIR)/reports/final_summary.rpt signoff/pending
	signoff run signoff/msp.toml --early $(FLOW_DIR)/detail.def --out build/signoff/early

clean:
	rm -rf $(FLOW_DIR) $(IMAGE_DIR)
