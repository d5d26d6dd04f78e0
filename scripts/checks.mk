# ============================================================================
# checks.mk: the project's own checks beside sign-off
# ============================================================================

include tools/checks.mk

CHECKS_DIR     ?= $(BUILD)/checks
CHECKS_CORNERS ?= SS FF
CHECKS_MODES   ?= func shift

# Each level is read either from a stage of its flow or from the netlist,
# layout and parasitics that its sign-off run wrote: CHECKS_LAYOUT = stage or
# signoff, for both levels or for one by CHECKS_LAYOUT_LEVEL. A stage's own
# extraction (the final stage writes one) is read where it exists, and other
# stages get parasitics estimated from their databases.
CHECKS_LAYOUT              ?= stage
CHECKS_LAYOUT_$(PARTITION)  ?= $(CHECKS_LAYOUT)
CHECKS_LAYOUT_$(TOP)        ?= $(CHECKS_LAYOUT)
CHECKS_STAGE_$(PARTITION)   ?= final
CHECKS_STAGE_$(TOP)         ?= final
CHECKS_SIGNOFF_$(PARTITION) ?= $(BUILD)/signoff/$(PARTITION)_full
CHECKS_SIGNOFF_$(TOP)       ?= $(BUILD)/signoff/$(TOP)_full

checks_signed   = $(filter signoff,$(CHECKS_LAYOUT_$(1)))
checks_netlist  = $(if $(call checks_signed,$(1)),$(CHECKS_SIGNOFF_$(1))/layout/final.v,$(BUILD)/$(1)/$(CHECKS_STAGE_$(1)).v)
checks_def      = $(if $(call checks_signed,$(1)),$(CHECKS_SIGNOFF_$(1))/layout/final.def,$(BUILD)/$(1)/$(CHECKS_STAGE_$(1)).def)
checks_extract  = $(wildcard $(BUILD)/$(1)/$(CHECKS_STAGE_$(1)).spef)
checks_spef     = $(if $(call checks_signed,$(1)),$(CHECKS_SIGNOFF_$(1))/parasitics/$(2).spef,$(or $(call checks_extract,$(1)),$(CHECKS_DIR)/parasitics/$(1).spef))
checks_source   = $(foreach level,$(PARTITION) $(TOP),$(level) $(if $(call checks_signed,$(level)),sign-off,$(CHECKS_STAGE_$(level))$(if $(call checks_extract,$(level)),, estimated)))
checks_estimate = $(foreach level,$(PARTITION) $(TOP),$(if $(call checks_signed,$(level))$(call checks_extract,$(level)),,$(level)))

CHECKS_PARTITION_LEF ?= $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
CHECKS_PASS_NETLIST  ?= $(call checks_netlist,$(TOP))
CHECKS_HOLD_CORNER   ?= FF

# The tables in doc/ are rewritten only from the sign-off layouts of both
# levels, and name CHECKS_RUN as the run that made them. It must follow the
# run whose layouts the sign-off folders hold.
CHECKS_RUN    ?= R08
CHECKS_DOCS   ?= $(if $(and $(call checks_signed,$(PARTITION)),$(call checks_signed,$(TOP))),doc)
checks_document = $(if $(CHECKS_DOCS),--rst $(CHECKS_DOCS)/$(1) --run "$(CHECKS_RUN)")

.PHONY: checks check-four-state check-passthrough check-scan check-scan-partition check-scan-top \
        check-parasitics check-reference check-flat-runs check-flat check-clocks check-budgets \
        check-partition-runs check-partition-clocks check-hold check-cells check-picker check-crosstalk

define newline


endef

# Run with make -k, so that one failure does not hide the other verdicts.
CHECKS_DESIGN ?= design.json

checks: check-four-state check-passthrough check-scan check-flat check-clocks check-budgets \
        check-partition-clocks check-hold check-cells check-picker check-crosstalk

