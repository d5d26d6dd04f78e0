# ============================================================================
# eco.tcl: noise-floor ECO on release 1.0's routed top
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/common/open.tcl

set eco_dir     $::env(ECO_DIR)
set report_dir  $eco_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Start cells and timing before the change
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
read_spef $::env(ECO_START_SPEF)

# Registers by the RTL's name, without synthesis's type suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name $inst
    }
}

# Database names escape the brackets of bit indices
proc sta_pins {names} {
    get_pins $names
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register_output {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the start database"
    }
    set net [[[dict get $registers $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: register $name drives no net"
    }
    return $net
}

# Touched paths: the threshold's operand and the new registers' sources
set threshold_pins {}
for {set bit 0} {$bit < 55} {incr bit} {
    lappend threshold_pins [[dict get $registers "u_detector.threshold\[$bit\]"] getName]/D
}
report_checks -path_delay max -corner SS -through [sta_pins $threshold_pins] -group_path_count 3 \
    -format full_clock_expanded > $report_dir/before_threshold_setup.txt
report_checks -path_delay min -corner FF -through [sta_pins $threshold_pins] -group_path_count 3 \
    -format full_clock_expanded > $report_dir/before_threshold_hold.txt

# ----------------------------------------------------------------------------
# Noise operand loads
# ----------------------------------------------------------------------------
# The estimate's bits reach the threshold's adder, through its zero guard,
# and the trailer's shift register through shared buffers. Each leaf pin
# whose cell reaches only the threshold registers takes the floored operand;
# the others keep the estimate.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc repeater_parity {master} {
    set name [$master getName]
    if {[string match INV* $name]} {
        return 1
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
        return 0
    }
    return -1
}

# Registers that a cell's outputs reach through logic
proc cone_endpoints {inst} {
    global cone_memo
    set key [$inst getName]
    if {[info exists cone_memo($key)]} {
        return $cone_memo($key)
    }
    set cone_memo($key) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[sequential $next]} {
                lappend found [string map {\\ {}} [$next getName]]/[[$load getMTerm] getName]
            } else {
                lappend found {*}[cone_endpoints $next]
            }
        }
    }
    set cone_memo($key) [lsort -unique $found]
    return $cone_memo($key)
}

# Leaf pins below a net, through buffers and inverters, with their parity
proc leaf_pins {net parity} {
    set leaves {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set flip [repeater_parity [$inst getMaster]]
        if {$flip < 0 || [sequential $inst]} {
            lappend leaves [list $load $parity]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend leaves {*}[leaf_pins [$iterm getNet] [expr {$parity ^ $flip}]]
            }
        }
    }
    return $leaves
}

set operand_loads {}
set trailer_loads 0
for {set bit 0} {$bit < 39} {incr bit} {
    # The quotient register's QN carries the estimate inverted
    set source [register_output "u_power_combiner.u_divider.quotient\[$bit\]"]
    foreach leaf [leaf_pins $source 1] {
        lassign $leaf iterm parity
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            incr trailer_loads
            continue
        }
        set ends [cone_endpoints $inst]
        set operand [lsearch -all -inline -glob $ends {u_detector.threshold\[*\]$_*/D}]
        if {[llength $operand] == 0} {
            incr trailer_loads
        } elseif {[llength $operand] == [llength $ends]} {
            lappend operand_loads [list $iterm $parity $bit]
        } else {
            error "eco: [$inst getName] reaches the threshold and [lindex [lsearch -all -inline -not -glob $ends {u_detector.threshold*}] 0]"
        }
    }
}
puts "ECO: [llength $operand_loads] operand pins move to the floored operand, $trailer_loads other pins keep the estimate"
if {[llength $operand_loads] == 0} {
    error "eco: no pin of the threshold's operand found"
}

# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set eco_ports [dict create]
proc port_register {port name} {
    global eco_ports
    dict set eco_ports $port [register_output $name]
}
proc port_registers {port name first last {offset 0}} {
    for {set bit $first} {$bit <= $last} {incr bit} {
        port_register "$port\[[expr {$bit - $first + $offset}]\]" "$name\[$bit\]"
    }
}
port_register  word_valid_n       u_ingress_router.word_valid
port_register  word_discard_n     u_ingress_router.word_discard
port_registers word_high_n        u_ingress_router.word 46 63
port_registers word_floor_n       u_ingress_router.word 16 20
port_registers mode_n             u_ingress_router.mode 0 2
port_register  pending_valid_n    u_ingress_router.pending_valid
port_register  upper_push_n       {u_upper_forward.control_out[1]}
port_register  write_pointer_n    u_detector.write_pointer
port_register  read_pointer_n     u_detector.read_pointer
port_registers state_n            u_detector.state 0 2
port_registers record_count_n     u_detector.record_count 0 1
port_registers beats_n            u_detector.beats 0 3
port_register  noise_ready_n      u_detector.noise_ready
port_registers noise_n            u_power_combiner.u_divider.quotient 0 38

