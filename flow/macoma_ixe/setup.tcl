# ============================================================================
# setup.tcl : macoma_ixe libraries and layout settings
# ============================================================================

set design       macoma_ixe
set platform     $::env(PLATFORM_DIR)
set build        $::env(BUILD_DIR)
set views        $::env(PARTITION_VIEWS)
set flow_dir     [file dirname [file normalize [info script]]]
set common_dir   [file join [file dirname $flow_dir] common]
set sdc_func     constraints/macoma_ixe.func.sdc

source [file join $common_dir hooks.tcl]
source [file join $common_dir scan.tcl]
source [file join $common_dir reports.tcl]
source [file join $common_dir macros.tcl]
source [file join $common_dir eco.tcl]

# ----------------------------------------------------------------------------
# Libraries at the slow and fast corners
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $views/ixe_engine.lef

define_corners slow fast
foreach {corner kit view} {slow SS ss fast FF ff} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $views/ixe_engine_${view}.lib
}

# The constraints derate the SRAM macro, which lies inside the partitions, so
# its typical view is read too. A library can belong to one corner only.
read_liberty -corner slow $platform/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Heights in rows of 0.27 um. The partition pitch is a whole number of sites
# (0.054 um) and of M5 tracks (0.048 um), so that every partition's pins fall
# on the cluster's tracks and its bank pins can sit straight below them.
set site            asap7sc7p5t
set partition       ixe_engine
set partitions      *u_engine*
set pitch_grid      0.432
set channel_least   8.0
set margin_x        0.864
set margin_rows     4
set south_rows      22
set north_rows      111
set partition_halo  0.0
set edge_rows       2

# Instances of a dispatch slice, by an expression on their names in which
# the database may escape the brackets of the generate block.
set slice_pattern   {^g_slice\\?\[%d\\?\]\.}

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set pin_layer       M5
set pin_hor_layer   M4

# ----------------------------------------------------------------------------
# Routing and estimates
# ----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7

# Share of each layer's tracks that the global router leaves to detailed
# routing. M2 and M3 hold the cells' pin access and the vias down to M1. M4
# to M6 carry the strips' long horizontal runs, M5 and M7 short vertical
# ones. The partitions' obstructions and the M7 straps are already taken off
# the capacity, so M6 and M7 keep the smallest share.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set filler_cells      {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Clock tree and repair, times in ps
# ----------------------------------------------------------------------------
# The trunk runs 900 um along the north strip to the outer partitions, so
# the root and trunk get the strongest buffers.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew        50
set clock_skew        30
set setup_margin      10
set hold_margin       10
set eco_hold_margin   12
set eco_setup_margin  12

# Hold repair mends the ends under the margin and pads no other, and setup
# repair on global routes mends failing paths only. A hook may give the
# router's own options for that.
set hold_repair_options  {}
set global_setup_options {}
flow_hook repair_options

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       32
set partition_chains  4

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
set port_buffer       BUFx3_ASAP7_75t_R

# A bank path runs from a port to a partition pin, or back, with a minimum
# delay of 0 at the port against the top's registers. At FF it needs about
# 10 ps more than a plain buffer gives, so its port buffer is a delay cell.
set bank_port_buffer  HB2xp67_ASAP7_75t_R

# The hold delay cells are freed from the bar on small cells for hold repair
# alone, because any other step would take them for buffers.
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
