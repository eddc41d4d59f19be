[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal clock_gate_pass.v tce_encoder.v
read_verilog -formal -sv encoder_length_top.sv
prep -top encoder_length_top
flatten
opt -full

[files]
clock_gate_pass.v
tce_encoder.v
encoder_length_top.sv
