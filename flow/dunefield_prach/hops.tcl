# ============================================================================
# hops.tcl: pass-through hop registers and their nets
# ============================================================================

# A hop of up to 224 um on M5 to M7, driven by the hop register alone, ends
# at about 280 ps at SS against the 320 ps limit. The electrical and setup
# repairs on placement estimates still buffer such nets as too near their
# limit, so they run with the hop nets and registers held, and hold repair
# may use them afterwards.
proc hop_registers {} {
    global block hop_registers
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp "^$hop_registers" [$inst getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc hop_nets {} {
    lmap inst [hop_registers] {
        string map {\\ {}} [[[$inst findITerm QN] getNet] getName]
    }
}

proc with_hops_held {script} {
    set nets  [get_nets [hop_nets]]
    set cells [get_cells [lmap inst [hop_registers] { string map {\\ {}} [$inst getName] }]]
    set_dont_touch $nets
    set_dont_touch $cells
    uplevel 1 $script
    unset_dont_touch $nets
    unset_dont_touch $cells
}

# A hop whose worst load, by the estimate on its global route, is slower than
# hop_slew_limit takes one repeater halfway along it. Sign-off reads some
# hops over 40% slower than that estimate, so the limit is set below every
# hop's estimate and each hop takes one. A second pass takes the nets whose
# other load is still over it.
proc insert_hop_repeaters {limit cell} {
    set count 0
    for {set pass 0} {$pass < 2} {incr pass} {
        set placed 0
        foreach inst [hop_registers] {
            set driver [$inst findITerm QN]
            set worst 0
            foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} [[$driver getNet] getName]]]] {
                if {[get_property $pin direction] ne "input"} continue
                set slew [get_property $pin slew_max]
                if {$slew > $worst} {
                    set worst $slew
                    set far $pin
                }
            }
            if {$worst <= $limit} continue
            lassign [$driver getAvgXY] found x0 y0
            set x1 {}
            foreach iterm [[$driver getNet] getITerms] {
                set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
                if {$name eq [get_full_name $far]} {
                    lassign [$iterm getAvgXY] found x1 y1
                }
            }
            if {$x1 eq {}} {
                error "hops: [get_full_name $far] not found on its net"
            }
            set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
            set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
            insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $far]] \
                -buffer_name hop_repeater_$count -net_name hop_wire_$count -location [list $x $y]
            incr count
            incr placed
        }
        estimate_parasitics -global_routing
        if {!$placed} break
    }
    return $count
}
