# ============================================================================
# macoma_ixe.toml : sign-off configuration of the cluster top
# ============================================================================

include = "signoff/macoma_ixe.limits.toml"
design  = "designs/macoma_ixe.json"

# The ECO stage is signed off; its round reads the extraction of the final
# stage (-D stage=final)
[vars]
stage = "eco"

[files]
synth = "build/macoma_ixe/synth/macoma_ixe.v"
def   = "build/macoma_ixe/$stage/macoma_ixe.def"
gds   = "build/macoma_ixe/$stage/macoma_ixe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/macoma_ixe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/macoma_ixe.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The constraints give every port the same budget in both modes, and the
# specification names the functional mode only. The scan ports and the
# clock take the channel controller's budget, since they enter on the
# north edge beside the command ports.
[[timing.port]]
name      = "bank_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
# Bit 56 of a completion is 0 in every format (Macoma-IXE Interface
# Specification, 5.3), so synthesis ties the pin.
[[allow]]
what   = "constant_output"
names  = ["cpl_data[56]"]
reason = "bit 56 of every completion is defined as 0"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Engine partition, hardened. The abstract is the cluster's checked copy of
# the hand-off abstract, which the layout is made with.
[[macro]]
name = "ixe_engine"
lef  = "build/macoma_ixe/views/ixe_engine.lef"
gds  = "build/ixe_engine/handoff/ixe_engine.gds"
lib  = { slow = "build/ixe_engine/handoff/ixe_engine_ss.lib", typical = "build/ixe_engine/handoff/ixe_engine_tt.lib", fast = "build/ixe_engine/handoff/ixe_engine_ff.lib" }

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously by the die and synchronized by two flops at the top"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into 32 chains after the floorplan; each partition's scan_in pins, which the RTL joins to the cluster's scan_in ports, are fed from the top's scan segments in the layout and are read by the partition only in shift"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ixe_compact"
text   = ["end else if (finish) begin"]
reason = "hold is raised only for a C5 entry that cannot finish in the next cycle, so a held entry never finishes"

