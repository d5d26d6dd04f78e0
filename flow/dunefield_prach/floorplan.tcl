# ============================================================================
# floorplan.tcl: top die, partitions, spine rows, grid, pins and scan
# ============================================================================

set stage_input $::env(BUILD_DIR)/synth.v
source flow/common/open.tcl

set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]

proc microns {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The die is two partition columns either side of the spine, and four
# partition rows with three channels between them. Partition rows step on
# the M4 pitch so that the partitions' pins meet the top's tracks, which
# rounds the channel down. The edge margin keeps the ports clear of the
# spine's straps.
set partition_master [[ord::get_db] findMaster prach_partition]
set partition_width  [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set pin_pitch        [[$tech findLayer M4] getPitchY]

set row_pitch   [expr {($partition_height + [ord::microns_to_dbu $channel_height]) / $pin_pitch * $pin_pitch}]
set edge        [ord::microns_to_dbu $edge_margin]
set stack       [expr {3 * $row_pitch + $partition_height}]
set die_height  [expr {2 * $edge + ($stack + $row_height - 1) / $row_height * $row_height}]
set die_width   [expr {(2 * $partition_width + [ord::microns_to_dbu $spine_width] + $site_width - 1) / $site_width * $site_width}]
set spine_left  $partition_width
set spine_right [expr {$die_width - $partition_width}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list 0 [microns $edge] [microns $die_width] [microns [expr {$die_height - $edge}]]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    [microns $die_width] [microns $die_height] [microns $partition_width] [microns $partition_height] \
    [microns [expr {$row_pitch - $partition_height}]] [microns [expr {$spine_right - $spine_left}]]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_partition_0 to 3 stand west from north to south, mirrored so that their
# ports face the spine. u_partition_4 to 7 stand east in the master
# orientation.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prach_partition"} continue
    regexp {u_partition_(\d+)$} [$inst getName] -> index
    set y [expr {$edge + (3 - $index % 4) * $row_pitch}]
    if {$index < 4} {
        set x 0
        set orientation MY
    } else {
        set x $spine_right
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine rows and channels
# ----------------------------------------------------------------------------
# The top's own cells stand in the spine only, clear of the partition edges
# so that the pins keep their access. Rows that cross a channel are cut back
# to the spine.
cut_rows -halo_width_x $partition_halo -halo_width_y 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right} {
        set spine_row_left  [$box xMin]
        set spine_row_sites [$row getSiteCount]
        break
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax]] left bottom right
    if {$left >= $spine_left && $right <= $spine_right} continue
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$left < $spine_left && $right > $spine_right} {
        odb::dbRow_create $block $name $site_object $spine_row_left $bottom $orientation \
            HORIZONTAL $spine_row_sites $site_width
    }
}

for {set gap 0} {$gap < 3} {incr gap} {
    set bottom [expr {$edge + $gap * $row_pitch + $partition_height}]
    set top    [expr {$edge + ($gap + 1) * $row_pitch}]
    foreach {left right} [list 0 $spine_left $spine_right $die_width] {
        create_blockage -region [list [microns $left] [microns $bottom] [microns $right] [microns $top]]
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y 0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------
# Each stage is held to a band of the spine, the centre stage level with the
# die's centre and the north and south stages the reach away from it. A hop
# then runs at most reach plus band along the spine (224 um), which leaves
# 26 um of the 250 um limit for the step across it. The band is wide enough
# for the stage's 528 registers and the hold cells beside them. The reach
# keeps the north stage 35 um inside the die edge, near the last row of VDD
# bumps, because with it at 15 um the port buffers and the stage together
# drew the edge's VDD rail 1.72% down.
set band   [ord::microns_to_dbu $stage_band]
set reach  [ord::microns_to_dbu $stage_reach]
set centre [expr {$die_height / 2}]
set stage_bands [dict create \
    north  [expr {$centre + $reach}] \
    centre $centre \
    south  [expr {$centre - $reach}]]

dict for {stage middle} $stage_bands {
    set region [odb::dbRegion_create $block pass_$stage]
    odb::dbBox_create $region $spine_left [expr {$middle - $band / 2}] $spine_right [expr {$middle + $band / 2}]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_pass_through\[./\]${stage}_stage" [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "Floorplan: region pass_$stage holds $members registers"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/$design/grid.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Vertical supply straps of one layer in the spine, as unique x spans
proc strap_spans {layer} {
    global block spine_left spine_right
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box getDY] <= [$box getDX]} continue
                if {[$box xMax] <= $spine_left || [$box xMin] >= $spine_right} continue
                set span [list [$box xMin] [$box xMax]]
                if {$span ni $spans} {
                    lappend spans $span
                }
            }
        }
    }
    return $spans
}

# pass_in[i] and pass_out[i] share one track in the spine, in bit order from
# west to east, spread over the tracks that no strap covers.
set layer [$tech findLayer $pass_layer]
set clearance [$layer getPitch]
set straps [strap_spans $layer]
set free_tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $spine_left + $clearance || $x > $spine_right - $clearance} continue
    set covered 0
    foreach span $straps {
        lassign $span low high
        if {$x >= $low - $clearance && $x <= $high + $clearance} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend free_tracks $x
    }
}

set die_top [microns $die_height]
set pass_width [llength [get_ports {pass_in[*]}]]
puts "Floorplan: $pass_width pass-through bits on [llength $free_tracks] free $pass_layer tracks"
for {set bit 0} {$bit < $pass_width} {incr bit} {
    set x [microns [lindex $free_tracks [expr {$bit * [llength $free_tracks] / $pass_width}]]]
    place_pin -pin_name "pass_in\[$bit\]"  -layer $pass_layer -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name "pass_out\[$bit\]" -layer $pass_layer -location [list $x 0] -force_to_die_boundary
}

# core_clk on the spine's centre line, where the trunk starts
set layer [$tech findLayer $port_layer]
set centre_line [expr {($spine_left + $spine_right) / 2}]
set clock_x 0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {abs($x - $centre_line) < abs($clock_x - $centre_line)} {
        set clock_x $x
    }
}
place_pin -pin_name core_clk -layer $port_layer -location [list [microns $clock_x] $die_top] \
    -force_to_die_boundary

# The other ports stand in the spine, north or south by their neighbours
set spine_span "[microns $spine_left]-[microns $spine_right]"
set_io_pin_constraint -region top:$spine_span \
    -pin_names [get_ports {core_rst_n ingress_* scan_en scan_in[*]}]
set_io_pin_constraint -region bottom:$spine_span \
    -pin_names [get_ports {report_* scan_out[*]}]
place_pins -hor_layers M6 -ver_layers $port_layer

# ----------------------------------------------------------------------------
# Spine tracks
# ----------------------------------------------------------------------------
# Vertical tracks across the spine, less those that supply straps cover
set routing_tracks 0
foreach name {M1 M3 M5 M7} {
    set layer [$tech findLayer $name]
    set tracks 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x > $spine_left && $x < $spine_right} {
            incr tracks
        }
    }
    set covered 0
    foreach span [strap_spans $layer] {
        lassign $span low high
        incr covered [expr {($high - $low + [$layer getSpacing]) / [$layer getPitch] + 1}]
    }
    puts [format "Floorplan: spine %s %5d tracks, %4d under straps" $name $tracks $covered]
    if {$name ne "M1"} {
        incr routing_tracks [expr {$tracks - $covered}]
    }
}
puts "Floorplan: spine M3, M5 and M7 give $routing_tracks free vertical tracks"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db      $build_dir/floorplan.odb
write_def     $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v
