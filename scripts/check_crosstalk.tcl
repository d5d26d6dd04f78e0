# ============================================================================
# check_crosstalk.tcl: slack with scaled coupling capacitance
# ============================================================================

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set view    $::env(CHECK_VIEW)
set check   $::env(CHECK_SIDE)
set factor  $::env(CHECK_COUPLING)
set reports $::env(CHECK_REPORTS)
set side    [dict get {setup max hold min} $check]
source flow/common/platform.tcl
source scripts/check_session.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $corner $layout_flavors] $macro_libs $::env(CHECK_VIEWS)] {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Each coupling capacitance of the top is scaled by the factor and grounded,
# which is the timer's only treatment of it: 2 stands for a neighbour
# switching against the net, 0 for one switching with it. The partition's
# inner wires keep the factor of its own sign-off, 1, because the bound is
# on the top's wires.
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        read_spef -coupling_reduction_factor $factor $spef
    } else {
        read_spef -coupling_reduction_factor $::env(CHECK_PARTITION_COUPLING) -path $instance $spef
    }
}

lassign [loaded_unannotated ${reports}_annotation.txt] unannotated loaded
puts "CROSSTALK unannotated drivers $unannotated loaded $loaded"

# The constraints follow the parasitics, as in the sign-off. They are a copy
# that names the register of the top's own sign-off session for the port
# delays, because the mean clock arrival moves with the coupling factor and,
# in the flat view, with the partition's flops.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "CROSSTALK reference [port_reference ${reports}_constraints.sdc]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay $side -group_path_count 20 -format end > ${reports}_paths.txt
report_checks -path_delay $side -group_path_count 3 -fields {capacitance slew} -digits 1 >> ${reports}_paths.txt

set wns [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
set tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
set violations [sta::endpoint_violation_count $side]
puts "CROSSTALK view $view mode $mode corner $corner check $check coupling $factor wns $wns tns $tns violations $violations"

# ----------------------------------------------------------------------------
# Nets of the worst paths
# ----------------------------------------------------------------------------
# One path for each of the worst endpoints, with each net on it and the
# stage that it ends, for the coupling shares in the report
set handle [open ${reports}_nets.txt w]
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
foreach path $paths {
    puts $handle "path [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
    set stage_start ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            if {$stage_start eq ""} {
                set stage_start $arrival
            }
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$stage_start ne "" && $net ne ""} {
            puts $handle "net [get_full_name $net] [format %.1f [expr {$arrival - $stage_start}]]"
        }
        set stage_start $arrival
    }
}
puts $handle "end [llength $paths]"
close $handle
