# Sonora-EMR pen scanner engine: the specification's limits.
# Slow corner 1.08 V 125 C for setup, fast corner for hold (the kit's default corners).

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # the planned 31,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
corner = "slow_1p08V_125C"         # IR drop and power at the slow corner, where the targets are set

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
# In shift, clk_dsp and clk_afe clock only the controllers' own flops; shift clocks are scan_clk*.
[[timing.clock]]
name = "clk_dsp*"
modes = ["func", "shift", "capture"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_afe*"
modes = ["func", "shift", "capture"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = "clk_ring*"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Any other clock: a shift clock is a scan_clk, any other is held to clk_dsp.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

# Ports. The coil front end is source-synchronous, so its budgets count from the clk_afe pin.
[[timing.port]]
name = "afe_*"
modes = ["func", "capture"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 8.3]
against = "pin"

[[timing.port]]
name = "rpt_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "cfg_*"
modes = ["func", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports, and every other port while shifting.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 25.0

# Sustained workload: clk_dsp cycles per sample set.
[[goal]]
figure = "bench_set_cycles"
max = 48

# Outline frozen with the RTL: 1,899.45 x 1,266.30 um, 3:2, 53% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 2405274
