# ============================================================================
# cts.tcl: spine clock trunk, H-tree, leaf clusters and repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/place.odb
source flow/common/open.tcl
source tools/layout_hooks.tcl
layout_settings
source flow/dunefield_prach/hops.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_y {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $y
}

# ----------------------------------------------------------------------------
# Tap heights
# ----------------------------------------------------------------------------
# Row r holds u_partition_r (west) and u_partition_r+4 (east). Its tap stands
# level with their clock pins, at the middle of their spine edges.
set clock_port [$block findBTerm core_clk]
set clock_x    [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set die_top    [[$block getDieArea] yMax]

for {set row 0} {$row < 4} {incr row} {
    set west [[$block findInst u_partition_$row] findITerm core_clk]
    set east [[$block findInst u_partition_[expr {$row + 4}]] findITerm core_clk]
    set tap_y($row) [expr {([pin_y $west] + [pin_y $east]) / 2}]
    set partition_pins($row) [list $west $east]
}
set branch_y(north) [expr {($tap_y(0) + $tap_y(1)) / 2}]
set branch_y(south) [expr {($tap_y(2) + $tap_y(3)) / 2}]
set centre_y        [expr {($branch_y(north) + $branch_y(south)) / 2}]

for {set row 0} {$row < 4} {incr row} {
    set branch [expr {$row < 2 ? "north" : "south"}]
    puts [format "Clock: row %d tap at y %.3f um, %.3f um of wire from the centre" $row [microns $tap_y($row)] \
        [microns [expr {abs($branch_y($branch) - $centre_y) + abs($tap_y($row) - $branch_y($branch))}]]]
}

# ----------------------------------------------------------------------------
# Trunk and H-tree cells
# ----------------------------------------------------------------------------
# The trunk runs from the port down the spine's centre line to the centre,
# with one repeater halfway. Each tap drives its row's two partition pins and
# one leaf driver, which starts the tree of that row's spine flops.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set leaf_x       [expr {$clock_x + [ord::microns_to_dbu $leaf_offset]}]
set root_y       [expr {$die_top - [ord::microns_to_dbu $root_inset]}]

set trunk_cells [list \
    clock_root         $clock_x $root_y \
    clock_repeater     $clock_x [expr {($root_y + $centre_y) / 2}] \
    clock_centre       $clock_x $centre_y \
    clock_branch_north $clock_x $branch_y(north) \
    clock_branch_south $clock_x $branch_y(south)]
for {set row 0} {$row < 4} {incr row} {
    lappend trunk_cells clock_tap_$row  $clock_x $tap_y($row)
    lappend trunk_cells clock_leaf_$row $leaf_x  $tap_y($row)
}

# The early sinks all stand in one row's reach, whose tap also drives their
# own leaf driver, on the other side of the trunk.
proc nearest_row {y} {
    global tap_y
    set nearest 0
    for {set row 1} {$row < 4} {incr row} {
        if {abs($y - $tap_y($row)) < abs($y - $tap_y($nearest))} {
            set nearest $row
        }
    }
    return $nearest
}
set early_row -1
foreach inst [$block getInsts] {
    if {[regexp "^$early_sinks" [$inst getName]]} {
        set row [nearest_row [pin_y [$inst findITerm CLK]]]
        if {$early_row >= 0 && $row != $early_row} {
            error "cts: early sinks in rows $early_row and $row"
        }
        set early_row $row
    }
}
if {$early_row < 0} {
    error "cts: no early sinks match $early_sinks"
}
lappend trunk_cells clock_leaf_early [expr {$clock_x - [ord::microns_to_dbu $leaf_offset]}] $tap_y($early_row)

foreach {name x y} $trunk_cells {
    set inst [odb::dbInst_create $block $trunk_master $name]
    set cell_width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $cell_width / 2}] $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
proc clock_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [[$block findInst $driver] findITerm Y] connect $net
    foreach load $loads {
        [[$block findInst $load] findITerm A] connect $net
    }
    return $net
}

# Every sink leaves the port net, which then feeds the root alone
set sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
    $iterm disconnect
}
[[$block findInst clock_root] findITerm A] connect [$clock_port getNet]

