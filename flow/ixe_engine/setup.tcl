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

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core and die in um, set from the first synthesis so that its cells and the
# five macros fill 53% of the core (Macoma-IXE Design Specification, 4.1).
set site          asap7sc7p5t
set core_margin   1.08
set core_width    220.320
set core_height   109.080
set die_width     [expr {$core_width  + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

set macro_halo    2.0
set stream_a      *u_window_a*
set stream_b      *u_window_b*
set output_queue  *u_outq*

set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

set pin_layer     M5
set m6_bands      3
set m6_free_share [expr {1.0 / 3}]

# ----------------------------------------------------------------------------
# Routing and estimates
# ----------------------------------------------------------------------------
set signal_layers M2-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains   4
set scan_buffer   BUFx2_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
