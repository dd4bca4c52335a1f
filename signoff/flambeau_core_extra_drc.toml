include = ["signoff/flambeau_core.limits.toml", "signoff/flambeau_core.common.toml"]
patience = 4
design = "designs/flambeau_core.json"

# The frozen partition's DRC with the kit's extra rules as well as the main
# ones, run with '--only drc' beside the partition's sign-off. The partition's
# own configuration leaves the extra rules out, as a release of over 10,000
# cells does, and the chip takes a partition whose DRC passed as a black box,
# so no other run reads the extra rules inside the partition.
[files]
synth = "build/flambeau_core/orfs/results/ihp-sg13g2/flambeau_core/base/1_2_yosys.v"
odb = "build/flambeau_core/6_final.odb"
gds = "build/flambeau_core/6_final.gds"

[decks]
extra_rules = true
