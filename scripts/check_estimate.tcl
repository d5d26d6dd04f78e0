# ============================================================================
# check_estimate.tcl: estimated parasitics of a placed level
# ============================================================================

# Until a level is extracted, its database stands in with wires estimated as
# the flow's own stages estimate them. The clock must be propagated, or its
# nets are left out of the file.
set ::clock_tree_built 1
set stage_input $::env(CHECK_DATABASE)
set corners     SS
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
