# ----------------------------------------------------------------------------
# logic.toml
# Crossing and netlist structure entries of both parts
# ----------------------------------------------------------------------------

# Instance names start with a leading * because the deep-history part holds
# the whole base design below u_core.

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awcache",
          "axi_awprot", "axi_wstrb",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
          "axi_awaddr[8]"]
reason = "fixed AXI fields: every burst is INCR, 16 beats of 32 bytes, ID 0, cache 3, protection 0, all strobes set, at a 512-byte aligned address (interface specification, section 1.2; block specification, section 5.3)"

# ============================================================================
# Scan chain ends
# ============================================================================

# Kept first, so that a chain ending on a handshake or synchronizer register
# is taken here and not by the entry of its family.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "the last flop of each chain drives its scan_out pin, which is read only by the tester in shift mode, where the chain and the pin both run on scan_clk"

# ============================================================================
# Spill FIFO, clk_trc and clk_noc
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["*u_spill_fifo.write_gray_q", "*u_spill_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one tce_sync stage per bit in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_trace_in.clear_request_q", "*u_spill_fifo.clearing_q",
          "*u_spill_fifo.served_q", "*u_spill_fifo.ready_q"]
reason = "single-bit levels: the paired clear's request, clearing and served flags, and the noc side's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["*u_axi_writer.page_limit_q"]
reason = "the writer's page count, loaded only while the noc side clears and held until its next clear; the trc side copies it only at clear_finish, after the clear's end has reached it through the served flag's synchronizer"

# ============================================================================
# Reset states
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reset_sync_*.reset_q"]
reason = "each domain's reset state into tce_sync in the other two domains, held for at least the minimum reset length"

# ============================================================================
# Register ring handshakes
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reg_ring.u_*_handshake.request_toggle_q",
          "*u_reg_ring.u_*_handshake.answer_toggle_q"]
reason = "request and answer toggles between the ring and the trc and noc copies"

[[crossing]]
scheme = "qualified"
from   = ["*u_reg_ring.u_*_handshake.request_data_q",
          "*u_reg_ring.u_*_handshake.target_response_data_q"]
reason = "request and answer data, loaded with the toggle, held until the other side has answered and copied only on the synchronized toggle"

# ============================================================================
# Clock controllers
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["*u_occ_trc.capture_request", "*u_occ_trc.done_q"]
reason = "capture trigger from scan_clk into OCC A, and OCC A's done flag into OCC B on clk_noc, both held until scan_en rises"

# The ring node runs on scan_clk in capture, so a pattern that shifts a whole
# TEST_CONTROL write frame into it changes the count at E0. Patterns must
# leave that node idle.
[[crossing]]
scheme = "static"
from   = ["*u_reg_ring.test_control_q"]
to     = ["*u_occ_*.pulses_left"]
modes  = ["capture"]
reason = "TEST_CONTROL is loaded by the ring chain in shift and holds still through capture, so each OCC reads its pulse count without a synchronizer"

# scan_en is free in shift mode, so that its tree is timed, and the path
# from TEST_CONTROL to the pulse count is no longer cut there by constants.
[[crossing]]
scheme = "other"
from   = ["*u_reg_ring.test_control_q"]
to     = ["*u_occ_*.pulses_left"]
modes  = ["shift"]
reason = "in shift scan_en is high, which holds each OCC's capture request at 0, so train_clear keeps the pulse count at 0 and the count is never loaded while TEST_CONTROL shifts"
