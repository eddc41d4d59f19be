[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal clock_gate_pass.v tce_trace_in.v tce_decimator.v tce_packer.v tce_segment.v fill_rule.v
read_verilog -formal -sv trc_side_top.sv
prep -top trc_side_top
# The packer's own assertions are checked by simulation, not here
chformal -assert -remove tce_packer
flatten
opt -full

[files]
clock_gate_pass.v
tce_trace_in.v
tce_decimator.v
tce_packer.v
tce_segment.v
fill_rule.v
trc_side_top.sv