set trunk_nets [list [[$clock_port getNet] getName]]
foreach {name driver loads} {
    clock_trunk        clock_root         {clock_repeater}
    clock_spine        clock_repeater     {clock_centre}
    clock_htree        clock_centre       {clock_branch_north clock_branch_south}
    clock_north        clock_branch_north {clock_tap_0 clock_tap_1}
    clock_south        clock_branch_south {clock_tap_2 clock_tap_3}
} {
    lappend trunk_nets [[clock_net $name $driver $loads] getName]
}
for {set row 0} {$row < 4} {incr row} {
    set leaves [list clock_leaf_$row]
    if {$row == $early_row} {
        lappend leaves clock_leaf_early
    }
    set net [clock_net clock_row_$row clock_tap_$row $leaves]
    foreach iterm $partition_pins($row) {
        $iterm connect $net
    }
    lappend trunk_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Leaf clusters
# ----------------------------------------------------------------------------
# Each spine flop joins the row tap nearest to it along the spine, and the
# early sinks join the early leaf driver.
set clusters {0 1 2 3 early}
set leaf_nets {}
foreach cluster $clusters {
    set net [odb::dbNet_create $block clock_leaves_$cluster]
    $net setSigType CLOCK
    [[$block findInst clock_leaf_$cluster] findITerm Y] connect $net
    lappend leaf_nets [$net getName]
    set cluster_pins($cluster) {}
}
foreach iterm $sinks {
    set cluster [nearest_row [pin_y $iterm]]
    if {[regexp "^$early_sinks" [[$iterm getInst] getName]]} {
        set cluster early
    }
    $iterm connect [$block findNet clock_leaves_$cluster]
    lappend cluster_pins($cluster) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach cluster $clusters {
    puts "Clock: leaf cluster $cluster holds [llength $cluster_pins($cluster)] flops"
}

detailed_placement
foreach {name x y} $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------
# Trunk nets take a wide rule on M6 and M7. The cells stay as placed,
# because the taps' equal wire lengths rest on their places.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -clk_nets $leaf_nets
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency matching
# ----------------------------------------------------------------------------
# The partition's view publishes the latency from its clock pin to its
# registers as min_ and max_clock_tree_path tables over the pin's slew. A
# row's spine flops must arrive that much after the row's partition pins, at
# the middle of that range, so a delay chain ahead of each leaf driver makes
# up what the leaf tree alone lacks.
proc published_latency {lib_file slew} {
    set text [read [set channel [open $lib_file]]][close $channel]
    set indices {}
    foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
        dict set indices $name [split $index ,]
    }
    set clock_pin [string range $text [string first {pin("core_clk")} $text] end]
    set latency {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
        if {![regexp $pattern $clock_pin -> template values]} {
            lappend latency 0.0
            continue
        }
        set values [split $values ,]
        set index  [expr {[dict exists $indices $template] ? [dict get $indices $template] : {0}}]
        set value  [lindex $values 0]
        for {set i 1} {$i < [llength $values] && $i < [llength $index]} {incr i} {
            lassign [lrange $index [expr {$i - 1}] $i] low high
            if {$slew > $high && $i < [llength $values] - 1} continue
            set share [expr {($slew - $low) / ($high - $low)}]
            set share [expr {min(1.0, max(0.0, $share))}]
            set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
            break
        }
        lappend latency $value
    }
    return $latency
}

proc arrival_spread {pins} {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]
}

