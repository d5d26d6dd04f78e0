# ============================================================================
# config.tcl: dunefield_prach settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The abstract and the timing views come from the partition's own build.
set views_dir [expr {[info exists ::env(BLOCK_VIEWS_DIR)] ? $::env(BLOCK_VIEWS_DIR) : "build/prach_partition/views"}]
set block_lefs     [list $views_dir/prach_partition.lef]
set block_libs(SS) [list $views_dir/prach_partition_SS.lib]
set block_libs(FF) [list $views_dir/prach_partition_FF.lib]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_top          dunefield_prach
set synth_parameters    {}
set synth_blackboxes    {prach_partition}
set synth_keep_modules  {}
set synth_effort        medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set spine_width         40.0
set channel_height      10.0
set edge_margin         4.32
set partition_halo      1.0
set pass_layer          M5
set port_layer          M7
set tap_distance        25

# Pass-through stage bands: height, and distance of the north and south
# bands from the centre band
set stage_band          10.0
set stage_reach         230.0

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set clock_layers        M4-M7
set spine_strap_pitch   10.0
set mesh_width          1.6
set mesh_pitch          21.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set max_fanout          32
set stitch_column       5.0
