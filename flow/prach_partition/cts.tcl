# ============================================================================
# cts.tcl: partition clock tree and setup repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/place.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# Tree wires are estimated as M5, where the clock is routed. The platform's
# clock value assumes a far more resistive layer and overbuilds the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Engine clock gates
# ----------------------------------------------------------------------------
# The gates stand in a column beside the clock pin, so each gated branch
# starts at the root of the tree.
set clock_pin [[$block findBTerm core_clk] getBBox]
set gate_x    [expr {[$clock_pin xMax] + round($clock_gate_offset * $dbu)}]
set gate_y    [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
set gates     {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set offset [expr {(2 * [lsearch $gates $inst] - [llength $gates] + 1) * $row_step}]
    $inst setLocation $gate_x [expr {$gate_y + $offset}]
}
detailed_placement
puts "CTS: [llength $gates] clock gates moved beside the clock pin"

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers beside them. Their clock pins are taken off the
# clock nets here and hung on the register tree once it is built.
proc clock_root_nets {block} {
    set nets [list [[$block findBTerm core_clk] getNet]]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

set memory_clocks {}
set root_nets     [clock_root_nets $block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch $root_nets $net] < 0} continue
        set registers {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![[$load_inst getMaster] isBlock] && [[$load getMTerm] getSigType] ne "POWER"
                && [string match SDFH* [[$load_inst getMaster] getName]]} {
                lappend registers $load
            }
        }
        lappend memory_clocks [list $iterm $registers]
        $iterm disconnect
    }
}
puts "CTS: [llength $memory_clocks] memory clock pins taken off the clock nets"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -max_skew   $clock_max_skew \
    -max_slew   $clock_max_slew

# Each memory takes a leaf buffer of its own, on the same parent net as the
# register leaf nearest to its clock pin, so it sees the registers' latency
# without loading their leaf. A memory clock pin loads as much as twenty
# register clock pins, so its buffer is the strongest of the tree's cells.
set memory_clock_buffer BUFx12_ASAP7_75t_SL
foreach entry $memory_clocks {
    lassign $entry iterm registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf     NULL
    set distance inf
    foreach register $registers {
        foreach driver [[$register getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$length < $distance} {
                set distance $length
                set leaf     [$driver getInst]
            }
        }
    }
    if {$leaf eq "NULL"} {
        error "cts: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend memory_leaves [$iterm getInst] [list $iterm $leaf]
}

dict for {memory entries} $memory_leaves {
    set leaf   [lindex $entries 0 1]
    set parent [[$leaf findITerm A] getNet]
    set pins   {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $parent
        lappend pins [$memory getName]/[[$iterm getMTerm] getName]
    }
    lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins \
        -location [list [expr {double($pin_x) / $dbu - 2 * $clock_gate_offset}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_memory -net_name clknet_memory]
    puts "CTS: $pins on [get_full_name $buffer], beside [$leaf getName]"
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
check_placement -verbose
connect_supplies $block

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/cts_tree.txt
foreach corner $corners {
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold  -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/cts_setup.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db      $build_dir/cts.odb
write_def     $build_dir/cts.def
write_verilog $build_dir/cts.v
