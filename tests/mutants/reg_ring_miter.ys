# =============================================================================
# reg_ring_miter.ys    Miter of the register ring against a changed copy
# =============================================================================

# Both copies start from zeros, as after power-up in the simulator, and every
# input (the three clocks and resets among them) is free.
read_verilog -formal tce_sync.v tce_handshake.v clock_gate_model.v
read_verilog -formal tce_reg_ring.v changed_handshake.v changed_reg_ring.v
read_verilog -formal -sv reg_ring_miter.sv
prep -top reg_ring_miter
setundef -undriven -zero -init

# The three clocks become inputs sampled on one global clock, so any order of
# their edges is covered.
memory_nordff
clk2fflogic
flatten
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset miter.aig