# ============================================================================
# Four-state simulation
# ============================================================================
check-four-state:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_four_state.py --design $(CHECKS_DESIGN) \
	    --models sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv \
	    --bench tb/four_state_tb.sv --log $(CHECKS_DIR)/four_state.log --table $(CHECKS_DIR)/four_state.txt \
	    -- $(FOUR_STATE_SIM)

# ============================================================================
# Pass-through and power streams
# ============================================================================
check-passthrough:
	$(PYTHON) scripts/check_passthrough.py --netlist $(CHECKS_PASS_NETLIST) \
	    --partition-netlist $(call checks_netlist,$(PARTITION)) --partition-lef $(CHECKS_PARTITION_LEF) \
	    --platform $(PLATFORM_DIR) --table $(CHECKS_DIR)/passthrough.txt

# ============================================================================
# Scan shift
# ============================================================================
SCAN_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv

check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(PYTHON) scripts/check_scan.py --netlists $(call checks_netlist,$(PARTITION)) --top $(PARTITION) \
	    --chains 4 --platform $(PLATFORM_DIR) --models $(SCAN_MODELS) --bench tb/scan_shift_tb.sv \
	    --work $(CHECKS_DIR)/scan_$(PARTITION) --table $(CHECKS_DIR)/scan_$(PARTITION).txt \
	    -- $(SCAN_SIM_PARTITION)

check-scan-top:
	$(PYTHON) scripts/check_scan.py --netlists $(call checks_netlist,$(TOP)) $(call checks_netlist,$(PARTITION)) \
	    --top $(TOP) --chains 36 --platform $(PLATFORM_DIR) --lefs $(CHECKS_PARTITION_LEF) \
	    --models $(SCAN_MODELS) --bench tb/scan_shift_tb.sv \
	    --work $(CHECKS_DIR)/scan_$(TOP) --table $(CHECKS_DIR)/scan_$(TOP).txt \
	    -- $(SCAN_SIM_TOP)

# ============================================================================
# Flat timing and clock arrivals
# ============================================================================
# One estimate serves both corners, because the platform gives one set of
# wire values.
check-parasitics:
	mkdir -p $(CHECKS_DIR)/parasitics
	$(foreach level,$(checks_estimate), \
	    env DESIGN=$(level) BUILD_DIR=$(BUILD)/$(level) SDC_FILE=constraints/$(level)_func.sdc \
	        CHECK_DATABASE=$(BUILD)/$(level)/$(CHECKS_STAGE_$(level)).odb \
	        CHECK_SPEF=$(call checks_spef,$(level)) \
	        $(CHECKS_TIMER) scripts/check_estimate.tcl > $(CHECKS_DIR)/parasitics/$(level).log 2>&1 &&) true

checks_partitions = $(foreach index,0 1 2 3 4 5 6 7,u_partition_$(index) $(call checks_spef,$(PARTITION),$(1)))

# ----------------------------------------------------------------------------
# Port reference register
# ----------------------------------------------------------------------------
# The top's port delays count from the register that at_mean_arrival picks
# as the constraints are read. The top's sign-off picks it in a session of
# the top alone, with the partition's timing views and the parasitics read
# first, one mode and corner at a time. A flat session would count the
# partition's flops into the mean, and the crosstalk bound's scaled coupling
# moves the clock arrivals, so those runs read a copy of the constraints that
# names the register of this session instead.
REFERENCE_DIR ?= $(CHECKS_DIR)/reference

define checks_reference_run
	-env CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_REPORTS=$(REFERENCE_DIR)/$(1)_$(2) \
	    CHECK_TOP=$(TOP) CHECK_SDC=constraints/$(TOP)_$(1).sdc \
	    CHECK_VIEWS=$(PARTITION_DIR)/$(PARTITION)_$(2).lib CHECK_NETLISTS=$(call checks_netlist,$(TOP)) \
	    CHECK_SPEF=$(call checks_spef,$(TOP),$(2)) CHECK_REFERENCE=$(REFERENCE_DIR)/$(1)_$(2).txt \
	    CHECK_SIGNOFF_SDC=$(if $(call checks_signed,$(TOP)),$(CHECKS_SIGNOFF_$(TOP))/timing/$(1)/$(2)/effective.sdc) \
	    $(CHECKS_TIMER) scripts/check_reference.tcl > $(REFERENCE_DIR)/$(1)_$(2).log 2>&1

