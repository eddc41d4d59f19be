[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal tce_sync.v
read_verilog -lib tce_ram_128x64_2p.v
read_verilog -formal -sv checked_spill_fifo.v
prep -top tce_spill_fifo
cutpoint -blackbox

# Every register starts from zero, with both resets asserted
setundef -undriven -zero -init
opt -full

[files]
tce_sync.v
tce_ram_128x64_2p.v
checked_spill_fifo.v
fifo_pointer_rule.vh
fifo_input_rules.vh
