# ============================================================================
# extract.tcl : parasitics of a routed DEF for timing and views
# ============================================================================

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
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
