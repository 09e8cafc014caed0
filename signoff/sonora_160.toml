include = ["signoff/sonora_160.limits.toml", "signoff/sonora_power.toml", "signoff/sonora_common.toml"]
design = "designs/sonora.json"
patience = 4

[vars]
flow = "build/flow"

# The 160 MHz grade: the modes read the grade from SONORA_MHZ
[[mode]]
name = "func"
sdc = ["sdc/sonora_func.sdc"]
vars = { SONORA_MHZ = "160" }

[[mode]]
name = "shift"
sdc = ["sdc/sonora_shift.sdc"]
vars = { SONORA_MHZ = "160" }

[[mode]]
name = "capture"
sdc = ["sdc/sonora_capture.sdc"]
vars = { SONORA_MHZ = "160" }

# The workload runs at this grade's clocks (the bench takes clk_afe as three
# clk_dsp periods).
[power]
workload = "test=workload +period_ns=6.25"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/8_final.odb"
gds = "$flow/8_final.gds"

# Outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 1899.45
max = 1899.45

[[goal]]
figure = "die_height_um"
min = 1266.30
max = 1266.30

# Power of the 160 MHz grade on the workload, recorded
[[goal]]
figure = "power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "leakage_power_mw"

# Pin order, committed for chip integration
[[rebuilt]]
committed = "doc/sonora_pins.txt"
built = "$flow/handoff/sonora_pins.txt"
