# ============================================================================
# final.tcl: fill, final database, parasitics and reports
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
source flow/common/open.tcl
source tools/layout_hooks.tcl
layout_settings
source flow/dunefield_prach/hops.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------------
# Hold on the extracted wires, as sign-off reads it. The pass-through's scan
# paths run between neighbouring flops of one stage band, where hold repair
# before routing was left a fraction of a picosecond short at FF.
set extraction_rules $platform_dir/rcx_patterns.rules
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Sign-off's extraction keeps each wire segment whole, however long, as one
# resistor with its load at the far end, which reads a long net slower than a
# segmented one (a 300 um ingress net 51 ps slower). The extractions here are
# kept whole as well, by a resistance limit above any wire's. Setup repair
# keeps 10 ps in hand.
set extraction_args [list -ext_model_file $extraction_rules -max_res $extraction_max_res]
repair_routed_timing \
    -setup_margin 10 \
    -hold_margin  2 \
    -extract_args $extraction_args \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set markers [finish_route]
puts "Final: $markers router markers left after mending"

# ----------------------------------------------------------------------------
# Crosstalk bound repair
# ----------------------------------------------------------------------------
# Sign-off counts every coupling capacitance as grounded. The top's own
# bound counts it twice for setup at SS and not at all for hold at FF, as if
# each neighbour switched against the net or with it. Cells are sized for
# setup and padded for hold on those parasitics, and the cells that moved
# are routed again. The wires then change, so the round is repeated. The
# bound is read on the coupled extraction of the routed DEF by the open
# extractor, whose long wires read slower than this session's extraction
# (51 ps on one 300 um ingress net at twice the coupling). The constraints
# are read again after each SPEF, because the ports' delays count from the
# mean clock arrival, which was 23 ps early on the estimated clock wires.
proc bound_slack {side} {
    format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set ::env(EXTRACT_DEF)  $build_dir/bound.def
set ::env(EXTRACT_SPEF) $build_dir/bound.spef
for {set round 1} {$round <= $bound_rounds} {incr round} {
    global_route -start_incremental
    write_def $build_dir/bound.def
    exec {*}$::env(EXTRACTOR) flow/$design/extract.tcl > $build_dir/logs/bound_extract_$round.log 2>@1
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    read_spef -coupling_reduction_factor 2 $build_dir/bound.spef
    read_sdc $::env(SDC_FILE)
    set setup_before [bound_slack max]
    repair_timing -setup -sequence size,vt_swap,buffer -skip_pin_swap -skip_size_down -setup_margin $bound_setup_margin
    puts "Final: round $round bound setup $setup_before -> [bound_slack max] ps"
    report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/reports/bound_setup_$round.txt
    report_checks -path_delay max -corner SS -fields {slew cap fanout} >> $build_dir/reports/bound_setup_$round.txt

    read_spef -coupling_reduction_factor 0 $build_dir/bound.spef
    read_sdc $::env(SDC_FILE)
    set hold_before [bound_slack min]
    with_hops_held {
        repair_timing -hold -hold_margin $bound_hold_margin
    }
    puts "Final: round $round bound hold $hold_before -> [bound_slack min] ps"
    detailed_placement

    set changed 0
    set rewired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $rewired [$net getName]] < 0} {
                odb::dbWire_destroy [$net getWire]
                lappend rewired [$net getName]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/final_drc.rpt -verbose 1
    set markers [finish_route]
    puts "Final: round $round, $changed cells added, sized or moved, [llength $rewired] nets routed again, $markers router markers left"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $build_dir/reports/final_antennas.txt]
puts "Final: $antenna_count antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics {*}$extraction_args
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -corner FF > $build_dir/reports/final_hold.txt
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