endef

check-reference: check-parasitics
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(call checks_reference_run,$(mode),$(corner))))

# checks_reference_sdc MODE CORNER FILE: the top's constraints with the
# reference register of that mode and corner
define checks_reference_sdc
	$(PYTHON) scripts/reference_sdc.py --sdc constraints/$(TOP)_$(1).sdc --reference $(REFERENCE_DIR)/$(1)_$(2).txt \
	    --mode $(1) --corner $(2) --out $(3)

endef

checks_references = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode):$(corner)=$(REFERENCE_DIR)/$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# Flat runs
# ----------------------------------------------------------------------------
# A run that stops leaves no figures, which check_flat.py then fails.
define checks_flat_run
	-env CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_REPORTS=$(CHECKS_DIR)/flat/$(1)_$(2) \
	    CHECK_TOP=$(TOP) CHECK_SDC=$(CHECKS_DIR)/flat/$(1)_$(2)_reference.sdc \
	    CHECK_NETLISTS="$(call checks_netlist,$(TOP)) $(call checks_netlist,$(PARTITION))" \
	    CHECK_SPEFS="- $(call checks_spef,$(TOP),$(2)) $(call checks_partitions,$(2))" \
	    CHECK_PORTS=$(CHECKS_DIR)/flat/ports_$(1)_$(2).txt CHECK_ENVIRONMENT=$(CHECKS_DIR)/flat/environment_$(1)_$(2).txt \
	    $(if $(filter func,$(1)),CHECK_ARRIVALS=$(CHECKS_DIR)/flat/arrivals_$(2).txt CHECK_ENTRIES=$(CHECKS_DIR)/flat/entries_$(2).txt) \
	    $(if $(filter func:$(CHECKS_HOLD_CORNER),$(1):$(2)),CHECK_HOLD_PATHS=$(CHECKS_DIR)/flat/hold_paths_$(2).txt) \
	    $(CHECKS_TIMER) scripts/check_flat.tcl > $(CHECKS_DIR)/flat/$(1)_$(2).log 2>&1

endef

