# ============================================================================
# supply.tcl: supply connections of every cell
# ============================================================================

# Cells added by repair or scan get their supplies here, and any supply pin
# still left on no net stops the flow.
proc connect_supplies {block} {
    global_connect
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins on no net, such as [lindex $open 0]"
    }
}