# ----------------------------------------------------------------------------
# Power workload: the full-load window that the bench prints
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Bump feed points, written by flow/macoma_ixe/bumps.tcl
sources.VDD = [
    ["M9", 33.864, 18.710],
    ["M9", 33.864, 23.710],
    ["M9", 33.864, 28.710],
    ["M9", 27.464, 18.710],
    ["M9", 27.464, 23.710],
    ["M9", 27.464, 28.710],
    ["M9", 21.064, 18.710],
    ["M9", 21.064, 23.710],
    ["M9", 21.064, 28.710],
    ["M9", 136.264, 18.710],
    ["M9", 136.264, 23.710],
    ["M9", 136.264, 28.710],
    ["M9", 129.864, 18.710],
    ["M9", 129.864, 23.710],
    ["M9", 129.864, 28.710],
    ["M9", 123.464, 18.710],
    ["M9", 123.464, 23.710],
    ["M9", 123.464, 28.710],
    ["M9", 232.264, 18.710],
    ["M9", 232.264, 23.710],
    ["M9", 232.264, 28.710],
    ["M9", 225.864, 18.710],
    ["M9", 225.864, 23.710],
    ["M9", 225.864, 28.710],
    ["M9", 334.664, 18.710],
    ["M9", 334.664, 23.710],
    ["M9", 334.664, 28.710],
    ["M9", 328.264, 18.710],
    ["M9", 328.264, 23.710],
    ["M9", 328.264, 28.710],
    ["M9", 321.864, 18.710],
    ["M9", 321.864, 23.710],
    ["M9", 321.864, 28.710],
    ["M9", 430.664, 18.710],
    ["M9", 430.664, 23.710],
    ["M9", 430.664, 28.710],
    ["M9", 424.264, 18.710],
    ["M9", 424.264, 23.710],
    ["M9", 424.264, 28.710],
    ["M9", 533.064, 18.710],
    ["M9", 533.064, 23.710],
    ["M9", 533.064, 28.710],
    ["M9", 526.664, 18.710],
    ["M9", 526.664, 23.710],
    ["M9", 526.664, 28.710],
    ["M9", 635.464, 18.710],
    ["M9", 635.464, 23.710],
    ["M9", 635.464, 28.710],
    ["M9", 629.064, 18.710],
    ["M9", 629.064, 23.710],
    ["M9", 629.064, 28.710],
    ["M9", 622.664, 18.710],
    ["M9", 622.664, 23.710],
    ["M9", 622.664, 28.710],
    ["M9", 731.464, 18.710],
    ["M9", 731.464, 23.710],
    ["M9", 731.464, 28.710],
    ["M9", 725.064, 18.710],
    ["M9", 725.064, 23.710],
    ["M9", 725.064, 28.710],
    ["M9", 833.864, 18.710],
    ["M9", 833.864, 23.710],
    ["M9", 833.864, 28.710],
    ["M9", 827.464, 18.710],
    ["M9", 827.464, 23.710],
    ["M9", 827.464, 28.710],
    ["M9", 821.064, 18.710],
    ["M9", 821.064, 23.710],
    ["M9", 821.064, 28.710],
    ["M9", 936.264, 18.710],
    ["M9", 936.264, 23.710],
    ["M9", 936.264, 28.710],
    ["M9", 929.864, 18.710],
    ["M9", 929.864, 23.710],
    ["M9", 929.864, 28.710],
    ["M9", 923.464, 18.710],
    ["M9", 923.464, 23.710],
    ["M9", 923.464, 28.710],
    ["M9", 1032.264, 18.710],
    ["M9", 1032.264, 23.710],
    ["M9", 1032.264, 28.710],
    ["M9", 1025.864, 18.710],
    ["M9", 1025.864, 23.710],
    ["M9", 1025.864, 28.710],
    ["M9", 1134.664, 18.710],
    ["M9", 1134.664, 23.710],
    ["M9", 1134.664, 28.710],
    ["M9", 1128.264, 18.710],
    ["M9", 1128.264, 23.710],
    ["M9", 1128.264, 28.710],
    ["M9", 1121.864, 18.710],
    ["M9", 1121.864, 23.710],
    ["M9", 1121.864, 28.710],
    ["M9", 1230.664, 18.710],
    ["M9", 1230.664, 23.710],
    ["M9", 1230.664, 28.710],
    ["M9", 1224.264, 18.710],
    ["M9", 1224.264, 23.710],
    ["M9", 1224.264, 28.710],
    ["M9", 1333.064, 18.710],
    ["M9", 1333.064, 23.710],
    ["M9", 1333.064, 28.710],
    ["M9", 1326.664, 18.710],
    ["M9", 1326.664, 23.710],
    ["M9", 1326.664, 28.710],
    ["M9", 1435.464, 18.710],
    ["M9", 1435.464, 23.710],
    ["M9", 1435.464, 28.710],
    ["M9", 1429.064, 18.710],
    ["M9", 1429.064, 23.710],
    ["M9", 1429.064, 28.710],
    ["M9", 1422.664, 18.710],
    ["M9", 1422.664, 23.710],
    ["M9", 1422.664, 28.710],
    ["M9", 1531.464, 18.710],
    ["M9", 1531.464, 23.710],
    ["M9", 1531.464, 28.710],
    ["M9", 1525.064, 18.710],
    ["M9", 1525.064, 23.710],
    ["M9", 1525.064, 28.710],
    ["M9", 1633.864, 18.710],
    ["M9", 1633.864, 23.710],
    ["M9", 1633.864, 28.710],
    ["M9", 1627.464, 18.710],
    ["M9", 1627.464, 23.710],
    ["M9", 1627.464, 28.710],
    ["M9", 1621.064, 18.710],
    ["M9", 1621.064, 23.710],
    ["M9", 1621.064, 28.710],
    ["M9", 1736.264, 18.710],
    ["M9", 1736.264, 23.710],
    ["M9", 1736.264, 28.710],
    ["M9", 1729.864, 18.710],
    ["M9", 1729.864, 23.710],
    ["M9", 1729.864, 28.710],
    ["M9", 1723.464, 18.710],
    ["M9", 1723.464, 23.710],
    ["M9", 1723.464, 28.710],
    ["M9", 85.064, 68.710],
    ["M9", 85.064, 73.710],
    ["M9", 85.064, 78.710],
    ["M9", 78.664, 68.710],
    ["M9", 78.664, 73.710],
    ["M9", 78.664, 78.710],
    ["M9", 72.264, 68.710],
    ["M9", 72.264, 73.710],
    ["M9", 72.264, 78.710],
    ["M9", 181.064, 68.710],
    ["M9", 181.064, 73.710],
    ["M9", 181.064, 78.710],
    ["M9", 174.664, 68.710],
    ["M9", 174.664, 73.710],
    ["M9", 174.664, 78.710],
    ["M9", 283.464, 68.710],
    ["M9", 283.464, 73.710],
    ["M9", 283.464, 78.710],
    ["M9", 277.064, 68.710],
    ["M9", 277.064, 73.710],
    ["M9", 277.064, 78.710],
    ["M9", 385.864, 68.710],
    ["M9", 385.864, 73.710],
    ["M9", 385.864, 78.710],
    ["M9", 379.464, 68.710],
    ["M9", 379.464, 73.710],
    ["M9", 379.464, 78.710],
    ["M9", 373.064, 68.710],
    ["M9", 373.064, 73.710],
    ["M9", 373.064, 78.710],
    ["M9", 481.864, 68.710],
    ["M9", 481.864, 73.710],
    ["M9", 481.864, 78.710],
    ["M9", 475.464, 68.710],
    ["M9", 475.464, 73.710],
    ["M9", 475.464, 78.710],
    ["M9", 584.264, 68.710],
    ["M9", 584.264, 73.710],
    ["M9", 584.264, 78.710],
    ["M9", 577.864, 68.710],
    ["M9", 577.864, 73.710],
    ["M9", 577.864, 78.710],
    ["M9", 571.464, 68.710],
    ["M9", 571.464, 73.710],
    ["M9", 571.464, 78.710],
    ["M9", 686.664, 68.710],
    ["M9", 686.664, 73.710],
    ["M9", 686.664, 78.710],
    ["M9", 680.264, 68.710],
    ["M9", 680.264, 73.710],
    ["M9", 680.264, 78.710],
    ["M9", 673.864, 68.710],
    ["M9", 673.864, 73.710],
    ["M9", 673.864, 78.710],
    ["M9", 782.664, 68.710],
    ["M9", 782.664, 73.710],
    ["M9", 782.664, 78.710],
    ["M9", 776.264, 68.710],
    ["M9", 776.264, 73.710],
    ["M9", 776.264, 78.710],
    ["M9", 885.064, 68.710],
    ["M9", 885.064, 73.710],
    ["M9", 885.064, 78.710],
    ["M9", 878.664, 68.710],
    ["M9", 878.664, 73.710],
    ["M9", 878.664, 78.710],
    ["M9", 872.264, 68.710],
    ["M9", 872.264, 73.710],
    ["M9", 872.264, 78.710],
    ["M9", 981.064, 68.710],
    ["M9", 981.064, 73.710],
    ["M9", 981.064, 78.710],
    ["M9", 974.664, 68.710],
    ["M9", 974.664, 73.710],
    ["M9", 974.664, 78.710],
    ["M9", 1083.464, 68.710],
    ["M9", 1083.464, 73.710],
    ["M9", 1083.464, 78.710],
    ["M9", 1077.064, 68.710],
    ["M9", 1077.064, 73.710],
    ["M9", 1077.064, 78.710],
    ["M9", 1185.864, 68.710],
    ["M9", 1185.864, 73.710],
    ["M9", 1185.864, 78.710],
    ["M9", 1179.464, 68.710],
    ["M9", 1179.464, 73.710],
    ["M9", 1179.464, 78.710],
    ["M9", 1173.064, 68.710],
    ["M9", 1173.064, 73.710],
    ["M9", 1173.064, 78.710],
    ["M9", 1281.864, 68.710],
    ["M9", 1281.864, 73.710],
    ["M9", 1281.864, 78.710],
    ["M9", 1275.464, 68.710],
    ["M9", 1275.464, 73.710],
    ["M9", 1275.464, 78.710],
    ["M9", 1384.264, 68.710],
    ["M9", 1384.264, 73.710],
    ["M9", 1384.264, 78.710],
    ["M9", 1377.864, 68.710],
    ["M9", 1377.864, 73.710],
    ["M9", 1377.864, 78.710],
    ["M9", 1371.464, 68.710],
    ["M9", 1371.464, 73.710],
    ["M9", 1371.464, 78.710],
    ["M9", 1486.664, 68.710],
    ["M9", 1486.664, 73.710],
    ["M9", 1486.664, 78.710],
    ["M9", 1480.264, 68.710],
    ["M9", 1480.264, 73.710],
    ["M9", 1480.264, 78.710],
    ["M9", 1473.864, 68.710],
    ["M9", 1473.864, 73.710],
    ["M9", 1473.864, 78.710],
    ["M9", 1582.664, 68.710],
    ["M9", 1582.664, 73.710],
    ["M9", 1582.664, 78.710],
    ["M9", 1576.264, 68.710],
    ["M9", 1576.264, 73.710],
    ["M9", 1576.264, 78.710],
    ["M9", 1685.064, 68.710],
    ["M9", 1685.064, 73.710],
    ["M9", 1685.064, 78.710],
    ["M9", 1678.664, 68.710],
    ["M9", 1678.664, 73.710],
    ["M9", 1678.664, 78.710],
    ["M9", 1672.264, 68.710],
    ["M9", 1672.264, 73.710],
    ["M9", 1672.264, 78.710],
    ["M9", 1781.064, 68.710],
    ["M9", 1781.064, 73.710],
    ["M9", 1781.064, 78.710],
    ["M9", 1774.664, 68.710],
    ["M9", 1774.664, 73.710],
    ["M9", 1774.664, 78.710],
    ["M9", 33.864, 118.710],
    ["M9", 33.864, 123.710],
    ["M9", 33.864, 128.710],
    ["M9", 27.464, 118.710],
    ["M9", 27.464, 123.710],
    ["M9", 27.464, 128.710],
    ["M9", 21.064, 118.710],
    ["M9", 21.064, 123.710],
    ["M9", 21.064, 128.710],
    ["M9", 136.264, 118.710],
    ["M9", 136.264, 123.710],
    ["M9", 136.264, 128.710],
    ["M9", 129.864, 118.710],
    ["M9", 129.864, 123.710],
    ["M9", 129.864, 128.710],
    ["M9", 123.464, 118.710],
    ["M9", 123.464, 123.710],
    ["M9", 123.464, 128.710],
    ["M9", 232.264, 118.710],
    ["M9", 232.264, 123.710],
    ["M9", 232.264, 128.710],
    ["M9", 225.864, 118.710],
    ["M9", 225.864, 123.710],
    ["M9", 225.864, 128.710],
    ["M9", 334.664, 118.710],
    ["M9", 334.664, 123.710],
    ["M9", 334.664, 128.710],
    ["M9", 328.264, 118.710],
    ["M9", 328.264, 123.710],
    ["M9", 328.264, 128.710],
    ["M9", 321.864, 118.710],
    ["M9", 321.864, 123.710],
    ["M9", 321.864, 128.710],
    ["M9", 430.664, 118.710],
    ["M9", 430.664, 123.710],
    ["M9", 430.664, 128.710],
    ["M9", 424.264, 118.710],
    ["M9", 424.264, 123.710],
    ["M9", 424.264, 128.710],
    ["M9", 533.064, 118.710],
    ["M9", 533.064, 123.710],
    ["M9", 533.064, 128.710],
    ["M9", 526.664, 118.710],
    ["M9", 526.664, 123.710],
    ["M9", 526.664, 128.710],
    ["M9", 635.464, 118.710],
    ["M9", 635.464, 123.710],
    ["M9", 635.464, 128.710],
    ["M9", 629.064, 118.710],
    ["M9", 629.064, 123.710],
    ["M9", 629.064, 128.710],
    ["M9", 622.664, 118.710],
    ["M9", 622.664, 123.710],
    ["M9", 622.664, 128.710],
    ["M9", 731.464, 118.710],
    ["M9", 731.464, 123.710],
    ["M9", 731.464, 128.710],
    ["M9", 725.064, 118.710],
    ["M9", 725.064, 123.710],
    ["M9", 725.064, 128.710],
    ["M9", 833.864, 118.710],
    ["M9", 833.864, 123.710],
    ["M9", 833.864, 128.710],
    ["M9", 827.464, 118.710],
    ["M9", 827.464, 123.710],
    ["M9", 827.464, 128.710],
    ["M9", 821.064, 118.710],
    ["M9", 821.064, 123.710],
    ["M9", 821.064, 128.710],
    ["M9", 936.264, 118.710],
    ["M9", 936.264, 123.710],
    ["M9", 936.264, 128.710],
    ["M9", 929.864, 118.710],
    ["M9", 929.864, 123.710],
    ["M9", 929.864, 128.710],
    ["M9", 923.464, 118.710],
    ["M9", 923.464, 123.710],
    ["M9", 923.464, 128.710],
    ["M9", 1032.264, 118.710],
    ["M9", 1032.264, 123.710],
    ["M9", 1032.264, 128.710],
    ["M9", 1025.864, 118.710],
    ["M9", 1025.864, 123.710],
    ["M9", 1025.864, 128.710],
    ["M9", 1134.664, 118.710],
    ["M9", 1134.664, 123.710],
    ["M9", 1134.664, 128.710],
    ["M9", 1128.264, 118.710],
    ["M9", 1128.264, 123.710],
    ["M9", 1128.264, 128.710],
    ["M9", 1121.864, 118.710],
    ["M9", 1121.864, 123.710],
    ["M9", 1121.864, 128.710],
    ["M9", 1230.664, 118.710],
    ["M9", 1230.664, 123.710],
    ["M9", 1230.664, 128.710],
    ["M9", 1224.264, 118.710],
    ["M9", 1224.264, 123.710],
    ["M9", 1224.264, 128.710],
    ["M9", 1333.064, 118.710],
    ["M9", 1333.064, 123.710],
    ["M9", 1333.064, 128.710],
    ["M9", 1326.664, 118.710],
    ["M9", 1326.664, 123.710],
    ["M9", 1326.664, 128.710],
    ["M9", 1435.464, 118.710],
    ["M9", 1435.464, 123.710],
    ["M9", 1435.464, 128.710],
    ["M9", 1429.064, 118.710],
    ["M9", 1429.064, 123.710],
    ["M9", 1429.064, 128.710],
    ["M9", 1422.664, 118.710],
    ["M9", 1422.664, 123.710],
    ["M9", 1422.664, 128.710],
    ["M9", 1531.464, 118.710],
    ["M9", 1531.464, 123.710],
    ["M9", 1531.464, 128.710],
    ["M9", 1525.064, 118.710],
    ["M9", 1525.064, 123.710],
    ["M9", 1525.064, 128.710],
    ["M9", 1633.864, 118.710],
    ["M9", 1633.864, 123.710],
    ["M9", 1633.864, 128.710],
    ["M9", 1627.464, 118.710],
    ["M9", 1627.464, 123.710],
    ["M9", 1627.464, 128.710],
    ["M9", 1621.064, 118.710],
    ["M9", 1621.064, 123.710],
    ["M9", 1621.064, 128.710],
    ["M9", 1736.264, 118.710],
    ["M9", 1736.264, 123.710],
    ["M9", 1736.264, 128.710],
    ["M9", 1729.864, 118.710],
    ["M9", 1729.864, 123.710],
    ["M9", 1729.864, 128.710],
    ["M9", 1723.464, 118.710],
    ["M9", 1723.464, 123.710],
    ["M9", 1723.464, 128.710],
]
sources.VSS = [
    ["M9", 81.864, 18.710],
    ["M9", 81.864, 23.710],
    ["M9", 81.864, 28.710],
    ["M9", 75.464, 18.710],
    ["M9", 75.464, 23.710],
    ["M9", 75.464, 28.710],
    ["M9", 184.264, 18.710],
    ["M9", 184.264, 23.710],
    ["M9", 184.264, 28.710],
    ["M9", 177.864, 18.710],
    ["M9", 177.864, 23.710],
    ["M9", 177.864, 28.710],
    ["M9", 171.464, 18.710],
    ["M9", 171.464, 23.710],
    ["M9", 171.464, 28.710],
    ["M9", 286.664, 18.710],
    ["M9", 286.664, 23.710],
    ["M9", 286.664, 28.710],
    ["M9", 280.264, 18.710],
    ["M9", 280.264, 23.710],
    ["M9", 280.264, 28.710],
    ["M9", 273.864, 18.710],
    ["M9", 273.864, 23.710],
    ["M9", 273.864, 28.710],
    ["M9", 382.664, 18.710],
    ["M9", 382.664, 23.710],
    ["M9", 382.664, 28.710],
    ["M9", 376.264, 18.710],
    ["M9", 376.264, 23.710],
    ["M9", 376.264, 28.710],
    ["M9", 485.064, 18.710],
    ["M9", 485.064, 23.710],
    ["M9", 485.064, 28.710],
    ["M9", 478.664, 18.710],
    ["M9", 478.664, 23.710],
    ["M9", 478.664, 28.710],
    ["M9", 472.264, 18.710],
    ["M9", 472.264, 23.710],
    ["M9", 472.264, 28.710],
    ["M9", 581.064, 18.710],
    ["M9", 581.064, 23.710],
    ["M9", 581.064, 28.710],
    ["M9", 574.664, 18.710],
    ["M9", 574.664, 23.710],
    ["M9", 574.664, 28.710],
    ["M9", 683.464, 18.710],
    ["M9", 683.464, 23.710],
    ["M9", 683.464, 28.710],
    ["M9", 677.064, 18.710],
    ["M9", 677.064, 23.710],
    ["M9", 677.064, 28.710],
    ["M9", 785.864, 18.710],
    ["M9", 785.864, 23.710],
    ["M9", 785.864, 28.710],
    ["M9", 779.464, 18.710],
    ["M9", 779.464, 23.710],
    ["M9", 779.464, 28.710],
    ["M9", 773.064, 18.710],
    ["M9", 773.064, 23.710],
    ["M9", 773.064, 28.710],
    ["M9", 881.864, 18.710],
    ["M9", 881.864, 23.710],
    ["M9", 881.864, 28.710],
    ["M9", 875.464, 18.710],
    ["M9", 875.464, 23.710],
    ["M9", 875.464, 28.710],
    ["M9", 984.264, 18.710],
    ["M9", 984.264, 23.710],
    ["M9", 984.264, 28.710],
    ["M9", 977.864, 18.710],
    ["M9", 977.864, 23.710],
    ["M9", 977.864, 28.710],
    ["M9", 971.464, 18.710],
    ["M9", 971.464, 23.710],
    ["M9", 971.464, 28.710],
    ["M9", 1086.664, 18.710],
    ["M9", 1086.664, 23.710],
    ["M9", 1086.664, 28.710],
    ["M9", 1080.264, 18.710],
    ["M9", 1080.264, 23.710],
    ["M9", 1080.264, 28.710],
    ["M9", 1073.864, 18.710],
    ["M9", 1073.864, 23.710],
    ["M9", 1073.864, 28.710],
    ["M9", 1182.664, 18.710],
    ["M9", 1182.664, 23.710],
    ["M9", 1182.664, 28.710],
    ["M9", 1176.264, 18.710],
    ["M9", 1176.264, 23.710],
    ["M9", 1176.264, 28.710],
    ["M9", 1285.064, 18.710],
    ["M9", 1285.064, 23.710],
    ["M9", 1285.064, 28.710],
    ["M9", 1278.664, 18.710],
    ["M9", 1278.664, 23.710],
    ["M9", 1278.664, 28.710],
    ["M9", 1272.264, 18.710],
    ["M9", 1272.264, 23.710],
    ["M9", 1272.264, 28.710],
    ["M9", 1381.064, 18.710],
    ["M9", 1381.064, 23.710],
    ["M9", 1381.064, 28.710],
    ["M9", 1374.664, 18.710],
    ["M9", 1374.664, 23.710],
    ["M9", 1374.664, 28.710],
    ["M9", 1483.464, 18.710],
    ["M9", 1483.464, 23.710],
    ["M9", 1483.464, 28.710],
    ["M9", 1477.064, 18.710],
    ["M9", 1477.064, 23.710],
    ["M9", 1477.064, 28.710],
    ["M9", 1585.864, 18.710],
    ["M9", 1585.864, 23.710],
    ["M9", 1585.864, 28.710],
    ["M9", 1579.464, 18.710],
    ["M9", 1579.464, 23.710],
    ["M9", 1579.464, 28.710],
    ["M9", 1573.064, 18.710],
    ["M9", 1573.064, 23.710],
    ["M9", 1573.064, 28.710],
    ["M9", 1681.864, 18.710],
    ["M9", 1681.864, 23.710],
    ["M9", 1681.864, 28.710],
    ["M9", 1675.464, 18.710],
    ["M9", 1675.464, 23.710],
    ["M9", 1675.464, 28.710],
    ["M9", 1784.264, 18.710],
    ["M9", 1784.264, 23.710],
    ["M9", 1784.264, 28.710],
    ["M9", 1777.864, 18.710],
    ["M9", 1777.864, 23.710],
    ["M9", 1777.864, 28.710],
    ["M9", 1771.464, 18.710],
    ["M9", 1771.464, 23.710],
    ["M9", 1771.464, 28.710],
    ["M9", 30.664, 68.710],
    ["M9", 30.664, 73.710],
    ["M9", 30.664, 78.710],
    ["M9", 24.264, 68.710],
    ["M9", 24.264, 73.710],
    ["M9", 24.264, 78.710],
    ["M9", 133.064, 68.710],
    ["M9", 133.064, 73.710],
    ["M9", 133.064, 78.710],
    ["M9", 126.664, 68.710],
    ["M9", 126.664, 73.710],
    ["M9", 126.664, 78.710],
    ["M9", 235.464, 68.710],
    ["M9", 235.464, 73.710],
    ["M9", 235.464, 78.710],
    ["M9", 229.064, 68.710],
    ["M9", 229.064, 73.710],
    ["M9", 229.064, 78.710],
    ["M9", 222.664, 68.710],
    ["M9", 222.664, 73.710],
    ["M9", 222.664, 78.710],
    ["M9", 331.464, 68.710],
    ["M9", 331.464, 73.710],
    ["M9", 331.464, 78.710],
    ["M9", 325.064, 68.710],
    ["M9", 325.064, 73.710],
    ["M9", 325.064, 78.710],
    ["M9", 433.864, 68.710],
    ["M9", 433.864, 73.710],
    ["M9", 433.864, 78.710],
    ["M9", 427.464, 68.710],
    ["M9", 427.464, 73.710],
    ["M9", 427.464, 78.710],
    ["M9", 421.064, 68.710],
    ["M9", 421.064, 73.710],
    ["M9", 421.064, 78.710],
    ["M9", 536.264, 68.710],
    ["M9", 536.264, 73.710],
    ["M9", 536.264, 78.710],
    ["M9", 529.864, 68.710],
    ["M9", 529.864, 73.710],
    ["M9", 529.864, 78.710],
    ["M9", 523.464, 68.710],
    ["M9", 523.464, 73.710],
    ["M9", 523.464, 78.710],
    ["M9", 632.264, 68.710],
    ["M9", 632.264, 73.710],
    ["M9", 632.264, 78.710],
    ["M9", 625.864, 68.710],
    ["M9", 625.864, 73.710],
    ["M9", 625.864, 78.710],
    ["M9", 734.664, 68.710],
    ["M9", 734.664, 73.710],
    ["M9", 734.664, 78.710],
    ["M9", 728.264, 68.710],
    ["M9", 728.264, 73.710],
    ["M9", 728.264, 78.710],
    ["M9", 721.864, 68.710],
    ["M9", 721.864, 73.710],
    ["M9", 721.864, 78.710],
    ["M9", 830.664, 68.710],
    ["M9", 830.664, 73.710],
    ["M9", 830.664, 78.710],
    ["M9", 824.264, 68.710],
    ["M9", 824.264, 73.710],
    ["M9", 824.264, 78.710],
    ["M9", 933.064, 68.710],
    ["M9", 933.064, 73.710],
    ["M9", 933.064, 78.710],
    ["M9", 926.664, 68.710],
    ["M9", 926.664, 73.710],
    ["M9", 926.664, 78.710],
    ["M9", 1035.464, 68.710],
    ["M9", 1035.464, 73.710],
    ["M9", 1035.464, 78.710],
    ["M9", 1029.064, 68.710],
    ["M9", 1029.064, 73.710],
    ["M9", 1029.064, 78.710],
    ["M9", 1022.664, 68.710],
    ["M9", 1022.664, 73.710],
    ["M9", 1022.664, 78.710],
    ["M9", 1131.464, 68.710],
    ["M9", 1131.464, 73.710],
    ["M9", 1131.464, 78.710],
    ["M9", 1125.064, 68.710],
    ["M9", 1125.064, 73.710],
    ["M9", 1125.064, 78.710],
    ["M9", 1233.864, 68.710],
    ["M9", 1233.864, 73.710],
    ["M9", 1233.864, 78.710],
    ["M9", 1227.464, 68.710],
    ["M9", 1227.464, 73.710],
    ["M9", 1227.464, 78.710],
    ["M9", 1221.064, 68.710],
    ["M9", 1221.064, 73.710],
    ["M9", 1221.064, 78.710],
    ["M9", 1336.264, 68.710],
    ["M9", 1336.264, 73.710],
    ["M9", 1336.264, 78.710],
    ["M9", 1329.864, 68.710],
    ["M9", 1329.864, 73.710],
    ["M9", 1329.864, 78.710],
    ["M9", 1323.464, 68.710],
    ["M9", 1323.464, 73.710],
    ["M9", 1323.464, 78.710],
    ["M9", 1432.264, 68.710],
    ["M9", 1432.264, 73.710],
    ["M9", 1432.264, 78.710],
    ["M9", 1425.864, 68.710],
    ["M9", 1425.864, 73.710],
    ["M9", 1425.864, 78.710],
    ["M9", 1534.664, 68.710],
    ["M9", 1534.664, 73.710],
    ["M9", 1534.664, 78.710],
    ["M9", 1528.264, 68.710],
    ["M9", 1528.264, 73.710],
    ["M9", 1528.264, 78.710],
    ["M9", 1521.864, 68.710],
    ["M9", 1521.864, 73.710],
    ["M9", 1521.864, 78.710],
    ["M9", 1630.664, 68.710],
    ["M9", 1630.664, 73.710],
    ["M9", 1630.664, 78.710],
    ["M9", 1624.264, 68.710],
    ["M9", 1624.264, 73.710],
    ["M9", 1624.264, 78.710],
    ["M9", 1733.064, 68.710],
    ["M9", 1733.064, 73.710],
    ["M9", 1733.064, 78.710],
    ["M9", 1726.664, 68.710],
    ["M9", 1726.664, 73.710],
    ["M9", 1726.664, 78.710],
    ["M9", 81.864, 118.710],
    ["M9", 81.864, 123.710],
    ["M9", 81.864, 128.710],
    ["M9", 75.464, 118.710],
    ["M9", 75.464, 123.710],
    ["M9", 75.464, 128.710],
    ["M9", 184.264, 118.710],
    ["M9", 184.264, 123.710],
    ["M9", 184.264, 128.710],
    ["M9", 177.864, 118.710],
    ["M9", 177.864, 123.710],
    ["M9", 177.864, 128.710],
    ["M9", 171.464, 118.710],
    ["M9", 171.464, 123.710],
    ["M9", 171.464, 128.710],
    ["M9", 286.664, 118.710],
    ["M9", 286.664, 123.710],
    ["M9", 286.664, 128.710],
    ["M9", 280.264, 118.710],
    ["M9", 280.264, 123.710],
    ["M9", 280.264, 128.710],
    ["M9", 273.864, 118.710],
    ["M9", 273.864, 123.710],
    ["M9", 273.864, 128.710],
    ["M9", 382.664, 118.710],
    ["M9", 382.664, 123.710],
    ["M9", 382.664, 128.710],
    ["M9", 376.264, 118.710],
    ["M9", 376.264, 123.710],
    ["M9", 376.264, 128.710],
    ["M9", 485.064, 118.710],
    ["M9", 485.064, 123.710],
    ["M9", 485.064, 128.710],
    ["M9", 478.664, 118.710],
    ["M9", 478.664, 123.710],
    ["M9", 478.664, 128.710],
    ["M9", 472.264, 118.710],
    ["M9", 472.264, 123.710],
    ["M9", 472.264, 128.710],
    ["M9", 581.064, 118.710],
    ["M9", 581.064, 123.710],
    ["M9", 581.064, 128.710],
    ["M9", 574.664, 118.710],
    ["M9", 574.664, 123.710],
    ["M9", 574.664, 128.710],
    ["M9", 683.464, 118.710],
    ["M9", 683.464, 123.710],
    ["M9", 683.464, 128.710],
    ["M9", 677.064, 118.710],
    ["M9", 677.064, 123.710],
    ["M9", 677.064, 128.710],
    ["M9", 785.864, 118.710],
    ["M9", 785.864, 123.710],
    ["M9", 785.864, 128.710],
    ["M9", 779.464, 118.710],
    ["M9", 779.464, 123.710],
    ["M9", 779.464, 128.710],
    ["M9", 773.064, 118.710],
    ["M9", 773.064, 123.710],
    ["M9", 773.064, 128.710],
    ["M9", 881.864, 118.710],
    ["M9", 881.864, 123.710],
    ["M9", 881.864, 128.710],
    ["M9", 875.464, 118.710],
    ["M9", 875.464, 123.710],
    ["M9", 875.464, 128.710],
    ["M9", 984.264, 118.710],
    ["M9", 984.264, 123.710],
    ["M9", 984.264, 128.710],
    ["M9", 977.864, 118.710],
    ["M9", 977.864, 123.710],
    ["M9", 977.864, 128.710],
    ["M9", 971.464, 118.710],
    ["M9", 971.464, 123.710],
    ["M9", 971.464, 128.710],
    ["M9", 1086.664, 118.710],
    ["M9", 1086.664, 123.710],
    ["M9", 1086.664, 128.710],
    ["M9", 1080.264, 118.710],
    ["M9", 1080.264, 123.710],
    ["M9", 1080.264, 128.710],
    ["M9", 1073.864, 118.710],
    ["M9", 1073.864, 123.710],
    ["M9", 1073.864, 128.710],
    ["M9", 1182.664, 118.710],
    ["M9", 1182.664, 123.710],
    ["M9", 1182.664, 128.710],
    ["M9", 1176.264, 118.710],
    ["M9", 1176.264, 123.710],
    ["M9", 1176.264, 128.710],
    ["M9", 1285.064, 118.710],
    ["M9", 1285.064, 123.710],
    ["M9", 1285.064, 128.710],
    ["M9", 1278.664, 118.710],
    ["M9", 1278.664, 123.710],
    ["M9", 1278.664, 128.710],
    ["M9", 1272.264, 118.710],
    ["M9", 1272.264, 123.710],
    ["M9", 1272.264, 128.710],
    ["M9", 1381.064, 118.710],
    ["M9", 1381.064, 123.710],
    ["M9", 1381.064, 128.710],
    ["M9", 1374.664, 118.710],
    ["M9", 1374.664, 123.710],
    ["M9", 1374.664, 128.710],
    ["M9", 1483.464, 118.710],
    ["M9", 1483.464, 123.710],
    ["M9", 1483.464, 128.710],
    ["M9", 1477.064, 118.710],
    ["M9", 1477.064, 123.710],
    ["M9", 1477.064, 128.710],
    ["M9", 1585.864, 118.710],
    ["M9", 1585.864, 123.710],
    ["M9", 1585.864, 128.710],
    ["M9", 1579.464, 118.710],
    ["M9", 1579.464, 123.710],
    ["M9", 1579.464, 128.710],
    ["M9", 1573.064, 118.710],
    ["M9", 1573.064, 123.710],
    ["M9", 1573.064, 128.710],
    ["M9", 1681.864, 118.710],
    ["M9", 1681.864, 123.710],
    ["M9", 1681.864, 128.710],
    ["M9", 1675.464, 118.710],
    ["M9", 1675.464, 123.710],
    ["M9", 1675.464, 128.710],
    ["M9", 1784.264, 118.710],
    ["M9", 1784.264, 123.710],
    ["M9", 1784.264, 128.710],
    ["M9", 1777.864, 118.710],
    ["M9", 1777.864, 123.710],
    ["M9", 1777.864, 128.710],
    ["M9", 1771.464, 118.710],
    ["M9", 1771.464, 123.710],
    ["M9", 1771.464, 128.710],
]
