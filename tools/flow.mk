# ============================================================================
# flow.mk: tool command lines of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          = gatesyn tools/synth.tcl
REFERENCE      = gatesyn ref

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR            = laypnr -threads $(NUM_THREADS) -exit -no_splash

# The floorplan stage reads the constraints first, so it stops on a name that
# matches nothing. Each memory's single Liberty view is read once for every
# corner, which the tool reports as a library read twice (STA-1140).
PNR_STRICT     = laypnr --no-guess --allow STA-1140 -threads $(NUM_THREADS) -exit -no_splash

PICTURE        = env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
EQCHECK        = eqcheck
EQCHECK_BUDGET = 300

# equivalence_job LEVEL TOP: prove inputs/netlist.v against the RTL, with scan
# held off and the scan outputs left out.
define equivalence_job
	mkdir -p $(REAL_BUILD)/$(1)/equivalence/inputs
	$(REFERENCE) --top $(2) --remove-port scan_out $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	    $(foreach name,$(SYNTH_PARAMETERS_$(1)),-G $(name)) \
	    -o $(REAL_BUILD)/$(1)/equivalence/inputs/reference.v $(RTL_$(1))
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "budget_wall_s: $(EQCHECK_BUDGET)" \
	    "threads: $(NUM_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    > $(REAL_BUILD)/$(1)/equivalence/job.yaml
	rm -rf $(REAL_BUILD)/$(1)/equivalence/inputs/stages
	cp -r $(REAL_BUILD)/$(1)/synth_stages $(REAL_BUILD)/$(1)/equivalence/inputs/stages
	cd $(REAL_BUILD)/$(1)/equivalence && $(EQCHECK) --config job.yaml
endef

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF        = signoff

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The top's bound repair reads coupled parasitics from OpenROAD's extractor,
# which takes the routed DEF, since it can't read laypnr's database.
export EXTRACTOR = openroad -no_splash -exit -threads $(NUM_THREADS)
