# ============================================================================
# power_parasitics.tcl : estimated wire parasitics for power runs
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../../flow/platform.tcl]

read_cell_liberty $platform SS
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(POWER_LAYOUT)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
