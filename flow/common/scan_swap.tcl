# ============================================================================
# scan_swap.tcl: swap every register for its muxed-scan twin
# ============================================================================

# The twins have only QN like the plain flops, so the function is unchanged
# while scan_en is low. SI stays open until the chains are stitched.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavor]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_masters $plain]_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "Scan: $swapped registers swapped for scan flops"
