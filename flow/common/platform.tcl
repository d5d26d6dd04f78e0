# ============================================================================
# platform.tcl: ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $lef_dir/fakeram7_256x32.lef \
    $lef_dir/fakeregfile_128x64.lef]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Corner names follow the library files: SS 0.63 V 100 C, FF 0.77 V 25 C.
proc corner_libs {corner flavors} {
    global lib_dir
    set files {}
    foreach flavor $flavors {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
        }
    }
    return $files
}

# The memories ship one typical view, which stands in at every corner.
set macro_libs [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib]

set synthesis_flavors {LVT RVT}
set layout_flavors    {LVT RVT SLVT}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin and DFFASRHQN no scan form at all, so registers
# are kept to DFFHQN, which the scan step swaps for SDFH. The RVT FF views of
# XOR2 and XNOR2 lack an arc group of their SS views, which would leave that
# arc untimed at FF, so those cells are barred too.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFASRHQNx1_*
    DFFL*
    DHL*
    DLL*
    SDFL*
    XOR2x*_ASAP7_75t_R
    XNOR2x*_ASAP7_75t_R
}

# Scan flops come only from the swap, and clock gates only from the RTL.
set synthesis_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set port_buffer   BUFx4_ASAP7_75t_R
set scan_masters  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
