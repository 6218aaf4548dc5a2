# ============================================================================
# power_parasitics.tcl : estimated wire parasitics for power runs
# ============================================================================

set platform $::env(PLATFORM_DIR)

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(POWER_LAYOUT)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
