# ============================================================================
# check_session.tcl: parasitic annotation and port reference of a session
# ============================================================================

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load, because
# unused outputs (a carry out, power_data[35]) have no wire to extract.
# Each loaded net is printed, and the counts come back as a pair.
proc loaded_unannotated {report} {
    report_parasitic_annotation -report_unannotated > $report
    set handle [open $report]
    set unannotated 0
    set loaded 0
    foreach line [split [read $handle] "\n"] {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$name eq "" || [string match Found* $name] || $pin eq ""} {
            continue
        }
        incr unannotated
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            puts "unannotated loaded net [get_full_name $net]"
            incr loaded
        }
    }
    close $handle
    return [list $unannotated $loaded]
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# The reference pins of the port delays as the timer holds them, read back
# from its own copy of the constraints. A delay without one counts as "-",
# so anything but a single pin name shows a fault.
proc port_reference {sdc} {
    write_sdc $sdc
    set handle [open $sdc]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
            dict set pins $pin 1
        } else {
            dict set pins - 1
        }
    }
    close $handle
    if {![dict size $pins]} {
        return -
    }
    return [join [lsort [dict keys $pins]] ,]
}
