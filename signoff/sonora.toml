include = ["signoff/sonora.limits.toml", "signoff/sonora_power.toml", "signoff/sonora_common.toml"]
design = "designs/sonora.json"
patience = 4

[vars]
flow = "build/flow"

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

# Release 1.3, power recovery: 15% below release 1.2's 43.95 mW on the
# workload, and the clock network at most 11.0 mW (12.94 in release 1.2)
[[goal]]
figure = "power_mw"
max = 37.5

[[goal]]
figure = "clock_power_mw"
max = 11.0

# Recorded beside release 1.2's: sequential 20.20, combinational 3.72,
# macro 7.10, leakage 0.05 mW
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
