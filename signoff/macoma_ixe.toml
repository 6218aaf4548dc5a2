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
    ["M9", 31.864, 18.710],
    ["M9", 31.864, 23.710],
    ["M9", 31.864, 28.710],
    ["M9", 25.864, 18.710],
    ["M9", 25.864, 23.710],
    ["M9", 25.864, 28.710],
    ["M9", 133.864, 18.710],
    ["M9", 133.864, 23.710],
    ["M9", 133.864, 28.710],
    ["M9", 127.864, 18.710],
    ["M9", 127.864, 23.710],
    ["M9", 127.864, 28.710],
    ["M9", 121.864, 18.710],
    ["M9", 121.864, 23.710],
    ["M9", 121.864, 28.710],
    ["M9", 235.864, 18.710],
    ["M9", 235.864, 23.710],
    ["M9", 235.864, 28.710],
    ["M9", 229.864, 18.710],
    ["M9", 229.864, 23.710],
    ["M9", 229.864, 28.710],
    ["M9", 223.864, 18.710],
    ["M9", 223.864, 23.710],
    ["M9", 223.864, 28.710],
    ["M9", 331.864, 18.710],
    ["M9", 331.864, 23.710],
    ["M9", 331.864, 28.710],
    ["M9", 325.864, 18.710],
    ["M9", 325.864, 23.710],
    ["M9", 325.864, 28.710],
    ["M9", 433.864, 18.710],
    ["M9", 433.864, 23.710],
    ["M9", 433.864, 28.710],
    ["M9", 427.864, 18.710],
    ["M9", 427.864, 23.710],
    ["M9", 427.864, 28.710],
    ["M9", 421.864, 18.710],
    ["M9", 421.864, 23.710],
    ["M9", 421.864, 28.710],
    ["M9", 535.864, 18.710],
    ["M9", 535.864, 23.710],
    ["M9", 535.864, 28.710],
    ["M9", 529.864, 18.710],
    ["M9", 529.864, 23.710],
    ["M9", 529.864, 28.710],
    ["M9", 523.864, 18.710],
    ["M9", 523.864, 23.710],
    ["M9", 523.864, 28.710],
    ["M9", 631.864, 18.710],
    ["M9", 631.864, 23.710],
    ["M9", 631.864, 28.710],
    ["M9", 625.864, 18.710],
    ["M9", 625.864, 23.710],
    ["M9", 625.864, 28.710],
    ["M9", 733.864, 18.710],
    ["M9", 733.864, 23.710],
    ["M9", 733.864, 28.710],
    ["M9", 727.864, 18.710],
    ["M9", 727.864, 23.710],
    ["M9", 727.864, 28.710],
    ["M9", 721.864, 18.710],
    ["M9", 721.864, 23.710],
    ["M9", 721.864, 28.710],
    ["M9", 835.864, 18.710],
    ["M9", 835.864, 23.710],
    ["M9", 835.864, 28.710],
    ["M9", 829.864, 18.710],
    ["M9", 829.864, 23.710],
    ["M9", 829.864, 28.710],
    ["M9", 823.864, 18.710],
    ["M9", 823.864, 23.710],
    ["M9", 823.864, 28.710],
    ["M9", 931.864, 18.710],
    ["M9", 931.864, 23.710],
    ["M9", 931.864, 28.710],
    ["M9", 925.864, 18.710],
    ["M9", 925.864, 23.710],
    ["M9", 925.864, 28.710],
    ["M9", 1033.864, 18.710],
    ["M9", 1033.864, 23.710],
    ["M9", 1033.864, 28.710],
    ["M9", 1027.864, 18.710],
    ["M9", 1027.864, 23.710],
    ["M9", 1027.864, 28.710],
    ["M9", 1021.864, 18.710],
    ["M9", 1021.864, 23.710],
    ["M9", 1021.864, 28.710],
    ["M9", 1135.864, 18.710],
    ["M9", 1135.864, 23.710],
    ["M9", 1135.864, 28.710],
    ["M9", 1129.864, 18.710],
    ["M9", 1129.864, 23.710],
    ["M9", 1129.864, 28.710],
    ["M9", 1123.864, 18.710],
    ["M9", 1123.864, 23.710],
    ["M9", 1123.864, 28.710],
    ["M9", 1231.864, 18.710],
    ["M9", 1231.864, 23.710],
    ["M9", 1231.864, 28.710],
    ["M9", 1225.864, 18.710],
    ["M9", 1225.864, 23.710],
    ["M9", 1225.864, 28.710],
    ["M9", 1333.864, 18.710],
    ["M9", 1333.864, 23.710],
    ["M9", 1333.864, 28.710],
    ["M9", 1327.864, 18.710],
    ["M9", 1327.864, 23.710],
    ["M9", 1327.864, 28.710],
    ["M9", 1321.864, 18.710],
    ["M9", 1321.864, 23.710],
    ["M9", 1321.864, 28.710],
    ["M9", 1435.864, 18.710],
    ["M9", 1435.864, 23.710],
    ["M9", 1435.864, 28.710],
    ["M9", 1429.864, 18.710],
    ["M9", 1429.864, 23.710],
    ["M9", 1429.864, 28.710],
    ["M9", 1423.864, 18.710],
    ["M9", 1423.864, 23.710],
    ["M9", 1423.864, 28.710],
    ["M9", 1531.864, 18.710],
    ["M9", 1531.864, 23.710],
    ["M9", 1531.864, 28.710],
    ["M9", 1525.864, 18.710],
    ["M9", 1525.864, 23.710],
    ["M9", 1525.864, 28.710],
    ["M9", 1633.864, 18.710],
    ["M9", 1633.864, 23.710],
    ["M9", 1633.864, 28.710],
    ["M9", 1627.864, 18.710],
    ["M9", 1627.864, 23.710],
    ["M9", 1627.864, 28.710],
    ["M9", 1621.864, 18.710],
    ["M9", 1621.864, 23.710],
    ["M9", 1621.864, 28.710],
    ["M9", 1735.864, 18.710],
    ["M9", 1735.864, 23.710],
    ["M9", 1735.864, 28.710],
    ["M9", 1729.864, 18.710],
    ["M9", 1729.864, 23.710],
    ["M9", 1729.864, 28.710],
    ["M9", 1723.864, 18.710],
    ["M9", 1723.864, 23.710],
    ["M9", 1723.864, 28.710],
    ["M9", 85.864, 68.710],
    ["M9", 85.864, 73.710],
    ["M9", 85.864, 78.710],
    ["M9", 79.864, 68.710],
    ["M9", 79.864, 73.710],
    ["M9", 79.864, 78.710],
    ["M9", 73.864, 68.710],
    ["M9", 73.864, 73.710],
    ["M9", 73.864, 78.710],
    ["M9", 181.864, 68.710],
    ["M9", 181.864, 73.710],
    ["M9", 181.864, 78.710],
    ["M9", 175.864, 68.710],
    ["M9", 175.864, 73.710],
    ["M9", 175.864, 78.710],
    ["M9", 283.864, 68.710],
    ["M9", 283.864, 73.710],
    ["M9", 283.864, 78.710],
    ["M9", 277.864, 68.710],
    ["M9", 277.864, 73.710],
    ["M9", 277.864, 78.710],
    ["M9", 271.864, 68.710],
    ["M9", 271.864, 73.710],
    ["M9", 271.864, 78.710],
    ["M9", 385.864, 68.710],
    ["M9", 385.864, 73.710],
    ["M9", 385.864, 78.710],
    ["M9", 379.864, 68.710],
    ["M9", 379.864, 73.710],
    ["M9", 379.864, 78.710],
    ["M9", 373.864, 68.710],
    ["M9", 373.864, 73.710],
    ["M9", 373.864, 78.710],
    ["M9", 481.864, 68.710],
    ["M9", 481.864, 73.710],
    ["M9", 481.864, 78.710],
    ["M9", 475.864, 68.710],
    ["M9", 475.864, 73.710],
    ["M9", 475.864, 78.710],
    ["M9", 583.864, 68.710],
    ["M9", 583.864, 73.710],
    ["M9", 583.864, 78.710],
    ["M9", 577.864, 68.710],
    ["M9", 577.864, 73.710],
    ["M9", 577.864, 78.710],
    ["M9", 571.864, 68.710],
    ["M9", 571.864, 73.710],
    ["M9", 571.864, 78.710],
    ["M9", 685.864, 68.710],
    ["M9", 685.864, 73.710],
    ["M9", 685.864, 78.710],
    ["M9", 679.864, 68.710],
    ["M9", 679.864, 73.710],
    ["M9", 679.864, 78.710],
    ["M9", 673.864, 68.710],
    ["M9", 673.864, 73.710],
    ["M9", 673.864, 78.710],
    ["M9", 781.864, 68.710],
    ["M9", 781.864, 73.710],
    ["M9", 781.864, 78.710],
    ["M9", 775.864, 68.710],
    ["M9", 775.864, 73.710],
    ["M9", 775.864, 78.710],
    ["M9", 883.864, 68.710],
    ["M9", 883.864, 73.710],
    ["M9", 883.864, 78.710],
    ["M9", 877.864, 68.710],
    ["M9", 877.864, 73.710],
    ["M9", 877.864, 78.710],
    ["M9", 871.864, 68.710],
    ["M9", 871.864, 73.710],
    ["M9", 871.864, 78.710],
    ["M9", 985.864, 68.710],
    ["M9", 985.864, 73.710],
    ["M9", 985.864, 78.710],
    ["M9", 979.864, 68.710],
    ["M9", 979.864, 73.710],
    ["M9", 979.864, 78.710],
    ["M9", 973.864, 68.710],
    ["M9", 973.864, 73.710],
    ["M9", 973.864, 78.710],
    ["M9", 1081.864, 68.710],
    ["M9", 1081.864, 73.710],
    ["M9", 1081.864, 78.710],
    ["M9", 1075.864, 68.710],
    ["M9", 1075.864, 73.710],
    ["M9", 1075.864, 78.710],
    ["M9", 1183.864, 68.710],
    ["M9", 1183.864, 73.710],
    ["M9", 1183.864, 78.710],
    ["M9", 1177.864, 68.710],
    ["M9", 1177.864, 73.710],
    ["M9", 1177.864, 78.710],
    ["M9", 1171.864, 68.710],
    ["M9", 1171.864, 73.710],
    ["M9", 1171.864, 78.710],
    ["M9", 1285.864, 68.710],
    ["M9", 1285.864, 73.710],
    ["M9", 1285.864, 78.710],
    ["M9", 1279.864, 68.710],
    ["M9", 1279.864, 73.710],
    ["M9", 1279.864, 78.710],
    ["M9", 1273.864, 68.710],
    ["M9", 1273.864, 73.710],
    ["M9", 1273.864, 78.710],
    ["M9", 1381.864, 68.710],
    ["M9", 1381.864, 73.710],
    ["M9", 1381.864, 78.710],
    ["M9", 1375.864, 68.710],
    ["M9", 1375.864, 73.710],
    ["M9", 1375.864, 78.710],
    ["M9", 1483.864, 68.710],
    ["M9", 1483.864, 73.710],
    ["M9", 1483.864, 78.710],
    ["M9", 1477.864, 68.710],
    ["M9", 1477.864, 73.710],
    ["M9", 1477.864, 78.710],
    ["M9", 1471.864, 68.710],
    ["M9", 1471.864, 73.710],
    ["M9", 1471.864, 78.710],
    ["M9", 1585.864, 68.710],
    ["M9", 1585.864, 73.710],
    ["M9", 1585.864, 78.710],
    ["M9", 1579.864, 68.710],
    ["M9", 1579.864, 73.710],
    ["M9", 1579.864, 78.710],
    ["M9", 1573.864, 68.710],
    ["M9", 1573.864, 73.710],
    ["M9", 1573.864, 78.710],
    ["M9", 1681.864, 68.710],
    ["M9", 1681.864, 73.710],
    ["M9", 1681.864, 78.710],
    ["M9", 1675.864, 68.710],
    ["M9", 1675.864, 73.710],
    ["M9", 1675.864, 78.710],
    ["M9", 1783.864, 68.710],
    ["M9", 1783.864, 73.710],
    ["M9", 1783.864, 78.710],
    ["M9", 1777.864, 68.710],
    ["M9", 1777.864, 73.710],
    ["M9", 1777.864, 78.710],
    ["M9", 1771.864, 68.710],
    ["M9", 1771.864, 73.710],
    ["M9", 1771.864, 78.710],
    ["M9", 31.864, 118.710],
    ["M9", 31.864, 123.710],
    ["M9", 31.864, 128.710],
    ["M9", 25.864, 118.710],
    ["M9", 25.864, 123.710],
    ["M9", 25.864, 128.710],
    ["M9", 133.864, 118.710],
    ["M9", 133.864, 123.710],
    ["M9", 133.864, 128.710],
    ["M9", 127.864, 118.710],
    ["M9", 127.864, 123.710],
    ["M9", 127.864, 128.710],
    ["M9", 121.864, 118.710],
    ["M9", 121.864, 123.710],
    ["M9", 121.864, 128.710],
    ["M9", 235.864, 118.710],
    ["M9", 235.864, 123.710],
    ["M9", 235.864, 128.710],
    ["M9", 229.864, 118.710],
    ["M9", 229.864, 123.710],
    ["M9", 229.864, 128.710],
    ["M9", 223.864, 118.710],
    ["M9", 223.864, 123.710],
    ["M9", 223.864, 128.710],
    ["M9", 331.864, 118.710],
    ["M9", 331.864, 123.710],
    ["M9", 331.864, 128.710],
    ["M9", 325.864, 118.710],
    ["M9", 325.864, 123.710],
    ["M9", 325.864, 128.710],
    ["M9", 433.864, 118.710],
    ["M9", 433.864, 123.710],
    ["M9", 433.864, 128.710],
    ["M9", 427.864, 118.710],
    ["M9", 427.864, 123.710],
    ["M9", 427.864, 128.710],
    ["M9", 421.864, 118.710],
    ["M9", 421.864, 123.710],
    ["M9", 421.864, 128.710],
    ["M9", 535.864, 118.710],
    ["M9", 535.864, 123.710],
    ["M9", 535.864, 128.710],
    ["M9", 529.864, 118.710],
    ["M9", 529.864, 123.710],
    ["M9", 529.864, 128.710],
    ["M9", 523.864, 118.710],
    ["M9", 523.864, 123.710],
    ["M9", 523.864, 128.710],
    ["M9", 631.864, 118.710],
    ["M9", 631.864, 123.710],
    ["M9", 631.864, 128.710],
    ["M9", 625.864, 118.710],
    ["M9", 625.864, 123.710],
    ["M9", 625.864, 128.710],
    ["M9", 733.864, 118.710],
    ["M9", 733.864, 123.710],
    ["M9", 733.864, 128.710],
    ["M9", 727.864, 118.710],
    ["M9", 727.864, 123.710],
    ["M9", 727.864, 128.710],
    ["M9", 721.864, 118.710],
    ["M9", 721.864, 123.710],
    ["M9", 721.864, 128.710],
    ["M9", 835.864, 118.710],
    ["M9", 835.864, 123.710],
    ["M9", 835.864, 128.710],
    ["M9", 829.864, 118.710],
    ["M9", 829.864, 123.710],
    ["M9", 829.864, 128.710],
    ["M9", 823.864, 118.710],
    ["M9", 823.864, 123.710],
    ["M9", 823.864, 128.710],
    ["M9", 931.864, 118.710],
    ["M9", 931.864, 123.710],
    ["M9", 931.864, 128.710],
    ["M9", 925.864, 118.710],
    ["M9", 925.864, 123.710],
    ["M9", 925.864, 128.710],
    ["M9", 1033.864, 118.710],
    ["M9", 1033.864, 123.710],
    ["M9", 1033.864, 128.710],
    ["M9", 1027.864, 118.710],
    ["M9", 1027.864, 123.710],
    ["M9", 1027.864, 128.710],
    ["M9", 1021.864, 118.710],
    ["M9", 1021.864, 123.710],
    ["M9", 1021.864, 128.710],
    ["M9", 1135.864, 118.710],
    ["M9", 1135.864, 123.710],
    ["M9", 1135.864, 128.710],
    ["M9", 1129.864, 118.710],
    ["M9", 1129.864, 123.710],
    ["M9", 1129.864, 128.710],
    ["M9", 1123.864, 118.710],
    ["M9", 1123.864, 123.710],
    ["M9", 1123.864, 128.710],
    ["M9", 1231.864, 118.710],
    ["M9", 1231.864, 123.710],
    ["M9", 1231.864, 128.710],
    ["M9", 1225.864, 118.710],
    ["M9", 1225.864, 123.710],
    ["M9", 1225.864, 128.710],
    ["M9", 1333.864, 118.710],
    ["M9", 1333.864, 123.710],
    ["M9", 1333.864, 128.710],
    ["M9", 1327.864, 118.710],
    ["M9", 1327.864, 123.710],
    ["M9", 1327.864, 128.710],
    ["M9", 1321.864, 118.710],
    ["M9", 1321.864, 123.710],
    ["M9", 1321.864, 128.710],
    ["M9", 1435.864, 118.710],
    ["M9", 1435.864, 123.710],
    ["M9", 1435.864, 128.710],
    ["M9", 1429.864, 118.710],
    ["M9", 1429.864, 123.710],
    ["M9", 1429.864, 128.710],
    ["M9", 1423.864, 118.710],
    ["M9", 1423.864, 123.710],
    ["M9", 1423.864, 128.710],
    ["M9", 1531.864, 118.710],
    ["M9", 1531.864, 123.710],
    ["M9", 1531.864, 128.710],
    ["M9", 1525.864, 118.710],
    ["M9", 1525.864, 123.710],
    ["M9", 1525.864, 128.710],
    ["M9", 1633.864, 118.710],
    ["M9", 1633.864, 123.710],
    ["M9", 1633.864, 128.710],
    ["M9", 1627.864, 118.710],
    ["M9", 1627.864, 123.710],
    ["M9", 1627.864, 128.710],
    ["M9", 1621.864, 118.710],
    ["M9", 1621.864, 123.710],
    ["M9", 1621.864, 128.710],
    ["M9", 1735.864, 118.710],
    ["M9", 1735.864, 123.710],
    ["M9", 1735.864, 128.710],
    ["M9", 1729.864, 118.710],
    ["M9", 1729.864, 123.710],
    ["M9", 1729.864, 128.710],
    ["M9", 1723.864, 118.710],
    ["M9", 1723.864, 123.710],
    ["M9", 1723.864, 128.710],
]
sources.VSS = [
    ["M9", 82.864, 18.710],
    ["M9", 82.864, 23.710],
    ["M9", 82.864, 28.710],
    ["M9", 76.864, 18.710],
    ["M9", 76.864, 23.710],
    ["M9", 76.864, 28.710],
    ["M9", 184.864, 18.710],
    ["M9", 184.864, 23.710],
    ["M9", 184.864, 28.710],
    ["M9", 178.864, 18.710],
    ["M9", 178.864, 23.710],
    ["M9", 178.864, 28.710],
    ["M9", 172.864, 18.710],
    ["M9", 172.864, 23.710],
    ["M9", 172.864, 28.710],
    ["M9", 286.864, 18.710],
    ["M9", 286.864, 23.710],
    ["M9", 286.864, 28.710],
    ["M9", 280.864, 18.710],
    ["M9", 280.864, 23.710],
    ["M9", 280.864, 28.710],
    ["M9", 274.864, 18.710],
    ["M9", 274.864, 23.710],
    ["M9", 274.864, 28.710],
    ["M9", 382.864, 18.710],
    ["M9", 382.864, 23.710],
    ["M9", 382.864, 28.710],
    ["M9", 376.864, 18.710],
    ["M9", 376.864, 23.710],
    ["M9", 376.864, 28.710],
    ["M9", 484.864, 18.710],
    ["M9", 484.864, 23.710],
    ["M9", 484.864, 28.710],
    ["M9", 478.864, 18.710],
    ["M9", 478.864, 23.710],
    ["M9", 478.864, 28.710],
    ["M9", 472.864, 18.710],
    ["M9", 472.864, 23.710],
    ["M9", 472.864, 28.710],
    ["M9", 586.864, 18.710],
    ["M9", 586.864, 23.710],
    ["M9", 586.864, 28.710],
    ["M9", 580.864, 18.710],
    ["M9", 580.864, 23.710],
    ["M9", 580.864, 28.710],
    ["M9", 574.864, 18.710],
    ["M9", 574.864, 23.710],
    ["M9", 574.864, 28.710],
    ["M9", 682.864, 18.710],
    ["M9", 682.864, 23.710],
    ["M9", 682.864, 28.710],
    ["M9", 676.864, 18.710],
    ["M9", 676.864, 23.710],
    ["M9", 676.864, 28.710],
    ["M9", 784.864, 18.710],
    ["M9", 784.864, 23.710],
    ["M9", 784.864, 28.710],
    ["M9", 778.864, 18.710],
    ["M9", 778.864, 23.710],
    ["M9", 778.864, 28.710],
    ["M9", 772.864, 18.710],
    ["M9", 772.864, 23.710],
    ["M9", 772.864, 28.710],
    ["M9", 886.864, 18.710],
    ["M9", 886.864, 23.710],
    ["M9", 886.864, 28.710],
    ["M9", 880.864, 18.710],
    ["M9", 880.864, 23.710],
    ["M9", 880.864, 28.710],
    ["M9", 874.864, 18.710],
    ["M9", 874.864, 23.710],
    ["M9", 874.864, 28.710],
    ["M9", 982.864, 18.710],
    ["M9", 982.864, 23.710],
    ["M9", 982.864, 28.710],
    ["M9", 976.864, 18.710],
    ["M9", 976.864, 23.710],
    ["M9", 976.864, 28.710],
    ["M9", 1084.864, 18.710],
    ["M9", 1084.864, 23.710],
    ["M9", 1084.864, 28.710],
    ["M9", 1078.864, 18.710],
    ["M9", 1078.864, 23.710],
    ["M9", 1078.864, 28.710],
    ["M9", 1072.864, 18.710],
    ["M9", 1072.864, 23.710],
    ["M9", 1072.864, 28.710],
    ["M9", 1186.864, 18.710],
    ["M9", 1186.864, 23.710],
    ["M9", 1186.864, 28.710],
    ["M9", 1180.864, 18.710],
    ["M9", 1180.864, 23.710],
    ["M9", 1180.864, 28.710],
    ["M9", 1174.864, 18.710],
    ["M9", 1174.864, 23.710],
    ["M9", 1174.864, 28.710],
    ["M9", 1282.864, 18.710],
    ["M9", 1282.864, 23.710],
    ["M9", 1282.864, 28.710],
    ["M9", 1276.864, 18.710],
    ["M9", 1276.864, 23.710],
    ["M9", 1276.864, 28.710],
    ["M9", 1384.864, 18.710],
    ["M9", 1384.864, 23.710],
    ["M9", 1384.864, 28.710],
    ["M9", 1378.864, 18.710],
    ["M9", 1378.864, 23.710],
    ["M9", 1378.864, 28.710],
    ["M9", 1372.864, 18.710],
    ["M9", 1372.864, 23.710],
    ["M9", 1372.864, 28.710],
    ["M9", 1486.864, 18.710],
    ["M9", 1486.864, 23.710],
    ["M9", 1486.864, 28.710],
    ["M9", 1480.864, 18.710],
    ["M9", 1480.864, 23.710],
    ["M9", 1480.864, 28.710],
    ["M9", 1474.864, 18.710],
    ["M9", 1474.864, 23.710],
    ["M9", 1474.864, 28.710],
    ["M9", 1582.864, 18.710],
    ["M9", 1582.864, 23.710],
    ["M9", 1582.864, 28.710],
    ["M9", 1576.864, 18.710],
    ["M9", 1576.864, 23.710],
    ["M9", 1576.864, 28.710],
    ["M9", 1684.864, 18.710],
    ["M9", 1684.864, 23.710],
    ["M9", 1684.864, 28.710],
    ["M9", 1678.864, 18.710],
    ["M9", 1678.864, 23.710],
    ["M9", 1678.864, 28.710],
    ["M9", 1672.864, 18.710],
    ["M9", 1672.864, 23.710],
    ["M9", 1672.864, 28.710],
    ["M9", 1786.864, 18.710],
    ["M9", 1786.864, 23.710],
    ["M9", 1786.864, 28.710],
    ["M9", 1780.864, 18.710],
    ["M9", 1780.864, 23.710],
    ["M9", 1780.864, 28.710],
    ["M9", 1774.864, 18.710],
    ["M9", 1774.864, 23.710],
    ["M9", 1774.864, 28.710],
    ["M9", 34.864, 68.710],
    ["M9", 34.864, 73.710],
    ["M9", 34.864, 78.710],
    ["M9", 28.864, 68.710],
    ["M9", 28.864, 73.710],
    ["M9", 28.864, 78.710],
    ["M9", 22.864, 68.710],
    ["M9", 22.864, 73.710],
    ["M9", 22.864, 78.710],
    ["M9", 136.864, 68.710],
    ["M9", 136.864, 73.710],
    ["M9", 136.864, 78.710],
    ["M9", 130.864, 68.710],
    ["M9", 130.864, 73.710],
    ["M9", 130.864, 78.710],
    ["M9", 124.864, 68.710],
    ["M9", 124.864, 73.710],
    ["M9", 124.864, 78.710],
    ["M9", 232.864, 68.710],
    ["M9", 232.864, 73.710],
    ["M9", 232.864, 78.710],
    ["M9", 226.864, 68.710],
    ["M9", 226.864, 73.710],
    ["M9", 226.864, 78.710],
    ["M9", 334.864, 68.710],
    ["M9", 334.864, 73.710],
    ["M9", 334.864, 78.710],
    ["M9", 328.864, 68.710],
    ["M9", 328.864, 73.710],
    ["M9", 328.864, 78.710],
    ["M9", 322.864, 68.710],
    ["M9", 322.864, 73.710],
    ["M9", 322.864, 78.710],
    ["M9", 436.864, 68.710],
    ["M9", 436.864, 73.710],
    ["M9", 436.864, 78.710],
    ["M9", 430.864, 68.710],
    ["M9", 430.864, 73.710],
    ["M9", 430.864, 78.710],
    ["M9", 424.864, 68.710],
    ["M9", 424.864, 73.710],
    ["M9", 424.864, 78.710],
    ["M9", 532.864, 68.710],
    ["M9", 532.864, 73.710],
    ["M9", 532.864, 78.710],
    ["M9", 526.864, 68.710],
    ["M9", 526.864, 73.710],
    ["M9", 526.864, 78.710],
    ["M9", 634.864, 68.710],
    ["M9", 634.864, 73.710],
    ["M9", 634.864, 78.710],
    ["M9", 628.864, 68.710],
    ["M9", 628.864, 73.710],
    ["M9", 628.864, 78.710],
    ["M9", 622.864, 68.710],
    ["M9", 622.864, 73.710],
    ["M9", 622.864, 78.710],
    ["M9", 736.864, 68.710],
    ["M9", 736.864, 73.710],
    ["M9", 736.864, 78.710],
    ["M9", 730.864, 68.710],
    ["M9", 730.864, 73.710],
    ["M9", 730.864, 78.710],
    ["M9", 724.864, 68.710],
    ["M9", 724.864, 73.710],
    ["M9", 724.864, 78.710],
    ["M9", 832.864, 68.710],
    ["M9", 832.864, 73.710],
    ["M9", 832.864, 78.710],
    ["M9", 826.864, 68.710],
    ["M9", 826.864, 73.710],
    ["M9", 826.864, 78.710],
    ["M9", 934.864, 68.710],
    ["M9", 934.864, 73.710],
    ["M9", 934.864, 78.710],
    ["M9", 928.864, 68.710],
    ["M9", 928.864, 73.710],
    ["M9", 928.864, 78.710],
    ["M9", 922.864, 68.710],
    ["M9", 922.864, 73.710],
    ["M9", 922.864, 78.710],
    ["M9", 1036.864, 68.710],
    ["M9", 1036.864, 73.710],
    ["M9", 1036.864, 78.710],
    ["M9", 1030.864, 68.710],
    ["M9", 1030.864, 73.710],
    ["M9", 1030.864, 78.710],
    ["M9", 1024.864, 68.710],
    ["M9", 1024.864, 73.710],
    ["M9", 1024.864, 78.710],
    ["M9", 1132.864, 68.710],
    ["M9", 1132.864, 73.710],
    ["M9", 1132.864, 78.710],
    ["M9", 1126.864, 68.710],
    ["M9", 1126.864, 73.710],
    ["M9", 1126.864, 78.710],
    ["M9", 1234.864, 68.710],
    ["M9", 1234.864, 73.710],
    ["M9", 1234.864, 78.710],
    ["M9", 1228.864, 68.710],
    ["M9", 1228.864, 73.710],
    ["M9", 1228.864, 78.710],
    ["M9", 1222.864, 68.710],
    ["M9", 1222.864, 73.710],
    ["M9", 1222.864, 78.710],
    ["M9", 1336.864, 68.710],
    ["M9", 1336.864, 73.710],
    ["M9", 1336.864, 78.710],
    ["M9", 1330.864, 68.710],
    ["M9", 1330.864, 73.710],
    ["M9", 1330.864, 78.710],
    ["M9", 1324.864, 68.710],
    ["M9", 1324.864, 73.710],
    ["M9", 1324.864, 78.710],
    ["M9", 1432.864, 68.710],
    ["M9", 1432.864, 73.710],
    ["M9", 1432.864, 78.710],
    ["M9", 1426.864, 68.710],
    ["M9", 1426.864, 73.710],
    ["M9", 1426.864, 78.710],
    ["M9", 1534.864, 68.710],
    ["M9", 1534.864, 73.710],
    ["M9", 1534.864, 78.710],
    ["M9", 1528.864, 68.710],
    ["M9", 1528.864, 73.710],
    ["M9", 1528.864, 78.710],
    ["M9", 1522.864, 68.710],
    ["M9", 1522.864, 73.710],
    ["M9", 1522.864, 78.710],
    ["M9", 1636.864, 68.710],
    ["M9", 1636.864, 73.710],
    ["M9", 1636.864, 78.710],
    ["M9", 1630.864, 68.710],
    ["M9", 1630.864, 73.710],
    ["M9", 1630.864, 78.710],
    ["M9", 1624.864, 68.710],
    ["M9", 1624.864, 73.710],
    ["M9", 1624.864, 78.710],
    ["M9", 1732.864, 68.710],
    ["M9", 1732.864, 73.710],
    ["M9", 1732.864, 78.710],
    ["M9", 1726.864, 68.710],
    ["M9", 1726.864, 73.710],
    ["M9", 1726.864, 78.710],
    ["M9", 82.864, 118.710],
    ["M9", 82.864, 123.710],
    ["M9", 82.864, 128.710],
    ["M9", 76.864, 118.710],
    ["M9", 76.864, 123.710],
    ["M9", 76.864, 128.710],
    ["M9", 184.864, 118.710],
    ["M9", 184.864, 123.710],
    ["M9", 184.864, 128.710],
    ["M9", 178.864, 118.710],
    ["M9", 178.864, 123.710],
    ["M9", 178.864, 128.710],
    ["M9", 172.864, 118.710],
    ["M9", 172.864, 123.710],
    ["M9", 172.864, 128.710],
    ["M9", 286.864, 118.710],
    ["M9", 286.864, 123.710],
    ["M9", 286.864, 128.710],
    ["M9", 280.864, 118.710],
    ["M9", 280.864, 123.710],
    ["M9", 280.864, 128.710],
    ["M9", 274.864, 118.710],
    ["M9", 274.864, 123.710],
    ["M9", 274.864, 128.710],
    ["M9", 382.864, 118.710],
    ["M9", 382.864, 123.710],
    ["M9", 382.864, 128.710],
    ["M9", 376.864, 118.710],
    ["M9", 376.864, 123.710],
    ["M9", 376.864, 128.710],
    ["M9", 484.864, 118.710],
    ["M9", 484.864, 123.710],
    ["M9", 484.864, 128.710],
    ["M9", 478.864, 118.710],
    ["M9", 478.864, 123.710],
    ["M9", 478.864, 128.710],
    ["M9", 472.864, 118.710],
    ["M9", 472.864, 123.710],
    ["M9", 472.864, 128.710],
    ["M9", 586.864, 118.710],
    ["M9", 586.864, 123.710],
    ["M9", 586.864, 128.710],
    ["M9", 580.864, 118.710],
    ["M9", 580.864, 123.710],
    ["M9", 580.864, 128.710],
    ["M9", 574.864, 118.710],
    ["M9", 574.864, 123.710],
    ["M9", 574.864, 128.710],
    ["M9", 682.864, 118.710],
    ["M9", 682.864, 123.710],
    ["M9", 682.864, 128.710],
    ["M9", 676.864, 118.710],
    ["M9", 676.864, 123.710],
    ["M9", 676.864, 128.710],
    ["M9", 784.864, 118.710],
    ["M9", 784.864, 123.710],
    ["M9", 784.864, 128.710],
    ["M9", 778.864, 118.710],
    ["M9", 778.864, 123.710],
    ["M9", 778.864, 128.710],
    ["M9", 772.864, 118.710],
    ["M9", 772.864, 123.710],
    ["M9", 772.864, 128.710],
    ["M9", 886.864, 118.710],
    ["M9", 886.864, 123.710],
    ["M9", 886.864, 128.710],
    ["M9", 880.864, 118.710],
    ["M9", 880.864, 123.710],
    ["M9", 880.864, 128.710],
    ["M9", 874.864, 118.710],
    ["M9", 874.864, 123.710],
    ["M9", 874.864, 128.710],
    ["M9", 982.864, 118.710],
    ["M9", 982.864, 123.710],
    ["M9", 982.864, 128.710],
    ["M9", 976.864, 118.710],
    ["M9", 976.864, 123.710],
    ["M9", 976.864, 128.710],
    ["M9", 1084.864, 118.710],
    ["M9", 1084.864, 123.710],
    ["M9", 1084.864, 128.710],
    ["M9", 1078.864, 118.710],
    ["M9", 1078.864, 123.710],
    ["M9", 1078.864, 128.710],
    ["M9", 1072.864, 118.710],
    ["M9", 1072.864, 123.710],
    ["M9", 1072.864, 128.710],
    ["M9", 1186.864, 118.710],
    ["M9", 1186.864, 123.710],
    ["M9", 1186.864, 128.710],
    ["M9", 1180.864, 118.710],
    ["M9", 1180.864, 123.710],
    ["M9", 1180.864, 128.710],
    ["M9", 1174.864, 118.710],
    ["M9", 1174.864, 123.710],
    ["M9", 1174.864, 128.710],
    ["M9", 1282.864, 118.710],
    ["M9", 1282.864, 123.710],
    ["M9", 1282.864, 128.710],
    ["M9", 1276.864, 118.710],
    ["M9", 1276.864, 123.710],
    ["M9", 1276.864, 128.710],
    ["M9", 1384.864, 118.710],
    ["M9", 1384.864, 123.710],
    ["M9", 1384.864, 128.710],
    ["M9", 1378.864, 118.710],
    ["M9", 1378.864, 123.710],
    ["M9", 1378.864, 128.710],
    ["M9", 1372.864, 118.710],
    ["M9", 1372.864, 123.710],
    ["M9", 1372.864, 128.710],
    ["M9", 1486.864, 118.710],
    ["M9", 1486.864, 123.710],
    ["M9", 1486.864, 128.710],
    ["M9", 1480.864, 118.710],
    ["M9", 1480.864, 123.710],
    ["M9", 1480.864, 128.710],
    ["M9", 1474.864, 118.710],
    ["M9", 1474.864, 123.710],
    ["M9", 1474.864, 128.710],
    ["M9", 1582.864, 118.710],
    ["M9", 1582.864, 123.710],
    ["M9", 1582.864, 128.710],
    ["M9", 1576.864, 118.710],
    ["M9", 1576.864, 123.710],
    ["M9", 1576.864, 128.710],
    ["M9", 1684.864, 118.710],
    ["M9", 1684.864, 123.710],
    ["M9", 1684.864, 128.710],
    ["M9", 1678.864, 118.710],
    ["M9", 1678.864, 123.710],
    ["M9", 1678.864, 128.710],
    ["M9", 1672.864, 118.710],
    ["M9", 1672.864, 123.710],
    ["M9", 1672.864, 128.710],
    ["M9", 1786.864, 118.710],
    ["M9", 1786.864, 123.710],
    ["M9", 1786.864, 128.710],
    ["M9", 1780.864, 118.710],
    ["M9", 1780.864, 123.710],
    ["M9", 1780.864, 128.710],
    ["M9", 1774.864, 118.710],
    ["M9", 1774.864, 123.710],
    ["M9", 1774.864, 128.710],
]
