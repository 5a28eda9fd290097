# fundao-caf: synthesis, layout stages and checks of the partition (lag_slice) and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
LEVELS := lag_slice fundao_caf
RTL := $(sort $(wildcard rtl/*.sv))

# slow corner: three thresholds, then the macros (the first file sets the units)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
SLOW_LIBS := $(call cell_libs,SS) $(MACROS:%=$(LIB_DIR)/%.lib)

# fast corner, with the same typical macro views
FAST_LIBS := $(call cell_libs,FF) $(MACROS:%=$(LIB_DIR)/%.lib)

# typical corner, for the partition's view at sign-off's typical corner (power)
TYPICAL_LIBS := $(call cell_libs,TT) $(MACROS:%=$(LIB_DIR)/%.lib)
export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS

BOXES_lag_slice :=
BOXES_fundao_caf := lag_slice
CLOCKS_lag_slice := core_clk
CLOCKS_fundao_caf := core_clk host_clk

# The layout is built once, at the faster of the two speed grades (the specification, Speed
# grade), and signed off at both. Synthesis, layout stages and views read the SDCs with it.
FLOW_GRADE := 1152
ifeq ($(filter $(FLOW_GRADE),1024 1152),)
$(error FLOW_GRADE is '$(FLOW_GRADE)', neither 1024 nor 1152)
endif

# Two outlines of the same design (the specification, "Square derivative"): the base of release
# 2.0 and the square derivative. OUTLINE picks the settings file and the build folders.
OUTLINE ?= base
ifeq ($(filter $(OUTLINE),base square),)
$(error OUTLINE is '$(OUTLINE)', neither base nor square)
endif
NAME_lag_slice := $(if $(filter square,$(OUTLINE)),lag_slice_tall,lag_slice)
NAME_fundao_caf := $(if $(filter square,$(OUTLINE)),fundao_caf_square,fundao_caf)
DIR_lag_slice := $(BUILD)/$(NAME_lag_slice)
DIR_fundao_caf := $(BUILD)/$(NAME_fundao_caf)
OUTLINE_SUFFIX := $(if $(filter square,$(OUTLINE)),_square)
OUTLINE_SETTINGS := flow/outlines/$(OUTLINE).tcl
export CAF_OUTLINE := $(OUTLINE)

include tools/tools.mk

# A stage is redone when the content of its inputs changes, not their dates. Write $(1) from
# the hash of the files $(2) and the words $(3), but leave it untouched (date and all) when the
# hash is the same, so that only a change of content remakes what depends on it. Each make
# writes its own temporary file, since two makes (base and square) share the synthesis stamps.
define stamp
	@mkdir -p $(dir $(1))
	@new=$$(mktemp $(1).XXXXXX) && { sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE all test targets signoff handoff read-grade htree-fundao_caf lockup-fundao_caf hold-fundao_caf shares-fundao_caf inside-lag_slice budgets-lag_slice budgets $(foreach stage,synth floorplan place clock route eco final views equiv early,$(LEVELS:%=$(stage)-%))

all: $(LEVELS:%=place-%)

# synthesis
define synth_rules
synth-$(1): $(BUILD)/synth/$(1)/$(1).v

$(BUILD)/synth/$(1)/inputs.sha: FORCE
	$$(call stamp,$$@,$(RTL) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(1) $(BOXES_$(1)) $(SLOW_LIBS) $$(SYNTH_VERSION) grade $(FLOW_GRADE))

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/inputs.sha
	rm -rf $(BUILD)/synth/$(1)/stages
	CAF_GRADE=$(FLOW_GRADE) CAF_OUTLINE=netlist $$(call synthesize,$(1),$(BUILD)/synth/$(1),constraints/$(1)_func.sdc,$(BOXES_$(1)),$(RTL))
	grep -oE '^\s*\w+_ASAP7_75t_(R|L|SL)\b' $$@ | awk '{ n = split($$$$1, part, "_"); count[part[n]]++; total++ } \
	  END { for (vt in count) printf "%-3s %6d %5.1f%%\n", vt, count[vt], 100 * count[vt] / total; \
	        printf "all %6d\n", total }' | sort > $(BUILD)/synth/$(1)/vt.rpt
	cat $(BUILD)/synth/$(1)/vt.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages: flow/LEVEL/STAGE.tcl reads the previous stage and writes build/LEVEL/STAGE.odb
# and .def; the stage's inputs are the previous stage's hash, the shared scripts, the level's
# scripts but for those of other stages and the pictures, and the SDCs.
FLOW_COMMON := $(filter-out flow/common/image.tcl,$(sort $(wildcard flow/common/*.tcl)))

STAGES := floorplan place clock route eco final views
stage_scripts = $(filter-out flow/$(1)/images.tcl $(foreach other,$(filter-out $(2),$(STAGES)),flow/$(1)/$(other).tcl),$(sort $(wildcard flow/$(1)/*.tcl)))

# The views of the hard blocks inside a level are inputs of each of its stages.
block_views = $(foreach box,$(BOXES_$(1)),$(DIR_$(box))/$(box).lef $(DIR_$(box))/$(box)_slow.lib \
  $(DIR_$(box))/$(box)_fast.lib $(DIR_$(box))/$(box).gds $(DIR_$(box))/final.rpt)

# A level with its own picture script (one that reads its blocks' abstracts) uses it.
image_script = $(firstword $(wildcard flow/$(1)/images.tcl) flow/common/image.tcl)

# Scripts outside flow/ that a stage sources are inputs of that stage too.
stage_sources_fundao_caf_clock := scripts/htree_report.tcl
stage_sources_fundao_caf_route := scripts/htree_report.tcl
stage_sources_fundao_caf_eco = scripts/htree_report.tcl scripts/hold_buffers.tcl $(REFERENCE_fundao_caf)
stage_sources_fundao_caf_final := scripts/htree_report.tcl

# The flat sessions' reference registers on the routed top, one a mode and corner, from which the
# ECO stage derives the input hold allowance of the core clock's inputs
REFERENCE_fundao_caf := $(DIR_fundao_caf)/reference/flat_reference.tsv \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(DIR_fundao_caf)/reference/$(mode)_$(corner).arrivals.tsv))

$(DIR_fundao_caf)/reference/flat_reference.tsv: $(DIR_fundao_caf)/route.odb $(DIR_lag_slice)/final.odb \
  scripts/flat_timing.py scripts/flat_timing.tcl constraints/fundao_caf_func.sdc constraints/fundao_caf_shift.sdc
	mkdir -p $(@D)
	tools/flat_timing.sh --reference-only --grade $(FLOW_GRADE) --top-netlist $(DIR_fundao_caf)/route.v \
	  --top-spef $(DIR_fundao_caf)/route.spef --partition-netlist $(DIR_lag_slice)/lag_slice.v \
	  --partition-spef $(DIR_lag_slice)/lag_slice.spef --out $(@D) > $(@D)/reference.log 2>&1 \
	  || { tail -3 $(@D)/reference.log; exit 1; }

$(filter-out %/flat_reference.tsv,$(REFERENCE_fundao_caf)): $(DIR_fundao_caf)/reference/flat_reference.tsv

$(DIR_fundao_caf)/eco.sha: $(DIR_fundao_caf)/reference/flat_reference.tsv

define stage_rules
$(DIR_$(1))/$(2).sha: $(3) $(call block_views,$(1)) FORCE
	$$(call stamp,$$@,$(3) $(call block_views,$(1)) $(FLOW_COMMON) $$(call stage_scripts,$(1),$(2)) $(stage_sources_$(1)_$(2)) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc tools/tools.mk tools/layout_hooks.tcl $(LAYOUT_COMMANDS) $(OUTLINE_SETTINGS),$$(PNR_VERSION) grade $(FLOW_GRADE) outline $(OUTLINE))

$(DIR_$(1))/$(2).odb: $(DIR_$(1))/$(2).sha
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_OUT=$(DIR_$(1)) FLOW_NETLIST=$(BUILD)/synth/$(1)/$(1).v \
	  $$(call layout_stage,flow/$(1)/$(2).tcl,$(DIR_$(1))/$(2).log)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(DIR_$(1))/$(2).def FLOW_IMAGE=$(DIR_$(1))/$(2).png \
	  FLOW_IMAGE_ROUTES=$(filter route eco final,$(2)) \
	  openroad -exit -no_splash -threads $(THREADS) $(call image_script,$(1)) > $(DIR_$(1))/$(2).image.log 2>&1 || true

$(2)-$(1): $(DIR_$(1))/$(2).odb
endef
after = $(DIR_$(1))/$(2).sha $(DIR_$(1))/$(2).odb
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/synth/$(level)/$(level).v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,$(call after,$(level),floorplan))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),clock,$(call after,$(level),place))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,$(call after,$(level),clock))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco,$(call after,$(level),route))))

# The final stage follows the ECO stage where a level has one, else the routing.
last_routed = $(if $(wildcard flow/$(1)/eco.tcl),eco,route)
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),final,$(call after,$(level),$(call last_routed,$(level))))))

# GDS: the final DEF with the cells' layouts, from the kit's layer map; the fake memories have
# no layout and stay empty cells
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

define gds_rules
$(DIR_$(1))/$(1).gds: $(DIR_$(1))/final.odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEF) $(foreach box,$(BOXES_$(1)),$(abspath $(DIR_$(box))/$(box).lef))" \
	  -rd cells="$(CELL_GDS) $(foreach box,$(BOXES_$(1)),$(abspath $(DIR_$(box))/$(box).gds))" \
	  -rd empty='fake.*' -rd design=$(DIR_$(1))/final.def \
	  -rd out=$$@ > $(DIR_$(1))/gds.log 2>&1

final-$(1): $(DIR_$(1))/$(1).gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Views of a partition for the level above: the abstract and pin places in one session, each
# corner's timing in a session of its own, and the netlist and GDS of the final stage.
define view_rules
views-$(1): final-$(1) $(DIR_$(1))/$(1).lef $(DIR_$(1))/$(1)_slow.lib $(DIR_$(1))/$(1)_fast.lib \
  $(DIR_$(1))/$(1)_typical.lib

$(DIR_$(1))/$(1).lef: $(DIR_$(1))/final.odb flow/$(1)/views.tcl
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=$(1) FLOW_OUT=$(DIR_$(1)) FLOW_VIEW=abstract \
	  $$(call layout_stage,flow/$(1)/views.tcl,$(DIR_$(1))/views_abstract.log)

$(DIR_$(1))/$(1)_%.lib: $(DIR_$(1))/final.odb flow/$(1)/views.tcl
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=$(1) FLOW_OUT=$(DIR_$(1)) FLOW_VIEW=$$* \
	  $$(call layout_stage,flow/$(1)/views.tcl,$(DIR_$(1))/views_$$*.log)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# equivalence of the synthesized netlist with the RTL; the checker wants a real folder,
# with its inputs one folder below
define equiv_rules
equiv-$(1): $(BUILD)/synth/$(1)/$(1).v
	rm -rf $(BUILD)/equiv/$(1) && mkdir -p $(BUILD)/equiv/$(1)/in
	cp $(BUILD)/synth/$(1)/$(1).v $(BUILD)/equiv/$(1)/in/netlist.v
	cp -r $(BUILD)/synth/$(1)/stages $(BUILD)/equiv/$(1)/in/stages
	$$(call eq_reference,$(1),$(BUILD)/equiv/$(1)/in/ref.v,$(BOXES_$(1)),$(RTL)) > $(BUILD)/equiv/$(1)/ref.log 2>&1
	$$(call eq_job,$(1),$(BUILD)/equiv/$(1),$(CLOCKS_$(1)))
	$$(call eq_run,$$(realpath $(BUILD))/equiv/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Release 2.0's top RTL against release 1.5's, register by register, with the ABORT condition and
# ID as the only points that differ (fundao-caf fold proof)
.PHONY: fold-proof

fold-proof:
	python3 scripts/fold_proof/fold_proof.py --out $(BUILD)/fold_proof/proof

# sign-off's early checks of constraints and taps on the placed layout
define early_rules
early-$(1): $(DIR_$(1))/place.odb
	signoff run signoff/$(1).toml --early $(DIR_$(1))/place.def
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# Timing of each level's placed and final databases, as they stand, at the grade READ_GRADE
# (default 1152), with the flow's parasitics: the reading of a design at a new clock. Reports
# in build/grade/read_GRADE/.
READ_GRADE ?= 1152
read-grade: $(foreach level,$(LEVELS),$(foreach stage,place final,read-grade-$(level)-$(stage)))
	python3 scripts/grade/group_paths.py $(BUILD)/grade/read_$(READ_GRADE)
	python3 scripts/grade/work_list.py $(BUILD)/grade/read_$(READ_GRADE)

define read_grade_rules
read-grade-$(1)-$(2): $(DIR_$(1))/$(2).odb
	mkdir -p $(BUILD)/grade/read_$(READ_GRADE)
	CAF_GRADE=$(READ_GRADE) READ_LEVEL=$(1) READ_STAGE=$(2) READ_OUT=$(BUILD)/grade/read_$(READ_GRADE) \
	  FLOW_OUT=$(DIR_$(1)) PARTITION_LEF=$(DIR_lag_slice)/lag_slice.lef \
	  PARTITION_LIB=$(DIR_lag_slice)/lag_slice_slow.lib $$(call layout_stage,scripts/grade/read_timing.tcl,$(BUILD)/grade/read_$(READ_GRADE)/$(1)_$(2).log) \
	  || { tail -3 $(BUILD)/grade/read_$(READ_GRADE)/$(1)_$(2).log; exit 1; }
	cat $(BUILD)/grade/read_$(READ_GRADE)/$(1)_$(2).summary
endef
$(foreach level,$(LEVELS),$(foreach stage,place final,$(eval $(call read_grade_rules,$(level),$(stage)))))

# H-tree tap report of the final top, at both corners
htree-fundao_caf: $(DIR_fundao_caf)/final.odb
	HTREE_DEF=$(DIR_fundao_caf)/final.def HTREE_SPEF_SLOW=$(DIR_fundao_caf)/final.spef \
	  $(htree_report) > $(DIR_fundao_caf)/htree.rpt 2>&1; status=$$?; tail -4 $(DIR_fundao_caf)/htree.rpt; exit $$status

# Targets that sign-off does not measure, on the final layouts of both levels. The scripts take
# the outline's layouts from CAF_OUTLINE, and write to build/targets (build/targets_square).
TARGETS := $(BUILD)/targets$(OUTLINE_SUFFIX)

targets: final-lag_slice final-fundao_caf htree-fundao_caf handoff
	python3 scripts/check_floorplan.py $(DIR_lag_slice)/place.def
	python3 scripts/check_floorplan.py $(DIR_fundao_caf)/place.def
	python3 scripts/targets/slvt_share.py
	python3 scripts/targets/hold_share.py
	$(MAKE) hold-fundao_caf
	tools/flat_timing.sh --grade 1024 --out $(TARGETS)/flat_1024
	tools/flat_timing.sh --grade 1152 --out $(TARGETS)/flat_1152
	CAF_GRADE=1024 tools/model_check.sh --handoff $(HANDOFF) --out $(TARGETS)/model_check_1024
	CAF_GRADE=1152 tools/model_check.sh --handoff $(HANDOFF) --out $(TARGETS)/model_check_1152

# the README's picture of the final top, at 0.4 um a pixel (doc/images/fundao_caf_square.png for
# the derivative)
doc/images/$(NAME_fundao_caf).png: $(DIR_fundao_caf)/final.odb flow/fundao_caf/images.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(DIR_fundao_caf)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=0.4 \
	  openroad -exit -no_splash -threads $(THREADS) flow/fundao_caf/images.tcl > $(DIR_fundao_caf)/picture.log 2>&1
	rm -f doc/images/$(NAME_fundao_caf)_trunk.png

# which of the final top's hold buffers each mode's extracted timing needs, and its hold slack
# against the flow's margin at both corners
hold-fundao_caf: $(DIR_fundao_caf)/final.odb scripts/hold_need.tcl scripts/hold_buffers.tcl
	for mode in func shift; do \
	  CAF_GRADE=$(FLOW_GRADE) HOLD_MODE=$$mode FLOW_LEVEL=fundao_caf FLOW_OUT=$(DIR_fundao_caf) \
	    $(call layout_stage,scripts/hold_need.tcl,$(DIR_fundao_caf)/hold_need_$$mode.log) \
	    || { tail -3 $(DIR_fundao_caf)/hold_need_$$mode.log; exit 1; }; \
	  cat $(DIR_fundao_caf)/hold_need_$$mode.summary; \
	done

# the lockup latch's shift-mode slack, which bounds the offset between the two shift clocks
lockup-fundao_caf: $(DIR_fundao_caf)/final.odb scripts/lockup_window.tcl constraints/fundao_caf_shift.sdc
	FLOW_LEVEL=fundao_caf FLOW_OUT=$(DIR_fundao_caf) $(call layout_stage,scripts/lockup_window.tcl,$(DIR_fundao_caf)/lockup_window.log) \
	  || { tail -3 $(DIR_fundao_caf)/lockup_window.log; exit 1; }
	cat $(DIR_fundao_caf)/lockup_window.rpt

# every level from the checkout to GDS, sign-off at each level, and the project's own checks
signoff:
	$(if $(filter base,$(OUTLINE)),,$(error make signoff builds both outlines itself, so it takes no OUTLINE))
	scripts/signoff.sh

# the checks that run at every landing
test:
	scripts/test.sh

# Per-layer digests of each level's GDS of the outline, committed before the release's run. A
# release's digests are written once: the target stops where one exists, so that a later build
# never replaces the committed start of a metal-only change. Both outlines are release 2.3's;
# release 2.0's (base), 2.1's (square) and 2.2's (both) digests stay for metal-only changes of
# those releases, rebuilt from their own commits.
RELEASE := 2.3
PYTHON_EXE ?= python3
digest_file = doc/generated/release_$(RELEASE)_gds_digest_$(NAME_$(1)).txt

.PHONY: gds-digest

gds-digest: $(LEVELS:%=final-%)
	$(foreach level,$(LEVELS),! test -e $(call digest_file,$(level)) \
	  || { echo "gds digest: $(call digest_file,$(level)) exists; remove it by hand to write it again"; exit 1; };)
	$(foreach level,$(LEVELS),$(PYTHON_EXE) scripts/release/gds_digest.py $(DIR_$(level))/$(level).gds \
	  -o $(call digest_file,$(level)) &&) true

# The base's GDS of both levels against release 2.0's digests, which are the start of any later
# metal-only change of 2.0, built from release 2.0's commit: a difference on any layer fails. The
# release is fixed here and not taken from RELEASE, so that a later release never moves the gate.
# Release 2.2 changes the base by design, so make signoff no longer runs the gate. The GDS files
# are read as they stand, with no layout rule behind them. GATE_FROM and GATE_DIGESTS point the
# same comparison at other files, for the test on a changed start.
override GATE_RELEASE := 2.0
GATE_FROM := $(BUILD)
GATE_DIGESTS := doc/generated

.PHONY: gds-gate

gds-gate:
	@status=0; \
	for level in $(LEVELS); do \
	  gds=$(GATE_FROM)/$$level/$$level.gds; \
	  digest=$(GATE_DIGESTS)/release_$(GATE_RELEASE)_gds_digest_$$level.txt; \
	  for file in $$gds $$digest; do \
	    [ -f $$file ] || { echo "gds gate: $$file is missing"; status=1; continue 2; }; \
	  done; \
	  $(PYTHON_EXE) scripts/release/gds_digest.py $$gds --compare $$digest || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "gds gate: PASS, the base equals release $(GATE_RELEASE) on every layer"; \
	else echo "gds gate: FAIL, the base does not match release $(GATE_RELEASE)"; fi; \
	exit $$status

# The outline's GDS of both levels against its release's committed digests: a difference on any
# layer, or a missing file, fails. CHECK_FROM and CHECK_DIGESTS point the same comparison at other
# files, for the test on a changed start.
.PHONY: gds-check
CHECK_FROM := $(BUILD)
CHECK_DIGESTS := doc/generated

gds-check:
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in lag_slice) gds=$(CHECK_FROM)/$(NAME_lag_slice)/lag_slice.gds; name=$(NAME_lag_slice);; \
	    *) gds=$(CHECK_FROM)/$(NAME_fundao_caf)/fundao_caf.gds; name=$(NAME_fundao_caf);; esac; \
	  digest=$(CHECK_DIGESTS)/release_$(RELEASE)_gds_digest_$$name.txt; \
	  for file in $$gds $$digest; do \
	    [ -f $$file ] || { echo "gds check: $$file is missing"; status=1; continue 2; }; \
	  done; \
	  $(PYTHON_EXE) scripts/release/gds_digest.py $$gds --compare $$digest || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "gds check: PASS, the $(OUTLINE) outline equals release $(RELEASE) on every layer"; \
	else echo "gds check: FAIL, the $(OUTLINE) outline does not match release $(RELEASE)"; fi; \
	exit $$status

# Hand-off views of both levels, taken from the final databases and views as they stand into
# build/handoff (build/handoff_square for the derivative). The inputs are named through "build/./", which make takes for other files than
# the targets of the layout rules, so that it never starts a layout stage for them. A missing
# input stops make with "No rule to make target".
HANDOFF := $(BUILD)/handoff$(OUTLINE_SUFFIX)
HANDOFF_TOP_TARGETS := final-fundao_caf htree-fundao_caf
HANDOFF_FROM := $(BUILD)/.
HANDOFF_TOP_FROM := $(HANDOFF_FROM)/$(NAME_fundao_caf)
CORNERS := slow typical fast
copy = mkdir -p $(@D) && cp $< $@

GRADES := 1024 1152
HANDOFF_PARTITION := $(addprefix $(HANDOFF)/lag_slice/,lag_slice.gds lag_slice.lef lag_slice.v \
  $(CORNERS:%=lag_slice_%.lib) $(CORNERS:%=lag_slice_%.spef) $(GRADES:%=lag_slice_func_%.sdc) lag_slice_shift.sdc \
  lag_slice_pins.csv $(GRADES:%=lag_slice_port_budgets_%.csv) lag_slice_references.csv lag_slice_port_slack.csv)
HANDOFF_TOP := $(addprefix $(HANDOFF)/fundao_caf/,fundao_caf.gds fundao_caf.v lag_slice.v fundao_caf.lef \
  $(CORNERS:%=fundao_caf_%.lib) $(CORNERS:%=fundao_caf_%.spef) $(GRADES:%=fundao_caf_func_%.sdc) fundao_caf_shift.sdc htree.rpt \
  fundao_caf_references.csv fundao_caf_port_slack.csv)
HANDOFF_LIBS := $(filter %.lib,$(HANDOFF_PARTITION) $(HANDOFF_TOP))

# make handoff gathers both outlines, one after the other. With OUTLINE on the command line, or
# when another goal needs it (targets), it gathers that outline alone. The layouts are brought up
# to date only when they are this checkout's own (HANDOFF_FROM left as it is).
.PHONY: handoff-read handoff-read-bad handoff-read-opensta

ifeq ($(origin OUTLINE)$(filter handoff,$(MAKECMDGOALS)),filehandoff)
handoff:
	$(MAKE) OUTLINE=base handoff
	$(MAKE) OUTLINE=square handoff
else
handoff:
	$(if $(filter $(BUILD)/.,$(HANDOFF_FROM)),$(MAKE) final-lag_slice views-lag_slice $(HANDOFF_TOP_TARGETS))
	$(MAKE) $(HANDOFF)/MANIFEST
endif

# Partition: the views of views-lag_slice, and the committed tables of the outline's partition
# (doc/generated/lag_slice_tall_*.csv for the derivative), under the module's names.
$(addprefix $(HANDOFF)/lag_slice/,lag_slice.gds lag_slice.lef lag_slice.v $(CORNERS:%=lag_slice_%.lib)): \
  $(HANDOFF)/lag_slice/%: $(HANDOFF_FROM)/$(NAME_lag_slice)/%
	$(copy)

$(HANDOFF)/lag_slice/lag_slice_%.csv: doc/generated/$(NAME_lag_slice)_%.csv
	$(copy)

doc/generated/$(NAME_lag_slice)_pins.csv: $(HANDOFF_FROM)/$(NAME_lag_slice)/final.odb scripts/handoff/pin_order.tcl
	mkdir -p $(@D) $(HANDOFF)/work
	PIN_DATABASE=$< PIN_TABLE=$@ $(call layout_stage,scripts/handoff/pin_order.tcl,$(HANDOFF)/work/pin_order.log) \
	  || { tail -3 $(HANDOFF)/work/pin_order.log; exit 1; }

# each grade's budgets, from that grade's functional SDC of the outline and the shift SDC;
# committed, so make keeps them
.SECONDARY: $(GRADES:%=doc/generated/$(NAME_lag_slice)_port_budgets_%.csv)
doc/generated/$(NAME_lag_slice)_port_budgets_%.csv: scripts/handoff/port_budgets.py rtl/lag_slice.sv \
  $(HANDOFF)/lag_slice/lag_slice_func_%.sdc $(HANDOFF)/lag_slice/lag_slice_shift.sdc
	python3 scripts/handoff/port_budgets.py --level lag_slice \
	  --sdc func=$(HANDOFF)/lag_slice/lag_slice_func_$*.sdc shift=$(HANDOFF)/lag_slice/lag_slice_shift.sdc -o $@

# top: abstract and timing models by its view script, one corner a session, with each partition
# by its own view of that corner.
$(HANDOFF)/work/fundao_caf.lef: $(HANDOFF_TOP_FROM)/final.odb $(HANDOFF_TOP_FROM)/bumps.csv \
  flow/fundao_caf/views.tcl
	mkdir -p $(@D)
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=fundao_caf FLOW_OUT=$(HANDOFF_TOP_FROM) FLOW_VIEW_OUT=$(@D) FLOW_VIEW=abstract \
	  $(call layout_stage,flow/fundao_caf/views.tcl,$(@D)/views_abstract.log) \
	  || { tail -3 $(@D)/views_abstract.log; exit 1; }

$(HANDOFF)/work/fundao_caf_%.lib: $(HANDOFF_TOP_FROM)/final.odb $(HANDOFF_TOP_FROM)/final.spef \
  $(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice_%.lib constraints/fundao_caf_func.sdc flow/fundao_caf/views.tcl
	mkdir -p $(@D)
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=fundao_caf FLOW_OUT=$(HANDOFF_TOP_FROM) FLOW_VIEW_OUT=$(@D) FLOW_VIEW=$* \
	  PARTITION_LIB=$(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice_slow.lib \
	  $(call layout_stage,flow/fundao_caf/views.tcl,$(@D)/views_$*.log) || { tail -3 $(@D)/views_$*.log; exit 1; }

$(addprefix $(HANDOFF)/fundao_caf/,fundao_caf.lef $(CORNERS:%=fundao_caf_%.lib)): $(HANDOFF)/fundao_caf/%: $(HANDOFF)/work/%
	$(copy)

$(HANDOFF)/fundao_caf/fundao_caf.gds: $(HANDOFF_TOP_FROM)/fundao_caf.gds
	$(copy)

$(HANDOFF)/fundao_caf/fundao_caf.v: $(HANDOFF_TOP_FROM)/final.v
	$(copy)

$(HANDOFF)/fundao_caf/lag_slice.v: $(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice.v
	$(copy)

$(HANDOFF)/fundao_caf/htree.rpt: $(HANDOFF_TOP_FROM)/htree.rpt
	$(copy)

# Each level has one extraction, since the kit's RC rules hold a single corner. It is handed off
# under each corner's name, so that the chip's scripts find a file for every corner they time.
$(CORNERS:%=$(HANDOFF)/lag_slice/lag_slice_%.spef): $(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice.spef
	$(copy)

$(CORNERS:%=$(HANDOFF)/fundao_caf/fundao_caf_%.spef): $(HANDOFF_TOP_FROM)/final.spef
	$(copy)

# Each grade's functional SDC with the period and the outline's budgets written in, and the shift
# SDC (the partition's with the budgets of the 1.024 GHz grade, for both grades). Each names the
# reference registers that the level's final stage picked, so that it needs no helper.
REFERENCES_lag_slice := $(HANDOFF_FROM)/$(NAME_lag_slice)/reference_pins.tsv
REFERENCES_fundao_caf := $(HANDOFF_TOP_FROM)/reference_pins.tsv

define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1)_func_%.sdc: constraints/$(1)_func.sdc $(REFERENCES_$(1)) scripts/handoff/grade_sdc.py
	python3 scripts/handoff/grade_sdc.py --grade $$* --outline $(OUTLINE) --references $(REFERENCES_$(1)) --mode func $$< $$@

$(HANDOFF)/$(1)/$(1)_shift.sdc: constraints/$(1)_shift.sdc $(REFERENCES_$(1)) scripts/handoff/grade_sdc.py
	python3 scripts/handoff/grade_sdc.py --grade 1024 --outline $(OUTLINE) --references $(REFERENCES_$(1)) --mode shift $$< $$@

$(HANDOFF)/$(1)/$(1)_references.csv: $(REFERENCES_$(1)) scripts/handoff/reference_table.py
	python3 scripts/handoff/reference_table.py $$< -o $$@

# The committed copy follows the hand-off's whatever their dates, so that a checkout's table never
# stands in for the layout's.
doc/generated/$(NAME_$(1))_references.csv: $(HANDOFF)/$(1)/$(1)_references.csv FORCE
	cmp -s $$< $$@ || cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# Each hand-off SDC read alone (standalone_read.tcl) with the hand-off netlist, parasitics and
# Liberty views, the top's with the partition's views, in the layout tool's timer. The level's
# final session at the same grade and mode (final_timing.tcl) reads the final database and the
# constraints in constraints/ with the helper, as the final stage does. The read alone must give
# that session's port slacks, and the session must pick the final stage's registers.
READS := func_1024 func_1152 shift
READ_DIR := $(HANDOFF)/work/read
read_mode = $(firstword $(subst _, ,$(1)))
read_grade = $(or $(word 2,$(subst _, ,$(1))),$(FLOW_GRADE))
READ_VIEWS_fundao_caf := $(HANDOFF)/lag_slice/lag_slice_slow.lib $(HANDOFF)/lag_slice/lag_slice_fast.lib
FINAL_FROM_lag_slice := $(HANDOFF_FROM)/$(NAME_lag_slice)
FINAL_FROM_fundao_caf := $(HANDOFF_TOP_FROM)
FINAL_SPEF_lag_slice := lag_slice.spef
FINAL_SPEF_fundao_caf := final.spef
.SECONDARY: $(foreach level,$(LEVELS),$(foreach read,$(READS),$(addprefix $(READ_DIR)/$(level)_$(read),.alone.csv .final.csv)))

# level, SDC, slack table; the log is the table's name with .log
read_inputs = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef $(READ_VIEWS_$(1)) \
  scripts/handoff/standalone_read.tcl scripts/handoff/port_slack.tcl
read_settings = READ_SDC=$(2) READ_NETLIST=$(HANDOFF)/$(1)/$(1).v READ_TOP=$(1) READ_SLACK=$(3) \
  READ_SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow.spef READ_SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast.spef \
  READ_LIBS_SLOW="$(SLOW_LIBS) $(filter %_slow.lib,$(READ_VIEWS_$(1)))" \
  READ_LIBS_FAST="$(FAST_LIBS) $(filter %_fast.lib,$(READ_VIEWS_$(1)))"
read_alone = $(read_settings) $(call layout_stage,scripts/handoff/standalone_read.tcl,$(3:.csv=.log))
read_opensta = $(read_settings) sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/standalone_read.tcl \
  > $(3:.csv=.log) 2>&1

define handoff_read_rules
$(READ_DIR)/$(1)_%.alone.csv: $(HANDOFF)/$(1)/$(1)_%.sdc $(call read_inputs,$(1))
	mkdir -p $$(@D)
	$$(call read_alone,$(1),$$<,$$@) || { tail -4 $$(@:.csv=.log); exit 1; }

$(READ_DIR)/$(1)_%.final.csv: $(FINAL_FROM_$(1))/final.odb $(FINAL_FROM_$(1))/$(FINAL_SPEF_$(1)) $(REFERENCES_$(1)) \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc scripts/handoff/final_timing.tcl scripts/handoff/port_slack.tcl
	mkdir -p $$(@D)
	CAF_GRADE=$$(call read_grade,$$*) SESSION_MODE=$$(call read_mode,$$*) FLOW_LEVEL=$(1) FLOW_OUT=$(FINAL_FROM_$(1)) \
	  PARTITION_LIB=$(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice_slow.lib PARTITION_LEF=$(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice.lef \
	  SESSION_PICKS=$$(@:.csv=.picks) SESSION_SLACK=$$@ \
	  $$(call layout_stage,scripts/handoff/final_timing.tcl,$$(@:.csv=.log)) || { tail -3 $$(@:.csv=.log); exit 1; }

$(READ_DIR)/$(1)_%.compare: $(READ_DIR)/$(1)_%.alone.csv $(READ_DIR)/$(1)_%.final.csv scripts/handoff/compare_slack.py
	python3 scripts/handoff/compare_slack.py compare --sdc $(HANDOFF)/$(1)/$(1)_$$*.sdc --mode $$(call read_mode,$$*) \
	  --references $(REFERENCES_$(1)) --picks $(READ_DIR)/$(1)_$$*.final.picks --final $(READ_DIR)/$(1)_$$*.final.csv \
	  --alone $(READ_DIR)/$(1)_$$*.alone.csv | tee $$@.new
	mv $$@.new $$@

$(HANDOFF)/$(1)/$(1)_port_slack.csv: $(READS:%=$(READ_DIR)/$(1)_%.compare) $(READS:%=$(READ_DIR)/$(1)_%.alone.csv) \
  scripts/handoff/compare_slack.py
	python3 scripts/handoff/compare_slack.py table -o $$@ $(foreach read,$(READS),$(1)_$(read).sdc=$(READ_DIR)/$(1)_$(read).alone.csv)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_read_rules,$(level))))

handoff-read: $(foreach level,$(LEVELS),$(READS:%=$(READ_DIR)/$(level)_%.compare))
	@$(foreach file,$^,echo "== $(file)"; cat $(file);)

# The same reads in OpenSTA, by hand: a second timer's view of the files, each read's verdict and
# its slacks against the layout tool's read, which are listed and not judged. It is no part of
# the hand-off, because OpenSTA loses the rising clock behind the kit's clock gates with scan_en
# held high, so every shift read fails there (the integration notes, Release 2.2).
handoff-read-opensta: $(foreach level,$(LEVELS),$(READS:%=$(READ_DIR)/$(level)_%.compare))
	@status=0; \
	$(foreach level,$(LEVELS),$(foreach read,$(READS),\
	  $(call read_opensta,$(level),$(HANDOFF)/$(level)/$(level)_$(read).sdc,$(READ_DIR)/$(level)_$(read).opensta.csv) \
	    || status=1; \
	  echo "== $(level)_$(read).sdc in OpenSTA: $$(tail -1 $(READ_DIR)/$(level)_$(read).opensta.log)"; \
	  grep -h '^reference\|^  ' $(READ_DIR)/$(level)_$(read).opensta.log | head -8; \
	  test "$$(tail -1 $(READ_DIR)/$(level)_$(read).opensta.log)" != PASS || python3 scripts/handoff/compare_slack.py compare \
	    --sdc $(HANDOFF)/$(level)/$(level)_$(read).sdc --mode $(call read_mode,$(read)) --references $(REFERENCES_$(level)) \
	    --picks $(READ_DIR)/$(level)_$(read).final.picks --final $(READ_DIR)/$(level)_$(read).final.csv \
	    --alone $(READ_DIR)/$(level)_$(read).alone.csv --other $(READ_DIR)/$(level)_$(read).opensta.csv | grep '^second'; \
	)) exit $$status

# The partition's SDC at the flow's grade with its first reference register renamed, which the
# read alone must fail on with exit 1. This goal runs that read and so fails; it passes only where
# the read takes the file or cannot run.
BAD_READ := $(READ_DIR)/bad/lag_slice_func_$(FLOW_GRADE)

$(BAD_READ).sdc: $(HANDOFF)/lag_slice/lag_slice_func_$(FLOW_GRADE).sdc scripts/handoff/rename_reference.py
	mkdir -p $(@D)
	python3 scripts/handoff/rename_reference.py $< $@ > $(BAD_READ).name
	echo "renamed reference pin: $$(cat $(BAD_READ).name)"

handoff-read-bad: $(BAD_READ).sdc $(call read_inputs,lag_slice)
	@$(call read_alone,lag_slice,$<,$(BAD_READ).csv); status=$$?; grep -A12 '^reading' $(BAD_READ).log; \
	  grep '^FAIL: ' $(BAD_READ).log | grep -qF "$$(cat $(BAD_READ).name)" && named=", naming the renamed pin"; \
	  echo "read alone: exit $$status$$named"; test $$status != 1

# every Liberty view read back in a fresh timer session, then the manifest
$(HANDOFF)/work/%.read: $(HANDOFF)/%.lib scripts/handoff/read_liberty.tcl
	mkdir -p $(@D)
	LIBERTY_FILE=$< LIBERTY_CELL=$(firstword $(subst /, ,$*)) \
	  $(call layout_stage,scripts/handoff/read_liberty.tcl,$@.log) || { tail -3 $@.log; exit 1; }
	tail -1 $@.log | tee $@

$(HANDOFF)/MANIFEST: $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_LIBS:$(HANDOFF)/%.lib=$(HANDOFF)/work/%.read) \
  scripts/handoff/manifest.py | $(foreach level,$(LEVELS),doc/generated/$(NAME_$(level))_references.csv)
	python3 scripts/handoff/manifest.py --release $(RELEASE) --outline $(OUTLINE) --top-from $(DIR_fundao_caf) \
	  $(HANDOFF) $(HANDOFF_PARTITION) $(HANDOFF_TOP)

# Pictures of the final layouts for the documents; the session needs the GUI for its highlights.
# The derivative's are doc/images/lag_slice_tall.png and clock_tree_square.png.
doc/images/$(NAME_lag_slice).png: $(HANDOFF_FROM)/$(NAME_lag_slice)/final.def flow/pictures/lag_slice.tcl
	mkdir -p $(@D) $(HANDOFF)/work
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	  openroad -gui -exit -no_splash -threads $(THREADS) flow/pictures/lag_slice.tcl > $(HANDOFF)/work/lag_slice_picture.log 2>&1 \
	  || { tail -3 $(HANDOFF)/work/lag_slice_picture.log; exit 1; }

doc/images/clock_tree$(OUTLINE_SUFFIX).png: $(HANDOFF_TOP_FROM)/final.def $(HANDOFF_FROM)/$(NAME_lag_slice)/lag_slice.lef \
  flow/pictures/clock_tree.tcl
	mkdir -p $(@D) $(HANDOFF)/work
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ PARTITION_LEF=$(word 2,$^) \
	  openroad -gui -exit -no_splash -threads $(THREADS) flow/pictures/clock_tree.tcl > $(HANDOFF)/work/clock_tree_picture.log 2>&1 \
	  || { tail -3 $(HANDOFF)/work/clock_tree_picture.log; exit 1; }

# Port budgets of the partition (the floorplan document, Port budgets), measured on the outline's
# final layouts in BUDGET_LAYOUTS at the flow's grade. The derivation table of both grades goes
# to doc/generated; the measurements stay in build/budgets.
BUDGET_LAYOUTS ?= $(BUILD)
BUDGET_TOP := $(BUDGET_LAYOUTS)/$(NAME_fundao_caf)
BUDGET_PARTITION := $(BUDGET_LAYOUTS)/$(NAME_lag_slice)
BUDGET_OUT := $(BUILD)/budgets/$(NAME_lag_slice)
BUDGET_TABLE := doc/generated/$(NAME_lag_slice)_budget_derivation.csv

# the top's share of each group at each partition instance, from the top's reference register
shares-fundao_caf: $(BUDGET_OUT)/port_shares.tsv
	cat $<

$(BUDGET_OUT)/port_shares.tsv: $(BUDGET_TOP)/final.odb $(BUDGET_TOP)/final.spef $(BUDGET_PARTITION)/lag_slice_slow.lib \
  scripts/budgets/port_shares.tcl constraints/fundao_caf_func.sdc
	mkdir -p $(@D)
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=fundao_caf FLOW_OUT=$(BUDGET_TOP) SHARES_OUT=$@ \
	  PARTITION_LIB=$(BUDGET_PARTITION)/lag_slice_slow.lib PARTITION_LEF=$(BUDGET_PARTITION)/lag_slice.lef \
	  $(call layout_stage,scripts/budgets/port_shares.tcl,$(@D)/port_shares.log) \
	  || { tail -3 $(@D)/port_shares.log; exit 1; }

# the partition's own share of each group, from its own reference register
inside-lag_slice: $(BUDGET_OUT)/port_inside.tsv
	cat $<

$(BUDGET_OUT)/port_inside.tsv: $(BUDGET_PARTITION)/final.odb $(BUDGET_PARTITION)/lag_slice.spef \
  scripts/budgets/port_inside.tcl constraints/lag_slice_func.sdc
	mkdir -p $(@D)
	CAF_GRADE=$(FLOW_GRADE) FLOW_LEVEL=lag_slice FLOW_OUT=$(BUDGET_PARTITION) INSIDE_OUT=$@ \
	  $(call layout_stage,scripts/budgets/port_inside.tcl,$(@D)/port_inside.log) \
	  || { tail -3 $(@D)/port_inside.log; exit 1; }

# both references' arrivals in the flat design at SS and FF
$(BUDGET_OUT)/flat_arrivals.tsv: $(BUDGET_OUT)/port_shares.tsv $(BUDGET_OUT)/port_inside.tsv \
  $(BUDGET_TOP)/final.v $(BUDGET_TOP)/final.spef $(BUDGET_PARTITION)/lag_slice.v $(BUDGET_PARTITION)/lag_slice.spef \
  scripts/budgets/reference_arrivals.py \
  scripts/budgets/reference_arrivals.tcl
	CAF_GRADE=$(FLOW_GRADE) python3 scripts/budgets/reference_arrivals.py --top $(BUDGET_TOP) \
	  --partition $(BUDGET_PARTITION) --top-reference $(@D)/top_clock.tsv \
	  --partition-reference $(@D)/partition_reference.tsv --out $(@D)

# The derivation table of the outline, and of both outlines. The measurements are kept in
# tests/cases/budgets, from which the test derives the committed table and constraints again.
BUDGET_MEASUREMENTS := port_shares.tsv top_clock.tsv port_inside.tsv partition_reference.tsv flat_arrivals.tsv
budgets-lag_slice: $(BUDGET_OUT)/flat_arrivals.tsv scripts/budgets/derive.py
	python3 scripts/budgets/derive.py --outline $(OUTLINE) --measured $(BUDGET_OUT) \
	  --arrivals $(BUDGET_PARTITION)/register_arrivals.tsv -o $(BUDGET_TABLE)
	mkdir -p tests/cases/budgets/$(NAME_lag_slice)
	cp $(addprefix $(BUDGET_OUT)/,$(BUDGET_MEASUREMENTS)) tests/cases/budgets/$(NAME_lag_slice)

budgets:
	$(MAKE) OUTLINE=base budgets-lag_slice
	$(MAKE) OUTLINE=square budgets-lag_slice
