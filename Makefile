# ============================================================================
# Makefile: dunefield-prach flow, checks and hand-off views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3
comma       := ,
empty       :=
space       := $(empty) $(empty)

# An interpreter that has the klayout module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export NUM_THREADS     ?= 8
SIGNOFF_THREADS        ?= $(NUM_THREADS)
export BUTTERFLY_UNITS ?= 1

PARTITION  := prach_partition
TOP        := dunefield_prach
BUILD      ?= build
REAL_BUILD := $(shell mkdir -p $$(readlink -m $(BUILD)) && readlink -f $(BUILD))

RTL_$(PARTITION) ?= $(shell $(PYTHON) scripts/design_files.py designs/$(PARTITION).json)
RTL_$(TOP)       ?= $(shell $(PYTHON) scripts/design_files.py design.json)

SYNTH_PARAMETERS_$(PARTITION) := BUTTERFLY_UNITS=$(BUTTERFLY_UNITS)

EQUIVALENCE_LIBS := $(filter-out %_FAKE.lib,$(sort $(wildcard $(foreach flavor,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)VT_SS_nldm_*.lib*)))) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Layout stages in order; each reads the database of the one before
STAGES_$(PARTITION) := floorplan global place cts hold route final
STAGES_$(TOP)       := floorplan place cts route final

# The top reads the partition's abstract and timing views
export PARTITION_DIR := $(BUILD)/$(PARTITION)/views

SIGNOFF_$(PARTITION) ?= signoff/$(PARTITION).toml
SIGNOFF_$(TOP)       ?= signoff/$(TOP).toml

include tools/flow.mk

