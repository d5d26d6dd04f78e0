# ============================================================================
# global.tcl: global placement and scan stitching
# ============================================================================

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# A quick wire-length placement gives the flops the places that the chains
# follow. The timing-driven pass then starts from it with the chains in.
global_placement -skip_io -density $place_density
source flow/common/scan_stitch.tcl
global_placement -skip_io -incremental -timing_driven -density $place_density

connect_supplies $block

# Every endpoint must be timed once the chains are in
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "global: unconstrained endpoints"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db      $build_dir/global.odb
write_def     $build_dir/global.def
write_verilog $build_dir/global.v
