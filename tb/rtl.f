rtl/scafell_tce.v
rtl/tce_axi_writer.v
rtl/tce_capture_ring.v
rtl/tce_clock_gate.v
rtl/tce_clock_mux.v
rtl/tce_decimator.v
rtl/tce_encoder.v
rtl/tce_handshake.v
rtl/tce_index_table.v
rtl/tce_occ.v
rtl/tce_packer.v
rtl/tce_ram_128x64_2p.v
rtl/tce_ram_256x64_sp.v
rtl/tce_reg_ring.v
rtl/tce_reset_sync.v
rtl/tce_ring_scan_clock.v
rtl/tce_segment.v
rtl/tce_spill_fifo.v
rtl/tce_sync.v
rtl/tce_trace_in.v
