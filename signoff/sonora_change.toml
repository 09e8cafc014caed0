# Release 1.2: release 1.1's signed-off layout with the report change made in
# metal on spare cells
include = ["signoff/sonora.limits.toml", "signoff/sonora_power.toml", "signoff/sonora_common.toml"]
design = "$change/src/designs/sonora.json"
patience = 4

[vars]
flow = "build/flow"
change = "build/change"

[files]
synth = "$change/synth/1_synth.v"
odb = "$change/9_final.odb"
gds = "$change/9_final.gds"

# Base layers, pins and outline as signed off in release 1.1. The change
# routes on Metal1 to Metal3 with Via1 and Via2, so every layer from Via3 up
# is held.
[frozen]
start = "$flow/8_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
built = "$change/handoff/sonora_pins.txt"
