# ==============================================================================
#  tools.mk  how synthesis, layout, simulation and equivalence run
# ==============================================================================

# ------------------------------------------------------------------------------
#  Programs
# ------------------------------------------------------------------------------

SYNTH       = gatesyn
PNR         = laypnr
SIM         = poppy
EQUIV       = eqcheck

TOOL_PROGRAMS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)

PNR_THREADS   = 8
SIM_THREADS   = 4
EQUIV_THREADS = 8
SIM_SEED      ?= 1

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# $(1): output folder, $(2): SDC, $(3): RTL files
define run_synthesis
	@mkdir -p $(1)
	RTL_INCLUDES="$(RTL_INCLUDES)" $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042|PROOF-001' $(1)/synth.log || true
endef

# ------------------------------------------------------------------------------
#  Place and route
# ------------------------------------------------------------------------------

# $(1): stage script under flow/, $(2): log file
define run_layout
	$(PNR) -threads $(PNR_THREADS) -exit -log $(2) $(1) > /dev/null \
	    || { tail -20 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------

# $(1): file list, $(2): bench top, $(3): plusargs of one run, $(4): log file
define run_simulation
	$(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed $(SIM_SEED) $(3) > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. The clock gates and
# registers are matched with the hints that synthesis leaves in its stages.
# Where the reference holds x (findings), an x of the RTL may take any value.
# $(1): work folder, $(2): synthesized netlist, $(3): stages folder, $(4): RTL files
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH) ref --top msp $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(1)/inputs/reference.v \
	    --findings $(1)/inputs/findings.txt $(4) > $(1)/reference.log 2>&1
	cp $(2) $(1)/inputs/netlist.v
	cp -r $(3) $(1)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: msp" \
	    "verilog_design2_top: msp" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/findings.txt && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [clk, tck]" \
	    "control_rule: off" \
	    "hints: ['inputs/stages']" \
	    "budget_wall_s: 3600" \
	    "threads: $(EQUIV_THREADS)" \
	    "report_json: report.json" \
	    > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -20 equivalence.log; exit 1; }
	@tail -3 $(1)/equivalence.log
endef

# The layout netlist has scan flops, stitched chains and scan_en on every clock
# gate, so scan_en is held low and scan_out, which the RTL ties low, leaves both
# sides. The inferred gates are matched as enables. The stages of synthesis are
# not given as hints, because with them points stayed open and the run took
# three times as long. Fill and decap cells are dropped and antenna diodes let
# off as loads by the checker itself.
# $(1): work folder, $(2): layout netlist, $(3): RTL files
define run_layout_equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH) ref --top msp $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(1)/inputs/reference.v \
	    --findings $(1)/inputs/findings.txt --remove-port scan_out $(3) > $(1)/reference.log 2>&1
	sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output( \[[0-9]+:0\])? scan_out;/\1wire\2 scan_out;/' \
	    $(2) > $(1)/inputs/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: msp" \
	    "verilog_design2_top: msp" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/findings.txt && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [clk, tck]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "clock_gates: as_enables" \
	    "budget_wall_s: 1800" \
	    "threads: $(EQUIV_THREADS)" \
	    "report_json: report.json" \
	    > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -20 equivalence.log; exit 1; }
	@tail -1 $(1)/equivalence.log
endef

comma := ,
space := $(empty) $(empty)
define newline


endef
