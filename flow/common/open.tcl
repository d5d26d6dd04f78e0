# ============================================================================
# open.tcl: layout session with views, corners and design
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/common/platform.tcl
source flow/common/supply.tcl
source flow/$design/config.tcl

# ----------------------------------------------------------------------------
# Design and physical views
# ----------------------------------------------------------------------------
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
        read_lef $lef
    }
} else {
    read_db $stage_input
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    set libs [concat [corner_libs $corner $layout_flavors] $macro_libs]
    if {[info exists block_libs($corner)]} {
        lappend libs {*}$block_libs($corner)
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $design_top
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
