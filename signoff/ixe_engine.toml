# ============================================================================
# ixe_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/ixe_engine.limits.toml"
design  = "designs/ixe_engine.json"

[files]
synth = "build/ixe_engine/synth/ixe_engine.v"
def   = "build/ixe_engine/eco/ixe_engine.def"
gds   = "build/ixe_engine/eco/ixe_engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ixe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ixe_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets inside the cluster
# ----------------------------------------------------------------------------
# North edge (dispatch, completion, configuration, reset, scan): 30% of the
# period outside the partition, the dispatch slice's share
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Bank ports: the cluster's 470 ps plus the south strip's buffer and wire
[[timing.port]]
name      = "bank_*"
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
# Bits 63:60 of a dispatch beat hold the first beat's opcode, which the top
# has already decoded, and reserved bits of the other two beats (Macoma-IXE
# Interface Specification, 5.2). The engine reads no field there, so
# synthesis drops the boundary buffer's four bits behind these pins.
[[allow]]
what   = "unread_input"
names  = ["disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]"]
reason = "bits 63:60 of a dispatch beat carry the decoded opcode or reserved bits, which the engine never reads"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after the floorplan"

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
