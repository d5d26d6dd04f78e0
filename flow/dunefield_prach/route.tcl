# ============================================================================
# route.tcl: global route, repair and detailed route of the top
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/common/open.tcl
source tools/layout_hooks.tcl
layout_settings
source flow/dunefield_prach/hops.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# Gcells over capacity, as the congestion report lists them
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set text [read [set channel [open $report]]][close $channel]
    regexp -all {violation type} $text
}

# ----------------------------------------------------------------------------
# Ingress wires
# ----------------------------------------------------------------------------
# The ingress port buffers stand at the north edge and drive 100 um and more
# into the spine, with over half of each wire's capacitance coupled. The
# crosstalk bound counts that coupling twice, which took the ingress router's
# mode registers 7.7 ps past it. Double spacing on these wires halves it.
create_ndr -name ingress_space -spacing $ingress_spacing
set spaced 0
foreach port [get_ports {ingress_valid ingress_data[*]}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            assign_ndr -ndr ingress_space -net [get_full_name [get_nets -of_objects $out]]
            incr spaced
        }
    }
}
puts "Route: $spaced ingress wires at double spacing"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Any overflow stops the stage here, ahead of detailed routing. The router
# writes no report when nothing overflows, so an earlier run's is removed.
file delete -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_repair.rpt
dict for {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
if {[set overflow [overflow_count $build_dir/reports/congestion.rpt]]} {
    error "route: $overflow gcells over capacity after global route"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
# On global routes the estimate sees each hop's own route, so the hops that
# come near the slew limit take their repeaters here.
puts "Route: [insert_hop_repeaters $hop_slew_limit $hop_repeater] hop repeaters"

# Hold repair would otherwise trade the repeaters down to BUFx2 for delay,
# whose weak hold on 100 um of hop lets neighbours throw the quiet wire.
set_dont_touch [get_cells hop_repeater_*]
with_hops_held {
    repair_design
    repair_timing -setup -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
if {[set overflow [overflow_count $build_dir/reports/congestion_repair.rpt]]} {
    error "route: $overflow gcells over capacity after repair"
}
connect_supplies $block

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/groute_setup.txt
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt

write_db  $build_dir/route.odb
write_def $build_dir/route.def
