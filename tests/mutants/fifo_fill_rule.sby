[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal tce_sync.v fill_rule.v clock_gate_model.v tce_axi_writer.v
read_verilog -lib tce_ram_128x64_2p.v
read_verilog -formal -sv checked_spill_fifo.v fifo_fill_top.sv
prep -top fifo_fill_top
cutpoint -blackbox
flatten

# Every register starts from zero, with both resets asserted
setundef -undriven -zero -init
opt -full

[files]
tce_sync.v
fill_rule.v
clock_gate_model.v
tce_axi_writer.v
tce_ram_128x64_2p.v
checked_spill_fifo.v
fifo_fill_top.sv
fifo_fill_rule.vh
fifo_input_rules.vh
