# ============================================================================
# check_flat.tcl: flat timing of the hierarchy at one corner
# ============================================================================

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
source flow/common/platform.tcl
source scripts/check_session.tcl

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

# Each partition's parasitics go under its instance, the top's at the root
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
lassign [loaded_unannotated ${reports}_annotation.txt] unannotated loaded
puts "FLAT unannotated drivers $unannotated loaded $loaded"

# The port delays count from a register picked on the clock arrivals as the
# constraints are read, so they follow the parasitics. A flat run of the top
# reads a copy that names the register of the top's own sign-off session.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "FLAT reference [port_reference ${reports}_constraints.sdc]"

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
# Partition ports
# ----------------------------------------------------------------------------
# The partition's budgets count from the mean clock arrival at its registers,
# midway between early and late, without memories and clock gates. The mean
# is taken here on the derated arrivals, before the section below unsets them.
if {[info exists ::env(CHECK_PORTS)]} {
    set handle [open $::env(CHECK_PORTS) w]
    puts $handle "mode $mode corner $corner period [get_property [get_clocks core_clk] period]"

    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name==prach_partition" *] {get_full_name $cell}]]
    set sums {}
    set counts {}
    foreach instance $instances {
        dict set sums $instance 0.0
        dict set counts $instance 0
    }
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {![dict exists $counts $instance]} {
            continue
        }
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match fake* $master] || [string match ICG* $master]} {
            continue
        }
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        dict set sums $instance [expr {[dict get $sums $instance] + $arrival}]
        dict incr counts $instance
    }

    foreach instance $instances {
        set count [dict get $counts $instance]
        set mean [expr {$count ? [dict get $sums $instance] / $count : "none"}]
        puts $handle "mean $instance $mean $count"
        foreach pin [get_pins $instance/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {$port eq "core_clk"} {
                continue
            }
            set others [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] - 1}]
            set values {}
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                              slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                set value [get_property $pin $property]
                lappend values [expr {$value eq "" ? "none" : $value}]
            }
            puts $handle "pin $instance $port [get_property $pin direction] $others $values"
        }
    }
    puts $handle "end [llength $instances]"
    close $handle
    puts "FLAT ports $corner [llength $instances] instances"
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The transition at the loads of each input port net and the capacitance on
# the net of each output's driver, in every partition instance or, when the
# partition is timed alone, at its own ports. The capacitance is the joined
# net's, the partition's piece included, so it is compared between the two.
proc net_capacitance {net} {
    with_output_to_variable report {report_net -digits 4 $net}
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s*$} $report -> low high]} {
        return none
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc worst_slew {pins} {
    set worst none
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && ($worst eq "none" || $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

if {[info exists ::env(CHECK_ENVIRONMENT)]} {
    set_cmd_units -capacitance fF
    set handle [open $::env(CHECK_ENVIRONMENT) w]
    puts $handle "mode $mode corner $corner capacitance fF"
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name==prach_partition" *] {get_full_name $cell}]]
    if {![llength $instances]} {
        set instances [list -]
    }
    foreach instance $instances {
        if {$instance eq "-"} {
            set prefix ""
            set terminals [get_ports *]
        } else {
            set prefix $instance/
            set terminals [get_pins $instance/*]
        }
        foreach terminal $terminals {
            set port [lindex [split [get_full_name $terminal] /] end]
            if {$port eq "core_clk"} {
                continue
            }
            set direction [get_property $terminal direction]
            set net [get_nets -quiet $prefix$port]
            set transition none
            set capacitance none
            if {$net ne ""} {
                set loads {}
                set drivers {}
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {[get_property $pin is_hierarchical]} {
                        continue
                    }
                    if {[get_property $pin direction] eq "input"} {
                        lappend loads $pin
                    } else {
                        lappend drivers $pin
                    }
                }
                set transition [worst_slew [expr {$direction eq "output" ? $drivers : $loads}]]
                set capacitance [net_capacitance $net]
            }
            puts $handle "pin $instance $port $direction $transition $capacitance"
        }
    }
    puts $handle "end [llength $instances]"
    close $handle
    puts "FLAT environment $corner [llength $instances] instances"
}

# ----------------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------------
# One path for each endpoint. The count leaves room for the top's listing,
# which drops the paths that stay inside one partition.
if {[info exists ::env(CHECK_HOLD_PATHS)]} {
    set handle [open $::env(CHECK_HOLD_PATHS) w]
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
        set line [format %.2f [get_property $path slack]]
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $pin is_port]} {
                append line " [get_full_name $pin] port -"
            } else {
                append line " [get_full_name $pin] [get_property [get_property $pin instance] ref_name]"
                append line " [get_property $pin lib_pin_name]"
            }
        }
        puts $handle $line
    }
    puts $handle "end [llength $paths]"
    close $handle
    puts "FLAT hold paths $corner [llength $paths]"
}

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

# ----------------------------------------------------------------------------
# Partition clock entry
# ----------------------------------------------------------------------------
# The first cell pins inside each instance on its core_clk net. The top's
# SPEF covers the net up to the partition's pin and the partition's SPEF,
# read with -path, the piece inside, so both count in the arrival. The SPEF
# of each instance is written along to show which one covered it.
if {[info exists ::env(CHECK_ENTRIES)]} {
    unset_timing_derate
    set spefs {}
    foreach {instance spef} $::env(CHECK_SPEFS) {
        dict set spefs $instance $spef
    }
    set handle [open $::env(CHECK_ENTRIES) w]
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name==prach_partition" *] {get_full_name $cell}]]
    foreach instance $instances {
        set spef [expr {[dict exists $spefs $instance] ? [dict get $spefs $instance] : "none"}]
        set outer [get_nets -quiet -of_objects [get_pins -quiet $instance/core_clk]]
        set outer [expr {$outer eq "" ? "none" : [get_full_name [lindex $outer 0]]}]
        set firsts {}
        set inside [get_nets -quiet $instance/core_clk]
        if {$inside ne ""} {
            foreach pin [get_pins -quiet -of_objects $inside] {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                    lappend firsts $pin
                }
            }
        }
        if {![llength $firsts]} {
            puts $handle "entry $instance $outer $spef none none none"
        }
        foreach pin $firsts {
            set arrival [get_property $pin arrival_max_rise]
            set master [get_property [get_property $pin instance] ref_name]
            puts $handle "entry $instance $outer $spef [get_full_name $pin] $master [expr {$arrival eq "" ? "none" : $arrival}]"
        }
    }
    puts $handle "end [llength $instances]"
    close $handle
    puts "FLAT entries $corner [llength $instances] instances"
}
