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
# The spine's M7 straps stand in four pairs, and the M6 straps between them
# are trimmed to the spine. The M8 and M9 mesh covers the whole die and is
# the supply pin, fed from the SoC's bumps on M9.
set spine_strap_offset [expr {[ord::dbu_to_microns $spine_left] + $spine_strap_pitch / 4}]
set spine_strap_count  [expr {2 * int(($spine_right - $spine_left) / [ord::microns_to_dbu $spine_strap_pitch])}]
set mesh_spacing       [expr {$mesh_pitch / 2 - $mesh_width}]

# The M5 straps stand at half the M7 pitch, with a pair within 4 um of each
# spine edge. At the M7 pitch the followpins between straps added up to 8 mV
# of drop under the port buffers and the pass-through bands.
set rail_strap_pitch   [expr {$spine_strap_pitch / 2}]
set rail_strap_offset  [expr {[ord::dbu_to_microns $spine_left] + $rail_strap_pitch / 4 - 0.06}]
set rail_strap_count   [expr {2 * $spine_strap_count}]

# The regular M6 pitch leaves the end rows up to 8 um from a strap of one
# net, so each end row gets an M6 strap of that net.
set core_height        [ord::dbu_to_microns [[$block getCoreArea] dy]]
set end_strap_inset    0.7

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$rail_strap_pitch / 2 - 0.12}] \
    -pitch $rail_strap_pitch -offset $rail_strap_offset -number_of_straps $rail_strap_count
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -nets VDD -number_of_straps 1 \
    -pitch $core_height -offset [expr {$end_strap_inset - 0.144}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -nets VSS -number_of_straps 1 \
    -pitch $core_height -offset [expr {$core_height - $end_strap_inset - 0.144}]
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
# The partitions' supply pins are M5 straps. They reach the M8 mesh through
# M6 and M7 straps over each partition, at the spine's pitches. A stack
# straight from M5 to M8 left M6 pads 1.5 um tall, against 0.64 um, and V7
# cuts without M7 enclosure.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells prach_partition
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing [expr {$spine_strap_pitch / 2 - 0.544}] \
    -pitch $spine_strap_pitch -offset [expr {$spine_strap_pitch / 4}]
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
