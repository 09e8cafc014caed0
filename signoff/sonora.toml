include = ["signoff/sonora.limits.toml", "signoff/sonora_power.toml", "signoff/sonora_common.toml"]
design = "designs/sonora.json"
patience = 4

[vars]
flow = "build/flow"

# The 144 MHz grade: the modes read the grade from SONORA_MHZ
[[mode]]
name = "func"
sdc = ["sdc/sonora_func.sdc"]
vars = { SONORA_MHZ = "144" }

[[mode]]
name = "shift"
sdc = ["sdc/sonora_shift.sdc"]
vars = { SONORA_MHZ = "144" }

[[mode]]
name = "capture"
sdc = ["sdc/sonora_capture.sdc"]
vars = { SONORA_MHZ = "144" }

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

# Release 1.4 keeps most of release 1.3's power saving at the 144 MHz grade:
# at most 36.0 mW on the workload (release 1.3: 33.31 mW). The clock network
# and the groups are recorded beside release 1.3's (clock 7.54, sequential
# 15.03, combinational 3.65, macro 7.10, leakage 0.048 mW).
[[goal]]
figure = "power_mw"
max = 36.0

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
