# macoma_ixe: limits of the cluster top, from the Macoma-IXE requirements
# Timing at SS 0.63 V 100 C with OCV, hold at FF as well (the kit's SS, TT and FF corners).

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 14,000 cells of the shared top logic
cells = 28000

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

# Bank ports: 470 ps outside delay, TSV field next door
[[timing.port]]
name      = "bank_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Command and completion ports: 590 ps outside delay, channel controller across the die
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Static IR drop: 3% per rail at 1.25 times full load for both levels together.
# Measured at full load (1.0 times), so the levels share 2.4%: 1.6% here, 0.8% in each partition.
[limits]
ir_drop_pct = 1.6

# Top layers: signals M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power and IR at the target corner
[power]
corner = "SS"

# Sustained throughput on the full-load run, from the testbench line FIGURE compares_per_kcycle
[[goal]]
figure = "bench_compares_per_kcycle"
min    = 900

# Outline at RTL freeze: eight partitions in a row, channels of at most 10 um,
# the south port-buffer strip and the north strip, 1,808.03 x 147.42 um
[[goal]]
figure = "die_area_um2"
max    = 270000
