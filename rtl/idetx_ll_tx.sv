// Transmit buffer reader and link-layer output

module idetx_ll_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   credit_limit,
  input  logic         ll_credit,

  // oldest descriptor
  input  logic         head_valid,
  input  logic [8:0]   head_start,
  input  logic [7:0]   head_dwords,
  input  logic [7:0]   head_stream,
  output logic         head_pop,

  // transmit buffer
  input  logic [1:0]   mac_written,
  input  logic         mac_released,
  output logic         rd_valid,
  output logic [8:0]   rd_addr,
  output logic         rd_hi,
  input  logic [255:0] rd_data,

  // link layer
  output logic         ll_valid,
  output logic [255:0] ll_data,
  output logic         ll_sop,
  output logic         ll_eop,
  output logic [7:0]   ll_dwen,
  output logic [7:0]   ll_stream,

  // to the front end and the registers
  output logic         tlp_retire,
  output logic [4:0]   tlp_retire_beats,
  output logic         tlp_sent,
  output logic         mac_write_edge
);

  // A buffer beat carries a lane code, min(dwords left, 11), where dwords left counts the
  // TLP's output dwords (data and MAC) from the first lane of this beat on:
  //   11     eight data lanes, more beats follow
  //   8..10  the last data dwords, then MAC dwords; the MAC reaches into the next buffer beat
  //   1..7   the last output beat; its MAC dwords come from this buffer beat alone
  //   0      a buffer beat that holds only MAC dwords already sent with the beat before
  // The MAC sits shift = 4*ceil(D/4) - D dwords after the data in the buffer.

  // MAC write report: two MACs can share an edge, so the second is reported one cycle late
  // to keep one pulse per MAC.
  logic [1:0] mac_report_pending;
  logic [2:0] mac_report_due;

  assign mac_report_due = 3'(mac_written) + 3'(mac_report_pending);
  assign mac_write_edge = mac_report_due != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_report_pending <= '0;
    end else begin
      mac_report_pending <= 2'(mac_report_due - 3'(mac_write_edge));
    end
  end

  // output slots: a slot is reserved when its read is issued and freed when its beat is sent
  logic [3:0]   slot_valid;
  logic [3:0]   slot_aged;
  logic         slot_first  [4];
  logic [3:0]   slot_code   [4];
  logic [3:0]   slot_need_next;
  logic [3:0]   slot_merge_next;
  logic [3:0]   slot_last;
  logic [1:0]   slot_shift  [4];
  logic [7:0]   slot_stream [4];
  logic [4:0]   slot_beats  [4];
  logic [255:0] slot_word   [4];
  (* keep *)
  logic [1:0]   send_slot;
  logic [1:0]   issue_slot;
  logic [2:0]   reserved;
  logic [3:0]   slot_freed;

  // send stage
  logic [1:0]   next_slot;
  logic         need_next;
  logic         merge_next;
  logic         send_last;
  logic         credit_ok;
  logic         beat_ready;
  logic         send;
  logic [1:0]   freed;
  logic [9:0]   outstanding;
  logic [9:0]   outstanding_next;
  logic         credit_return;

  assign next_slot  = send_slot + 2'd1;
  assign need_next  = slot_need_next[send_slot];
  assign merge_next = slot_merge_next[send_slot];
  assign send_last  = slot_last[send_slot];

  // A beat waits one cycle after capture even when it needs no lookahead, so that
  // every TLP leaves exactly four edges after its release.
  assign beat_ready = slot_valid[send_slot] && slot_aged[send_slot] && (!need_next || slot_valid[next_slot]);
  assign send       = beat_ready && credit_ok;
  assign freed = send ? (merge_next ? 2'd2 : 2'd1) : 2'd0;

  // reader: a TLP starts in the cycle that releases it (its MAC and data written)
  logic         tlp_active;
  logic [8:0]   tlp_addr;
  logic [7:0]   tlp_dwords_left;
  logic [1:0]   tlp_shift;
  logic [7:0]   tlp_stream;
  logic [4:0]   tlp_beats;
  logic [9:0]   released;
  logic         release_ready;
  logic         room;
  logic         start;
  logic         issue;
  logic [8:0]   beat_addr;
  logic [7:0]   beat_dwords_left;
  logic [1:0]   beat_shift;
  logic [7:0]   beat_stream;
  logic [4:0]   beat_beats;
  logic [3:0]   beat_code;
  logic         beat_last;

  assign release_ready = released != 10'd0 || mac_released;
  assign room          = reserved != 3'd4 || freed != 2'd0;
  assign start         = !tlp_active && head_valid && release_ready && room;
  assign issue         = start || (tlp_active && room);
  assign head_pop      = start;

  // a new TLP's first beat comes from the descriptor whenever no TLP is being read
  always_comb begin
    if (!tlp_active) begin
      beat_addr        = head_start;
      beat_dwords_left = head_dwords + 8'd3;
      beat_shift       = 2'(-head_dwords);
      beat_stream      = head_stream;
      beat_beats       = 5'((9'(head_dwords) + 9'd11) >> 3);
    end else begin
      beat_addr        = tlp_addr;
      beat_dwords_left = tlp_dwords_left;
      beat_shift       = tlp_shift;
      beat_stream      = tlp_stream;
      beat_beats       = tlp_beats;
    end
  end

  assign beat_code = beat_dwords_left >= 8'd11 ? 4'd11 : beat_dwords_left[3:0];
  assign beat_last = beat_dwords_left < 8'd8;

  // reader state
  // These registers and the slot tags below load through an enable, not a clock
  // gate: issue comes late in the cycle (credit test, send, room), and a clock
  // gate is clocked ahead of its registers, so its enable had too little time
  // after the clock tree (clock-stage timing report, u_tlp_gate and u_tag_gate).
  always_ff @(posedge clk) begin
    if (issue || !rst_n) begin
      tlp_addr        <= beat_addr + 9'd1;
      tlp_dwords_left <= beat_dwords_left - 8'd8;
      tlp_shift       <= beat_shift;
      tlp_stream      <= beat_stream;
      tlp_beats       <= beat_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_active <= 1'b0;
      released   <= '0;
    end else begin
      if (issue) begin
        tlp_active <= !beat_last;
      end
      if (mac_released && !start) begin
        released <= released + 10'd1;
      end else if (start && !mac_released) begin
        released <= released - 10'd1;
      end
    end
  end

  // read issue, then capture two edges later
  logic [1:0] read_slot;
  logic       capture_valid;
  logic [1:0] capture_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid      <= 1'b0;
      capture_valid <= 1'b0;
      issue_slot    <= '0;
      reserved      <= '0;
    end else begin
      rd_valid      <= issue;
      capture_valid <= rd_valid;
      issue_slot    <= issue_slot + 2'(issue);
      reserved      <= reserved + 3'(issue) - 3'(freed);
    end
  end

  always_ff @(posedge clk) begin
    rd_addr      <= beat_addr;
    rd_hi        <= beat_dwords_left >= 8'd4;
    read_slot    <= issue_slot;
    capture_slot <= read_slot;
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic         word_clock;
    logic         tag_first;
    logic [3:0]   tag_code;
    logic         tag_need_next;
    logic         tag_merge_next;
    logic         tag_last;
    logic [1:0]   tag_shift;
    logic [7:0]   tag_stream;
    logic [4:0]   tag_beats;
    logic [255:0] word;

    idetx_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((capture_valid && capture_slot == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    // The tags load whenever the slot at issue_slot is free or being freed, issue
    // or not, so that the late issue decision (release, start, room) stays off
    // their enables (global-route timing report, u_ll_tx slot tags). Slots are
    // used in ring order, so the slot at issue_slot is free while fewer than
    // four are reserved, and a load without an issue only writes a free slot,
    // whose tags nothing reads until a capture fills it. Under an issue, start
    // equals !tlp_active.
    always_ff @(posedge clk) begin
      if ((issue_slot == 2'(i) && (reserved != 3'd4 || slot_freed[i])) || !rst_n) begin
        tag_first      <= !tlp_active;
        tag_code       <= beat_code;
        tag_need_next  <= beat_code >= 4'd8 && beat_code <= 4'd10;
        tag_merge_next <= beat_code == 4'd8;
        tag_last       <= beat_code != 4'd0 && beat_code <= 4'd8;
        tag_shift      <= beat_shift;
        tag_stream     <= beat_stream;
        tag_beats      <= beat_beats;
      end
    end

    // macro read data goes straight into the slot
    always_ff @(posedge word_clock) begin
      word <= rd_data;
    end

    assign slot_first[i]      = tag_first;
    assign slot_code[i]       = tag_code;
    assign slot_need_next[i]  = tag_need_next;
    assign slot_merge_next[i] = tag_merge_next;
    assign slot_last[i]       = tag_last;
    assign slot_shift[i]      = tag_shift;
    assign slot_stream[i]     = tag_stream;
    assign slot_beats[i]      = tag_beats;
    assign slot_word[i]       = word;
  end

  // slot state
  logic [3:0] slot_filled;
  logic [1:0] send_slot_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_freed[i]  = send && (send_slot == 2'(i) || (merge_next && next_slot == 2'(i)));
      slot_filled[i] = capture_valid && capture_slot == 2'(i);
    end
  end

  assign send_slot_next = send_slot + freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_aged  <= '0;
      send_slot  <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_freed) | slot_filled;
      slot_aged  <= slot_valid & ~slot_freed;
      send_slot  <= send_slot_next;
    end
  end

  // output aligner: data lanes stay, MAC lanes come from lane + shift of this beat and the next
  // Each dword of the aligner selects with its own copy of send_slot, loaded with the same
  // value, so that no one register drives the whole aligner along the south edge (setup at SS
  // in run r16eco). The synthesis script keeps every register marked keep, so the copies stay
  // apart.
  logic [31:0]  send_dword [11];
  logic [255:0] aligned;
  logic [7:0]   aligned_dwen;

  // dwords 0 to 2 of the next beat
  for (genvar l = 0; l < 3; l++) begin : g_lookahead
    (* keep *)
    logic [1:0] send_slot_copy;
    logic [1:0] next_slot_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_slot_copy <= '0;
      end else begin
        send_slot_copy <= send_slot_next;
      end
    end

    assign next_slot_copy    = send_slot_copy + 2'd1;
    assign send_dword[l + 8] = slot_word[next_slot_copy][32*l +: 32];
  end

  // dword l of this beat, then output lane l
  for (genvar l = 0; l < 8; l++) begin : g_lane
    (* keep *)
    logic [1:0]  send_slot_copy;
    logic [3:0]  lane_code;
    logic [1:0]  lane_shift;
    logic [31:0] lane_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_slot_copy <= '0;
      end else begin
        send_slot_copy <= send_slot_next;
      end
    end

    assign lane_code  = slot_code[send_slot_copy];
    assign lane_shift = slot_shift[send_slot_copy];

    assign send_dword[l] = slot_word[send_slot_copy][32*l +: 32];

    // data while l < code - 3, MAC while l < code, else zero
    always_comb begin
      if (lane_code > 4'(l + 3)) begin
        lane_data = send_dword[l];
      end else if (lane_code > 4'(l)) begin
        lane_data = send_dword[l + 32'(lane_shift)];
      end else begin
        lane_data = 32'h0;
      end
    end

    assign aligned[32*l +: 32] = lane_data;
    assign aligned_dwen[l]     = lane_code > 4'(l);
  end

  // link-layer registers
  // The data registers load whenever a beat is ready, credit or not: the credit
  // test then stays off the clock-gate enables, which are clocked ahead of the
  // registers (clock-stage timing report, u_output_gate). While credit holds a
  // ready beat back, ll_data may show it with ll_valid and ll_dwen low; the
  // same beat is loaded again in the cycle that sends it.
  logic output_clock;

  idetx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ll_data          <= aligned;
    ll_stream        <= slot_stream[send_slot];
    tlp_retire_beats <= slot_beats[send_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_valid   <= 1'b0;
      ll_sop     <= 1'b0;
      ll_eop     <= 1'b0;
      ll_dwen    <= '0;
      tlp_retire <= 1'b0;
      tlp_sent   <= 1'b0;
    end else begin
      ll_valid   <= send;
      ll_sop     <= send && slot_first[send_slot];
      ll_eop     <= send && send_last;
      ll_dwen    <= send ? aligned_dwen : 8'h00;
      tlp_retire <= send && send_last;
      tlp_sent   <= send && send_last;
    end
  end

  // credit: one beat returns in each cycle with ll_credit high, never below zero
  // A credit is tested a cycle after its pin cycle, when the count also holds the
  // beats on ll_valid in that cycle and the next. Those two are left out of the
  // zero test, so that it sees the count as it stood at the pins.
  (* keep *)
  logic       sent_now;
  (* keep *)
  logic       sent_before;
  logic [9:0] sent_recent;
  logic       credit_counted;

  assign sent_recent      = 10'(sent_now) + 10'(sent_before);
  assign credit_counted   = credit_return && outstanding != sent_recent;
  assign outstanding_next = outstanding + 10'(send) - 10'(credit_counted);

  // The credit test is registered against the next count, because the clock gates
  // of the output slots take their enables from send and are clocked early in the
  // tree. A new limit therefore applies one cycle after it is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      sent_now      <= 1'b0;
      sent_before   <= 1'b0;
      outstanding   <= '0;
      credit_ok     <= 1'b0;
    end else begin
      credit_return <= ll_credit;
      sent_now      <= send;
      sent_before   <= sent_now;
      outstanding   <= outstanding_next;
      credit_ok     <= outstanding_next < credit_limit;
    end
  end

  // TLPs sit back to back in the buffer, so reads alternate banks. After a TLP's last
  // beat tlp_addr points just past it.
  logic read_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_before <= 1'b0;
    end else if (start) begin
      read_before <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert_contiguous: assert (!(start && read_before && head_start != tlp_addr));
      assert_capture_free: assert (!(capture_valid && slot_valid[capture_slot]));
      // an issue always finds its slot's tags loading (ring order of the slots)
      assert_issue_loads: assert (!(issue && reserved == 3'd4 && !slot_freed[issue_slot]));
      assert_released: assert (released < 10'd1000);
      assert_report_pending: assert (mac_report_due < 3'd3);
      assert_count_recent: assert (outstanding >= sent_recent);
    end
  end

endmodule
