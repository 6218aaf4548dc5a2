# ============================================================================
# cell_models.tcl : run-time cell models for every threshold flavour
# ============================================================================

# The kit's Verilog models name the RVT cells only. The LVT and SLVT cells
# behave the same, so each module is written again under their suffixes.
# Every file repeats the same UDPs, which are kept once.
lassign $argv model_dir output

set primitives [dict create]
set modules {}

foreach path [lsort [glob [file join $model_dir *.v]]] {
    # dff.v redefines flops of the SEQ file for another simulator
    if {[file tail $path] eq "dff.v"} continue
    set file [open $path]
    set block {}
    set kind {}
    while {[gets $file line] >= 0} {
        if {$kind eq {} && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
            set block {}
        }
        if {$kind eq {}} continue
        lappend block $line
        if {[regexp "^\\s*end$kind\\M" $line]} {
            if {$kind eq "module"} {
                lappend modules [list $name [join $block \n]]
            } elseif {![dict exists $primitives $name]} {
                dict set primitives $name [join $block \n]
            }
            set kind {}
        }
    }
    close $file
}

set file [open $output w]
puts $file "`timescale 1ns/10ps"
dict for {name block} $primitives { puts $file $block }
foreach flavour {R L SL} {
    foreach module $modules {
        lassign $module name block
        if {![string match *_ASAP7_75t_R $name]} continue
        set renamed [string range $name 0 end-1]$flavour
        puts $file [regsub "\\m$name\\M" $block $renamed]
    }
}
close $file
puts "cell models: [llength $modules] cells in 3 flavours, [dict size $primitives] primitives"
