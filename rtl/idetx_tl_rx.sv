// Transaction layer receive stage

module idetx_tl_rx #(
  parameter int DESCRIPTORS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // transaction layer
  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [255:0] tl_data,
  input  logic         tl_sop,
  input  logic         tl_eop,
  input  logic [7:0]   tl_dwen,
  input  logic [2:0]   tl_slot,
  input  logic [7:0]   tl_stream,

  // tags and keystream on hand
  input  logic [2:0]   tag_available,
  input  logic [7:0]   tag_keystream_beats_0,
  input  logic [7:0]   tag_keystream_beats_1,
  input  logic [7:0]   tag_keystream_beats_2,
  output logic         tag_pop,
  input  logic [2:0]   keystream_available,
  output logic         keystream_pop,

  // in-flight context of an allocated TLP
  output logic         ctx_push,
  output logic [8:0]   ctx_push_start,
  output logic [4:0]   ctx_push_mac_offset,
  output logic         ctx_push_mac_half,

  // beat to S2
  output logic         s1_valid,
  output logic [255:0] s1_data,
  output logic         s1_sop,
  output logic         s1_last,
  output logic         s1_header4,
  output logic [7:0]   s1_keep,
  output logic [8:0]   s1_addr,
  output logic         s1_odd_blocks,
  output logic [4:0]   s1_row_even,
  output logic [4:0]   s1_row_odd,
  output logic [7:0]   s1_payload,
  output logic [2:0]   s1_slot,
  output logic         s1_last_alloc,

  // descriptor queue and retirement
  output logic         desc_push,
  output logic [8:0]   desc_start,
  output logic [7:0]   desc_dwords,
  output logic [7:0]   desc_stream,
  output logic [2:0]   desc_slot,
  input  logic         tlp_retire,
  input  logic [4:0]   tlp_retire_beats,

  // key slots
  output logic         slot_use_inc,
  output logic [2:0]   slot_use_inc_slot,
  input  logic [7:0]   slot_valid,
  input  logic [7:0]   slot_pending,
  input  logic         kl_hold,

  // status
  output logic         err_malformed,
  output logic         err_slot,
  output logic         err_framing,
  output logic         err_tag_count,
  output logic         halted,

  // drain state
  input  logic         s2_last,
  output logic         drained
);

  localparam int BUFFER_BEATS = 512;
  localparam int MAX_TLP_BEATS = 17;

  // input register
  logic         input_clk;
  logic         pin_valid;
  logic         ready_before;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [7:0]   beat_dwen;
  logic [2:0]   beat_slot;
  logic [7:0]   beat_stream;

  idetx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tl_ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    pin_valid <= tl_valid;
  end

  always_ff @(posedge input_clk) begin
    beat_data <= tl_data;
    beat_sop <= tl_sop;
    beat_eop <= tl_eop;
    beat_dwen <= tl_dwen;
    beat_slot <= tl_slot;
    beat_stream <= tl_stream;
  end

  // A beat was accepted when tl_valid met the tl_ready of the same cycle.
  logic beat_valid;
  logic active;

  assign beat_valid = pin_valid & ready_before;
  assign active = beat_valid & !halted;

  // header fields
  logic [2:0]  format;
  logic [9:0]  length;
  logic        header4;
  logic        has_data;
  logic        length_zero;
  logic [10:0] payload;

  assign format = beat_data[7:5];
  assign length = {beat_data[17:16], beat_data[31:24]};
  assign header4 = format[0];
  assign has_data = format[1];
  assign length_zero = length == 10'd0;
  assign payload = has_data ? {length_zero, length} : 11'd0;

  // sizes by header
  logic        malformed;
  logic        single_beat;
  logic        three_beats;
  logic        flush_header;
  logic [10:0] last_dword_sum;
  logic [7:0]  beats_after_sop;
  logic [2:0]  last_dword;
  logic [7:0]  keystream_header;

  assign malformed = format[2] | (payload > 11'd128);
  assign single_beat = payload <= (header4 ? 11'd4 : 11'd5);
  assign three_beats = payload >= (header4 ? 11'd13 : 11'd14);
  assign flush_header = (payload[2:0] != 3'd0) & (payload[2:0] <= (header4 ? 3'd4 : 3'd5));
  assign last_dword_sum = payload + 11'd2 + 11'(header4);
  assign beats_after_sop = last_dword_sum[10:3];
  assign last_dword = last_dword_sum[2:0];
  assign keystream_header = 8'((payload + 11'd7) >> 3);

  // Sizes below hold only for allocated TLPs, whose payload is at most 128 dwords.
  logic [7:0] payload_small;
  logic [7:0] dwords;
  logic [4:0] buffer_beats;
  logic [4:0] mac_offset;
  logic [5:0] blocks;

  assign payload_small = payload[7:0];
  assign dwords = payload_small + 8'd3 + 8'(header4);
  assign buffer_beats = 5'((payload_small + 8'd14 + 8'(header4)) >> 3);
  assign mac_offset = 5'((payload_small + 8'd6 + 8'(header4)) >> 3);
  assign blocks = 6'((payload_small + 8'd3) >> 2);

  // position in the TLP
  logic       expect_sop;
  logic [7:0] beats_left;
  logic [7:0] keystream_left;
  logic       tlp_dropped;
  logic       tlp_header4;
  logic       tlp_flush;
  logic [7:0] tlp_last_keep;
  logic [8:0] beat_addr;

  logic       is_last;
  logic [7:0] header_last_keep;
  logic [7:0] last_keep;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      header_last_keep[lane] = lane <= int'(last_dword);
    end
  end

  assign is_last = expect_sop ? single_beat : beats_left == 8'd1;
  assign last_keep = expect_sop ? header_last_keep : tlp_last_keep;

  // fatal framing and tag count errors
  logic sop_error;
  logic eop_error;
  logic dwen_error;
  logic framing_error;
  logic tag_error;
  logic fatal;

  assign sop_error = beat_sop != expect_sop;
  assign eop_error = beat_eop != is_last;
  assign dwen_error = beat_dwen != (is_last ? last_keep : 8'hff);
  assign framing_error = sop_error | eop_error | dwen_error;
  assign tag_error = expect_sop & (tag_keystream_beats_0 != keystream_header);
  assign fatal = active & (framing_error | tag_error);

  // drops by header
  logic slot_bad;
  logic drop_header;
  logic good;
  logic allocate;

  assign slot_bad = !slot_valid[beat_slot] | slot_pending[beat_slot];
  assign drop_header = malformed | slot_bad;
  assign good = active & !framing_error & !tag_error;
  assign allocate = good & expect_sop & !drop_header;

  // tag and keystream use, by the position alone
  assign tag_pop = active & expect_sop;
  assign keystream_pop = active & (expect_sop ? tag_keystream_beats_0 != 8'd0 : keystream_left != 8'd0);

  // beat to S2
  logic [8:0] write_pointer;

  assign s1_valid = good & !(expect_sop ? drop_header : tlp_dropped);
  assign s1_data = beat_data;
  assign s1_sop = expect_sop;
  assign s1_last = is_last;
  assign s1_header4 = expect_sop ? header4 : tlp_header4;
  assign s1_keep = is_last ? last_keep : 8'hff;
  assign s1_addr = expect_sop ? write_pointer : beat_addr;
  assign s1_odd_blocks = blocks[0];
  assign s1_row_even = blocks[5:1];
  assign s1_row_odd = keystream_header[4:0];
  assign s1_payload = payload_small;
  assign s1_slot = beat_slot;
  assign s1_last_alloc = s1_valid & is_last;

  // in-flight context
  assign ctx_push = allocate;
  assign ctx_push_start = write_pointer;
  assign ctx_push_mac_offset = mac_offset;
  assign ctx_push_mac_half = !last_dword[2];

  // position state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_sop <= 1'b1;
      beats_left <= 8'd0;
      keystream_left <= 8'd0;
    end else if (active) begin
      expect_sop <= is_last;
      if (expect_sop) begin
        beats_left <= beats_after_sop;
        keystream_left <= tag_keystream_beats_0 - 8'(tag_keystream_beats_0 != 8'd0);
      end else begin
        beats_left <= beats_left - 8'd1;
        keystream_left <= keystream_left - 8'(keystream_left != 8'd0);
      end
    end
  end

  // TLP registers, loaded on the first beat
  logic tlp_clk;

  idetx_clock_gate u_tlp_gate (
    .clk         (clk),
    .enable      ((active & expect_sop) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    tlp_dropped <= drop_header;
    tlp_header4 <= header4;
    tlp_flush <= flush_header;
    tlp_last_keep <= header_last_keep;
  end

  // beat address
  logic address_clk;

  idetx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (s1_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    beat_addr <= s1_addr + 9'd1;
  end

  // buffer write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (allocate) begin
      write_pointer <= write_pointer + 9'(buffer_beats);
    end
  end

  // descriptor push
  logic       descriptor_clk;
  logic [4:0] allocated_beats;

  idetx_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (allocate | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
    end else begin
      desc_push <= allocate;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    desc_start <= write_pointer;
    desc_dwords <= dwords;
    desc_stream <= beat_stream;
    desc_slot <= beat_slot;
    allocated_beats <= buffer_beats;
  end

  assign slot_use_inc = desc_push;
  assign slot_use_inc_slot = desc_slot;

  // free buffer beats and descriptors
  // An allocation is subtracted one cycle after S1, so tl_ready counts the
  // pending descriptor push as one more possible TLP.
  logic [9:0] free_beats;
  logic [9:0] free_descriptors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_beats <= 10'(BUFFER_BEATS);
      free_descriptors <= 10'(DESCRIPTORS);
    end else begin
      free_beats <= free_beats - (desc_push ? 10'(allocated_beats) : 10'd0) + (tlp_retire ? 10'(tlp_retire_beats) : 10'd0);
      free_descriptors <= free_descriptors - 10'(desc_push) + 10'(tlp_retire);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      err_malformed <= 1'b0;
      err_slot <= 1'b0;
      err_framing <= 1'b0;
      err_tag_count <= 1'b0;
    end else begin
      halted <= halted | fatal;
      err_malformed <= good & expect_sop & malformed;
      err_slot <= good & expect_sop & !malformed & slot_bad;
      err_framing <= active & framing_error;
      err_tag_count <= active & !framing_error & tag_error;
    end
  end

  // drain state
  // While halted, an offending TLP whose first beat was allocated keeps its
  // descriptor for good. S2 then still holds its beat before the fatal one,
  // which was not a last beat, so one descriptor in use counts as drained.
  logic one_allocated;
  logic front_empty;

  assign one_allocated = &free_descriptors[8:0];
  assign front_empty = expect_sop & !desc_push & !beat_valid;
  assign drained = halted ? free_descriptors[9] | (one_allocated & !s2_last) : free_descriptors[9] & front_empty;

  // position after the beat in S1
  logic x_sop;
  logic after_sop;
  logic after_more;
  logic after_keystream_1;
  logic after_keystream_2;

  assign x_sop = beat_valid & expect_sop;

  always_comb begin
    if (!beat_valid) begin
      after_sop = expect_sop;
      after_more = !expect_sop & (beats_left >= 8'd2);
      after_keystream_1 = keystream_left >= 8'd1;
      after_keystream_2 = keystream_left >= 8'd2;
    end else if (expect_sop) begin
      after_sop = single_beat;
      after_more = three_beats;
      after_keystream_1 = tag_keystream_beats_0 >= 8'd2;
      after_keystream_2 = tag_keystream_beats_0 >= 8'd3;
    end else begin
      after_sop = beats_left == 8'd1;
      after_more = beats_left >= 8'd3;
      after_keystream_1 = keystream_left >= 8'd2;
      after_keystream_2 = keystream_left >= 8'd3;
    end
  end

  // worst case over the blind beat and the beat after it
  // The beat now on the pins is unseen, so it and the beat after it are each
  // taken as a sop wherever one can follow, each sop needing a tag and 17
  // buffer beats, and as using keystream wherever its tag's count allows.
  logic [7:0] next_tag_beats;
  logic [7:0] later_tag_beats;
  logic       blind_sop;
  logic       blind_keystream;
  logic       next_sop;
  logic       next_keystream;

  assign next_tag_beats = x_sop ? tag_keystream_beats_1 : tag_keystream_beats_0;
  assign later_tag_beats = x_sop ? tag_keystream_beats_2 : tag_keystream_beats_1;

  always_comb begin
    if (!tl_ready) begin
      blind_sop = 1'b0;
      blind_keystream = 1'b0;
      next_sop = after_sop;
      next_keystream = after_sop ? next_tag_beats != 8'd0 : after_keystream_1;
    end else if (after_sop) begin
      blind_sop = 1'b1;
      blind_keystream = next_tag_beats != 8'd0;
      next_sop = next_tag_beats < 8'd2;
      next_keystream = next_tag_beats < 8'd2 ? later_tag_beats != 8'd0 : 1'b1;
    end else begin
      blind_sop = 1'b0;
      blind_keystream = after_keystream_1;
      next_sop = !after_more;
      next_keystream = after_more ? after_keystream_2 : next_tag_beats != 8'd0;
    end
  end

  // resources needed against resources on hand
  logic [2:0] tags_needed;
  logic [2:0] keystream_needed;
  logic [3:0] sops_needed;
  logic       tags_ok;
  logic       keystream_ok;
  logic       buffer_ok;
  logic       descriptors_ok;
  logic       flush_hold;
  logic       ready_next;

  assign tags_needed[0] = x_sop | blind_sop | next_sop;
  assign tags_needed[1] = (x_sop & blind_sop) | (x_sop & next_sop) | (blind_sop & next_sop);
  assign tags_needed[2] = x_sop & blind_sop & next_sop;
  assign keystream_needed[0] = keystream_pop | blind_keystream | next_keystream;
  assign keystream_needed[1] = (keystream_pop & blind_keystream) | (keystream_pop & next_keystream) | (blind_keystream & next_keystream);
  assign keystream_needed[2] = keystream_pop & blind_keystream & next_keystream;
  assign sops_needed[0] = desc_push | tags_needed[0];
  assign sops_needed[1] = (desc_push & tags_needed[0]) | tags_needed[1];
  assign sops_needed[2] = (desc_push & tags_needed[1]) | tags_needed[2];
  assign sops_needed[3] = desc_push & tags_needed[2];

  assign tags_ok = &(tag_available | ~tags_needed);
  assign keystream_ok = &(keystream_available | ~keystream_needed);
  assign buffer_ok = (!sops_needed[0] | (free_beats >= 10'(MAX_TLP_BEATS)))
                   & (!sops_needed[1] | (free_beats >= 10'(2 * MAX_TLP_BEATS)))
                   & (!sops_needed[2] | (free_beats >= 10'(3 * MAX_TLP_BEATS)))
                   & (!sops_needed[3] | (free_beats >= 10'(4 * MAX_TLP_BEATS)));
  assign descriptors_ok = (!sops_needed[0] | (free_descriptors >= 10'd1))
                        & (!sops_needed[1] | (free_descriptors >= 10'd2))
                        & (!sops_needed[2] | (free_descriptors >= 10'd3))
                        & (!sops_needed[3] | (free_descriptors >= 10'd4));

  // A one-beat TLP that needs a flush pair makes the next beat wait in S2,
  // so no further beat may follow it directly.
  assign flush_hold = beat_valid & is_last & (expect_sop ? flush_header : tlp_flush);

  assign ready_next = halted | (!kl_hold & !flush_hold & tags_ok & keystream_ok & buffer_ok & descriptors_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      tl_ready <= ready_next;
      ready_before <= tl_ready;
    end
  end

  // allocation checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (allocate) begin
        assert (free_beats >= 10'(buffer_beats) + (desc_push ? 10'(allocated_beats) : 10'd0));
        assert (free_descriptors >= 10'd1 + 10'(desc_push));
      end
      assert (free_beats <= 10'(BUFFER_BEATS));
      assert (free_descriptors <= 10'(DESCRIPTORS));
    end
  end

endmodule