check-flat-runs: check-parasitics check-reference
	mkdir -p $(CHECKS_DIR)/flat
	rm -f $(CHECKS_DIR)/flat/*
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS), \
	    $(call checks_reference_sdc,$(mode),$(corner),$(CHECKS_DIR)/flat/$(mode)_$(corner)_reference.sdc)))
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(call checks_flat_run,$(mode),$(corner))))

check-flat: check-flat-runs
	$(PYTHON) scripts/check_flat.py --source "$(checks_source)" --table $(CHECKS_DIR)/flat.txt \
	    --logs $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode):$(corner)=$(CHECKS_DIR)/flat/$(mode)_$(corner).log)) \
	    --references $(checks_references)

# Arrivals at the sinks and at each partition's clock entry come from the
# flat runs in func
check-clocks: check-flat-runs
	$(PYTHON) scripts/check_clocks.py --netlists $(call checks_netlist,$(TOP)) $(call checks_netlist,$(PARTITION)) \
	    --top $(TOP) --lefs $(CHECKS_PARTITION_LEF) --platform $(PLATFORM_DIR) \
	    --arrivals $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(CHECKS_DIR)/flat/arrivals_$(corner).txt) \
	    --entries $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(CHECKS_DIR)/flat/entries_$(corner).txt) \
	    --table $(CHECKS_DIR)/clocks.txt --source "$(checks_source)" $(call checks_document,clock_arrival.rst)

# Port figures come from every flat run, and the transitions and loads that
# the partition's own timing assumed from its runs alone in the same modes
check-budgets: check-flat-runs check-partition-runs
	$(PYTHON) scripts/check_budgets.py --config signoff/$(PARTITION).toml \
	    --sdc $(foreach mode,$(CHECKS_MODES),$(mode)=constraints/$(PARTITION)_$(mode).sdc) \
	    --ports $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode):$(corner)=$(CHECKS_DIR)/flat/ports_$(mode)_$(corner).txt)) \
	    --environment $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode):$(corner)=$(CHECKS_DIR)/flat/environment_$(mode)_$(corner).txt)) \
	    --assumed $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode):$(corner)=$(CHECKS_DIR)/partition/environment_$(mode)_$(corner).txt)) \
	    --table $(CHECKS_DIR)/budgets.txt --source "$(checks_source)" $(call checks_document,partition_budgets.rst)

# The partition alone, on its own constraints, for its share of the budget
check-partition-runs: check-parasitics
	mkdir -p $(CHECKS_DIR)/partition
	rm -f $(CHECKS_DIR)/partition/*
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),-env CHECK_CORNER=$(corner) CHECK_MODE=$(mode) \
	    CHECK_REPORTS=$(CHECKS_DIR)/partition/$(mode)_$(corner) CHECK_TOP=$(PARTITION) \
	    CHECK_SDC=constraints/$(PARTITION)_$(mode).sdc CHECK_NETLISTS=$(call checks_netlist,$(PARTITION)) \
	    CHECK_SPEFS="- $(call checks_spef,$(PARTITION),$(corner))" \
	    CHECK_ENVIRONMENT=$(CHECKS_DIR)/partition/environment_$(mode)_$(corner).txt \
	    $(if $(filter func,$(mode)),CHECK_ARRIVALS=$(CHECKS_DIR)/partition/arrivals_$(corner).txt) \
	    $(if $(filter func:$(CHECKS_HOLD_CORNER),$(mode):$(corner)),CHECK_HOLD_PATHS=$(CHECKS_DIR)/partition/hold_paths_$(corner).txt) \
	    $(CHECKS_TIMER) scripts/check_flat.tcl > $(CHECKS_DIR)/partition/$(mode)_$(corner).log 2>&1$(newline)))

check-partition-clocks: check-partition-runs
	$(PYTHON) scripts/check_clocks.py --netlists $(call checks_netlist,$(PARTITION)) --top $(PARTITION) \
	    --platform $(PLATFORM_DIR) \
	    --arrivals $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(CHECKS_DIR)/partition/arrivals_$(corner).txt) \
	    --table $(CHECKS_DIR)/partition_clocks.txt

# Hold paths come from the func runs at the hold corner
check-hold: check-flat-runs check-partition-runs
	$(PYTHON) scripts/check_hold.py --corner $(CHECKS_HOLD_CORNER) \
	    --paths $(PARTITION)=$(CHECKS_DIR)/partition/hold_paths_$(CHECKS_HOLD_CORNER).txt $(TOP)=$(CHECKS_DIR)/flat/hold_paths_$(CHECKS_HOLD_CORNER).txt \
	    --table $(CHECKS_DIR)/hold.txt

# ============================================================================
# Crosstalk on the top
# ============================================================================
# The timer grounds every coupling capacitance, so setup is bounded with
# each one counted twice and hold with none. The glitch estimate reads the
# top's SPEF at every corner against the kit's DC noise margins.
CROSSTALK_DIR     ?= $(CHECKS_DIR)/crosstalk
CROSSTALK_SETUP   ?= SS
CROSSTALK_HOLD    ?= FF
CROSSTALK_VIEWS   ?= top flat
CROSSTALK_KIT     ?= $(PDK_ROOT)/asap7
CROSSTALK_CELLS   ?= INVx1 NAND2x1 NOR2x1
CROSSTALK_FLAVORS ?= R L SL
CROSSTALK_PARTITION_COUPLING ?= 1

# The cell libraries of a corner, as flow/common/platform.tcl lists them
crosstalk_libs = $(foreach flavor,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                     INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
                     AO_$(flavor)_$(1)_nldm_211120.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz \
                     SEQ_$(flavor)_$(1)_nldm_220123.lib))

# crosstalk_run VIEW MODE CHECK CORNER COUPLING. Both views read the copy of
# the constraints that names the sign-off's reference register. Left to pick
# its own, the top view moves with the scaled coupling of the clock wires.
define crosstalk_run
	-env CHECK_CORNER=$(4) CHECK_MODE=$(2) CHECK_VIEW=$(1) CHECK_SIDE=$(3) CHECK_COUPLING=$(5) \
	    CHECK_PARTITION_COUPLING=$(CROSSTALK_PARTITION_COUPLING) \
	    CHECK_REPORTS=$(CROSSTALK_DIR)/$(1)_$(2)_$(3) CHECK_TOP=$(TOP) CHECK_SDC=$(CROSSTALK_DIR)/$(2)_$(4)_reference.sdc \
	    CHECK_VIEWS="$(if $(filter top,$(1)),$(PARTITION_DIR)/$(PARTITION)_$(4).lib)" \
	    CHECK_NETLISTS="$(call checks_netlist,$(TOP)) $(if $(filter flat,$(1)),$(call checks_netlist,$(PARTITION)))" \
	    CHECK_SPEFS="- $(call checks_spef,$(TOP),$(4)) $(if $(filter flat,$(1)),$(call checks_partitions,$(4)))" \
	    $(CHECKS_TIMER) scripts/check_crosstalk.tcl > $(CROSSTALK_DIR)/$(1)_$(2)_$(3).log 2>&1

endef

.PHONY: check-crosstalk
check-crosstalk: check-reference
	rm -rf $(CROSSTALK_DIR)
	mkdir -p $(CROSSTALK_DIR)
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(sort $(CROSSTALK_SETUP) $(CROSSTALK_HOLD)), \
	    $(call checks_reference_sdc,$(mode),$(corner),$(CROSSTALK_DIR)/$(mode)_$(corner)_reference.sdc)))
	$(foreach view,$(CROSSTALK_VIEWS),$(foreach mode,$(CHECKS_MODES), \
	    $(call crosstalk_run,$(view),$(mode),setup,$(CROSSTALK_SETUP),2)$(call crosstalk_run,$(view),$(mode),hold,$(CROSSTALK_HOLD),0)))
	$(foreach corner,$(CHECKS_CORNERS),$(PYTHON) scripts/noise_margin.py --corner $(corner) \
	    --liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz \
	    --kit $(CROSSTALK_KIT) --cells $(CROSSTALK_CELLS) --flavors $(CROSSTALK_FLAVORS) \
	    --work $(CROSSTALK_DIR)/spice --out $(CROSSTALK_DIR)/margins_$(corner).txt -- $(CHECKS_SPICE)$(newline))
	$(PYTHON) scripts/check_crosstalk.py --source "$(checks_source)" --sdc constraints/$(TOP)_func.sdc \
	    --runs $(foreach view,$(CROSSTALK_VIEWS),$(foreach mode,$(CHECKS_MODES),$(foreach check,setup hold, \
	        $(view):$(mode):$(check)=$(CROSSTALK_DIR)/$(view)_$(mode)_$(check)))) \
	    --spef $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(call checks_spef,$(TOP),$(corner))) \
	    --partition-spef $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(call checks_spef,$(PARTITION),$(corner))) \
	    --liberty $(foreach corner,$(CHECKS_CORNERS),$(foreach lib,$(call crosstalk_libs,$(corner)) $(PARTITION_DIR)/$(PARTITION)_$(corner).lib,$(corner)=$(lib))) \
	    --margins $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(CROSSTALK_DIR)/margins_$(corner).txt) \
	    --def $(call checks_def,$(TOP)) --partition-lef $(CHECKS_PARTITION_LEF) --references $(checks_references) \
	    --table $(CHECKS_DIR)/crosstalk.txt --tsv $(CHECKS_DIR)/crosstalk_nets.tsv

# ============================================================================
# Cells
# ============================================================================
check-cells:
	$(PYTHON) scripts/check_cells.py --platform $(PLATFORM_DIR) --lefs $(CHECKS_PARTITION_LEF) \
	    --level $(PARTITION)=$(call checks_def,$(PARTITION)):8 $(TOP)=$(call checks_def,$(TOP)) \
	    --table $(CHECKS_DIR)/cells.txt

# ============================================================================
# Candidate picker
# ============================================================================
# The combiner, picker and divider of the spine against the model, on the
# directed streams and PICKER_COUNT random ones. PICKER_RTL can point at
# another copy of the three files.
PICKER_DIR     ?= $(CHECKS_DIR)/picker
PICKER_RTL     ?= rtl
PICKER_SEED    ?= 1
PICKER_COUNT   ?= 2000
PICKER_SOURCES  = tb/candidate_picker_tb.sv \
                  $(addprefix $(PICKER_RTL)/,candidate_picker.sv power_combiner.sv spine_divider.sv)

.PHONY: check-picker
check-picker:
	rm -rf $(PICKER_DIR)
	mkdir -p $(PICKER_DIR)
	$(PYTHON) model/make_picker_streams.py --out $(PICKER_DIR) --count $(PICKER_COUNT) --seed $(PICKER_SEED)
	$(PICKER_SIM) --timescale 1ns/1ps --top-module candidate_picker_tb -Mdir $(PICKER_DIR)/build \
	    $(PICKER_SOURCES) > $(PICKER_DIR)/build.log 2>&1 \
	    || { tail -20 $(PICKER_DIR)/build.log; echo "check-picker: FAIL (build, see $(PICKER_DIR)/build.log)"; exit 1; }
	$(PYTHON) scripts/check_picker.py --work $(PICKER_DIR) --log $(PICKER_DIR)/simulation.log \
	    -- $(PICKER_DIR)/build/Vcandidate_picker_tb

# ============================================================================
# Cells by unit
# ============================================================================
# Cells, registers and cell area of each unit, at synthesis and as placed,
# for the run records. Cells that a layout step adds are counted by step.
UNIT_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: report-units
report-units:
	mkdir -p $(CHECKS_DIR)
	$(foreach level,$(PARTITION) $(TOP), \
	    $(PYTHON) scripts/unit_cells.py --netlist $(BUILD)/$(level)/synth.v --lef $(UNIT_LEFS) \
	        --table $(CHECKS_DIR)/units_$(level)_synthesis.txt && \
	    $(PYTHON) scripts/unit_cells.py --def $(call checks_def,$(level)) --lef $(UNIT_LEFS) \
	        --table $(CHECKS_DIR)/units_$(level)_placed.txt &&) true

# ============================================================================
# The top's added cells by net class
# ============================================================================
# Every cell that layout adds to the top, traced to the net that it serves,
# with its step, the rule that made it and the nets' routed lengths, from the
# DEF of each stage. The report and its table per cell go to the checks
# folder; the run records quote the report.
TOP_CELLS_STAGES = place cts route final
TOP_CELLS_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(UNIT_LEFS) \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef $(PARTITION_DIR)/$(PARTITION).lef

.PHONY: report-top-cells
report-top-cells:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/top_cells.py --synth $(BUILD)/$(TOP)/synth.v \
	    $(foreach stage,$(TOP_CELLS_STAGES),--stage $(stage)=$(BUILD)/$(TOP)/$(stage).def) \
	    --log place=$(BUILD)/$(TOP)/logs/place.log --log route=$(BUILD)/$(TOP)/logs/route.log \
	    --repair-messages '$(TOP_CELLS_REPAIR_MESSAGES)' --cure-message '$(TOP_CELLS_CURE_MESSAGE)' \
	    --lef $(TOP_CELLS_LEFS) --out $(CHECKS_DIR)/top_cells.txt --tsv $(CHECKS_DIR)/top_cells.tsv
