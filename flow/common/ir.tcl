# ============================================================================
# ir.tcl: static drop of a level's grid at estimated power
# ============================================================================

# The typical corner, as sign-off takes it. Each supply is fed over its block
# pins, the M5 straps, where the top's via stacks land.
set stage_input $::env(IR_SOURCE)
set corners     TT
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement
set_power_activity -input -activity 0.1

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $memory_power $master]
    }
}
report_power > $build_dir/reports/ir_power.txt

foreach net {VDD VSS} {
    analyze_power_grid -net $net -fed_at_ports -voltage_file $build_dir/reports/ir_$net.csv
}
