# ============================================================================
# floorplan.tcl: partition outline, memory rows, ports, grid and scan
# ============================================================================

set stage_input $::env(BUILD_DIR)/synth.v
source flow/common/open.tcl

foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width   [expr {double([$site_object getWidth]) / $dbu}]
set row_height   [expr {double([$site_object getHeight]) / $dbu}]

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds cells, taps and memories at the planned utilization. Taps
# are counted ahead, one each side of a row and one every tap distance, and
# registers at the size of their scan twins.
set cell_area  0.0
set macro_area 0.0
set memories   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain flavor]} {
        set master [[ord::get_db] findMaster [dict get $scan_masters $plain]_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend memories $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set side       [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set tap_count  [expr {($side / $row_height) * ($side / $tap_distance + 2)}]
set side       [expr {sqrt(($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization)}]

if {[llength $core_size]} {
    lassign $core_size side_x side_y
} else {
    set side_x $side
    set side_y $side
}
set core_width  [snap $side_x $site_width]
set core_height [snap $side_y $row_height]
set core_lx     [snap $core_margin $site_width]
set core_ly     [snap $core_margin $row_height]
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set die_ux      [expr {$core_ux + $core_lx}]
set die_uy      [expr {$core_uy + $core_ly}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Memory rows
# ----------------------------------------------------------------------------
# Each row runs west to east: one covariance memory, then four profile
# memories by antenna. Pins are on the macros' west edges and face a channel.
proc memory_index {inst} {
    regexp {(\d+)[^0-9]*$} [regsub {\.u_macro$} [$inst getName] {}] -> index
    return $index
}

set profiles    {}
set covariances {}
foreach inst $memories {
    switch [[$inst getMaster] getName] {
        fakeram7_256x32    { lappend profiles    [list [memory_index $inst] $inst] }
        fakeregfile_128x64 { lappend covariances [list [memory_index $inst] $inst] }
    }
}
set profiles    [lmap entry [lsort -integer -index 0 $profiles]    { lindex $entry 1 }]
set covariances [lmap entry [lsort -integer -index 0 $covariances] { lindex $entry 1 }]
if {[llength $profiles] != 8 || [llength $covariances] != 2} {
    error "floorplan: expected 8 profile and 2 covariance memories, found [llength $profiles] and [llength $covariances]"
}

set macro_rows [list \
    south R0 [concat [lrange $covariances 0 0] [lrange $profiles 0 3]] \
    north MX [concat [lrange $covariances 1 1] [lrange $profiles 4 7]]]

set row_west $core_ux
foreach {row orientation insts} $macro_rows {
    set x $core_ux
    foreach inst [lreverse $insts] {
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set x [snap [expr {$x - $width}] $site_width]
        if {$row eq "south"} {
            set y $core_ly
        } else {
            set y [expr {$core_ly + [snap [expr {$core_height - $height}] $row_height]}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [expr {$x - $macro_channel}]
    }
    set row_west [expr {min($row_west, $x)}]
}

# The channels west of each memory stay free of rows and cells, so only wires
# and the router's pin access use them.
foreach inst $memories {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_channel * $dbu)}] [$box yMin] [$box xMin] [$box yMax]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_channel -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Engine regions
# ----------------------------------------------------------------------------
# The band between the memory rows takes the engines listed for it, from the
# east edge westward, each sized to the region density.
set south_top    [expr {$core_ly}]
set north_bottom [expr {$core_uy}]
foreach inst $memories {
    set box [$inst getBBox]
    set top    [expr {double([$box yMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    if {$bottom - $core_ly < 1.0} { set south_top    [expr {max($south_top, $top)}] }
    if {$core_uy - $top < 1.0}    { set north_bottom [expr {min($north_bottom, $bottom)}] }
}
set band_ly     [expr {$south_top + $macro_halo}]
set band_uy     [expr {$north_bottom - $macro_halo}]
set band_height [expr {$band_uy - $band_ly}]
set region_east $core_ux

foreach {name patterns} $band_regions {
    set members {}
    set area 0.0
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            set odb_inst [$block findInst [get_full_name $inst]]
            lappend members $odb_inst
            set master [$odb_inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {![llength $members]} {
        puts "Floorplan: region $name has no cells yet"
        continue
    }
    set width [expr {$area / $region_density / $band_height}]
    set region_west [snap [expr {max($row_west, $region_east - $width)}] $site_width]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {round($region_west * $dbu)}] [expr {round($band_ly * $dbu)}] \
        [expr {round($region_east * $dbu)}] [expr {round($band_uy * $dbu)}]
    foreach inst $members {
        $region addInst $inst
    }
    set density [expr {$area / (($region_east - $region_west) * $band_height)}]
    puts [format "Floorplan: region %s %d cells %.1f um2 density %.2f" $name [llength $members] $area $density]
    set region_east $region_west
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port sits on the west edge, which faces the spine. The clock pin is at
# the middle of that edge, the spine's input groups north of it and the
# returning streams and scan ports south of it.
set middle [expr {$die_uy / 2.0}]
place_pin -pin_name core_clk -layer $port_layer -location [list 0 $middle] \
    -pin_size {0.192 0.024} -force_to_die_boundary

set_io_pin_constraint -region left:[expr {$middle + 2}]-$die_uy -group -order \
    -pin_names [get_ports $north_ports]
set_io_pin_constraint -region left:0-[expr {$middle - 2}] -group -order \
    -pin_names [get_ports $south_ports]
place_pins -hor_layers $port_layer -ver_layers $port_layer_vertical -min_distance 0.096

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/$design/grid.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
connect_supplies $block
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db      $build_dir/floorplan.odb
write_def     $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v
