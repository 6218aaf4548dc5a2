# ============================================================================
# setup.tcl : ixe_engine libraries and layout settings
# ============================================================================

set design       ixe_engine
set platform     $::env(PLATFORM_DIR)
set build        $::env(BUILD_DIR)
set flow_dir     [file dirname [file normalize [info script]]]
set common_dir   [file join [file dirname $flow_dir] common]
set sdc_func     constraints/ixe_engine.func.sdc

source [file join $common_dir hooks.tcl]
source [file join $common_dir scan.tcl]
source [file join $common_dir reports.tcl]
source [file join $common_dir macros.tcl]
source [file join $common_dir eco.tcl]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# The layout is repaired at SS and FF together. A timing view is written in
# a session of its own corner (CORNERS=TT), because with several corners
# loaded every view takes the slow clock-to-output.
set corners {SS FF}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }

    # The macro has a typical view only, which every corner shares. A library
    # name can be read once, so each corner reads a renamed copy.
    set macro_lib $build/liberty/fakeram7_64x256_$corner.lib
    if {![file exists $macro_lib]} {
        file mkdir [file dirname $macro_lib]
        set source [open $platform/lib/NLDM/fakeram7_64x256.lib]
        set text [read $source]
        close $source
        set copy [open $macro_lib w]
        puts -nonewline $copy [regsub {^library\(fakeram7_64x256\)} $text "library(fakeram7_64x256_$corner)"]
        close $copy
    }
    read_liberty -corner $corner $macro_lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core and die in um, set from the first synthesis so that its cells and the
# five macros fill 53% of the core (Macoma-IXE Design Specification, 4.1).
set site          asap7sc7p5t
set core_margin   1.08
set core_width    216.540
set core_height   107.190
set die_width     [expr {$core_width  + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

set macro_halo    2.0
set stream_a      *u_window_a*
set stream_b      *u_window_b*
set output_queue  *u_outq*

set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set filler_cells  {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

set pin_layer     M5
set pin_width     0.024
set pin_length    0.5
set pin_keepout   0.75
set m6_bands      3
set m6_free_share [expr {1.0 / 3}]

# ----------------------------------------------------------------------------
# Routing and estimates
# ----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set layer_adjustment 0.25

# ----------------------------------------------------------------------------
# Clock tree and repair, times in ps
# ----------------------------------------------------------------------------
# The slew aim at SS keeps the clock pins under sign-off's 60 ps at TT.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew        50
set clock_skew        30
set setup_margin      10
set hold_margin       10
set eco_hold_margin   12

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains   4
set scan_buffer   BUFx2_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
