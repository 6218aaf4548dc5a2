# ============================================================================
# case_netlist.tcl : netlist of a placed level with a fault case
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CASE_DEF)

source $::env(CASE_SCRIPT)
write_verilog $::env(CASE_NETLIST)
