// =============================================================================
// noc_status_sample.vh    NOC_STATUS answer against the samples of its access
// =============================================================================

// Included at the end of a copy of tce_reg_ring for the proof. The global
// clock steps through every order of the three clock edges, and a register
// on a clock takes at its edge the value that its input had one step before,
// so the monitor keeps the same one-step history.

(* anyconst *) reg [63:0] sample_value;

reg        sample_noc_clk_past;
reg        sample_ring_clk_past;
reg [63:0] sample_status_past;
reg        sample_start_past;
reg        sample_read_past;
reg        sample_launch_past;
reg        sample_answer_past;
reg [63:0] sample_response_past;
reg        sample_window_q;
reg        sample_read_q;
reg        sample_seen_q;

initial begin
  sample_noc_clk_past  = 1'b0;
  sample_ring_clk_past = 1'b0;
  sample_start_past    = 1'b0;
  sample_read_past     = 1'b0;
  sample_launch_past   = 1'b0;
  sample_answer_past   = 1'b0;
  sample_window_q      = 1'b0;
  sample_read_q        = 1'b0;
  sample_seen_q        = 1'b0;
end

wire sample_noc_edge  = noc_clk & ~sample_noc_clk_past;
wire sample_ring_edge = ring_clk & ~sample_ring_clk_past;
wire sample_request   = sample_ring_edge & sample_start_past;
wire sample_answer    = sample_ring_edge & sample_answer_past & sample_window_q & sample_read_q;

// Step history
always @($global_clock) begin
  sample_noc_clk_past  <= noc_clk;
  sample_ring_clk_past <= ring_clk;
  sample_status_past   <= noc_status;
  sample_start_past    <= noc_start;
  sample_read_past     <= access_read & is_noc_status;
  sample_launch_past   <= header_launch;
  sample_answer_past   <= noc_answer & ~noc_error;
  sample_response_past <= noc_response;
end

// Access window and samples inside it
// The request edge itself and the answer edge are left out, because a clk_noc
// edge in the same step samples a value from before the request, and one in
// the step of the answer cannot reach it.
always @($global_clock) begin
  if (sample_request) begin
    sample_window_q <= 1'b1;
    sample_read_q   <= sample_read_past;
    sample_seen_q   <= 1'b0;
  end else if (sample_ring_edge & (sample_answer_past | sample_launch_past | ring_reset)) begin
    sample_window_q <= 1'b0;
  end else if (sample_window_q && sample_noc_edge && sample_status_past == sample_value) begin
    sample_seen_q <= 1'b1;
  end
end

// Interface rules
// scan_en is low in functional use. Each domain reset comes from its own
// synchronizer, so it changes only at its own clock edge. The clocks run at
// their nominal periods, within a margin: at least six clk_noc edges fall
// between two clk_ring edges (eight at 800 and 100 MHz). The minimum pin
// lengths of the block specification (section 9.2) then keep rst_noc_n and
// rst_trc_n in force over three clk_ring edges after their own first edge in
// reset, and rst_ring_n over two clk_ring edges.
always @* assume (!scan_enable);

reg       sample_trc_clk_past;
reg       sample_trc_reset_past;
reg       sample_noc_reset_past;
reg       sample_ring_reset_past;
reg [2:0] sample_noc_edges;
reg [3:0] sample_trc_reset_edges;
reg [3:0] sample_noc_reset_edges;
reg [1:0] sample_ring_reset_edges;

initial begin
  sample_trc_clk_past     = 1'b0;
  sample_trc_reset_past   = 1'b0;
  sample_noc_reset_past   = 1'b0;
  sample_ring_reset_past  = 1'b0;
  sample_noc_edges        = 3'd6;
  sample_trc_reset_edges  = 4'd0;
  sample_noc_reset_edges  = 4'd0;
  sample_ring_reset_edges = 2'd0;
end

wire sample_trc_edge = trc_clk & ~sample_trc_clk_past;

// Edges in reset: own clock in the low two bits, clk_ring after it
function automatic [3:0] sample_count;
  input [3:0] count;
  input       in_reset;
  input       own_edge;
  begin
    if (!in_reset)
      sample_count = 4'd0;
    else begin
      sample_count = count;
      if (own_edge && count[1:0] != 2'd3)
        sample_count[1:0] = count[1:0] + 2'd1;
      if (count[1:0] != 2'd0 && sample_ring_edge && count[3:2] != 2'd3)
        sample_count[3:2] = count[3:2] + 2'd1;
    end
  end
endfunction

always @($global_clock) begin
  sample_trc_clk_past    <= trc_clk;
  sample_trc_reset_past  <= trc_reset;
  sample_noc_reset_past  <= noc_reset;
  sample_ring_reset_past <= ring_reset;
  if (sample_ring_edge)
    sample_noc_edges <= 3'd0;
  else if (sample_noc_edge && sample_noc_edges != 3'd7)
    sample_noc_edges <= sample_noc_edges + 3'd1;
  sample_trc_reset_edges <= sample_count(sample_trc_reset_edges, sample_trc_reset_past, sample_trc_edge);
  sample_noc_reset_edges <= sample_count(sample_noc_reset_edges, sample_noc_reset_past, sample_noc_edge);
  if (!sample_ring_reset_past)
    sample_ring_reset_edges <= 2'd0;
  else if (sample_ring_edge && sample_ring_reset_edges != 2'd3)
    sample_ring_reset_edges <= sample_ring_reset_edges + 2'd1;
end

always @* begin
  if (sample_ring_edge)
    assume (sample_noc_edges >= 3'd6 && !sample_noc_edge);
  if (!sample_trc_edge)
    assume (trc_reset == sample_trc_reset_past);
  if (!sample_noc_edge)
    assume (noc_reset == sample_noc_reset_past);
  if (!sample_ring_edge)
    assume (ring_reset == sample_ring_reset_past);
  if (sample_trc_reset_past && !trc_reset)
    assume (sample_trc_reset_edges[3:2] == 2'd3);
  if (sample_noc_reset_past && !noc_reset)
    assume (sample_noc_reset_edges[3:2] == 2'd3);
  if (sample_ring_reset_past && !ring_reset)
    assume (sample_ring_reset_edges >= 2'd2);
end

always @* begin
  if (sample_answer && sample_response_past == sample_value)
    assert (sample_seen_q);
end
