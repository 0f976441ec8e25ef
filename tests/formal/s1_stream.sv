// S1 stream checks on the header parse

// Start in reset and stay out of it, with scan off. A later reset puts every reset
// register back to this same start, so it adds no state.
module reset_start (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
    assume (!scan_en);
  end

endmodule

bind idetx_tl_rx reset_start u_reset_start (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);

bind idetx_tl_rx s1_stream_props #(.ASSUME(1'b0)) u_stream_props (
  .clk           (clk),
  .rst_n         (rst_n),
  .s1_valid      (s1_valid),
  .s1_sop        (s1_sop),
  .s1_last       (s1_last),
  .s1_header4    (s1_header4),
  .s1_keep       (s1_keep),
  .s1_odd_blocks (s1_odd_blocks),
  .s1_row_odd    (s1_row_odd)
);
