# ============================================================================
# pdn.tcl : ixe_engine power grid
# ============================================================================

# m6_strips comes from the floorplan: the {y0 y1} spans outside the M6 bands.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins for the cluster grid. They
# are laid in sets, one for each strip between the M6 bands.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps are centred in the core so that none is clipped at its edge.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_pair    [expr {2 * $m5_width + $m5_spacing}]
set m5_count   [expr {int(floor(($core_width - $m5_pair) / $m5_pitch)) + 1}]
set m5_offset  [expr {($core_width - ($m5_count - 1) * $m5_pitch - $m5_pair) / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

set strap_width   0.288
set strap_spacing 0.096
set strap_pitch   5.4
set strap_clear   1.0
foreach span $m6_strips {
    lassign $span y0 y1
    set low   [expr {max($y0, $core_margin) + $strap_clear}]
    set high  [expr {min($y1, $core_top) - $strap_clear - 2 * $strap_width - $strap_spacing}]
    set count [expr {int(floor(($high - $low) / $strap_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset [expr {$low - $core_margin}] -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 rails across their whole width. The core
# M5 straps run over the macros and drop onto every rail they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