# ============================================================================
# Stages
# ============================================================================
# A stage runs again only when the content of its inputs, its command line or
# the listed variables change. A stage reads the level's shared scripts and
# its own, never the scripts of the other stages.
target_scripts = $(addprefix flow/common/,views.tcl ir.tcl picture.tcl)
# The top's stages also take the router's settings from tools/.
level_sources = $(sort $(filter-out $(target_scripts),$(wildcard flow/common/*.tcl flow/$(1)/*.tcl constraints/$(1)_*.sdc)) \
                $(if $(filter $(TOP),$(1)),tools/layout_hooks.tcl))
shared_sources = $(filter-out $(foreach stage,$(STAGES_$(1)),flow/$(1)/$(stage).tcl),$(level_sources))
stage_sources = $(call shared_sources,$(1)) $(wildcard flow/$(1)/$(2).tcl)

# run_stage LEVEL STAGE INPUTS OUTPUTS SCAN_FREE COMMAND
define run_stage
	mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	env DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1)_func.sdc \
	    RTL_FILES="$(RTL_$(1))" $(if $(5),FLOW_SCAN_FREE=1) \
	    $(PYTHON) scripts/run_stage.py --stamp $(BUILD)/$(1)/$(2).stamp \
	    --log $(BUILD)/$(1)/logs/$(2).log --inputs $(3) --outputs $(4) \
	    --env BUTTERFLY_UNITS PLATFORM_DIR PARTITION_DIR -- $(6)
endef

# Synthesis reads the constraints as signed off; layout leaves scan_en free
stage_output  = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(2).odb)
stage_command = $(if $(filter floorplan,$(2)),$$(PNR_STRICT),$$(PNR)) flow/$(1)/$(2).tcl

# stage_rule LEVEL PREFIX STAGE PREVIOUS
define stage_rule
.PHONY: $(2)$(3)
$(2)$(3): $(2)$(4)
	$$(call run_stage,$(1),$(3),$(call stage_output,$(1),$(4)) $$(call stage_sources,$(1),$(3)),$(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/$(3).def,scan,$(call stage_command,$(1),$(3)))

endef

# level_rules LEVEL PREFIX
define level_rules
.PHONY: $(2)synth
$(2)synth:
	@test -n "$$(RTL_$(1))" || { echo "no RTL files for $(1)"; exit 1; }
	$$(call run_stage,$(1),synth,$$(RTL_$(1)) tools/synth.tcl $$(call shared_sources,$(1)),$(BUILD)/$(1)/synth.v,,$$(SYNTH))

$(foreach index,$(shell seq $(words $(STAGES_$(1)))),$(call stage_rule,$(1),$(2),$(word $(index),$(STAGES_$(1))),$(word $(index),synth $(STAGES_$(1)))))
endef

$(eval $(call level_rules,$(PARTITION),))
$(eval $(call level_rules,$(TOP),top-))

top-synth: views

# ============================================================================
# Partition views and picture
# ============================================================================
VIEW_SOURCE ?= $(BUILD)/$(PARTITION)/final.odb

# Views are timed from constraints without the port drivers, which the model
# would otherwise count into every arc. scan_en is left free and takes a
# single-cycle check, so one set of views carries the scan paths for the
# top's shift mode as well as the operating paths.
.PHONY: views
views: final
	mkdir -p $(PARTITION_DIR) $(BUILD)/$(PARTITION)/logs
	sed '/set_driving_cell/d; /set_multicycle_path/d' constraints/$(PARTITION)_func.sdc \
	    > $(PARTITION_DIR)/$(PARTITION)_views.sdc
	env DESIGN=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) SDC_FILE=$(PARTITION_DIR)/$(PARTITION)_views.sdc \
	    VIEW_SOURCE=$(VIEW_SOURCE) FLOW_SCAN_FREE=1 CLOCK_TREE_BUILT=1 \
	    $(PYTHON) scripts/run_stage.py --stamp $(BUILD)/$(PARTITION)/views.stamp \
	    --log $(BUILD)/$(PARTITION)/logs/views.log \
	    --inputs $(VIEW_SOURCE) $(PARTITION_DIR)/$(PARTITION)_views.sdc flow/common/views.tcl \
	    $(call shared_sources,$(PARTITION)) \
	    --outputs $(foreach view,$(PARTITION).lef $(PARTITION)_SS.lib $(PARTITION)_TT.lib $(PARTITION)_FF.lib,$(PARTITION_DIR)/$(view)) \
	    --env PLATFORM_DIR -- \
	    bash -c 'for view in LEF SS TT FF; do VIEW_CORNER=$$view $(PNR) flow/common/views.tcl || exit 1; done'

# ============================================================================
# Partition GDS
# ============================================================================
# The memories have no layout and stay black boxes in the stream.
GDS_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeregfile_128x64.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
            asap7sc7p5t_28_SL_220121a.gds)

.PHONY: gds
gds: final
	$(PYTHON) scripts/run_stage.py --stamp $(BUILD)/$(PARTITION)/gds.stamp \
	    --log $(BUILD)/$(PARTITION)/logs/gds.log \
	    --inputs $(BUILD)/$(PARTITION)/final.def scripts/merge_gds.py \
	    --outputs $(BUILD)/$(PARTITION)/final.gds --env PLATFORM_DIR -- \
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --def $(BUILD)/$(PARTITION)/final.def \
	    --top $(PARTITION) --allow-empty 'fake.*' -o $(BUILD)/$(PARTITION)/final.gds

# Routed database, GDS, views and picture for the top
.PHONY: partition
partition: views gds picture

# Static drop of the partition's grid at estimated power
.PHONY: ir
ir: place
	env DESIGN=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) SDC_FILE=constraints/$(PARTITION)_func.sdc \
	    IR_SOURCE=$(BUILD)/$(PARTITION)/place.odb \
	    $(PNR) flow/common/ir.tcl > $(BUILD)/$(PARTITION)/logs/ir.log 2>&1

PICTURE_STAGE ?= final

.PHONY: picture
picture: $(PICTURE_STAGE)
	env PICTURE_DEF=$(BUILD)/$(PARTITION)/$(PICTURE_STAGE).def \
	    PICTURE_FILE=$(BUILD)/$(PARTITION)/$(PICTURE_STAGE).png \
	    $(PICTURE) flow/common/picture.tcl > $(BUILD)/$(PARTITION)/logs/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================
CHECK_STAGE ?= global

.PHONY: check-floorplan equivalence early ci-partition
check-floorplan: $(CHECK_STAGE)
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$(PARTITION)/$(CHECK_STAGE).def \
	    --config flow/$(PARTITION)/config.tcl --platform $(PLATFORM_DIR)

# The netlist keeps its scan chains, so the proof holds scan_en low and leaves
# the scan outputs out on both sides.
equivalence: $(CHECK_STAGE)
	mkdir -p $(REAL_BUILD)/$(PARTITION)/equivalence/inputs
	$(PYTHON) scripts/strip_port.py $(PARTITION) scan_out $(BUILD)/$(PARTITION)/$(CHECK_STAGE).v \
	    $(REAL_BUILD)/$(PARTITION)/equivalence/inputs/netlist.v
	$(call equivalence_job,$(PARTITION),$(PARTITION))

early: $(CHECK_STAGE) memory-views
	$(SIGNOFF) run $(SIGNOFF_$(PARTITION)) -j $(SIGNOFF_THREADS) --early $(BUILD)/$(PARTITION)/$(CHECK_STAGE).def \
	    --out $(BUILD)/$(PARTITION)/early

# The partition's flow through global placement, its floorplan and scan
# targets, its proof against the RTL and its constraints.
ci-partition: check-floorplan equivalence early

# ============================================================================
# Continuous integration
# ============================================================================
# The top is not placed in CI, so its early run judges the synthesized netlist.
CI_GROUPS ?= lock,design,bench,mutants,coverage

# ============================================================================
# Memory power views
# ============================================================================
# Sign-off adds the specification's power to each memory instance, so it reads
# views of the kit's memories with their placeholder power taken out.
MEMORY_NAMES := fakeram7_256x32 fakeregfile_128x64
MEMORY_VIEWS := $(foreach memory,$(MEMORY_NAMES),$(BUILD)/memories/$(memory).lib)

.PHONY: memory-views
memory-views: $(MEMORY_VIEWS)

$(BUILD)/memories/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/memory_views.py
	$(PYTHON) scripts/memory_views.py --out $(BUILD)/memories $<

.PHONY: ci ci-model ci-checks ci-checks-partition ci-checks-top ci-top
ci: ci-model check-bump-sources check-picker ci-checks ci-partition ci-top

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The two levels' source checks are independent runs, so that make -j can
# run them beside each other and beside the partition's layout chain.
ci-checks: ci-checks-partition ci-checks-top

ci-checks-partition: memory-views
	$(SIGNOFF) run $(SIGNOFF_$(PARTITION)) -j $(SIGNOFF_THREADS) --only $(CI_GROUPS) --out $(BUILD)/$(PARTITION)/ci

ci-checks-top: memory-views
	$(SIGNOFF) run $(SIGNOFF_$(TOP)) -j $(SIGNOFF_THREADS) --only $(CI_GROUPS) --out $(BUILD)/$(TOP)/ci

ci-top: top-synth memory-views
	$(SIGNOFF) run $(SIGNOFF_$(TOP)) -j $(SIGNOFF_THREADS) --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/$(TOP)/early

# ============================================================================
# Sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the sign-off command on the
# partition and then on the top, and the project's own checks on the layouts
# that sign-off wrote. make -k keeps going past a failing level.
.PHONY: signoff partition-signoff
partition-signoff: views gds memory-views
	$(SIGNOFF) run $(SIGNOFF_$(PARTITION)) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(PARTITION)_full

top-signoff: partition-signoff

signoff: partition-signoff top-signoff
	$(MAKE) -k checks CHECKS_LAYOUT=signoff

# ============================================================================
# Hand-off views
# ============================================================================
# Netlists and parasitics come from the sign-off runs, which extract them from
# the final layouts. The top's views are written like the partition's, one
# corner a session, from constraints without the port drivers.
HANDOFF           ?= $(BUILD)/handoff
HANDOFF_WORK      ?= $(HANDOFF)_work
HANDOFF_CORNERS   := SS TT FF
HANDOFF_TOP       := $(BUILD)/$(TOP)
SIGNOFF_OUT_LEVEL  = $(BUILD)/signoff/$(1)_full
LEVEL_LAYOUT       = $(BUILD)/$(1)
TOP_VIEWS         := $(HANDOFF_TOP)/views

.PHONY: handoff top-views
top-views: top-final
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/$(TOP)_func.sdc > $(TOP_VIEWS)/$(TOP)_views.sdc
	env DESIGN=$(TOP) BUILD_DIR=$(HANDOFF_TOP) SDC_FILE=$(TOP_VIEWS)/$(TOP)_views.sdc \
	    VIEW_SOURCE=$(HANDOFF_TOP)/final.odb CLOCK_TREE_BUILT=1 \
	    $(PYTHON) scripts/run_stage.py --stamp $(HANDOFF_TOP)/views.stamp \
	    --log $(HANDOFF_TOP)/logs/views.log \
	    --inputs $(HANDOFF_TOP)/final.odb $(TOP_VIEWS)/$(TOP)_views.sdc flow/common/views.tcl \
	    $(call shared_sources,$(TOP)) \
	    --outputs $(foreach view,$(TOP).lef $(TOP)_SS.lib $(TOP)_TT.lib $(TOP)_FF.lib,$(TOP_VIEWS)/$(view)) \
	    --env PLATFORM_DIR -- \
	    bash -c 'for view in LEF SS TT FF; do VIEW_CORNER=$$view $(PNR) flow/common/views.tcl || exit 1; done'

# Sign-off outputs that the hand-off reads. A whole run starts here only when
# its outputs are missing, and handoff.py refuses a run whose layout is not the
# level's current final DEF. make signoff still runs both levels every time.
signoff_outputs = $(addprefix $(call SIGNOFF_OUT_LEVEL,$(1))/,layout/final.def layout/final.v \
                  $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef))

$(call signoff_outputs,$(PARTITION)) &:
	$(MAKE) partition-signoff

# The top's run reads the partition's, which must not start again with it
$(call signoff_outputs,$(TOP)) &: | $(call signoff_outputs,$(PARTITION))
	$(MAKE) top-signoff -o partition-signoff

# Clock arrivals are measured again on the layouts that sign-off wrote
$(HANDOFF_WORK)/clocks.txt: $(call signoff_outputs,$(PARTITION)) $(call signoff_outputs,$(TOP))
	$(MAKE) check-clocks CHECKS_LAYOUT=signoff CHECKS_MODES=func CHECKS_DIR=$(HANDOFF_WORK) \
	    CHECKS_SIGNOFF_$(TOP)=$(call SIGNOFF_OUT_LEVEL,$(TOP)) CHECKS_DOCS=

# Top stream with the partition cell left empty
.PHONY: handoff-gds
handoff-gds: top-final views
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/run_stage.py --stamp $(HANDOFF_WORK)/gds.stamp --log $(HANDOFF_WORK)/gds.log \
	    --inputs $(HANDOFF_TOP)/final.def $(TOP_GDS_LEFS) scripts/merge_gds.py \
	    --outputs $(HANDOFF)/$(TOP).gds --env PLATFORM_DIR -- \
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TOP_GDS_LEFS) --gds $(filter-out $(PARTITION_GDS),$(TOP_GDS_CELLS)) \
	    --def $(HANDOFF_TOP)/final.def --top $(TOP) --allow-empty 'fake.*|$(PARTITION)' -o $(HANDOFF)/$(TOP).gds

handoff_view = --view $(1) $(2) "$(3)"
handoff_level_views = \
    $(call handoff_view,$(1).v,$(call SIGNOFF_OUT_LEVEL,$(1))/layout/final.v,sign-off run $(call SIGNOFF_OUT_LEVEL,$(1))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1)_$(corner).spef,$(call SIGNOFF_OUT_LEVEL,$(1))/parasitics/$(corner).spef,sign-off run $(call SIGNOFF_OUT_LEVEL,$(1)))) \
    $(foreach mode,func shift,$(call handoff_view,$(1)_$(mode).sdc,constraints/$(1)_$(mode).sdc,checkout))

handoff: views gds top-gds top-views $(call signoff_outputs,$(PARTITION)) $(call signoff_outputs,$(TOP)) \
         $(HANDOFF_WORK)/clocks.txt handoff-gds
	$(PYTHON) scripts/handoff.py verify \
	    $(foreach level,$(PARTITION) $(TOP),--layout $(level) $(call LEVEL_LAYOUT,$(level))/final.def $(call SIGNOFF_OUT_LEVEL,$(level))/layout/final.def) \
	    --abstract $(PARTITION_DIR)/$(PARTITION).lef --obstructed M1 M2 M3 M4 M5 --free M6 M7 M8 M9
	$(KLAYOUT_PYTHON) scripts/check_handoff_gds.py --referenced $(HANDOFF)/$(TOP).gds \
	    --merged $(HANDOFF_TOP)/final.gds --partition-gds $(BUILD)/$(PARTITION)/final.gds \
	    --partition-lef $(PARTITION_DIR)/$(PARTITION).lef --def $(HANDOFF_TOP)/final.def \
	    --top $(TOP) --cell $(PARTITION) --instances $(foreach index,0 1 2 3 4 5 6 7,u_partition_$(index)) \
	    --report $(HANDOFF)/gds_check.txt
	$(PYTHON) scripts/partition_budgets.py $(SIGNOFF_$(PARTITION)) --design $(PARTITION) \
	    -o $(HANDOFF)/$(PARTITION)_budgets.txt
	$(PYTHON) scripts/handoff.py collect --out $(HANDOFF) --design $(TOP) \
	    $(call handoff_view,$(TOP).gds,$(HANDOFF)/$(TOP).gds,final stage$(comma) streamed with the partition cell empty (handoff-gds)) \
	    $(call handoff_view,$(TOP)_merged.gds,$(HANDOFF_TOP)/final.gds,final stage$(comma) streamed with the partition's layout (top-gds)) \
	    $(call handoff_view,$(PARTITION).gds,$(BUILD)/$(PARTITION)/final.gds,final stage (gds)) \
	    $(call handoff_view,gds_check.txt,$(HANDOFF)/gds_check.txt,scripts/check_handoff_gds.py on the three streams) \
	    $(call handoff_view,$(TOP).lef,$(TOP_VIEWS)/$(TOP).lef,final stage (top-views)) \
	    $(call handoff_view,$(PARTITION).lef,$(PARTITION_DIR)/$(PARTITION).lef,final stage (views)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(PARTITION) $(TOP),\
	        $(call handoff_view,$(level)_$(corner).lib,$(if $(filter $(TOP),$(level)),$(TOP_VIEWS),$(PARTITION_DIR))/$(level)_$(corner).lib,final stage ($(if $(filter $(TOP),$(level)),top-views,views)$(comma) $(corner) alone)))) \
	    $(foreach level,$(PARTITION) $(TOP),$(call handoff_level_views,$(level))) \
	    $(call handoff_view,$(PARTITION)_budgets.txt,$(HANDOFF)/$(PARTITION)_budgets.txt,$(SIGNOFF_$(PARTITION)) (scripts/partition_budgets.py)) \
	    $(call handoff_view,clock_arrival.txt,$(HANDOFF_WORK)/clocks.txt,check-clocks on both sign-off runs) \
	    $(foreach level,$(PARTITION) $(TOP),--estimate $(level)_SS.lib --estimate $(level)_FF.lib) \
	    --note "The kit has one set of extraction rules$(comma) so the SS$(comma) TT and FF parasitics of each level are one extraction." \
	    --note "The SRAMs have typical timing only$(comma) so arcs through them in the SS and FF Liberty views are estimates."

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean-partition clean-top
clean-partition:
	rm -rf $(BUILD)/$(PARTITION)

clean-top:
	rm -rf $(BUILD)/$(TOP)

# ============================================================================
# Top-level back end
# ============================================================================
-include flow/$(TOP)/top.mk

# ============================================================================
# Own checks
# ============================================================================
-include scripts/checks.mk
