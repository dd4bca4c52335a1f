include = ["signoff/flambeau_core.limits.toml", "signoff/flambeau_core.common.toml"]
patience = 4
design = "designs/flambeau_core.json"

[files]
synth = "build/flambeau_core/orfs/results/ihp-sg13g2/flambeau_core/base/1_2_yosys.v"
odb = "build/flambeau_core/6_final.odb"
gds = "build/flambeau_core/6_final.gds"

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells leaves
# them out, and they take most of an hour here. The setting stands in this
# file and not in the common part, so that flambeau_core_extra_drc.toml can
# run them on the same partition.
[decks]
extra_rules = false
