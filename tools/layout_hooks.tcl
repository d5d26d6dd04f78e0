# ============================================================================
# layout_hooks.tcl: settings of laypnr that the top's stages take
# ============================================================================
# The top's layout scripts call these procedures after opening the session,
# so that the commands of laypnr's own, which OpenROAD lacks, stay here.

# ----------------------------------------------------------------------------
# layout_settings: repairs and estimates of every top stage
# ----------------------------------------------------------------------------
# laypnr's repairs buffer nets over hardened blocks against crosstalk (the
# "noise cures" of set_signoff_aim, message RSZ-9972 at the route stage). No
# limit of the specification asks for it, and on release 2.0's top it added
# 5,738 buffers at the route stage and cut 1,325 long wires at placement. The
# estimates then take the extraction rules, so that a repair sees the
# resistance and capacitance of the layer that a net is routed on instead
# of the platform's one signal wire setting (EST-0322); -flow keeps them in
# force when the platform's setRC.tcl is sourced again.
proc layout_settings {} {
    global platform_dir
    set_signoff_parts -noise_cures 0
    set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# route_nets_on_layers: a layer range for some nets
# ----------------------------------------------------------------------------
# The routers and repairs keep the nets to LAYERS (such as M5-M7), and the
# nets behind buffers that a repair adds take the range over.
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
