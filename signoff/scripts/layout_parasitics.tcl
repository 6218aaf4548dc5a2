# ============================================================================
# layout_parasitics.tcl : wire parasitics estimated from a placed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../../flow/platform.tcl]

read_platform_lefs $platform $::env(LAYOUT_LEFS)

# Without the cells' Liberty the estimates come out in the wrong unit.
read_cell_liberty $platform SS
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_def $::env(LAYOUT_DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LAYOUT_SPEF)
