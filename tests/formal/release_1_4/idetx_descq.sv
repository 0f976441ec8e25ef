// Release 1.4 RTL, copied from commit ba64ad4 with module names suffixed _1_4 (regenerate with tests/formal/release_1_4/copy.sh), with descq_row_copy.patch applied
// Descriptor queue

module idetx_descq_1_4 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // descriptors from S1
  input  logic       desc_push,
  input  logic [8:0] desc_start,
  input  logic [7:0] desc_dwords,
  input  logic [7:0] desc_stream,
  input  logic [2:0] desc_slot,

  // oldest descriptor, to the reader
  output logic       head_valid,
  output logic [8:0] head_start,
  output logic [7:0] head_dwords,
  output logic [7:0] head_stream,
  input  logic       head_pop
);

  // Descriptor word: start [8:0], dwords [16:9], stream [24:17], slot [27:25].
  // Two words share a row, the even index in the low half.

  // Pointers carry a wrap bit, so a full queue of 512 differs from an empty one.
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic        row_write;
  logic [8:0]  written_rows;
  logic [8:0]  read_row;

  assign read_row = read_index[9:1];

  // write staging
  logic staging_clock_even;
  logic staging_clock_odd;

  idetx_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((desc_push && !write_index[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clock_even)
  );

  idetx_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((desc_push && write_index[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clock_odd)
  );

  always_ff @(posedge staging_clock_even) begin
    even_word <= {4'd0, desc_slot, desc_stream, desc_dwords, desc_start};
  end

  always_ff @(posedge staging_clock_odd) begin
    odd_word <= {4'd0, desc_slot, desc_stream, desc_dwords, desc_start};
  end

  // rows below written_rows are in the macro; row_write marks the cycle that writes the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= '0;
      written_rows <= '0;
      row_write    <= 1'b0;
    end else begin
      write_index  <= write_index + {9'd0, desc_push};
      written_rows <= written_rows + {8'd0, row_write};
      row_write    <= desc_push && write_index[0];
    end
  end

  // row buffer: two fetched rows, the one at row_buffer_head holds read_row
  logic [1:0]  row_buffer_valid;
  logic        row_buffer_head;
  logic [63:0] row_buffer_word [2];
  logic        fetch_valid;
  logic        fetch_slot;
  logic [1:0]  rows_held;
  logic [8:0]  fetch_row;
  logic        fetch;
  logic        row_copy;
  logic        row_copy_slot;
  logic        staging_done;
  logic [63:0] macro_rdata;

  assign rows_held = 2'(row_buffer_valid[0]) + 2'(row_buffer_valid[1]) + 2'(fetch_valid);
  assign fetch_row = read_row + 9'(rows_held);
  assign fetch     = !row_write && rows_held < 2'd2 && fetch_row != written_rows;

  // A row that the buffer would fetch next is copied from the staging registers as it
  // is written, since the write keeps the macro from reading it in that cycle and the
  // next push may reload the even register. A row whose odd word the pair takes from
  // staging in the same cycle is done and is not copied.
  assign row_copy      = row_write && rows_held < 2'd2 && fetch_row == written_rows && !staging_done;
  assign row_copy_slot = row_buffer_head ^ rows_held[0];

  for (genvar i = 0; i < 2; i++) begin : g_row
    logic        row_clock;
    logic [63:0] row_word;

    logic        copy_here;

    assign copy_here = row_copy && row_copy_slot == 1'(i);

    idetx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fetch_valid && fetch_slot == 1'(i)) || copy_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= copy_here ? {odd_word, even_word} : macro_rdata;
    end

    assign row_buffer_word[i] = row_word;
  end

  // macro: the staged row write has priority over the fetch
  idetx_sram_256x64_1_4 u_dq (
    .clk   (clk),
    .ce    (row_write || fetch),
    .we    (row_write),
    .addr  (row_write ? written_rows[7:0] : fetch_row[7:0]),
    .wdata ({odd_word, even_word}),
    .rdata (macro_rdata)
  );

  // next descriptor: row buffer, row arriving from the macro, or staging before its row is written
  logic        from_buffer;
  logic        from_macro;
  logic        from_staging;
  logic        next_valid;
  logic [63:0] next_row;
  logic [31:0] next_word;
  logic        refill;
  logic        row_done;

  // output pair: entry 0 is the head, entry 1 the descriptor after it
  logic [1:0]  out_valid;
  logic [24:0] out_word [2];

  assign from_buffer  = row_buffer_valid[row_buffer_head];
  assign from_macro   = !from_buffer && fetch_valid;
  assign from_staging = !from_buffer && !fetch_valid && read_row == written_rows && read_index != write_index;
  assign next_valid   = from_buffer || from_macro || from_staging;
  assign next_row     = from_buffer ? row_buffer_word[row_buffer_head] : macro_rdata;

  always_comb begin
    if (from_staging) begin
      next_word = read_index[0] ? odd_word : even_word;
    end else begin
      next_word = read_index[0] ? next_row[63:32] : next_row[31:0];
    end
  end

  // The pair refills whenever its second entry is free, so the reader's pop only steers
  // the pair and never reaches the pointers or the row buffer.
  assign refill       = next_valid && !out_valid[1];
  assign row_done     = refill && read_index[0] && !from_staging;
  assign staging_done = refill && read_index[0] && from_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index       <= '0;
      row_buffer_valid <= '0;
      row_buffer_head  <= 1'b0;
      fetch_valid      <= 1'b0;
      fetch_slot       <= 1'b0;
      out_valid        <= '0;
    end else begin
      if (refill) begin
        read_index <= read_index + 10'd1;
      end
      fetch_valid <= fetch;
      fetch_slot  <= row_buffer_head ^ rows_held[0];
      if (fetch_valid) begin
        row_buffer_valid[fetch_slot] <= 1'b1;
      end
      if (row_copy) begin
        row_buffer_valid[row_copy_slot] <= 1'b1;
      end
      if (row_done) begin
        row_buffer_valid[row_buffer_head] <= 1'b0;
        row_buffer_head                   <= !row_buffer_head;
      end
      if (head_pop) begin
        out_valid <= {1'b0, out_valid[1] || refill};
      end else if (refill) begin
        out_valid <= {out_valid[0], 1'b1};
      end
    end
  end

  // output pair registers
  // They load through enables rather than a clock gate: head_pop comes late in
  // the cycle from the reader's send and slot tests, and a clock gate is clocked
  // ahead of its registers (clock-stage timing report, u_out_gate).
  always_ff @(posedge clk) begin
    if (head_pop) begin
      out_word[0] <= out_valid[1] ? out_word[1] : next_word[24:0];
    end else if (!out_valid[0] && (refill || !rst_n)) begin
      out_word[0] <= next_word[24:0];
    end
    if (refill || head_pop || !rst_n) begin
      out_word[1] <= next_word[24:0];
    end
  end

  assign head_valid  = out_valid[0];
  assign head_start  = out_word[0][8:0];
  assign head_dwords = out_word[0][16:9];
  assign head_stream = out_word[0][24:17];

  // The front end never holds more than 512 descriptors.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert_queue_room: assert (!(desc_push && write_index - read_index == 10'd512));
      assert_pop_valid: assert (!(head_pop && !out_valid[0]));
      assert_copy_free: assert (!(row_copy && (row_buffer_valid[row_copy_slot]
                                               || (fetch_valid && fetch_slot == row_copy_slot))));
    end
  end

endmodule
