[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal tce_sync.v tce_handshake.v clock_gate_model.v
read_verilog -formal -sv sampled_reg_ring.v noc_status_top.sv
prep -top noc_status_top
flatten

# Every register starts from zero, as after power-up in the simulator
setundef -undriven -zero -init
opt -full

[files]
tce_sync.v
tce_handshake.v
clock_gate_model.v
sampled_reg_ring.v
noc_status_sample.vh
noc_status_top.sv
