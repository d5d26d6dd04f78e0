# ============================================================================
# picture.tcl: layout picture of the top from its DEF
# ============================================================================

set design $::env(DESIGN)
source flow/common/platform.tcl
source flow/$design/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls are set through save_image, because the GUI commands are
# refused in a session without a window.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)

# The spine's centre, where the centre stage and the combiners stand, with
# 20 um of the partitions either side
set block  [ord::get_db_block]
set west   [ord::dbu_to_microns [[[$block findInst u_partition_0] getBBox] xMax]]
set east   [ord::dbu_to_microns [[[$block findInst u_partition_4] getBBox] xMin]]
set middle [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] / 2}]]
save_image -width 1200 \
    -area [list [expr {$west - 20}] [expr {$middle - 40}] [expr {$east + 20}] [expr {$middle + 40}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file rootname $::env(PICTURE_FILE)]_centre.png
