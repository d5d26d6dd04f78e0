# ============================================================================
# check_flat.tcl: flat timing of the hierarchy at one corner
# ============================================================================

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
source flow/common/platform.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $corner $layout_flavors] $macro_libs] {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Each partition's parasitics go under its instance, the top's at the root
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format end > ${reports}_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > ${reports}_hold.txt
report_checks -path_delay max -format full_clock_expanded >> ${reports}_setup.txt
report_checks -path_delay min -format full_clock_expanded >> ${reports}_hold.txt

set figures {}
foreach {check side} {setup max hold min} {
    lappend figures ${check}_wns [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    lappend figures ${check}_tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    lappend figures ${check}_violations [sta::endpoint_violation_count $side]
}
puts "FLAT mode $mode corner $corner $figures"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Insertion and skew are read on propagated arrivals without the OCV
# derates, which the slack above already carries.
if {[info exists ::env(CHECK_ARRIVALS)]} {
    unset_timing_derate
    set handle [open $::env(CHECK_ARRIVALS) w]
    set sinks 0
    set pins [all_registers -clock_pins]

    # The register files' write clocks carry no check, so the memories'
    # clock pins are added by name
    foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[string match *clk [get_property $pin lib_pin_name]] && [lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        puts $handle "[get_full_name $pin] [get_property $pin arrival_max_rise]"
        incr sinks
    }
    close $handle
    puts "FLAT arrivals $corner $sinks clock pins"
}
