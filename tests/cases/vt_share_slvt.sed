# ============================================================================
# vt_share_slvt.sed : partition netlist with every RVT cell made SLVT
# ============================================================================

# Applied to a copy of the partition's netlist. About nine in ten cells then
# become SLVT, far over the specification's share.
s/_ASAP7_75t_R\([ (]\)/_ASAP7_75t_SL\1/g
