# ============================================================================
# extract.tcl : parasitics of a routed DEF for timing and views
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] platform.tcl]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_platform_lefs $platform $::env(EXTRACT_LEFS)
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so the platform's via
# values are set on the cut layers first, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# ASAP7 has one model of the rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
