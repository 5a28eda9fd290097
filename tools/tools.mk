# Tool commands for the Makefile. Every call of the team's synthesis, layout,
# simulation and equivalence tools, with their options, stays in this file.

THREADS := 4

# synthesis: TOP, output folder, SDC, black boxes, sources
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1

# layout: one stage script of a level, run in batch
PNR_TOOL := laypnr
PNR_VERSION = $(shell $(PNR_TOOL) -version 2>&1 | head -1)
LAYOUT_COMMANDS := tools/layout_commands.tcl
layout_stage = FLOW_HOOKS=tools/layout_hooks.tcl FLOW_COMMANDS=$(LAYOUT_COMMANDS) $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# equivalence: reference from the RTL, job against the synthesized netlist
EQ_TOOL := eqcheck
EQ_VERSION = $(shell $(EQ_TOOL) --version 2>&1 | head -1)
eq_reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) --unit-per-file -o $(2) $(4)

# Write the job of LEVEL in folder DIR for the clocks CLOCKS: reference and netlist one folder
# below, the synthesis stages as hints. With two clocks the control rule is off, so crossings
# are left to sign-off's own check.
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS:%='%')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(strip $(3)))]" \
	  "constants: {scan_en: 0}" \
	  "$(if $(word 2,$(3)),control_rule: off)" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(2)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
eq_run = cd $(1) && { $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -m1 'Verdict' run.log; exit $$status; }

# H-tree tap report on the final top, with its own parasitics
htree_report = FLOW_COMMANDS=$(LAYOUT_COMMANDS) $(PNR_TOOL) -exit -no_splash -threads $(THREADS) scripts/htree_report.tcl

# simulation, for the testbench
SIM_TOOL := poppy
