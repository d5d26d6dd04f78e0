# ============================================================================
# check_reference.tcl: port reference register of the top's sign-off
# ============================================================================

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
source flow/common/platform.tcl
source scripts/check_session.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The top alone with the partition's timing views, as its sign-off times it
foreach lib [concat [corner_libs $corner $layout_flavors] $macro_libs $::env(CHECK_VIEWS)] {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

read_spef $::env(CHECK_SPEF)
lassign [loaded_unannotated ${reports}_annotation.txt] unannotated loaded
puts "REFERENCE unannotated drivers $unannotated loaded $loaded"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
proc clock_arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# The constraints pick the register nearest the mean clock arrival as they
# are read, so they come after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set reference [port_reference ${reports}_constraints.sdc]
set figures {}
foreach {check side} {setup max hold min} {
    lappend figures ${check}_wns [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
if {$reference eq "-" || [string first , $reference] >= 0} {
    error "port delays of $mode at $corner count from '$reference', not from one register"
}

# Sign-off's own pick, where its constraints as read are at hand. The two
# timers can split a near tie between registers a few femtoseconds apart, so
# the checks take the sign-off's register and the session's is reported.
if {[info exists ::env(CHECK_SIGNOFF_SDC)] && $::env(CHECK_SIGNOFF_SDC) ne ""} {
    set handle [open $::env(CHECK_SIGNOFF_SDC)]
    set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
    close $handle
    if {[llength $pins] != 1} {
        error "$::env(CHECK_SIGNOFF_SDC) counts the port delays from [llength $pins] registers, not one"
    }
    regexp {\{([^\}]*)\}} [lindex $pins 0] -> signed
    set apart [expr {abs([clock_arrival $signed] - [clock_arrival $reference])}]
    puts "REFERENCE session picked $reference, sign-off $signed, clock arrivals [format %.3f $apart] ps apart"
    set reference $signed
}
puts "REFERENCE mode $mode corner $corner pin $reference $figures"
set handle [open $::env(CHECK_REFERENCE) w]
puts $handle "reference $mode $corner $reference"
close $handle
