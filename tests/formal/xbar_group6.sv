// Crossbar group 6 length-block property

// S2 and the crossbar, fed by an S1 stream that keeps the stream properties
// proved on the header parse
module front_s2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aes_ks_valid,
  input  logic [255:0] aes_ks_data,
  input  logic         keystream_pop,
  input  logic         halted,
  input  logic         s1_valid,
  input  logic [255:0] s1_data,
  input  logic         s1_sop,
  input  logic         s1_last,
  input  logic         s1_header4,
  input  logic [7:0]   s1_keep,
  input  logic [8:0]   s1_addr,
  input  logic         s1_odd_blocks,
  input  logic [4:0]   s1_row_even,
  input  logic [4:0]   s1_row_odd,
  input  logic [7:0]   s1_payload,
  input  logic [2:0]   s1_slot
);

  logic         s2_valid;
  logic         s2_ready;
  logic [255:0] s2_data;
  logic         s2_sop;
  logic         s2_last;
  logic         s2_header4;
  logic         s2_odd_blocks;
  logic [4:0]   s2_row_even;
  logic [4:0]   s2_row_odd;
  logic [7:0]   s2_payload;
  logic [2:0]   s2_slot;

  idetx_cipher u_cipher (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .aes_ks_valid        (aes_ks_valid),
    .aes_ks_ready        (),
    .aes_ks_data         (aes_ks_data),
    .keystream_available (),
    .keystream_pop       (keystream_pop),
    .halted              (halted),
    .s1_valid            (s1_valid),
    .s1_data             (s1_data),
    .s1_sop              (s1_sop),
    .s1_last             (s1_last),
    .s1_header4          (s1_header4),
    .s1_keep             (s1_keep),
    .s1_addr             (s1_addr),
    .s1_odd_blocks       (s1_odd_blocks),
    .s1_row_even         (s1_row_even),
    .s1_row_odd          (s1_row_odd),
    .s1_payload          (s1_payload),
    .s1_slot             (s1_slot),
    .wr_valid            (),
    .wr_addr             (),
    .wr_lo               (),
    .wr_hi               (),
    .wr_data             (),
    .s2_valid            (s2_valid),
    .s2_ready            (s2_ready),
    .s2_data             (s2_data),
    .s2_sop              (s2_sop),
    .s2_last             (s2_last),
    .s2_header4          (s2_header4),
    .s2_odd_blocks       (s2_odd_blocks),
    .s2_row_even         (s2_row_even),
    .s2_row_odd          (s2_row_odd),
    .s2_payload          (s2_payload),
    .s2_slot             (s2_slot)
  );

  idetx_xbar u_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s2_valid          (s2_valid),
    .s2_ready          (s2_ready),
    .s2_data           (s2_data),
    .s2_sop            (s2_sop),
    .s2_last           (s2_last),
    .s2_header4        (s2_header4),
    .s2_odd_blocks     (s2_odd_blocks),
    .s2_row_even       (s2_row_even),
    .s2_row_odd        (s2_row_odd),
    .s2_payload        (s2_payload),
    .s2_slot           (s2_slot),
    .pair_valid        (),
    .pair_first        (),
    .pair_last         (),
    .blk_even          (),
    .blk_odd           (),
    .hpt_rd_even       (),
    .hpt_rd_odd        (),
    .hpt_addr_even     (),
    .hpt_addr_odd      (),
    .slot_use_dec      (),
    .slot_use_dec_slot ()
  );

  // start in reset and stay out of it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // S1 stream as proved on the header parse
  s1_stream_props #(.ASSUME(1'b1)) u_stream (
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

  // S1 position and keep of the beat in S2
  logic [4:0] beat_index;
  logic [4:0] beat_rows;
  logic       beat_odd_blocks;
  logic       beat_header4;
  logic [7:0] beat_keep;
  logic       beat_last;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      beat_index      <= u_stream.index;
      beat_rows       <= u_stream.rows_now;
      beat_odd_blocks <= u_stream.odd_now;
      beat_header4    <= u_stream.header4_now;
      beat_keep       <= s1_keep;
      beat_last       <= s1_last;
    end
  end

  logic [255:0] beat_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_mask[32*lane +: 32] = {32{beat_keep[lane]}};
    end
  end

  // lane that group 6 reads from the beat in S2
  logic [2:0] beat_group6_lane;

  always_comb begin
    if (beat_odd_blocks) begin
      beat_group6_lane = (s2_sop || beat_header4) ? 3'd2 : 3'd1;
    end else begin
      beat_group6_lane = beat_header4 ? 3'd6 : 3'd5;
    end
  end

  // Group 6 must hand the pair register the same dword whether or not it
  // marks the last pair.
  logic [31:0] group6_data;

  assign group6_data = u_xbar.g_dword[6].group_odd_blocks ? u_xbar.g_dword[6].block_a_data
                                                          : u_xbar.g_dword[6].block_b_data;

  always_comb begin
    if (rst_n) begin
      if (u_xbar.produce && u_xbar.g_dword[6].group_last) begin
        group6_length: assert (group6_data == u_xbar.length_block[95:64]);
      end

      // steps of the induction
      flush_copy: assert (u_xbar.g_dword[6].flush_copy == u_xbar.flush_pending);
      no_overrun: assert (!(s1_valid && u_cipher.s2_hold));
      single_hold: assert (!(u_cipher.s2_hold && u_cipher.hold_before));
      if (s2_valid) begin
        beat_lanes: assert ((s2_data & ~beat_mask) == 256'd0);
        beat_flush: assert ((beat_last && beat_index != beat_rows)
                            == (u_cipher.hold_before ? u_stream.flush_wait[1] : u_stream.flush_wait[0]));
        beat_length_lane: assert (beat_index != beat_rows || !beat_keep[beat_group6_lane]);
        beat_open: assert (u_stream.in_tlp == !beat_last);
        beat_last_flag: assert (s2_last == beat_last);
        if (s2_sop) begin
          first_fields: assert (beat_index == 5'd0 && s2_row_odd == beat_rows && s2_odd_blocks == beat_odd_blocks
                                && s2_header4 == beat_header4);
        end else begin
          later_fields: assert (u_xbar.row_odd_next == beat_rows - beat_index
                                && u_xbar.tlp_odd_blocks == beat_odd_blocks
                                && u_xbar.tlp_header4 == beat_header4);
        end
        if (u_stream.in_tlp) begin
          open_fields: assert (u_stream.next_index == beat_index + 5'd1 && u_stream.rows == beat_rows
                               && u_stream.odd_blocks == beat_odd_blocks && u_stream.header4 == beat_header4);
        end
        if (u_xbar.flush_pending) begin
          flush_then_sop: assert (s2_sop && u_stream.flush_wait[1]);
        end
      end else if (u_stream.in_tlp) begin
        taken_fields: assert (u_xbar.row_odd_next == u_stream.rows - u_stream.next_index
                              && u_xbar.tlp_odd_blocks == u_stream.odd_blocks
                              && u_xbar.tlp_header4 == u_stream.header4
                              && !u_xbar.flush_pending);
      end
    end
  end

endmodule
