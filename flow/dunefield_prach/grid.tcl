# ============================================================================
# grid.tcl: spine rails and straps, die mesh, partition via stacks
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and mesh
# ----------------------------------------------------------------------------
# The spine's M5 and M7 straps stand in four pairs, one over the other, and
# the M6 straps between them are trimmed to the spine. The M8 and M9 mesh
# covers the whole die and is the supply pin, fed from the SoC's bumps on M9.
set spine_strap_offset [expr {[ord::dbu_to_microns $spine_left] + $spine_strap_pitch / 4}]
set spine_strap_count  [expr {2 * int(($spine_right - $spine_left) / [ord::microns_to_dbu $spine_strap_pitch])}]
set mesh_spacing       [expr {$mesh_pitch / 2 - $mesh_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$spine_strap_pitch / 2 - 0.12}] \
    -pitch $spine_strap_pitch -offset $spine_strap_offset -number_of_straps $spine_strap_count
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$spine_strap_pitch / 2 - 0.544}] \
    -pitch $spine_strap_pitch -offset $spine_strap_offset -number_of_straps $spine_strap_count
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default cut arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' supply pins are M5 straps. Via stacks join them to the M8
# mesh where the two cross, with the V6 cut pitch above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells prach_partition
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

pdngen
