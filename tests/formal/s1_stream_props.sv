// S1 beat stream properties

// The row count that the crossbar counts down reaches 0 at the pair of the
// length block. Group 6 then carries dword 2 of that block, and the data
// dword it would take instead must be a lane that S1 does not keep. ASSUME
// turns the checks into assumptions for the stage that reads the stream.
module s1_stream_props #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       s1_valid,
  input logic       s1_sop,
  input logic       s1_last,
  input logic       s1_header4,
  input logic [7:0] s1_keep,
  input logic       s1_odd_blocks,
  input logic [4:0] s1_row_odd
);

  // TLP state, taken from its first beat
  logic       in_tlp;
  logic [4:0] next_index;
  logic [4:0] rows;
  logic       odd_blocks;
  logic       header4;
  logic [1:0] flush_wait;

  logic [4:0] index;
  logic [4:0] rows_now;
  logic       odd_now;
  logic       header4_now;
  logic [2:0] group6_lane;
  logic       flush_beat;

  assign index       = s1_sop ? 5'd0 : next_index;
  assign rows_now    = s1_sop ? s1_row_odd : rows;
  assign odd_now     = s1_sop ? s1_odd_blocks : odd_blocks;
  assign header4_now = s1_sop ? s1_header4 : header4;

  // lane of the beat that group 6 reads in block A or B
  always_comb begin
    if (odd_now) begin
      group6_lane = (s1_sop || header4_now) ? 3'd2 : 3'd1;
    end else begin
      group6_lane = header4_now ? 3'd6 : 3'd5;
    end
  end

  // a last beat before the length block's pair is followed by a flush pair
  assign flush_beat = s1_valid && s1_last && index != rows_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tlp     <= 1'b0;
      flush_wait <= 2'b00;
    end else begin
      if (s1_valid) begin
        in_tlp <= !s1_last;
      end
      flush_wait <= {flush_wait[0], flush_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      next_index <= index + 5'd1;
      rows       <= rows_now;
      odd_blocks <= odd_now;
      header4    <= header4_now;
    end
  end

  // check or assume the stream
  logic order_ok;
  logic lane_ok;
  logic gap_ok;

  assign order_ok = !s1_valid || s1_sop == !in_tlp;
  assign lane_ok  = !(s1_valid && index == rows_now) || !s1_keep[group6_lane];
  assign gap_ok   = !(s1_valid && flush_wait[1]);

  if (ASSUME) begin : g_assume
    always_comb begin
      if (rst_n) begin
        stream_order: assume (order_ok);
        stream_length_lane: assume (lane_ok);
        stream_flush_gap: assume (gap_ok);
      end
    end
  end else begin : g_assert
    always_comb begin
      if (rst_n) begin
        stream_order: assert (order_ok);
        stream_length_lane: assert (lane_ok);
        stream_flush_gap: assert (gap_ok);
      end
    end
  end

endmodule
