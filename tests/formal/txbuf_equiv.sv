// Transmit buffer equivalence with release 1.4

// Release 1.4 clocks each macro on every edge, and the macro's read data is X after an
// edge without an access. The macro model here gives a free value in its place, and the
// proof holds for every value that it can take: every output of the unit equals release
// 1.4's output in every cycle from the first reset edge on, and both releases' macros
// take exactly the same accesses. The only data left uncompared is data that release 1.4
// itself takes straight from the X, which its reader ignores: each half of rd_data in a
// cycle after no read of that half.
// Both releases see one memory with free contents, which is sound while the accesses
// match. The gates are the latch model of the unit benches, and multiclock turns every
// flop and latch into logic on the solver's step, so each macro and register group sees
// its gated clock's edges as the latch and the AND gate make them.

module txbuf_equiv (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         wr_valid,
  input logic [8:0]   wr_addr,
  input logic         wr_lo,
  input logic         wr_hi,
  input logic [255:0] wr_data,
  input logic         mac_valid,
  input logic [8:0]   mac_addr,
  input logic         mac_half,
  input logic [95:0]  mac_data,
  input logic         rd_valid,
  input logic [8:0]   rd_addr,
  input logic         rd_hi
);

  logic [255:0] rd_data_1_4;
  logic [1:0]   mac_written_1_4;
  logic         mac_released_1_4;
  logic [255:0] rd_data_2_0;
  logic [1:0]   mac_written_2_0;
  logic         mac_released_2_0;

  idetx_txbuf_1_4 u_release_1_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_lo        (wr_lo),
    .wr_hi        (wr_hi),
    .wr_data      (wr_data),
    .mac_valid    (mac_valid),
    .mac_addr     (mac_addr),
    .mac_half     (mac_half),
    .mac_data     (mac_data),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_hi        (rd_hi),
    .rd_data      (rd_data_1_4),
    .mac_written  (mac_written_1_4),
    .mac_released (mac_released_1_4)
  );

  idetx_txbuf u_release_2_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_lo        (wr_lo),
    .wr_hi        (wr_hi),
    .wr_data      (wr_data),
    .mac_valid    (mac_valid),
    .mac_addr     (mac_addr),
    .mac_half     (mac_half),
    .mac_data     (mac_data),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_hi        (rd_hi),
    .rd_data      (rd_data_2_0),
    .mac_written  (mac_written_2_0),
    .mac_released (mac_released_2_0)
  );

  // start with a reset edge, and keep scan off
  // In shift the flops form scan chains, which the RTL does not model.
  logic [1:0] edges = 2'd0;
  logic         started;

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

  macro_match #(.WIDTH(128)) u_macro0 (
    .started    (started),
    .stored_1_4 (u_release_1_4.u_txb0.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_txb0.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_txb0.u_ram.access_toggle, u_release_1_4.u_txb0.u_ram.access_addr,
                  u_release_1_4.u_txb0.u_ram.access_write, u_release_1_4.u_txb0.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_txb0.u_ram.access_toggle, u_release_2_0.u_txb0.u_ram.access_addr,
                  u_release_2_0.u_txb0.u_ram.access_write, u_release_2_0.u_txb0.u_ram.access_wdata})
  );

  macro_match #(.WIDTH(128)) u_macro1 (
    .started    (started),
    .stored_1_4 (u_release_1_4.u_txb1.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_txb1.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_txb1.u_ram.access_toggle, u_release_1_4.u_txb1.u_ram.access_addr,
                  u_release_1_4.u_txb1.u_ram.access_write, u_release_1_4.u_txb1.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_txb1.u_ram.access_toggle, u_release_2_0.u_txb1.u_ram.access_addr,
                  u_release_2_0.u_txb1.u_ram.access_write, u_release_2_0.u_txb1.u_ram.access_wdata})
  );

  macro_match #(.WIDTH(128)) u_macro2 (
    .started    (started),
    .stored_1_4 (u_release_1_4.u_txb2.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_txb2.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_txb2.u_ram.access_toggle, u_release_1_4.u_txb2.u_ram.access_addr,
                  u_release_1_4.u_txb2.u_ram.access_write, u_release_1_4.u_txb2.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_txb2.u_ram.access_toggle, u_release_2_0.u_txb2.u_ram.access_addr,
                  u_release_2_0.u_txb2.u_ram.access_write, u_release_2_0.u_txb2.u_ram.access_wdata})
  );

  macro_match #(.WIDTH(128)) u_macro3 (
    .started    (started),
    .stored_1_4 (u_release_1_4.u_txb3.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_txb3.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_txb3.u_ram.access_toggle, u_release_1_4.u_txb3.u_ram.access_addr,
                  u_release_1_4.u_txb3.u_ram.access_write, u_release_1_4.u_txb3.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_txb3.u_ram.access_toggle, u_release_2_0.u_txb3.u_ram.access_addr,
                  u_release_2_0.u_txb3.u_ram.access_write, u_release_2_0.u_txb3.u_ram.access_wdata})
  );

  // compare read data after a read of its half, where release 1.4 defines it
  logic read_low = 1'b0;
  logic read_high = 1'b0;

  always_ff @(posedge clk) begin
    read_low  <= rd_valid;
    read_high <= rd_valid && rd_hi;
  end

  always_comb begin
    if (reset_seen) begin
      same_written: assert (mac_written_2_0 == mac_written_1_4);
      same_released: assert (mac_released_2_0 == mac_released_1_4);
      same_low: assert (!read_low || rd_data_2_0[127:0] == rd_data_1_4[127:0]);
      same_high: assert (!read_high || rd_data_2_0[255:128] == rd_data_1_4[255:128]);
    end
  end

  // Match the registers of the two releases, so that the proof closes by induction. A
  // register that may hold the macro's unknown read data matches only while it is valid.
  `define SAME(name) (u_release_2_0.name == u_release_1_4.name)

  always_comb begin
    if (reset_seen) begin
      same_release: assert (`SAME(release_count) && `SAME(read_bank));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_release
    always_comb begin
      if (reset_seen && u_release_1_4.release_count > 3'(i)) begin
        same_beat: assert (`SAME(release_entry_beat[i]));
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic accessed = 1'b0;

    always_ff @(posedge clk) begin
      accessed <= u_release_1_4.macro_ce[m];
    end

    always_comb begin
      if (reset_seen) begin
        same_queue: assert (`SAME(g_queue[m].queue_valid) && `SAME(g_queue[m].queue_head)
                            && `SAME(g_queue[m].queue_tail));
        same_mac_slot: assert (`SAME(g_queue[m].mac_wait) && `SAME(g_queue[m].mac_wait_row)
                               && `SAME(g_queue[m].mac_wait_word));
        same_read: assert (!accessed || `SAME(macro_rdata[m]));
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      always_comb begin
        if (reset_seen) begin
          same_entry: assert (`SAME(g_queue[m].g_entry[i].entry_row) && `SAME(g_queue[m].g_entry[i].entry_word));
        end
      end
    end
  end

endmodule
