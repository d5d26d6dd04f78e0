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
#
# Both factors are read at once, twice at SS and none at FF, so that hold
# repair sees the setup bound of the paths that it pads: read one at a
# time, a hold cell on an ingress input's shared wire met setup with the
# coupling grounded and took the mode register's path 29 ps past the bound.
# A hold cell goes where the repair puts it, halfway along the wire, and
# then drives the far half with its weak output. Each new hold cell is moved
# to its load, so that the wire is driven by the cell before it, mostly a
# repeater or a register, and the hold cell drives a stub. The next round's
# extraction times the moved cells, so the last round moves none.
proc bound_slack {side} {
    format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# Moves each hold cell that is new since the round's start and stands over
# hold_move_distance from its loads towards their mean position, to
# hold_stub_length short of it, so that the moved cells spread along the
# wires' ends rather than pile up among the registers' clock wires; detailed
# placement then legalises them. Cells near their loads stay, so that the
# round reroutes no more than it must.
#
# A target inside a region of the floorplan (the pass-through's stage bands,
# whose rows the legaliser keeps for their registers) or in a full placement
# window is given up for the next window back along the wire, towards the
# cell's place, and the cell stays if every window up to there is taken.
# Where the centre stage took hundreds of hold cells, their targets fell in
# its band, and legalising them moved them 40 um on average, past the band
# into one free strip, which the router could not wire.
proc window_key {x y} {
    global hold_window
    set size [ord::microns_to_dbu $hold_window]
    return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc placement_fill {} {
    global block hold_window
    set size [ord::microns_to_dbu $hold_window]
    set fill [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
                for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
                    dict set fill "$x,$y" [expr {double($size) * $size}]
                }
            }
            continue
        }
        set key [window_key {*}[$inst getLocation]]
        if {[dict exists $fill $key]} {
            dict set fill $key [expr {[dict get $fill $key] + double([$master getWidth]) * [$master getHeight]}]
        } else {
            dict set fill $key [expr {double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $fill
}

proc hold_cells_to_loads {places} {
    global block hold_move_distance hold_stub_length hold_window hold_window_fill
    set fill [placement_fill]
    set size [ord::microns_to_dbu $hold_window]
    set room [expr {$hold_window_fill * $size * $size}]
    set bands {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [dict exists $places $name]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr xs $x
            incr ys $y
            incr count
        }
        if {!$count} {
            continue
        }
        set x [expr {$xs / $count}]
        set y [expr {$ys / $count}]
        lassign [$inst getLocation] x0 y0
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < [ord::microns_to_dbu $hold_move_distance]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set step [ord::microns_to_dbu $hold_window]
        for {set reach [ord::microns_to_dbu $hold_stub_length]} {$reach < $distance} {incr reach $step} {
            set share [expr {double($reach) / $distance}]
            set x1 [expr {round($x + ($x0 - $x) * $share)}]
            set y1 [expr {round($y + ($y0 - $y) * $share)}]
            set banded 0
            foreach band $bands {
                lassign $band left bottom right top
                if {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top} {
                    set banded 1
                }
            }
            set target [window_key $x1 $y1]
            set used [expr {[dict exists $fill $target] ? [dict get $fill $target] : 0.0}]
            if {$banded || $used + $area > $room} {
                continue
            }
            dict set fill $target [expr {$used + $area}]
            set origin [window_key $x0 $y0]
            if {[dict exists $fill $origin]} {
                dict set fill $origin [expr {[dict get $fill $origin] - $area}]
            }
            $inst setLocation $x1 $y1
            $inst setPlacementStatus PLACED
            incr moved
            break
        }
    }
    return $moved
}

# The hop nets are held through hold repair, so an end that a hop register
# drives directly cannot be padded by it. Such an end gets a hold cell at
# the end itself, which leaves the hop's wire to the register.
proc hold_at_held_ends {margin cell} {
    global block
    set held [hop_nets]
    set added 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set ends [find_timing_paths -path_delay min -corner FF -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin]
        set padded 0
        foreach end $ends {
            set pin [get_property $end endpoint]
            set net [get_nets -of_objects $pin]
            if {[lsearch -exact $held [get_full_name $net]] < 0} {
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $pin]] \
                -buffer_name hold_end -net_name hold_end_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr padded
        }
        incr added $padded
        if {!$padded} break
    }
    return $added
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

    read_spef -corner SS -coupling_reduction_factor 2 $build_dir/bound.spef
    read_spef -corner FF -coupling_reduction_factor 0 $build_dir/bound.spef
    read_sdc $::env(SDC_FILE)
    set setup_before [bound_slack max]
    repair_timing -setup -sequence size,vt_swap,buffer -skip_pin_swap -skip_size_down -setup_margin $bound_setup_margin
    puts "Final: round $round bound setup $setup_before -> [bound_slack max] ps"
    report_checks -path_delay max -corner SS -group_path_count 20 -format end > $build_dir/reports/bound_setup_$round.txt
    report_checks -path_delay max -corner SS -fields {slew cap fanout} >> $build_dir/reports/bound_setup_$round.txt

    set hold_before [bound_slack min]
    with_hops_held {
        repair_timing -hold -hold_margin $bound_hold_margin -setup_margin 0
    }
    set padded [hold_at_held_ends $bound_hold_margin $hold_end_cell]
    set moved 0
    if {$round < $bound_rounds} {
        set moved [hold_cells_to_loads $places]
    }
    puts "Final: round $round, $padded hold cells at ends of held hops, $moved hold cells moved to their loads"
    puts "Final: round $round bound hold $hold_before -> [bound_slack min] ps"
    report_checks -path_delay min -corner FF -group_path_count 20 -format end > $build_dir/reports/bound_hold_$round.txt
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
set worst_clock_slew 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_clock_slew} {
        set worst_clock_slew $slew
        set worst_clock_pin [get_full_name $pin]
    }
}
puts [format "Final: worst clock slew at a register %.1f ps, %s" $worst_clock_slew $worst_clock_pin]
report_clock_skew
report_design_area
