# ============================================================================
# final.tcl: routed timing repair, fill and final database
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set extraction_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_tns -max
report_worst_slack -min

# A little hold is kept in hand for the flat top, which reads hold inside
# the partition a few ps worse than the partition alone.
repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  5 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# The repair can leave a buffer or delay cell whose loads it has moved to
# another driver. Such a cell and the wire behind it are taken out, since it
# serves nothing and its open wire fails the slew limit.
set idle_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend idle_cells [list $inst $net]
        }
    }
}
foreach entry $idle_cells {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "Final: [llength $idle_cells] buffers without loads taken out"

# The repair's incremental routes can leave a marker, such as a short
set markers [finish_route]
puts "Final: $markers router markers left after mending"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires over them. Each threshold flavor has its own, so that a gap
# takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
connect_supplies $block

# ----------------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------------
# Where a strap crosses a memory's supply bar at the pin edge, the M4
# enclosure of its via stands 37 nm from the pin's wire, against 40 nm. The
# router cannot see this, because the abstract shows the pin and not the bar.
# Those vias are removed, and each bar keeps the vias of the straps further in.
set pin_clearance [ord::microns_to_dbu 0.048]
set removed_vias  0
foreach memory [$block getInsts] {
    if {[[$memory getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin_boxes {}
    foreach iterm [$memory getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lappend pin_boxes [$iterm getBBox]
        }
    }
    set outline [$memory getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia] || [$via getTechVia] eq "NULL"} {
                    continue
                }
                if {[[[$via getTechVia] getBottomLayer] getName] ne "M4"} {
                    continue
                }
                if {[$via xMax] < [$outline xMin] || [$via xMin] > [$outline xMax] ||
                    [$via yMax] < [$outline yMin] || [$via yMin] > [$outline yMax]} {
                    continue
                }
                foreach pin $pin_boxes {
                    set overlap [expr {[$via yMin] < [$pin yMax] && [$pin yMin] < [$via yMax]}]
                    set gap [expr {max([$pin xMin] - [$via xMax], [$via xMin] - [$pin xMax])}]
                    if {$overlap && $gap < $pin_clearance} {
                        odb::dbSBox_destroy $via
                        incr removed_vias
                        break
                    }
                }
            }
        }
    }
}
puts "Memory pin edges: $removed_vias supply vias removed"

set violations [detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt]
puts "Final: $violations router violations"
check_wiring

# The database and DEF are written before the last extraction, which would
# drop the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
foreach corner $corners {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -corner $corner > $build_dir/reports/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -corner $corner > $build_dir/reports/final_hold_$corner.txt
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
