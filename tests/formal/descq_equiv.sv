// Descriptor queue equivalence with release 1.4

// The reference is release 1.4's unit with release 2.1's row copy applied
// (release_1_4/descq_row_copy.patch), so that the proof compares the SRAM clock gate alone.

// Release 1.4 clocks each macro on every edge, and the macro's read data is X after an
// edge without an access. The macro model here gives a free value in its place, and the
// proof holds for every value that it can take: every output of the unit equals release
// 1.4's output in every cycle from the first reset edge on, and both releases' macros
// take exactly the same accesses. The only data left uncompared is data that release 1.4
// itself takes straight from the X, which its reader ignores: the head descriptor while
// head_valid is low.
// Both releases see one memory with free contents, which is sound while the accesses
// match. The gates are the latch model of the unit benches, and multiclock turns every
// flop and latch into logic on the solver's step, so each macro and register group sees
// its gated clock's edges as the latch and the AND gate make them.

module descq_equiv (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       desc_push,
  input logic [8:0] desc_start,
  input logic [7:0] desc_dwords,
  input logic [7:0] desc_stream,
  input logic [2:0] desc_slot,
  input logic       head_pop
);

  logic       head_valid_1_4;
  logic [8:0] head_start_1_4;
  logic [7:0] head_dwords_1_4;
  logic [7:0] head_stream_1_4;
  logic       head_valid_2_0;
  logic [8:0] head_start_2_0;
  logic [7:0] head_dwords_2_0;
  logic [7:0] head_stream_2_0;

  idetx_descq_1_4 u_release_1_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .desc_push   (desc_push),
    .desc_start  (desc_start),
    .desc_dwords (desc_dwords),
    .desc_stream (desc_stream),
    .desc_slot   (desc_slot),
    .head_valid  (head_valid_1_4),
    .head_start  (head_start_1_4),
    .head_dwords (head_dwords_1_4),
    .head_stream (head_stream_1_4),
    .head_pop    (head_pop)
  );

  idetx_descq u_release_2_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .desc_push   (desc_push),
    .desc_start  (desc_start),
    .desc_dwords (desc_dwords),
    .desc_stream (desc_stream),
    .desc_slot   (desc_slot),
    .head_valid  (head_valid_2_0),
    .head_start  (head_start_2_0),
    .head_dwords (head_dwords_2_0),
    .head_stream (head_stream_2_0),
    .head_pop    (head_pop)
  );

  // start with a reset edge, and keep scan off
  // In shift the flops form scan chains, which the RTL does not model.
  logic [1:0] edges = 2'd0;
  logic       started;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign reset_seen = edges != 2'd0;
  assign started    = edges == 2'd2;

  always_comb begin
    if (edges == 2'd0) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  macro_match #(.WIDTH(64)) u_macro (
    .started    (started),
    .stored_1_4 (u_release_1_4.u_dq.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_dq.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_dq.u_ram.access_toggle, u_release_1_4.u_dq.u_ram.access_addr,
                  u_release_1_4.u_dq.u_ram.access_write, u_release_1_4.u_dq.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_dq.u_ram.access_toggle, u_release_2_0.u_dq.u_ram.access_addr,
                  u_release_2_0.u_dq.u_ram.access_write, u_release_2_0.u_dq.u_ram.access_wdata})
  );

  // compare the head descriptor while it is valid, where release 1.4 defines it
  always_comb begin
    if (reset_seen) begin
      same_valid: assert (head_valid_2_0 == head_valid_1_4);
      same_head: assert (!head_valid_1_4 || {head_start_2_0, head_dwords_2_0, head_stream_2_0}
                                            == {head_start_1_4, head_dwords_1_4, head_stream_1_4});
    end
  end

  // Match the registers of the two releases, so that the proof closes by induction. A
  // register that may hold the macro's unknown read data matches only while it is valid.
  logic accessed = 1'b0;

  always_ff @(posedge clk) begin
    accessed <= u_release_1_4.u_dq.ce;
  end

  `define SAME(name) (u_release_2_0.name == u_release_1_4.name)

  always_comb begin
    if (reset_seen) begin
      same_pointers: assert (`SAME(write_index) && `SAME(read_index) && `SAME(written_rows) && `SAME(row_write));
      same_fetch: assert (`SAME(fetch_valid) && `SAME(fetch_slot));
      same_row_buffer: assert (`SAME(row_buffer_valid) && `SAME(row_buffer_head));
      same_staging: assert (`SAME(even_word) && `SAME(odd_word));
      same_row_0: assert (!u_release_1_4.row_buffer_valid[0] || `SAME(g_row[0].row_word));
      same_row_1: assert (!u_release_1_4.row_buffer_valid[1] || `SAME(g_row[1].row_word));
      same_out_valid: assert (`SAME(out_valid));
      same_out_0: assert (!u_release_1_4.out_valid[0] || `SAME(out_word[0]));
      same_out_1: assert (!u_release_1_4.out_valid[1] || `SAME(out_word[1]));
      fetch_read: assert (!u_release_1_4.fetch_valid || accessed);
      same_read: assert (!accessed || `SAME(macro_rdata));
    end
  end

endmodule
