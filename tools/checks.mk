# ============================================================================
# checks.mk: tool command lines of the project's own checks
# ============================================================================

CHECKS_THREADS  ?= 4
FOUR_STATE_SEED ?= 1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state run of the top's RTL, which starts every register unknown
FOUR_STATE_SIM = poppy sim --top four_state_tb --seed $(FOUR_STATE_SEED) --threads $(CHECKS_THREADS)

# Gate-level shift with the kit's cell models, whose timing checks stay off
SCAN_SIM           = poppy sim --top scan_shift_tb -nospecify --threads $(CHECKS_THREADS)
SCAN_SIM_PARTITION = $(SCAN_SIM) -G CHAINS=4 +define+SCAN_DUT=prach_partition
SCAN_SIM_TOP       = $(SCAN_SIM) -G CHAINS=36 +define+SCAN_DUT=dunefield_prach

# Two-state build of the spine's picker bench, as the sign-off's benches run
PICKER_SIM = poppy verilate --binary -j 1

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# laypnr links the flat design in under a minute, against several in sta,
# which takes the same scripts as CHECKS_TIMER="sta -no_splash -exit".
CHECKS_TIMER = laypnr -threads $(CHECKS_THREADS) -exit -no_splash

# ----------------------------------------------------------------------------
# Circuit simulation
# ----------------------------------------------------------------------------
# Transfer curves of the kit's gates, for the noise margins
CHECKS_SPICE = ngspice -b

# ----------------------------------------------------------------------------
# Layout log messages
# ----------------------------------------------------------------------------
# The placement and route stages' repair counts quoted by report-top-cells
# (buffers and resizes of the electrical, setup and hold repairs), and the
# message by which the route stage's repair shows that it cured crosstalk.
TOP_CELLS_REPAIR_MESSAGES = RSZ-00(2[78]|3[4-9]|32|40|59)|RSZ-9972
TOP_CELLS_CURE_MESSAGE    = RSZ-9972
