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
set stage_band          14.0
set stage_reach         210.0

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set clock_layers        M4-M7
set spine_strap_pitch   10.0
set mesh_width          1.6
set mesh_pitch          8.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set centre_units        u_centre_forward.*
set centre_band         60.0
set max_fanout          32
set stitch_column       5.0

# The pass-through's north and centre stages drive a hop of 210 um each.
# They take the strongest scan flop, whose inverting output drives the hop
# with no inverter behind it, and the hops route on the upper vertical layers,
# whose resistance per micron is a fraction of M3's.
set hop_registers       {u_pass_through[./](north|centre)_stage}
set hop_flop            SDFHx4_ASAP7_75t_R
set hop_layers          M5-M7
set hop_slew_limit      150
set hop_repeater        BUFx6f_ASAP7_75t_R

# Each partition input is driven from a buffer at its pin, as the partition's
# sign-off assumes, and so is each output whose net runs farther than the
# span below (about 5 fF of wire on M2 to M4 with its loads) or has more
# loads than the fan-out below (ten gate inputs of the return path carried
# 5.7 to 7.0 fF on a net of 5 to 7 um).
set partition_input_buffer  BUFx12f_ASAP7_75t_L
set partition_input_driver  BUFx6f_ASAP7_75t_L
set partition_output_buffer BUFx4_ASAP7_75t_R
set partition_output_span   15.0
set partition_output_fanout 4
set partition_pin_offset    1.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set trunk_buffer        BUFx12f_ASAP7_75t_L

# M6 and M7 take only the widths of their table (0.032, 0.16, 0.288 um and
# up), so the trunk's wide wire is the next legal width above the minimum,
# at twice the minimum spacing.
set trunk_width         {M6:M7 0.16}
set trunk_spacing       {M6:M7 *2}
set root_inset          6.0
set leaf_offset         3.0
set delay_buffer        BUFx2_ASAP7_75t_L
set delay_step          20
set delay_trim_buffers  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set max_delay_chain     40
set hold_margin         5

# The north stage takes pass_in from its port with no logic between, against
# an input delay counted from the domain's mean arrival. It has a leaf driver
# of its own that arrives early_lead ps (SS) ahead of its row's spine flops,
# so that the port's hold is met by the clock instead of by delay cells.
set early_sinks         {u_pass_through[./]north_stage}
set early_lead          27

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
# M6 and M7 carry little beside the clock trunk and the long spine nets, so
# they keep more of their capacity than the spine's crowded lower layers.
set route_adjustment    {M2-M5 0.25 M6-M7 0.10}
set ingress_spacing     {M2:M7 *2}
set fill_cells          {}
foreach flavor {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# The platform leaves M8 and M9 without resistance. These are the extraction
# rules' values in kohm/um, so that drop analysis can run on the mesh.
set mesh_resistance     {M8 8.4e-3 M9 8.9e-3}
set extraction_max_res  100000

# The platform's via resistances in ohm a cut, which its RC settings give
# the estimates but the technology LEF leaves out of extraction
set cut_resistance      {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Repair on the crosstalk bound's parasitics after routing
set bound_setup_margin  5
set bound_hold_margin   3
set bound_rounds        3
set hold_move_distance  20
set hold_stub_length    10
set hold_window         10
set hold_window_fill    0.7
set hold_end_cell       BUFx2_ASAP7_75t_R