set new_cells {}
set new_nets  {}
proc eco_port {name} {
    global eco_ports block new_nets
    if {$name eq "clk"} {
        return NONE
    }
    if {![dict exists $eco_ports $name]} {
        if {![string match floored* $name]} {
            error "eco: port $name of the added logic is not joined"
        }
        regsub {floored} $name {u_detector.floored} net_name
        set net [odb::dbNet_create $block [escaped $net_name]]
        lappend new_nets $net
        dict set eco_ports $name $net
    }
    return [dict get $eco_ports $name]
}
proc eco_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $net
    }
    return $net
}
proc eco_cell {name master_name pins} {
    global block new_cells db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
    }
    foreach {pin net} $pins {
        if {$net ne "NONE"} {
            [$inst findITerm $pin] connect $net
        }
    }
    lappend new_cells $inst
}
set db [ord::get_db]
source $eco_dir/cells/eco_cells.tcl

# Operand pins move to the floored bits, through an inverter where the leaf
# read the estimate inverted
set changed_nets {}
set inverted [dict create]
foreach load $operand_loads {
    lassign $load iterm parity bit
    set floored [dict get $eco_ports "floored\[$bit\]"]
    if {$parity} {
        if {![dict exists $inverted $bit]} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "eco_operand_inverter_$bit"]
            set net [odb::dbNet_create $block [escaped "u_detector.floored_n\[$bit\]"]]
            [$inverter findITerm A] connect $floored
            [$inverter findITerm Y] connect $net
            lappend new_cells $inverter
            lappend new_nets $net
            dict set inverted $bit $net
        }
        set floored [dict get $inverted $bit]
    }
    lappend changed_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $floored
}
puts "ECO: [llength $new_cells] cells and [llength $new_nets] nets added"

# ----------------------------------------------------------------------------
# Placement near fan-in and fan-out
# ----------------------------------------------------------------------------
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}

proc pin_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Start cells are fixed points; added cells settle at the mean of their
# neighbours over a few rounds.
set die [$block getDieArea]
set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $new_names [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [pin_centre $neighbour] x y
                    # Start cells weigh more, so chains of added cells stay put
                    set x [expr {$x * 3}]
                    set y [expr {$y * 3}]
                    incr count 2
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Start cells are locked while the added ones are legalized
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# Each new register joins the leaf net of the nearest start register of its
# unit, and is stitched into that register's chain ahead of it.
proc nearest_register {inst} {
    global registers
    lassign [pin_centre $inst] x y
    set unit [lindex [split [$inst getName] .] 0]
    set best ""
    set best_distance 0
    dict for {name other} $registers {
        if {![string match "$unit.*" $name] || [$other findITerm SI] eq "NULL"} {
            continue
        }
        lassign [pin_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no scan register of [$inst getName]'s unit"
    }
    return $best
}

set clock_nets {}
set scan_report {}
foreach inst $new_cells {
    if {[$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set neighbour [nearest_register $inst]
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    lappend clock_nets $clock_net

    set scan_in [[$neighbour findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend changed_nets $scan_in [[$neighbour findITerm SE] getNet]
    lappend scan_report "[$inst getName] [$clock_net getName] ahead of [$neighbour getName]"
}
set channel [open $report_dir/eco_registers.txt w]
puts $channel [join $scan_report \n]
close $channel
connect_supplies $block

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------
# Start cells and untouched nets are held, so repair works on the added
# logic and the nets that it joins.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set touched [dict create]
foreach net [concat $new_nets $changed_nets] {
    dict set touched [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
set rerouted [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net $changed_nets {
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

set channel [open $report_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend added [format "%-48s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
set channel [open $report_dir/eco_cells.txt w]
puts $channel [join $added \n]
close $channel
puts "ECO: [llength $added] cells added, [dict size $rerouted] nets rerouted"

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_checks -path_delay max -corner SS -through [sta_pins $threshold_pins] -group_path_count 3 \
    -format full_clock_expanded > $report_dir/after_threshold_setup.txt
report_checks -path_delay min -corner FF -through [sta_pins $threshold_pins] -group_path_count 3 \
    -format full_clock_expanded > $report_dir/after_threshold_hold.txt
set new_pins {}
foreach inst $new_cells {
    if {[$inst findITerm D] ne "NULL"} {
        lappend new_pins [$inst getName]/D
    }
}
report_checks -path_delay max -corner SS -to [sta_pins $new_pins] -group_path_count 5 \
    -format full_clock_expanded > $report_dir/after_registers_setup.txt
report_checks -path_delay min -corner FF -to [sta_pins $new_pins] -group_path_count 5 \
    -format full_clock_expanded > $report_dir/after_registers_hold.txt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
