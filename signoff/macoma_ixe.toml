# ============================================================================
# macoma_ixe.toml : sign-off configuration of the cluster top
# ============================================================================

include = "signoff/macoma_ixe.limits.toml"
design  = "designs/macoma_ixe.json"

[files]
synth = "build/macoma_ixe/synth/macoma_ixe.v"
def   = "build/macoma_ixe/route/macoma_ixe.def"
gds   = "build/macoma_ixe/route/macoma_ixe.gds"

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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Engine partition, hardened. The abstract is the cluster's copy of the
# hand-off abstract, the one the layout is made with, which leaves only the
# M6 bands open over the partition.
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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into 32 chains after the floorplan"

# ----------------------------------------------------------------------------
# Power workload: the full-load window that the bench prints
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
