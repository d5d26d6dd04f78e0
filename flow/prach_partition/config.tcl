# ============================================================================
# config.tcl: prach_partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set design_top          prach_partition
set synth_parameters    {}
if {[info exists ::env(BUTTERFLY_UNITS)]} {
    lappend synth_parameters BUTTERFLY_UNITS $::env(BUTTERFLY_UNITS)
}
set synth_blackboxes    {}
set synth_keep_modules  {
    sample_loader ifft_engine shared_multiplier power_streamer covariance_engine eigen_engine partition_control
}
set synth_effort        medium
set block_libs(SS)      {}
set block_libs(FF)      {}
set block_lefs          {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows the cells at the planned utilization until RTL freeze,
# when core_size takes the frozen width and height in um. Release 2.0's
# frozen netlist gives 110.7 um at 54%.
set core_utilization    0.54
set core_size           {110.700 110.700}
set core_margin         1.08
set macro_channel       4.0
set macro_halo          1.0
set region_density      0.65
set port_layer          M4
set port_layer_vertical M5

# Engines kept in the band between the memory rows, east to west
set band_regions {
    ifft_engine {u_ifft_engine.*}
}

# Port order along the west edge, north to south of the clock pin
set north_ports {
    core_rst_n occasion_start occasion_end config_root[*]
    sample_valid sample_antenna[*] sample_bin[*] sample_data[*]
    profile_free
}
set south_ports {
    power_valid power_data[*]
    candidate_valid candidate_bin[*]
    eigen_valid eigen_data[*]
    scan_en scan_in[*] scan_out[*]
}

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M5
set clock_layers        M4-M5
set supply_pin_layer    M5
set tap_distance        25

# The straps stand at half the kit's usual pitch, because at 5.4 um the
# estimated static drop was 1.1 % against the partition's share of 0.6 %.
set strap_width         0.12
set strap_spacing       0.072
set strap_pitch         2.7
set strap_offset        0.3

# Memory power in W for the drop analysis
set memory_power        {fakeram7_256x32 1.5e-3 fakeregfile_128x64 2.5e-3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.70
set max_fanout          32
set stitch_column       5.0
set setup_margin        10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Times in ps. The skew limit is the partition's share of the domain budget
# less a reserve for routing, and the slew aim keeps the typical clock pin
# slew under 60 ps. The tree is built of SLVT buffers, because an LVT tree
# took 267 ps against the 250 ps insertion budget.
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew      20
set clock_max_slew      55
set clock_gate_offset   2.0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The margin covers the 4 to 6 ps that flat timing reads worse than the
# partition alone, and the spread between estimated and extracted wires.
set hold_margin         15
set hold_buffer_percent 10
