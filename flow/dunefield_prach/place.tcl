# ============================================================================
# place.tcl: spine placement, scan stitching, port buffers and repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/common/open.tcl
source tools/layout_hooks.tcl
layout_settings

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A quick wire-length placement gives the flops the places that the chains
# follow. The timing-driven pass then starts from it with the chains in.
# The pass-through's hop registers take their stronger master before they
# are placed.
source flow/dunefield_prach/hops.tcl
set hop_master [[ord::get_db] findMaster $hop_flop]
foreach inst [hop_registers] {
    $inst swapMaster $hop_master
}
puts "Place: [llength [hop_registers]] pass-through hop registers as $hop_flop"

# The centre forward stage feeds every partition, north and south alike.
# Pulled north by its sources it stood up to 390 um from the south rows, so
# its registers are kept to a band at the middle of the die.
set die    [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half   [ord::microns_to_dbu [expr {$centre_band / 2.0}]]
set region [odb::dbRegion_create $block centre_forward]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [expr {$middle - $half}] [$die xMax] [expr {$middle + $half}]
set group [odb::dbGroup_create $region centre_forward]
foreach inst [$block getInsts] {
    if {[string match $centre_units [$inst getName]]} {
        $group addInst $inst
    }
}
puts "Place: [llength [$group getInsts]] centre forward registers in a band of $centre_band um"

global_placement -skip_io -density $place_density
source flow/common/scan_stitch.tcl
global_placement -skip_io -incremental -timing_driven -density $place_density

# Each hop register's output net keeps to the hop layers, and so do the nets
# behind any buffer that a later repair puts on it.
route_nets_on_layers $hop_layers [get_nets [hop_nets]]
puts "Place: [llength [hop_nets]] hop nets on $hop_layers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer, and repair_design builds the scan_en
# tree along with the other high-fanout nets. Each pass_in bit meets the
# north stage's input inverter at its pin, which serves as the port's
# buffer, so the buffer put there is taken out again.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set pass_buffers {}
foreach port [get_ports {pass_in[*]}] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] eq "input"} {
            lappend pass_buffers [get_cells -of_objects $pin]
        }
    }
}
remove_buffers $pass_buffers
puts "Place: [llength $pass_buffers] pass_in port buffers taken out"

# ----------------------------------------------------------------------------
# Partition pin buffers
# ----------------------------------------------------------------------------
# The partition is signed off with a buffer driving each input at its pin and
# a light load on each output. Every input therefore gets its own buffer at
# the pin, as does every output whose net runs farther than
# partition_output_span or has more loads than partition_output_fanout. A
# buffer's edge slows with its input's, so each input buffer is driven by a
# second one beside it, which sharpens the long net's edge. The buffers and
# their short nets are held, so that no later repair lengthens those nets or
# puts a cell on them, and once legalized the buffers keep their places:
# timing repair moves cells along late paths, held ones too, and after the
# clock tree had taken pin buffers and drivers up to 50 um from their pins.
proc pin_location {iterm} {
    global block partition_pin_offset
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set offset [ord::microns_to_dbu $partition_pin_offset]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc net_span {net} {
    set box [$net getTermBBox]
    expr {[ord::dbu_to_microns [$box getDX]] + [ord::dbu_to_microns [$box getDY]]}
}

proc net_loads {net driver} {
    set loads {}
    foreach load [$net getITerms] {
        if {$load ne $driver && [$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    foreach load [$net getBTerms] {
        lappend loads [$load getName]
    }
    return $loads
}

set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set instance [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "core_clk"} continue
        set name [string map {[ _ ] {}} $pin]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $partition_input_buffer -load_pins [list $instance/$pin] \
                -buffer_name partition_input_${instance}_$name -net_name partition_input_${instance}_$name \
                -location [pin_location $iterm]
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    set pin_buffer [$other getInst]
                }
            }
            insert_buffer -buffer_cell $partition_input_driver -load_pins [list "[$pin_buffer getName]/A"] \
                -buffer_name partition_driver_${instance}_$name -net_name partition_driver_${instance}_$name \
                -location [pin_location $iterm]
            set driver_net [[$pin_buffer findITerm A] getNet]
            lappend held_nets [$driver_net getName]
            lappend held_cells [$pin_buffer getName]
            foreach other [$driver_net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend held_cells [[$other getInst] getName]
                }
            }
        } elseif {[$iterm isOutputSignal] && ([net_span $net] > $partition_output_span
                                               || [llength [net_loads $net $iterm]] > $partition_output_fanout)} {
            set loads [net_loads $net $iterm]
            insert_buffer -buffer_cell $partition_output_buffer -load_pins [string map {\\ {}} $loads] \
                -buffer_name partition_output_${instance}_$name -net_name partition_output_${instance}_$name \
                -location [pin_location $iterm]
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend held_cells [[$other getInst] getName]
                }
            }
        } else {
            continue
        }
        lappend held_nets [$net getName]
    }
}
set held_cells [get_cells [string map {\\ {}} $held_cells]]
set held_nets  [get_nets [string map {\\ {}} $held_nets]]
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "Place: [llength $held_cells] partition pin buffers and drivers on [llength $held_nets] held nets"
detailed_placement
foreach cell $held_cells {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

with_hops_held {
    repair_design
    detailed_placement

    # ------------------------------------------------------------------------
    # Setup repair
    # ------------------------------------------------------------------------
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/place_setup.txt
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_tns -max
report_design_area

# Spine utilization: the top's own cells over the spine's rows
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * double([$box getDY])}]
}
puts [format "Place: spine utilization %.1f %% (%.0f um2 of cells in %.0f um2 of rows)" \
    [expr {100 * $cell_area / $row_area}] [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]

# SLVT share of the top's own cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "Place: SLVT %d of %d cells (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Longest pass-through hop, register to register, over every bit
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pass_through[./](north|centre|south)_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
        lassign [$inst getLocation] x y
        dict set stages $bit $stage [list $x $y]
    }
}
set longest 0
dict for {bit places} $stages {
    foreach {from to} {north centre centre south} {
        lassign [dict get $places $from] x0 y0
        lassign [dict get $places $to] x1 y1
        set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
}
puts [format "Place: longest pass-through hop %.1f um over %d bits" [ord::dbu_to_microns $longest] [dict size $stages]]

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
