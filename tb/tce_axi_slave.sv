// =============================================================================
// tce_axi_slave.sv    AXI write slave, DRAM model and protocol checks
// =============================================================================

`timescale 1ns/1ps

module tce_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awid,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  output logic [3:0]   bid
);

  import tce_bench_pkg::*;

  tce_axi_state state = new();

  int         edges_since_fall = 0;
  int         edges_since_rise = 0;
  bit         seen_reset       = 1'b0;
  bit         aw_waiting       = 1'b0;
  bit [39:0]  aw_held_addr;
  bit         w_waiting        = 1'b0;
  bit [255:0] w_held_data;
  bit         w_held_last;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'd0;
    bid     = 4'd0;
  end

  function automatic void protocol_error(string text);
    state.errors.push_back($sformatf("axi_protocol at %0.3f ns: %s", $realtime, text));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset       = 1'b1;
      edges_since_fall = edges_since_fall + 1;
      edges_since_rise = 0;
    end else begin
      edges_since_rise = edges_since_rise + 1;
      edges_since_fall = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes, decided at the falling edge for the next rising edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    bit            aw_ready_next;
    bit            w_ready_next;
    bit            aw_take;
    bit            w_take;
    bit            b_take;
    bit            b_valid_next;
    bit            in_reset;
    bit [39:0]     offset;
    axi_burst_t    burst;
    axi_response_t response;

    // The interconnect shares rst_noc_n, so the slave forgets everything.
    if (!rst_n) begin
      state.clear();
      aw_waiting = 1'b0;
      w_waiting  = 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      if (edges_since_fall >= 3 && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0))
        protocol_error($sformatf("in reset: awvalid %b wvalid %b bready %b, all must be low",
                                 awvalid, wvalid, bready));
    end else if (!seen_reset) begin
      awready <= 1'b0;
      wready  <= 1'b0;
    end else begin
      in_reset = (edges_since_rise < 3);

      // Ports idle in reset, bready high from the first edge after it
      if (in_reset && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0))
        protocol_error($sformatf("in reset: awvalid %b wvalid %b bready %b, all must be low",
                                 awvalid, wvalid, bready));
      if (!in_reset && bready !== 1'b1)
        protocol_error("bready is low while the noc side is out of reset");

      // Ready for the next edge
      if (state.credit_rate > 0.0) begin
        state.credit = state.credit + state.credit_rate * state.noc_period_ns;
        if (state.credit > 48.0)
          state.credit = 48.0;
      end
      // A requested stall starts right before the given beat of a burst
      if (state.hold_at_beat >= 0 && state.bursts.size() > 0 &&
          state.bursts[0].owner == state.hold_owner && state.beat_number == state.hold_at_beat) begin
        state.w_hold       = 1'b1;
        state.hold_at_beat = -1;
      end
      // A requested address stall starts once that many bursts have been taken
      if (state.aw_hold_after >= 0 && state.burst_number >= state.aw_hold_after) begin
        state.aw_hold       = 1'b1;
        state.aw_hold_after = -1;
      end

      aw_ready_next = !state.aw_hold && state.random.chance(state.aw_ready_percent) &&
                      (state.credit_rate == 0.0 || state.credit >= 16.0);
      w_ready_next  = !state.w_hold && state.random.chance(state.w_ready_percent);
      aw_take = !in_reset && awvalid === 1'b1 && aw_ready_next;
      w_take  = !in_reset && wvalid === 1'b1 && w_ready_next;

      // Address channel
      if (aw_waiting && (awvalid !== 1'b1 || awaddr !== aw_held_addr))
        protocol_error("awvalid or awaddr changed before awready");
      if (!in_reset && awvalid === 1'b1) begin
        if (awlen !== 8'd15 || awsize !== 3'd5 || awburst !== 2'd1 || awid !== 4'd0 ||
            awcache !== 4'd3 || awprot !== 3'd0)
          protocol_error($sformatf("fixed fields: len %0d size %0d burst %0d id %0d cache %0d prot %0d",
                                   awlen, awsize, awburst, awid, awcache, awprot));
        if (awaddr[8:0] !== 9'd0)
          protocol_error($sformatf("address %h is not 512-byte aligned", awaddr));
        offset = awaddr - state.window_base;
        if (awaddr < state.window_base || longint'(offset) + 512 > state.window_bytes)
          protocol_error($sformatf("address %h outside the buffer %h + %0d bytes", awaddr,
                                   state.window_base, state.window_bytes));
        if (awaddr[11:0] > 12'd3584)
          protocol_error($sformatf("burst at %h crosses a page", awaddr));
      end
      aw_waiting   = !in_reset && awvalid === 1'b1 && !aw_ready_next;
      aw_held_addr = awaddr;
      if (aw_take) begin
        if (state.outstanding >= 8)
          protocol_error("a ninth burst is issued while eight wait for their response");

        // An arm behind a capture that still sends hands the bus over after
        // that capture's last burst.
        if (state.next_owner >= 0 && state.owner_bursts >= state.handover_bursts) begin
          state.owner        = state.next_owner;
          state.next_owner   = -1;
          state.owner_bursts = 0;
        end
        state.owner_bursts++;
        burst.address = awaddr;
        burst.owner   = state.owner;
        burst.number  = state.burst_number;
        burst.ns      = $realtime;
        state.bursts.push_back(burst);
        state.burst_number++;
        state.outstanding++;
        if (state.credit_rate > 0.0)
          state.credit = state.credit - 16.0;
      end

      // Data channel
      if (w_waiting && (wvalid !== 1'b1 || wdata !== w_held_data || wlast !== w_held_last))
        protocol_error("wvalid, wdata or wlast changed before wready");
      if (!in_reset && wvalid === 1'b1 && wstrb !== '1)
        protocol_error($sformatf("wstrb %h is not all ones", wstrb));
      w_waiting   = !in_reset && wvalid === 1'b1 && !w_ready_next;
      w_held_data = wdata;
      w_held_last = wlast;
      if (w_take) begin
        if (state.bursts.size() == 0) begin
          protocol_error("write beat with no address sent");
        end else begin
          if (wlast !== (state.beat_number == 15))
            protocol_error($sformatf("wlast %b on beat %0d of a burst", wlast, state.beat_number));
          state.dram[longint'((state.bursts[0].address >> 5) + 40'(state.beat_number))] = wdata;
          state.beats.push_back('{state.bursts[0].owner,
                                  state.bursts[0].address + 40'(32 * state.beat_number), wdata,
                                  $realtime});
          state.beat_number++;
          if (state.beat_number == 16) begin
            state.beat_number = 0;
            response.due  = $realtime + state.noc_period_ns * state.random.range(state.b_delay_low, state.b_delay_high);
            response.resp = 2'd0;
            response.id   = 4'd0;
            state.responses_made++;
            if (state.error_period > 0 && state.responses_made % state.error_period == 0)
              case ((state.responses_made / state.error_period) % 3)
                0: response.resp = 2'd2;
                1: response.resp = 2'd3;
                default: response.id = 4'(1 + state.random.below(15));
              endcase
            state.responses.push_back(response);
            void'(state.bursts.pop_front());
          end
        end
      end

      // Response channel
      b_valid_next = state.responses.size() > 0 && state.responses[0].due <= $realtime;
      b_take = b_valid_next && bready === 1'b1;
      // A forced bvalid answers no burst. Test mode uses it as a counter of
      // clk_noc edges in NOC_STATUS.
      bvalid <= b_valid_next | state.b_force;
      bresp  <= b_valid_next ? state.responses[0].resp : 2'd0;
      bid    <= b_valid_next ? state.responses[0].id : 4'd0;
      if (b_take) begin
        if (state.outstanding == 0)
          protocol_error("response with no burst");
        if (state.responses[0].resp != 2'd0 || state.responses[0].id != 4'd0)
          state.errors_sent++;
        void'(state.responses.pop_front());
        state.responses_sent++;
        state.outstanding--;
      end

      awready <= aw_ready_next;
      wready  <= w_ready_next;
    end
  end

endmodule
