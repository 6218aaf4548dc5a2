# ============================================================================
# metal.tcl : ixe_engine metal-only ECO, routing of the touched nets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $::env(METAL_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
# The database is read from the DEF, since the conversion of held wires
# below fails on a database read whole.
read_def $::env(METAL_BASE_DEF)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source [file join [file dirname $flow_dir] eco edits.tcl]

# ----------------------------------------------------------------------------
# Spare cells joined to the logic
# ----------------------------------------------------------------------------
source $::env(METAL_PATCH)
set touched [lsort [dict keys $::eco_touched]]
puts "metal: [llength $touched] nets touched: $touched"

# ----------------------------------------------------------------------------
# Every other wire held
# ----------------------------------------------------------------------------
# Each untouched net becomes a special net whose shapes are special wires,
# so that the router takes them as fixed obstacles and changes none. The
# touched nets lose their wires and are routed again on the ECO's layers.
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $::eco_touched [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "metal: $held_nets nets held as special wires, $held_shapes shapes"

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
set metal_layers $::env(METAL_LAYERS)
set_routing_layers -signal $metal_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $metal_layers -] 0] \
    -top_routing_layer [lindex [split $metal_layers -] 1] -verbose 1

# Only the touched nets may be routed here.
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
set stray [lmap name $routed { expr {$name in $touched ? [continue] : $name} }]
if {[llength $stray]} { error "metal: nets routed that the patch did not touch: $stray" }
write_def $out/touched.def
set file [open $out/touched.txt w]
puts $file [join $touched \n]
close $file
