# ----------------------------------------------------------------------------
# scafell_tce_h256.limits.toml
# Sign-off limits of the deep-history part at the 1.0 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 50,000-cell estimate, because synthesis settings alone move the
# count by about half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64     = 2.0

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["clk_trc"]
modes          = ["func", "capture"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["func", "capture"]
period_ns      = 1.250
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]
name     = ["trc_*"]
modes    = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]

# ============================================================================
# Throughput
# ============================================================================

# All four channels valid in every clk_trc cycle, and every sample encoded.
[[goal]]
figure = "bench_encoded_bits_per_cycle"
min    = 256

# The workload's compressed stream is at least 90% of the 25.6 GB/s port.
[[goal]]
figure = "bench_axi_write_gbytes_per_s"
min    = 23.0

# ============================================================================
# Outline
# ============================================================================

# The deep-history part has four more 128x64 register files (8.36 x 33.6 um
# each, 1,123.6 um2 together). Its die is at most 17,000 um2: the release 4.0
# die of 14,606.6 um2 grown by the four macros with their halos at the
# release 4.0 cell density (about 16,600 um2), and 2% of that for the longer
# macro rows. A rectangle 1.5 times as wide as tall; it does not grow.
[[goal]]
figure = "die_area_um2"
max    = 17000
