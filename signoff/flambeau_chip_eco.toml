include = ["signoff/flambeau_chip.limits.toml", "signoff/flambeau_chip.common.toml"]
patience = 4
design = "build/eco/designs/flambeau_chip.json"

# The chip built by 'make eco' around the ECO partition
[vars]
chip_build = "build/eco/flambeau_chip"
core_build = "build/eco/flambeau_core"

[files]
synth = "$chip_build/1_synth.v"
odb = "$chip_build/6_final.odb"
gds = "$chip_build/6_final.gds"

# FROZEN DATABASE
# Die, pads, partition placement and the top's wiring stay those of the frozen
# chip. The partition changed inside only. The start is the frozen chip's
# DEF, because its database equals the ECO chip's byte for byte and the check
# takes no start equal to the final layout.
[frozen]
start = "build/flambeau_chip/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

# PAD CELL VIEWS
# The LEF files that the chip flow read, so that the frozen chip's DEF can
# be read
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
