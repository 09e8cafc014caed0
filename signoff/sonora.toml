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

# Pin order, committed for chip integration
[[rebuilt]]
committed = "doc/sonora_pins.txt"
built = "$flow/handoff/sonora_pins.txt"
