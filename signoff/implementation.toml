# ----------------------------------------------------------------------------
# implementation.toml
# Clocks, ports, macros and scan of both speed grades
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks and ports beyond the specification's modes
# ============================================================================

# Every clock is defined in every mode, since the OCCs keep registers on
# their fast clock and on scan_clk whatever the mode. Where the specification
# names no mode for a clock, it keeps the specification's own figures. The
# fast clocks in shift mode follow the grade and stand in each grade's
# configuration.

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan pins, and the functional ports in shift, where every register runs on
# scan_clk: the tester's 100 MHz budgets, as the ring's.

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["trc_*", "axi_*", "ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Drivers and loads of every port: a BUFx4 in the neighbouring block, and a
# register input beside the edge with about 30 um of M4.

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

# ============================================================================
# Macros
# ============================================================================

# The layout is made with a copy of the register file's LEF whose M4
# obstruction reaches the pins (see flow/config.mk), which the Makefile writes.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lef   = "$build/macros/fakeregfile_128x64.lef"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan flops replace the registers after the floorplan and are stitched into 16 chains after global placement; the RTL leaves scan_in unread and ties scan_out"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_trc_n", "rst_noc_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset pin enters tce_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_trc_n", "rst_noc_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "in the test modes tce_reset_sync passes the pin straight to its domain, and the tester holds it through each shift and capture"

# ============================================================================
# Coverage
# ============================================================================

# The spare word fills only while axi_wvalid waits for axi_wready, and the
# pin register then stays valid until the spare has moved into it. A full
# spare with room in the buffer therefore never meets a pin load.
[[coverage.exclude]]
module = "tce_axi_writer"
text   = ["if (spare_full_q && data_move) begin"]
reason = "unreachable: spare_full_q implies wvalid_q, which blocks data_move until the spare has been loaded into the pin register"
