# ============================================================================
# hold.tcl: hold repair at the slow and fast corners
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so every hold buffer is judged at SS and FF. The
# memories' inputs ask for about 50 ps of hold at every corner, which the
# margin comes on top of.
# The kit's delay cells (HB*xp67) are barred from synthesis with the other
# weak cells, but each stands in for two or three buffers on a hold path.
unset_dont_use [get_lib_cells */HB*xp67_*]
set area_before [cell_area $block]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# A delay cell on a net with several loads can give edges slower than the
# kit's 320 ps limit at SS, which sign-off's electrical check reads.
repair_design
detailed_placement
check_placement -verbose
connect_supplies $block
set area_after [cell_area $block]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts [format "Hold: cell area %.1f um2 before, %.1f um2 after, hold cells %.1f %% of the area" \
    $area_before $area_after [expr {100.0 * ($area_after - $area_before) / $area_after}]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -corner FF > $build_dir/reports/hold_hold.txt
report_worst_slack -min
report_worst_slack -max
report_tns -max
report_design_area

write_db      $build_dir/hold.odb
write_def     $build_dir/hold.def
write_verilog $build_dir/hold.v
