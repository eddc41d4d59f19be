// =============================================================================
// tce_ring_master.sv    Register ring master and node timing checks
// =============================================================================

`timescale 1ns/1ps

module tce_ring_master (
  input  logic       clk,
  input  logic       rst_n,
  input  longint     trc_now,
  input  logic       frozen,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  import tce_bench_pkg::*;

  // Byte i of a frame taken at edge e leaves at edge e + 16 + i
  localparam int NODE_DELAY = 16;

  tce_ring_state state = new();

  int            edges_since_fall = 0;
  int            edges_since_rise = 0;
  bit            sending          = 1'b0;
  ring_request_t current;
  int            byte_index;
  bit [87:0]     collecting;
  int            collected        = 0;
  logic [8:0]    last_out         = '0;

  initial begin
    in_valid = 1'b0;
    in_data  = 8'd0;
  end

  // While frozen, clk_ring edges are not ring cycles of the node
  always @(posedge clk) begin
    if (!frozen)
      state.edge_count = state.edge_count + 1;
    if (!rst_n) begin
      edges_since_fall = edges_since_fall + 1;
      edges_since_rise = 0;
    end else begin
      edges_since_rise = edges_since_rise + 1;
      edges_since_fall = 0;
    end
  end

  // A reset loses the frame being sent and every frame in the node
  always @(negedge rst_n) begin
    if (sending)
      state.lost[current.tag] = 1'b1;
    foreach (state.flights[i])
      state.lost[state.flights[i].tag] = 1'b1;
    state.flights.delete();
    sending = 1'b0;
    collected = 0;
  end

  // --------------------------------------------------------------------------
  // Driver, at the falling edge for the next rising edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst_n || edges_since_rise < 3 || frozen) begin
      if (frozen && sending)
        state.errors.push_back($sformatf("ring at edge %0d: frame still being sent while the ring is frozen",
                                         state.edge_count));
      in_valid <= 1'b0;
      in_data  <= 8'd0;
    end else begin
      if (!sending && state.requests.size() > 0) begin
        current    = state.requests.pop_front();
        sending    = 1'b1;
        byte_index = 0;
        state.start_edge[current.tag] = state.edge_count + 1;
        state.flights.push_back('{current.frame, current.tag, state.edge_count + 1});
      end
      if (sending) begin
        in_valid <= 1'b1;
        in_data  <= current.frame[8*byte_index +: 8];
        if (byte_index == 10) begin
          state.access_trc[current.tag]   = trc_now;
          state.access_ps[current.tag]    = longint'($realtime * 1000.0);
          state.access_epoch[current.tag] = state.trc_epoch;
          sending = 1'b0;
        end
        byte_index++;
      end else begin
        in_valid <= 1'b0;
        in_data  <= 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitor of the bytes leaving the node
  // --------------------------------------------------------------------------

  always @(out_valid or out_data)
    if (state.watch_from_ps >= 0 && state.watch_change_ps < 0)
      state.watch_change_ps = longint'($realtime * 1000.0);

  always @(negedge clk) begin
    bit expected;
    expected = state.flights.size() > 0 &&
               state.edge_count == state.flights[0].start + NODE_DELAY + collected;

    if (frozen) begin
      if ({out_valid, out_data} !== last_out)
        state.errors.push_back($sformatf("ring at edge %0d: ring_out changed to %0b %h with no ring cycle due",
                                         state.edge_count, out_valid, out_data));
    end else if (!rst_n && edges_since_fall < 3) begin
      // Bytes already in flight may still leave before the reset acts
    end else if (out_valid === 1'b1 && !expected) begin
      state.errors.push_back($sformatf("ring at edge %0d: ring_out_valid with no frame byte due",
                                       state.edge_count));
    end else if (out_valid !== 1'b1 && expected) begin
      state.errors.push_back($sformatf("ring at edge %0d: byte %0d of the frame taken at edge %0d is missing",
                                       state.edge_count, collected, state.flights[0].start));
      state.lost[state.flights[0].tag] = 1'b1;
      void'(state.flights.pop_front());
      collected = 0;
    end else if (expected) begin
      collecting[8*collected +: 8] = out_data;
      collected++;
      if (collected == 11) begin
        state.replies[state.flights[0].tag] = collecting;
        void'(state.flights.pop_front());
        collected = 0;
      end
    end

    if (!frozen)
      last_out = {out_valid, out_data};
  end

endmodule
