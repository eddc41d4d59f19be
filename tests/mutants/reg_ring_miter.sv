// =============================================================================
// reg_ring_miter.sv    Register ring against a changed copy, output by output
// =============================================================================

module reg_ring_miter (
  input         scan_enable,
  input         ring_clk,
  input         ring_reset,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  input         trc_clk,
  input         trc_reset,
  input  [63:0] status,
  input  [47:0] trigger_time,
  input         index_read_done,
  input  [63:0] index_read_data,
  input         noc_clk,
  input         noc_reset,
  input  [63:0] noc_status
);

  wire [103:0] reference_out;
  wire [103:0] changed_out;
  wire [63:0]  status_in;
  wire [63:0]  index_read_data_in;

  // With BIT60_ZERO, bit 60 of STATUS and of the index table's read data is
  // held at 0 for both copies. STATUS has it tied to 0 in tce_trace_in, and
  // the index offset proof shows that no index entry is written with it set.
`ifdef BIT60_ZERO
  assign status_in          = {status[63:61], 1'b0, status[59:0]};
  assign index_read_data_in = {index_read_data[63:61], 1'b0, index_read_data[59:0]};
`else
  assign status_in          = status;
  assign index_read_data_in = index_read_data;
`endif

  tce_reg_ring u_reference (
    .scan_enable                 (scan_enable),
    .ring_clk                    (ring_clk),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (reference_out[0]),
    .ring_out_data               (reference_out[8:1]),
    .occ_trc_two_pulses          (reference_out[9]),
    .occ_noc_two_pulses          (reference_out[10]),
    .trc_clk                     (trc_clk),
    .trc_reset                   (trc_reset),
    .capture_config              (reference_out[44:11]),
    .buffer_page_count_minus_one (reference_out[52:45]),
    .config_loaded               (reference_out[53]),
    .command_arm                 (reference_out[54]),
    .command_trigger             (reference_out[55]),
    .command_stop                (reference_out[56]),
    .command_clear_status        (reference_out[57]),
    .status                      (status_in),
    .trigger_time                (trigger_time),
    .index_read_request          (reference_out[58]),
    .index_read_address          (reference_out[66:59]),
    .index_read_done             (index_read_done),
    .index_read_data             (index_read_data_in),
    .noc_clk                     (noc_clk),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (reference_out[94:67]),
    .noc_page_count_minus_one    (reference_out[102:95]),
    .noc_config_loaded           (reference_out[103]),
    .noc_status                  (noc_status)
  );

  tce_reg_ring_changed u_changed (
    .scan_enable                 (scan_enable),
    .ring_clk                    (ring_clk),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (changed_out[0]),
    .ring_out_data               (changed_out[8:1]),
    .occ_trc_two_pulses          (changed_out[9]),
    .occ_noc_two_pulses          (changed_out[10]),
    .trc_clk                     (trc_clk),
    .trc_reset                   (trc_reset),
    .capture_config              (changed_out[44:11]),
    .buffer_page_count_minus_one (changed_out[52:45]),
    .config_loaded               (changed_out[53]),
    .command_arm                 (changed_out[54]),
    .command_trigger             (changed_out[55]),
    .command_stop                (changed_out[56]),
    .command_clear_status        (changed_out[57]),
    .status                      (status_in),
    .trigger_time                (trigger_time),
    .index_read_request          (changed_out[58]),
    .index_read_address          (changed_out[66:59]),
    .index_read_done             (index_read_done),
    .index_read_data             (index_read_data_in),
    .noc_clk                     (noc_clk),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (changed_out[94:67]),
    .noc_page_count_minus_one    (changed_out[102:95]),
    .noc_config_loaded           (changed_out[103]),
    .noc_status                  (noc_status)
  );

  always @* assert (reference_out == changed_out);

endmodule
