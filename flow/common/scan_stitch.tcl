# ============================================================================
# scan_stitch.tcl: stitch the scan chains by placed location
# ============================================================================

# The flops are cut into horizontal bands of equal count, one chain each. A
# chain runs east through the lower half of its band and back west through
# the upper half, so both of its ends lie near the port edge.
proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

proc serpentine {flops column direction} {
    set keyed {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        set index [expr {int($x / 2 / $column)}]
        set key_x [expr {$direction eq "east" ? $index : -$index}]
        set key_y [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $key_x $key_y $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [flop_center $inst] 1] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set column [expr {round($stitch_column * $dbu)}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $scan_chains}]
    set last  [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [serpentine [lrange $band 0 [expr {$half - 1}]] $column east] \
        [serpentine [lrange $band $half end] $column west]]

    # The last flop's QN becomes the scan output, so it must not already
    # drive a port.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![llength [[[[lindex $order $index] findITerm QN] getNet] getBTerms]]} break
    }
    set order [concat [lreplace $order $index $index] [lrange $order $index $index]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # Replace the RTL's constant on the scan output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "Scan: chain $chain has [llength $order] flops"
}
