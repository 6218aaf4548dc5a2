# ============================================================================
# pdn.tcl : macoma_ixe power grid from M1 to M9
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap phase
# ----------------------------------------------------------------------------
# Sign-off draws each partition's current at the middle of every M6 supply
# pin, so the M7 straps of both nets stand next to each partition's centre
# line. The VSS strap's centre lies 0.20 um east of it, so that the strap
# covers the line, and the VDD strap's 0.42 um west, 0.15 um from the line
# at its near edge. The partition pitch is a whole number of M7 pitches, so
# one phase serves all partitions. The floorplan lists the partitions from
# the west. A spacing of 0.076 um, above the 0.072 um that the LEF asks of
# wide M7, and a pitch of 1.26 um make the densest pair of 0.544 um straps.
set vdd_offset 0.42

set m7_width           0.544
set m7_spacing         0.076
set m7_pitch           10.08
set m7_partition_pitch 1.26
set first_x0           [expr {double([lindex [[lindex $engines 0] getOrigin] 0]) / $unit}]
set m7_target          [expr {$first_x0 + $partition_width / 2 - $vdd_offset}]

set turns [expr {$partition_pitch / $m7_partition_pitch}]
if {abs($turns - round($turns)) > 1e-6} {
    error "pdn: the partition pitch $partition_pitch is not a whole number of M7 pitches"
}
proc strap_phase {distance pitch} { expr {$distance - $pitch * floor($distance / $pitch)} }

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails exist only in the two strips. The strips and channels keep M7 straps
# at 10.08 um (eight of the partitions' M7 pitches) for their signals, and
# M8 and M9 form the mesh under the bumps.
# The deck wants 1.0 um between long M8 or M9 straps, and 2.0 um is their
# widest, so the mesh is as dense as the rules allow.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set core_x0   [expr {double([[$block getCoreArea] xMin]) / $unit}]
set m7_offset [strap_phase [expr {$m7_target - $core_x0}] $m7_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

set mesh_width    2.0
set mesh_spacing  1.0
set mesh_pitch    6.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0

# The deck wants more room between stacked cuts than the default arrays
# give: V6 cuts 78 nm apart and V8 cuts 114 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Over the partitions M7 carries no signal, so its straps stand at 1.26 um,
# in phase with the core straps, which they continue. A macro grid places
# its first strap's centre at the offset from the instance's origin, and
# starts with VDD as the core grid does.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo $partition_halo -starts_with POWER
set m7_partition_offset [strap_phase [expr {$m7_target - $first_x0}] $m7_partition_pitch]
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_partition_pitch -offset $m7_partition_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Phase check
# ----------------------------------------------------------------------------
# Every partition must have its VDD and VSS straps at the offsets above.
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
foreach inst $engines {
    set centre [expr {[lindex [$inst getOrigin] 0] + [[$inst getMaster] getWidth] / 2}]
    set middle [expr {[lindex [$inst getOrigin] 1] + [[$inst getMaster] getHeight] / 2}]
    set vdd_x  [expr {$centre - round($vdd_offset * $unit)}]
    foreach net {VDD VSS} want [list $vdd_x [expr {$vdd_x + round(($m7_width + $m7_spacing) * $unit)}]] {
        set found 0
        set nearest {}
        foreach strap $straps($net) {
            lassign $strap x y0 y1
            if {$y0 >= $middle || $y1 <= $middle} continue
            if {abs($x - $want) <= 1} { set found 1; break }
            if {$nearest eq "" || abs($x - $want) < abs($nearest - $want)} { set nearest $x }
        }
        if {!$found} {
            set seen [expr {$nearest eq "" ? "none across its middle" : [format "nearest at %.3f" [expr {double($nearest) / $unit}]]}]
            error "pdn: no $net M7 strap at [format %.3f [expr {double($want) / $unit}]] over [$inst getName], $seen"
        }
    }
}