# The early leaf aims early_lead ps ahead of its row's target.
foreach cluster $clusters {
    set row  [expr {$cluster eq "early" ? $early_row : $cluster}]
    set lead [expr {$cluster eq "early" ? $early_lead : 0}]
    set partition_pin [get_pins u_partition_$row/core_clk]
    lassign [published_latency [lindex $block_libs(SS) 0] [get_property $partition_pin slew_max_rise]] early late
    set insertion [expr {($early + $late) / 2}]
    set target [expr {[get_property $partition_pin arrival_max_rise] + $insertion - $lead}]
    set chain 0
    set delay_cells {}
    while {1} {
        set mean [lindex [arrival_spread $cluster_pins($cluster)] 1]
        if {$target - $mean < $delay_step / 2 || $chain >= $max_delay_chain} break
        set location [[$block findInst clock_leaf_$cluster] getLocation]
        insert_buffer -buffer_cell $delay_buffer -load_pins [list clock_leaf_$cluster/A] \
            -buffer_name clock_delay_${cluster}_$chain -net_name clock_delayed_${cluster}_$chain \
            -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
        lappend delay_cells [[[[$block findInst clock_leaf_$cluster] findITerm A] getNet] getName]
        estimate_parasitics -placement
        incr chain
    }

    # Trim by threshold flavour
    # A whole delay cell is too coarse a step: it left the rows' spine flops
    # up to 17 ps apart after routing. Each cell of the chain, last first,
    # takes the flavour that brings the cluster's mean nearest its target.
    foreach net [lreverse $delay_cells] {
        set cell [get_full_name [get_property [get_pins -of_objects [get_nets $net] -filter "direction==output"] instance]]
        set best_master [get_property [get_cells $cell] ref_name]
        set best_error  [expr {abs($target - $mean)}]
        foreach master $delay_trim_buffers {
            replace_cell $cell $master
            estimate_parasitics -placement
            set trial [lindex [arrival_spread $cluster_pins($cluster)] 1]
            if {abs($target - $trial) < $best_error} {
                set best_master $master
                set best_error  [expr {abs($target - $trial)}]
            }
        }
        replace_cell $cell $best_master
        estimate_parasitics -placement
        set mean [lindex [arrival_spread $cluster_pins($cluster)] 1]
    }
    puts [format "Clock: cluster %s (row %d) partition insertion %.1f to %.1f ps, spine flops at %.1f ps against %.1f ps, %d delay cells" \
        $cluster $row $early $late $mean $target $chain]
}
detailed_placement

# Repair must keep the trunk's cells and wires as built
foreach {name x y} $trunk_cells {
    set_dont_touch [get_cells $name]
}
set_dont_touch [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
with_hops_held {
    repair_design
    repair_timing -setup -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies $block

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -corner FF > $build_dir/reports/cts_hold.txt
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

set latency [open $build_dir/reports/cts_latency.txt w]
puts $latency [format "%-6s %-24s %10s %10s %10s" row sinks min mean max]
for {set row 0} {$row < 4} {incr row} {
    foreach index [list $row [expr {$row + 4}]] {
        set arrival [get_property [get_pins u_partition_$index/core_clk] arrival_max_rise]
        puts $latency [format "%-6d %-24s %10.1f %10.1f %10.1f" $row "u_partition_$index pin" $arrival $arrival $arrival]
    }
    lassign [arrival_spread $cluster_pins($row)] low mean high
    puts $latency [format "%-6d %-24s %10.1f %10.1f %10.1f" $row "spine flops" $low $mean $high]
    if {$row == $early_row} {
        lassign [arrival_spread $cluster_pins(early)] low mean high
        puts $latency [format "%-6d %-24s %10.1f %10.1f %10.1f" $row "early sinks" $low $mean $high]
    }
}
# The early sinks against the mean of every spine flop, which sign-off
# holds to 5% of the period for registers on port paths
set all_pins [concat {*}[lmap cluster $clusters { set cluster_pins($cluster) }]]
set domain_mean [lindex [arrival_spread $all_pins] 1]
set early_mean  [lindex [arrival_spread $cluster_pins(early)] 1]
puts $latency [format "early sinks %.1f ps before the spine flops' mean of %.1f ps" \
    [expr {$domain_mean - $early_mean}] $domain_mean]
close $latency
puts [read [set report [open $build_dir/reports/cts_latency.txt]]][close $report]

# Hold cells and their share of the top's own cell area
set hold_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "Clock: hold cells %.1f um2 of %.1f um2 (%.1f %%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

write_db      $build_dir/cts.odb
write_def     $build_dir/cts.def
write_verilog $build_dir/cts.v
