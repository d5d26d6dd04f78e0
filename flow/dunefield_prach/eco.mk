# ============================================================================
# eco.mk: noise-floor ECO on the released top
# ============================================================================
# Release 1.0's RTL and scripts stay as they are. The ECO's RTL, model, bench
# and vector changes are patches in eco/, applied to a copy in build/eco/src,
# and the layout change is a script on release 1.0's routed database.
ECO_BUILD   := $(BUILD)/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(shell find rtl tb model tests sim -type f -not -path '*/__pycache__/*')) design.json
SIGNOFF_ECO ?= signoff/$(TOP)_eco.toml

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
.PHONY: eco-source
eco-source:
	mkdir -p $(ECO_BUILD)/logs
	$(PYTHON) scripts/run_stage.py --stamp $(ECO_BUILD)/source.stamp --log $(ECO_BUILD)/logs/source.log \
	    --inputs $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_source.py \
	    --outputs $(ECO_BUILD)/design.json -- \
	    $(PYTHON) scripts/eco_source.py --patch $(ECO_PATCHES) --out $(ECO_SOURCE) --design $(ECO_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The ECO's netlist is compared with this one and with the patched RTL. The
# layout is not built from it.
ECO_RTL = $(shell $(PYTHON) scripts/design_files.py $(ECO_BUILD)/design.json)

.PHONY: eco-synth
eco-synth: eco-source views
	mkdir -p $(ECO_BUILD)/synth/reports $(ECO_BUILD)/synth/logs
	env DESIGN=$(TOP) BUILD_DIR=$(ECO_BUILD)/synth SDC_FILE=constraints/$(TOP)_func.sdc \
	    RTL_FILES="$(ECO_RTL)" \
	    $(PYTHON) scripts/run_stage.py --stamp $(ECO_BUILD)/synth/synth.stamp \
	    --log $(ECO_BUILD)/synth/logs/synth.log --inputs $(ECO_RTL) tools/synth.tcl $(call shared_sources,$(TOP)) \
	    --outputs $(ECO_BUILD)/synth/synth.v \
	    --env BUTTERFLY_UNITS PLATFORM_DIR PARTITION_DIR -- $(SYNTH)

# ----------------------------------------------------------------------------
# Added logic
# ----------------------------------------------------------------------------
ECO_CELLS_RENAME := pending_floor=u_ingress_router.pending_floor active_floor=u_ingress_router.active_floor \
                    record_floor=u_ingress_router.record_floor upper_floor=u_upper_forward.data_out+92 \
                    floors=u_detector.floors floor_exponent=u_detector.floor_exponent floor_binds=u_detector.floor_binds

.PHONY: eco-cells
eco-cells:
	mkdir -p $(ECO_BUILD)/cells $(ECO_BUILD)/logs
	printf '%s\n' 'create_clock -name core_clk -period 888 [get_ports clk]' \
	    'set_input_delay 300 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]' \
	    'set_output_delay 300 -clock core_clk [all_outputs]' > $(ECO_BUILD)/cells/eco_cells.sdc
	env BUILD_DIR=$(ECO_BUILD)/cells ECO_CELLS_RTL=eco/noise_floor_cells.sv ECO_CELLS_SDC=$(ECO_BUILD)/cells/eco_cells.sdc \
	    $(PYTHON) scripts/run_stage.py --stamp $(ECO_BUILD)/cells/cells.stamp --log $(ECO_BUILD)/logs/cells.log \
	    --inputs eco/noise_floor_cells.sv $(ECO_BUILD)/cells/eco_cells.sdc tools/eco_cells.tcl flow/common/platform.tcl \
	    --outputs $(ECO_BUILD)/cells/eco_cells.v --env PLATFORM_DIR -- $(ECO_CELLS_SYNTH)
	$(PYTHON) scripts/eco_import.py $(ECO_BUILD)/cells/eco_cells.v --flop SDFHx1_ASAP7_75t_R \
	    --rename $(ECO_CELLS_RENAME) -o $(ECO_BUILD)/cells/eco_cells.tcl

# ----------------------------------------------------------------------------
# Layout change on the routed top
# ----------------------------------------------------------------------------
.PHONY: eco-layout
eco-layout: eco-cells top-final
	mkdir -p $(ECO_BUILD)/logs
	env DESIGN=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) SDC_FILE=constraints/$(TOP)_func.sdc FLOW_SCAN_FREE=1 \
	    ECO_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/$(TOP)/final.odb ECO_START_SPEF=$(BUILD)/$(TOP)/final.spef \
	    $(PYTHON) scripts/run_stage.py --stamp $(ECO_BUILD)/layout.stamp --log $(ECO_BUILD)/logs/layout.log \
	    --inputs $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef $(ECO_BUILD)/cells/eco_cells.tcl \
	    flow/$(TOP)/eco.tcl $(call shared_sources,$(TOP)) \
	    --outputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
	    --env PLATFORM_DIR PARTITION_DIR -- $(PNR) flow/$(TOP)/eco.tcl

# ----------------------------------------------------------------------------
# GDS, picture and sign-off of the ECO
# ----------------------------------------------------------------------------
.PHONY: eco-gds eco-picture eco-signoff
eco-gds: eco-layout gds
	$(PYTHON) scripts/run_stage.py --stamp $(ECO_BUILD)/gds.stamp --log $(ECO_BUILD)/logs/gds.log \
	    --inputs $(ECO_BUILD)/final.def $(TOP_GDS_LEFS) $(PARTITION_GDS) scripts/merge_gds.py \
	    --outputs $(ECO_BUILD)/final.gds --env PLATFORM_DIR -- \
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) --def $(ECO_BUILD)/final.def \
	    --top $(TOP) --allow-empty '$(TOP_GDS_EMPTY)' -o $(ECO_BUILD)/final.gds

# Added cells in red and rerouted signal nets in yellow, over the start in grey
eco-picture: eco-layout
	$(KLAYOUT_PYTHON) flow/$(TOP)/picture.py --platform $(PLATFORM_DIR) --def $(ECO_BUILD)/final.def \
	    --partition $(PARTITION) --partition-lef $(PARTITION_DIR)/$(PARTITION).lef \
	    --partition-def $(BUILD)/$(PARTITION)/final.def \
	    --highlight $(ECO_BUILD)/reports/eco_cells.txt --highlight-nets $(ECO_BUILD)/reports/eco_nets.txt \
	    --highlight-output $(ECO_BUILD)/eco_cells.png > $(ECO_BUILD)/logs/picture.log 2>&1

# The ECO's whole run reads the partition's for its levels check
eco-signoff: eco-gds eco-synth partition-signoff memory-views
	$(SIGNOFF) run $(SIGNOFF_ECO) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP)_eco_full
