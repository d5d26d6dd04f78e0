# ============================================================================
# views.tcl: abstract and timing view of a hardened level
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set stage_input $::env(VIEW_SOURCE)
set view        $::env(VIEW_CORNER)
set corners     [expr {$view eq "LEF" ? "SS" : $view}]
source flow/common/open.tcl

set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "LEF"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
} else {
    # A routed level is timed on extracted wires, a placed one on estimates
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design_top}_$view -cell_name $design_top \
        $views_dir/${design_top}_$view.lib
}
