# ============================================================================
# top.mk: top-level GDS, picture and sign-off targets
# ============================================================================

# The clock tree, routing and final stages come from the stage list. These
# targets take the finished top from there.
TOP_BUILD     := $(BUILD)/$(TOP)
PARTITION_GDS := $(BUILD)/$(PARTITION)/final.gds

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# The top's cells, then the partition's own stream, which brings the layouts
# of its cells along. The memories inside it have no layout. The partition's
# stream is made first, so that a clean build never writes the top with an
# empty partition cell. The reader takes a relative LEF path from the DEF's
# folder, and would then place the mirrored partitions off the die as empty
# dummies, so the partition's abstract is named by absolute path.
TOP_GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(abspath $(PARTITION_DIR)/$(PARTITION).lef)
TOP_GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                $(PARTITION_GDS)
TOP_GDS_EMPTY = fake.*

.PHONY: top-gds
top-gds: top-final gds
	$(PYTHON) scripts/run_stage.py --stamp $(TOP_BUILD)/gds.stamp --log $(TOP_BUILD)/logs/gds.log \
	    --inputs $(TOP_BUILD)/final.def $(TOP_GDS_LEFS) $(PARTITION_GDS) scripts/merge_gds.py \
	    --outputs $(TOP_BUILD)/final.gds --env PLATFORM_DIR -- \
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) --def $(TOP_BUILD)/final.def \
	    --top $(TOP) --allow-empty '$(TOP_GDS_EMPTY)' -o $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply mesh is left out, and the memories are drawn into each
# partition from the partition's own DEF, because its abstract has none.
.PHONY: top-picture
top-picture: top-final
	$(KLAYOUT_PYTHON) flow/$(TOP)/picture.py --platform $(PLATFORM_DIR) --def $(TOP_BUILD)/final.def \
	    --partition $(PARTITION) --partition-lef $(PARTITION_DIR)/$(PARTITION).lef \
	    --partition-def $(BUILD)/$(PARTITION)/final.def \
	    -o $(TOP_BUILD)/final.png --centre $(TOP_BUILD)/final_centre.png > $(TOP_BUILD)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run needs the partition's own run for the levels check. Until
# that has passed, top-signoff-layout judges timing and layout alone.
.PHONY: top-signoff top-signoff-layout
top-signoff: top-gds memory-views
	$(SIGNOFF) run $(SIGNOFF_$(TOP)) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP)_full

top-signoff-layout: top-final memory-views
	$(SIGNOFF) run $(SIGNOFF_$(TOP)) -j $(SIGNOFF_THREADS) --only timing,layout --out $(BUILD)/signoff/$(TOP)_layout

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# The sign-off drop analysis feeds the grid at the bumps of the SoC's array.
# The straps' first centres follow the M8 and M9 mesh offset of the grid.
BUMP_ARGS := --die 265.734 490.05 --pitch 40 --pad 16 --bump VDD=20,20 VSS=40,40 \
             --strap VDD=6 VSS=2 --strap-pitch 8 --strap-width 1.6 --points 3 --point-step 5 \
             --config $(SIGNOFF_$(TOP))

.PHONY: bump-sources check-bump-sources
bump-sources:
	$(PYTHON) scripts/bump_sources.py $(BUMP_ARGS) --write

check-bump-sources:
	$(PYTHON) scripts/bump_sources.py $(BUMP_ARGS)
