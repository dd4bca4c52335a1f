include = ["signoff/flambeau_core.limits.toml", "signoff/flambeau_core.common.toml"]
patience = 4
design = "build/eco/designs/flambeau_core.json"

# The production revision, built by 'make eco' from the patches in eco/ on
# a copy of the checkout and on the frozen routed database
[files]
synth = "build/eco/flambeau_core/orfs/results/ihp-sg13g2/flambeau_core/base/1_2_yosys.v"
odb = "build/eco/flambeau_core/6_final.odb"
gds = "build/eco/flambeau_core/6_final.gds"

# FROZEN DATABASE
# Mapped onto the spare pool, the patch missed setup by 18.4 ns on the pool's
# long single-strength wires, so it is made of new cells, and the base layers
# change. Fillers and decaps are placed again around the new cells.
[frozen]
start = "build/flambeau_core/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells leaves
# them out, and they take most of an hour here. The setting stands in this
# file and not in the common part, so that flambeau_core_extra_drc.toml can
# run them on the same partition.
[decks]
extra_rules = false
