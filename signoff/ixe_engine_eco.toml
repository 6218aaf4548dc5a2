# ============================================================================
# ixe_engine_eco.toml : sign-off configuration of the partition's release 1.2
# ============================================================================

# Release 1.2 is a metal-only ECO on release 1.1's routed partition: spare
# cells take the write-rate fix of the RTL patch in eco/, and only the nets
# that they join are routed again. The design description is the patched
# copy of the sources that make writes.
include = ["signoff/ixe_engine.limits.toml"]
design  = "build/release_1_2/source/designs/ixe_engine.json"

[files]
synth = "build/release_1_2/ixe_engine/synth/ixe_engine.v"
def   = "build/release_1_2/ixe_engine/metal/ixe_engine.def"
gds   = "build/release_1_2/ixe_engine/metal/ixe_engine.gds"

# ----------------------------------------------------------------------------
# Frozen: release 1.1's final layout
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized, and the masks from V3 up hold.
[frozen]
start  = "build/ixe_engine/repair/ixe_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Seven nets: the cut, its old driver's new net, the term's two nets, the
# spare group's tie net and the two nets between the spare gates
[[goal]]
figure = "nets_rerouted"
max    = 7

# Most idle write cycles of any engine after one thread end in run
# test=stall (Macoma-IXE Interface Specification, section 9)
[[goal]]
figure = "bench_thread_end_idle_cycles"
max    = 4

# The release keeps 10 ps of setup and hold at every corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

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
