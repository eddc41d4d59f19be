[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal clock_gate_pass.v tce_index_table.v tce_ram_256x64_sp.v fakeram_256x64.v
read_verilog -formal -sv index_table_top.sv
prep -top index_table_top
flatten
memory_map
opt -full

[files]
clock_gate_pass.v
tce_index_table.v
tce_ram_256x64_sp.v
fakeram_256x64.v
index_table_top.sv
