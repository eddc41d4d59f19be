// =============================================================================
// noc_status_top.sv    Register ring with a one-bit NOC_STATUS for the proof
// =============================================================================

// The ring only moves NOC_STATUS from register to register and never decides
// on its value, so a fault of the sample property on 64 bits maps to one on a
// single bit (equal to the constant or not). The upper bits are tied to 0.
module noc_status_top (
  input        scan_enable,
  input        ring_clk,
  input        ring_reset,
  input        ring_in_valid,
  input  [7:0] ring_in_data,
  input        trc_clk,
  input        trc_reset,
  input [63:0] status,
  input [47:0] trigger_time,
  input        index_read_done,
  input [63:0] index_read_data,
  input        noc_clk,
  input        noc_reset,
  input        noc_status_bit
);

  tce_reg_ring u_reg_ring (
    .scan_enable                 (scan_enable),
    .ring_clk                    (ring_clk),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (),
    .ring_out_data               (),
    .occ_trc_two_pulses          (),
    .occ_noc_two_pulses          (),
    .trc_clk                     (trc_clk),
    .trc_reset                   (trc_reset),
    .capture_config              (),
    .buffer_page_count_minus_one (),
    .config_loaded               (),
    .command_arm                 (),
    .command_trigger             (),
    .command_stop                (),
    .command_clear_status        (),
    .status                      (status),
    .trigger_time                (trigger_time),
    .index_read_request          (),
    .index_read_address          (),
    .index_read_done             (index_read_done),
    .index_read_data             (index_read_data),
    .noc_clk                     (noc_clk),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (),
    .noc_page_count_minus_one    (),
    .noc_config_loaded           (),
    .noc_status                  ({63'd0, noc_status_bit})
  );

endmodule
