# ============================================================================
# platform.tcl : ASAP7 cell libraries and LEF of the platform
# ============================================================================

# Technology, standard cell and SRAM LEF, then any abstracts given
proc read_platform_lefs {platform {abstracts {}}} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    foreach lef $abstracts { read_lef $lef }
}

# Standard cells of every threshold flavour at one kit corner (SS, TT or
# FF), into a timer corner when one is named
proc read_cell_liberty {platform kit {corner ""}} {
    set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
        read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    }
}
