# ixe_engine: limits of the engine partition, from the Macoma-IXE requirements
# Timing at SS 0.63 V 100 C with OCV, hold at FF as well (the kit's SS, TT and FF corners).

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 25,000 cells of one engine
cells = 50000

# Clocks by mode: core clock 850 MHz, scan shift 100 MHz on the same port
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop: 3% per rail at 1.25 times full load for both levels together.
# Measured at full load (1.0 times), so the levels share 2.4%: 0.8% here, 1.6% at the cluster.
[limits]
ir_drop_pct = 0.8

# Partition layers M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Power and IR at the target corner. Each SRAM adds 3 mW in every cycle on top
# of its model's own power: sign-off has no figure weighted by the enable, so
# this bounds the requirement's 3 mW while enabled from above.
[power]
corner   = "SS"
macro_mw = { fakeram7_64x256 = 3.0 }

# Outline at RTL freeze: the 2:1 rectangle at 53% starting utilization
# (cells after synthesis and the five SRAMs over the core), 218.70 x 109.35 um
[[goal]]
figure = "die_area_um2"
max    = 24000
