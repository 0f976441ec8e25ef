// Back end unit testbench

module back_tb;

  localparam int MAX_TLPS   = 9000;
  localparam int MAX_CYCLES = 400000;

  // phases
  localparam int PHASE_SIZES  = 0;
  localparam int PHASE_LARGE  = 1;
  localparam int PHASE_SMALL  = 2;
  localparam int PHASE_MIXED  = 3;
  localparam int PHASE_CREDIT = 4;
  localparam int PHASE_FILL   = 5;
  localparam int PHASE_RUNS   = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         wr_valid = 1'b0;
  logic [8:0]   wr_addr = '0;
  logic         wr_lo = 1'b0;
  logic         wr_hi = 1'b0;
  logic [255:0] wr_data = '0;
  logic         mac_valid = 1'b0;
  logic [8:0]   mac_addr = '0;
  logic         mac_half = 1'b0;
  logic [95:0]  mac_data = '0;
  logic         desc_push = 1'b0;
  logic [8:0]   desc_start = '0;
  logic [7:0]   desc_dwords = '0;
  logic [7:0]   desc_stream = '0;
  logic [2:0]   desc_slot = '0;
  logic [9:0]   credit_limit = 10'd64;
  logic         ll_credit = 1'b0;

  logic         ll_valid;
  logic [255:0] ll_data;
  logic         ll_sop;
  logic         ll_eop;
  logic [7:0]   ll_dwen;
  logic [7:0]   ll_stream;
  logic         tlp_retire;
  logic [4:0]   tlp_retire_beats;
  logic         tlp_sent;
  logic         mac_write_edge;

  // back end, wired as in the top level
  logic         head_valid;
  logic [8:0]   head_start;
  logic [7:0]   head_dwords;
  logic [7:0]   head_stream;
  logic         head_pop;
  logic [1:0]   mac_written;
  logic         mac_released;
  logic         rd_valid;
  logic [8:0]   rd_addr;
  logic         rd_hi;
  logic [255:0] rd_data;

  idetx_txbuf u_txbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_lo       (wr_lo),
    .wr_hi       (wr_hi),
    .wr_data     (wr_data),
    .mac_valid   (mac_valid),
    .mac_addr    (mac_addr),
    .mac_half    (mac_half),
    .mac_data    (mac_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_hi       (rd_hi),
    .rd_data     (rd_data),
    .mac_written (mac_written),
    .mac_released(mac_released)
  );

  idetx_descq u_descq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .desc_push   (desc_push),
    .desc_start  (desc_start),
    .desc_dwords (desc_dwords),
    .desc_stream (desc_stream),
    .desc_slot   (desc_slot),
    .head_valid  (head_valid),
    .head_start  (head_start),
    .head_dwords (head_dwords),
    .head_stream (head_stream),
    .head_pop    (head_pop)
  );

  idetx_ll_tx u_ll_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .credit_limit     (credit_limit),
    .ll_credit        (ll_credit),
    .head_valid       (head_valid),
    .head_start       (head_start),
    .head_dwords      (head_dwords),
    .head_stream      (head_stream),
    .head_pop         (head_pop),
    .mac_written      (mac_written),
    .mac_released     (mac_released),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .rd_hi            (rd_hi),
    .rd_data          (rd_data),
    .ll_valid         (ll_valid),
    .ll_data          (ll_data),
    .ll_sop           (ll_sop),
    .ll_eop           (ll_eop),
    .ll_dwen          (ll_dwen),
    .ll_stream        (ll_stream),
    .tlp_retire       (tlp_retire),
    .tlp_retire_beats (tlp_retire_beats),
    .tlp_sent         (tlp_sent),
    .mac_write_edge   (mac_write_edge)
  );

  always #5 clk = ~clk;

  // results
  int  passed = 0;
  int  failed = 0;
  bit  bad_reference = 1'b0;

  // macro clocks of u_txb0 to u_txb3 and u_dq
  logic [4:0] macro_ce;
  logic [4:0] macro_clock;
  logic [4:0] macro_ce_edge = '0;
  int         macro_edges [5] = '{default: 0};
  longint     macro_edge_total [5] = '{default: 0};
  longint     clock_total = 0;

  assign macro_ce = {u_descq.u_dq.ce, u_txbuf.u_txb3.ce, u_txbuf.u_txb2.ce, u_txbuf.u_txb1.ce, u_txbuf.u_txb0.ce};
  assign macro_clock = {u_descq.u_dq.macro_clk, u_txbuf.u_txb3.macro_clk, u_txbuf.u_txb2.macro_clk,
                        u_txbuf.u_txb1.macro_clk, u_txbuf.u_txb0.macro_clk};

  for (genvar m = 0; m < 5; m++) begin : g_macro_clock
    always @(posedge macro_clock[m]) begin
      macro_edges[m]++;
    end
  end

  always @(posedge clk) begin
    macro_ce_edge <= macro_ce;
  end

  // Check one macro clock edge in each cycle with an access and none in the others
  always @(negedge clk) begin
    for (int m = 0; m < 5; m++) begin
      check(macro_edges[m] == int'(macro_ce_edge[m]),
            $sformatf("macro %0d clock: %0d edges in a cycle with chip enable %b", m, macro_edges[m], macro_ce_edge[m]));
      macro_edge_total[m] += longint'(macro_edges[m]);
      macro_edges[m] = 0;
    end
    clock_total++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // TLPs
  int          tlp_dwords   [MAX_TLPS];
  int          tlp_stream   [MAX_TLPS];
  int          tlp_beats_in [MAX_TLPS];
  int          tlp_buffer   [MAX_TLPS];
  bit          tlp_flush    [MAX_TLPS];
  int          tlp_start    [MAX_TLPS];
  int          tlp_phase    [MAX_TLPS];
  logic [31:0] tlp_dword    [MAX_TLPS][136];
  logic [95:0] tlp_mac      [MAX_TLPS];
  longint      tlp_mac_cycle [MAX_TLPS];
  longint      tlp_data_cycle [MAX_TLPS];
  int          beat_owner    [512];
  longint      tlp_sop_cycle [MAX_TLPS];
  longint      tlp_eop_cycle [MAX_TLPS];

  longint cycle = 0;
  int     phase = PHASE_SIZES;
  int     generated = 0;
  int     phase_target = 0;
  int     sizes_next = 3;

  // front end state
  int     free_beats = 512;
  int     free_descriptors = 512;
  int     allocate_pointer = 0;
  int     plan_tlp [$];
  int     plan_beat [$];
  longint next_first_cycle = 0;
  int     mac_plan_tlp [$];
  longint mac_plan_cycle [$];
  longint last_mac_cycle = 0;
  int     mac_extra = 0;
  int     run_left = 0;
  bit     run_short = 1'b0;
  int     gap_percent = 0;
  int     spacing = 0;

  // link layer state
  int     link_outstanding = 0;
  int     credit_percent = 100;
  int     credit_hold = 0;

  // checker state
  int     macs_written = 0;
  int     macs_reported = 0;
  int     out_tlp = 0;
  int     out_beat = 0;
  int     retired = 0;
  int     sent = 0;
  int     exact_release = 0;
  int     data_after_mac = 0;
  int     max_data_queue = 0;
  int     max_mac_queue = 0;
  int     max_release_queue = 0;
  int     max_descriptors = 0;

  // sizes: D from 3 to 132, header 3 or 4 dwords, payload D - header
  function automatic int header_dwords(input int dwords, input int choice);
    if (dwords == 3) begin
      return 3;
    end
    return 3 + (choice & 1);
  endfunction

  function automatic int pick_dwords();
    int pick;
    pick = int'($urandom_range(0, 99));
    case (phase)
      PHASE_SIZES: return sizes_next;
      PHASE_LARGE: return 132;
      PHASE_SMALL: return 3 + int'($urandom_range(0, 1));
      PHASE_FILL:  return 3 + int'($urandom_range(0, 1));
      PHASE_RUNS: begin
        if (run_left == 0) begin
          run_short = !run_short;
          run_left = int'($urandom_range(1, 12));
        end
        run_left--;
        if (run_short) begin
          return 3 + int'($urandom_range(0, 5));
        end
        return int'($urandom_range(125, 132));
      end
      default: begin
        if (pick < 40) begin
          return int'($urandom_range(3, 132));
        end else if (pick < 60) begin
          return 3 + int'($urandom_range(0, 1));
        end else if (pick < 80) begin
          return 8 * int'($urandom_range(0, 16)) + 5 + int'($urandom_range(0, 3));
        end
        return int'($urandom_range(124, 132));
      end
    endcase
  endfunction

  // allocate and describe the next TLP
  task automatic make_tlp(input int t);
    int dwords;
    int header;
    int payload;
    int pairs;
    dwords = pick_dwords();
    if (phase == PHASE_SMALL || phase == PHASE_FILL) begin
      header = dwords;
    end else if (phase == PHASE_LARGE) begin
      header = 4;
    end else begin
      header = header_dwords(dwords, int'($urandom_range(0, 1)));
    end
    payload = dwords - header;
    pairs = ((payload + 3) / 4 + 2 + 1) / 2;
    tlp_dwords[t]   = dwords;
    tlp_stream[t]   = int'($urandom_range(0, 255));
    tlp_beats_in[t] = (dwords + 7) / 8;
    tlp_buffer[t]   = (dwords - 1) / 8 + 1 + (((dwords - 1) % 8) >= 4 ? 1 : 0);
    tlp_flush[t]    = pairs > tlp_beats_in[t];
    tlp_start[t]    = allocate_pointer;
    tlp_phase[t]    = phase;
    for (int d = 0; d < 136; d++) begin
      tlp_dword[t][d] = (d < dwords) ? $urandom() : 32'h0;
    end
    tlp_mac[t] = {$urandom(), $urandom(), $urandom()};
    tlp_mac_cycle[t] = -1;
    tlp_data_cycle[t] = -1;
    for (int b = 0; b < tlp_buffer[t]; b++) begin
      beat_owner[(allocate_pointer + b) % 512] = t;
    end
    tlp_sop_cycle[t] = -1;
    tlp_eop_cycle[t] = -1;
    allocate_pointer = (allocate_pointer + tlp_buffer[t]) % 512;
    free_beats -= tlp_buffer[t];
    free_descriptors -= 1;
  endtask

  // expected output dword j of a TLP: data, then the MAC, then zero
  function automatic logic [31:0] expected_dword(input int t, input int j);
    int dwords;
    dwords = tlp_dwords[t];
    if (j < dwords) begin
      return tlp_dword[t][j];
    end
    if (j < dwords + 3) begin
      if (bad_reference && (dwords % 8) == 6) begin
        return tlp_mac[t][32*(dwords + 2 - j) +: 32];
      end
      return tlp_mac[t][32*(j - dwords) +: 32];
    end
    return 32'h0;
  endfunction

  // link layer: sample the registered outputs of this cycle
  task automatic sample_outputs();
    int beats_out;
    int valid_dwords;
    logic [255:0] expected;
    logic [7:0]   expected_dwen;
    if (ll_valid) begin
      link_outstanding++;
      check(link_outstanding <= int'(credit_limit), "beat sent beyond the credit limit");
      if (out_tlp >= generated) begin
        check(1'b0, "beat with no TLP expected");
      end else begin
        beats_out = (tlp_dwords[out_tlp] + 3 + 7) / 8;
        valid_dwords = tlp_dwords[out_tlp] + 3 - 8 * out_beat;
        for (int l = 0; l < 8; l++) begin
          expected[32*l +: 32] = expected_dword(out_tlp, 8 * out_beat + l);
          expected_dwen[l] = l < valid_dwords;
        end
        check(ll_data == expected, $sformatf("TLP %0d (D=%0d) beat %0d data %h, expected %h",
                                             out_tlp, tlp_dwords[out_tlp], out_beat, ll_data, expected));
        check(ll_dwen == expected_dwen, $sformatf("TLP %0d beat %0d dwen %h", out_tlp, out_beat, ll_dwen));
        check(ll_sop == (out_beat == 0), $sformatf("TLP %0d beat %0d sop", out_tlp, out_beat));
        check(ll_eop == (out_beat == beats_out - 1), $sformatf("TLP %0d beat %0d eop", out_tlp, out_beat));
        check(ll_stream == 8'(tlp_stream[out_tlp]), $sformatf("TLP %0d stream", out_tlp));
        if (out_beat == 0) begin
          tlp_sop_cycle[out_tlp] = cycle;
          check_release(out_tlp);
        end
        if (out_beat == beats_out - 1) begin
          tlp_eop_cycle[out_tlp] = cycle;
          out_tlp++;
          out_beat = 0;
          sent++;
        end else begin
          out_beat++;
        end
      end
    end
    if (tlp_retire) begin
      check(retired < sent, "retire before the TLP was sent");
      check(int'(tlp_retire_beats) == tlp_buffer[retired], $sformatf("TLP %0d retire beats %0d", retired, tlp_retire_beats));
      check(tlp_sent, "tlp_sent with tlp_retire");
      free_beats += int'(tlp_retire_beats);
      free_descriptors += 1;
      retired++;
    end else begin
      check(!tlp_sent, "tlp_sent without tlp_retire");
    end
  endtask

  // A TLP leaves no earlier than four edges after both its MAC and its last data beat are
  // written, and exactly then when the output was idle and the link gave credit freely.
  task automatic check_release(input int t);
    bit     idle;
    longint ready;
    check(tlp_mac_cycle[t] >= 0 && tlp_data_cycle[t] >= 0, $sformatf("TLP %0d sent before it was written", t));
    ready = tlp_mac_cycle[t] > tlp_data_cycle[t] ? tlp_mac_cycle[t] : tlp_data_cycle[t];
    if (tlp_data_cycle[t] > tlp_mac_cycle[t]) begin
      data_after_mac++;
    end
    check(cycle >= ready + 5, $sformatf("TLP %0d sent %0d cycles after it was written", t, cycle - ready));
    idle = (t == 0) || (tlp_eop_cycle[t-1] <= ready + 3);
    if (idle && (phase == PHASE_SIZES || phase == PHASE_MIXED || phase == PHASE_LARGE || phase == PHASE_SMALL || phase == PHASE_RUNS)
        && tlp_phase[t] == phase) begin
      check(cycle == ready + 5, $sformatf("TLP %0d (D=%0d) release latency %0d edges", t, tlp_dwords[t], cycle - ready - 1));
      exact_release++;
    end
  endtask

  // front end: drive this cycle's S1 descriptor, S2 beat and S7 MAC
  task automatic drive_inputs();
    int t;
    int b;
    int delay;
    desc_push = 1'b0;
    wr_valid  = 1'b0;
    mac_valid = 1'b0;

    // MAC
    if (mac_plan_cycle.size() > 0 && mac_plan_cycle[0] <= cycle) begin
      t = mac_plan_tlp.pop_front();
      void'(mac_plan_cycle.pop_front());
      mac_valid = 1'b1;
      mac_addr  = 9'((tlp_start[t] + tlp_buffer[t] - 1) % 512);
      mac_half  = ((tlp_dwords[t] - 1) % 8) < 4;
      mac_data  = tlp_mac[t];
    end

    // data beat
    if (plan_tlp.size() > 0) begin
      t = plan_tlp.pop_front();
      b = plan_beat.pop_front();
      wr_valid = 1'b1;
      wr_addr  = 9'((tlp_start[t] + b) % 512);
      wr_lo    = 1'b1;
      wr_hi    = tlp_dwords[t] > 8 * b + 4;
      for (int l = 0; l < 8; l++) begin
        wr_data[32*l +: 32] = tlp_dword[t][8 * b + l];
      end
      if (b == tlp_beats_in[t] - 1) begin
        delay = 5 + int'(tlp_flush[t]) + mac_extra;
        if (cycle + delay <= last_mac_cycle) begin
          check(1'b0, "MACs out of order in the bench");
        end
        last_mac_cycle = cycle + delay;
        mac_plan_tlp.push_back(t);
        mac_plan_cycle.push_back(cycle + delay);
        next_first_cycle = cycle + 1 + longint'(tlp_flush[t]) + longint'(spacing);
        if (gap_percent > 0 && int'($urandom_range(0, 99)) < gap_percent) begin
          next_first_cycle += longint'($urandom_range(1, 6));
        end
      end
    end

    // S1: start the next TLP, whose first beat goes out next cycle
    if (plan_tlp.size() == 0 && cycle + 1 >= next_first_cycle && generated < phase_target
        && free_beats >= 17 && free_descriptors >= 1) begin
      t = generated;
      make_tlp(t);
      generated++;
      desc_push   = 1'b1;
      desc_start  = 9'(tlp_start[t]);
      desc_dwords = 8'(tlp_dwords[t]);
      desc_stream = 8'(tlp_stream[t]);
      desc_slot   = 3'($urandom_range(0, 7));
      for (int k = 0; k < tlp_beats_in[t]; k++) begin
        plan_tlp.push_back(t);
        plan_beat.push_back(k);
      end
      if (phase == PHASE_SIZES) begin
        sizes_next++;
      end
    end

    // link layer credit
    if (credit_hold > 0) begin
      credit_hold--;
      ll_credit = 1'b0;
    end else begin
      if (credit_percent < 100 && int'($urandom_range(0, 999)) < 5) begin
        credit_hold = int'($urandom_range(10, 60));
      end
      // return credit only for beats received before this cycle
      ll_credit = link_outstanding - int'(ll_valid) > 0 && int'($urandom_range(0, 99)) < credit_percent;
    end
    if (ll_credit) begin
      link_outstanding--;
    end
  endtask

  // combinational outputs of this cycle, and queue occupancy
  task automatic sample_comb();
    int count;
    for (int k = 0; k < int'(mac_written); k++) begin
      check(macs_written < generated, "MAC write with no TLP");
      tlp_mac_cycle[macs_written] = cycle;
      macs_written++;
    end
    for (int m = 0; m < 4; m++) begin
      if (u_txbuf.macro_data[m]) begin
        tlp_data_cycle[beat_owner[{u_txbuf.macro_addr[m], 1'(m >> 1)}]] = cycle;
      end
    end
    if (mac_write_edge) begin
      check(macs_reported < macs_written, "MAC write reported before it happened");
      check(cycle <= tlp_mac_cycle[macs_reported] + 1, "MAC write reported more than a cycle late");
      macs_reported++;
    end
    count = $countones(u_txbuf.g_queue[0].queue_valid);
    max_data_queue = count > max_data_queue ? count : max_data_queue;
    count = $countones(u_txbuf.g_queue[1].queue_valid);
    max_data_queue = count > max_data_queue ? count : max_data_queue;
    count = $countones(u_txbuf.g_queue[2].queue_valid);
    max_data_queue = count > max_data_queue ? count : max_data_queue;
    count = $countones(u_txbuf.g_queue[3].queue_valid);
    max_data_queue = count > max_data_queue ? count : max_data_queue;
    count = int'(mac_written);
    max_mac_queue = count > max_mac_queue ? count : max_mac_queue;
    count = int'(u_txbuf.release_count);
    max_release_queue = count > max_release_queue ? count : max_release_queue;
    count = int'(u_descq.write_index - u_descq.read_index);
    max_descriptors = count > max_descriptors ? count : max_descriptors;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      sample_outputs();
      drive_inputs();
      #1;
      sample_comb();
      if (cycle > MAX_CYCLES) begin
        check(1'b0, "timeout");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "timeout");
      end
    end
  end

  // run one phase to completion
  task automatic run_phase(input int which, input int count, input string name);
    longint first_sop;
    longint last_eop;
    int     first;
    int     beats;
    int     exact_before;
    exact_before = exact_release;
    phase = which;
    first = generated;
    phase_target = generated + count;
    wait (sent == phase_target && retired == phase_target && link_outstanding == 0);
    repeat (20) @(negedge clk);
    beats = 0;
    for (int t = first + 2; t < phase_target; t++) begin
      beats += (tlp_dwords[t] + 3 + 7) / 8;
    end
    first_sop = tlp_sop_cycle[first + 2];
    last_eop = tlp_eop_cycle[phase_target - 1];
    $display("phase %s: %0d TLPs, %0d output beats in %0d cycles after the first two, %0d released in exactly 4 edges, largest data queue %0d",
             name, count, beats, last_eop - first_sop + 1, exact_release - exact_before, max_data_queue);
    if (which == PHASE_LARGE || which == PHASE_SMALL) begin
      check(longint'(beats) == last_eop - first_sop + 1, $sformatf("phase %s is not one beat per cycle", name));
    end
  endtask

  initial begin
    if ($test$plusargs("bad_reference")) begin
      bad_reference = 1'b1;
    end
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // every size alone
    credit_percent = 100;
    spacing = 40;
    phase = PHASE_SIZES;
    run_phase(PHASE_SIZES, 130, "sizes");

    // sustained rate
    spacing = 0;
    gap_percent = 0;
    run_phase(PHASE_LARGE, 40, "large");
    run_phase(PHASE_SMALL, 400, "small");

    // runs of short TLPs between long ones load one write queue most
    run_phase(PHASE_RUNS, 1500, "runs");
    mac_extra = 1;
    run_phase(PHASE_RUNS, 1500, "runs, MAC one cycle later");

    // mixed sizes, then credit stalls and small limits
    mac_extra = 0;
    gap_percent = 10;
    run_phase(PHASE_MIXED, 1500, "mixed");
    for (int i = 0; i < 6; i++) begin
      credit_limit = 10'(i == 0 ? 1 : i == 1 ? 2 : i == 2 ? 5 : i == 3 ? 17 : i == 4 ? 64 : 512);
      credit_percent = 30 + 12 * i;
      run_phase(PHASE_CREDIT, 250, $sformatf("credit limit %0d", credit_limit));
    end

    // fill the buffer and the descriptor queue behind a stalled link
    credit_limit = 10'd4;
    credit_percent = 100;
    gap_percent = 0;
    credit_hold = 1500;
    run_phase(PHASE_FILL, 600, "fill");

    check(macs_written == generated, "one MAC write per TLP");
    check(macs_reported == generated, "one MAC write edge per TLP");
    $display("release latency exactly 4 edges for %0d idle TLPs; last data written after the MAC for %0d TLPs",
             exact_release, data_after_mac);
    $display("largest data queue %0d, MACs written at one edge %0d, release queue %0d, descriptors held %0d",
             max_data_queue, max_mac_queue, max_release_queue, max_descriptors);
    $display("macro clock edges in %0d cycles: u_txb0 %0d, u_txb1 %0d, u_txb2 %0d, u_txb3 %0d, u_dq %0d",
             clock_total, macro_edge_total[0], macro_edge_total[1], macro_edge_total[2], macro_edge_total[3],
             macro_edge_total[4]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "back end bench failed");
    end
    $finish;
  end

endmodule
