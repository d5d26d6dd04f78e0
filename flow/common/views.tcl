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
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
    estimate_parasitics -placement
    write_timing_model -library_name ${design_top}_$view -cell_name $design_top \
        $views_dir/${design_top}_$view.lib
}
