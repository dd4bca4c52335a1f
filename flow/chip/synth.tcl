yosys -import

# The top is wiring only: the pads come from the kit's IO Liberty and the
# partition from its own RTL, both as black boxes.
read_liberty -lib $::env(IO_LIBERTY)
read_verilog -lib $::env(CORE_VERILOG)
read_verilog $::env(CHIP_VERILOG)
hierarchy -check -top flambeau_chip

# Nothing but the pads and the partition may remain.
yosys proc
opt_clean
select -assert-none flambeau_chip/c:* flambeau_chip/t:sg13g2_IOPad* %d flambeau_chip/t:flambeau_core %d
write_verilog -noattr -noexpr $::env(CHIP_SYNTH)
