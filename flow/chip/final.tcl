read_db $::env(CHIP_RESULTS)/5_route.odb

# The DEF feeds the GDS stream and the netlist the hand-off.
write_db $::env(CHIP_RESULTS)/6_final.odb
write_def $::env(CHIP_RESULTS)/6_final.def
write_verilog $::env(CHIP_RESULTS)/6_final.v
