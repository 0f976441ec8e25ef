// Descriptor queue testbench

module descq_tb;

  localparam int MAX_TLPS     = 16;
  localparam int CASE_CYCLES  = 200;
  localparam int QUEUE_DEPTH  = 512;

  // A descriptor pushed in cycle p is in the even or odd staging register in cycle p+1, and
  // the reader takes it from there into its two-entry register at the next edge. So a
  // descriptor pushed in cycle p must be at the head by cycle p+2 whenever the reader wants
  // it, whatever the row writes and fetches around it, and no run has seen it later. The
  // top level wants a descriptor only after its TLP's release, some cycles after the push,
  // so this bound is tighter than the output needs.
  localparam int HEAD_LATENCY = 2;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;

  always #5 clk = ~clk;

  // results
  int    passed = 0;
  int    failed = 0;
  string case_name = "";
  int    case_failed = 0;
  int    cycle = 0;

  // Print the first few failures of each case, then count them at the case's end
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      case_failed++;
      if (case_failed <= 3 && failed <= 100) begin
        $display("FAIL %s, cycle %0d: %s", case_name, cycle, what);
      end
    end
  endtask

  task automatic end_case();
    if (case_failed > 3) begin
      $display("FAIL %s: %0d failed checks in all", case_name, case_failed);
    end
    case_failed = 0;
  endtask

  // back end, wired as in the top level

  logic         rst_n = 1'b0;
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

  // TLPs of a case, each pushed at S1 in a set cycle
  int tlp_dwords     [MAX_TLPS];
  int tlp_header     [MAX_TLPS];
  int tlp_push_cycle [MAX_TLPS];
  int tlp_beats_in   [MAX_TLPS];
  int tlp_buffer     [MAX_TLPS];
  int tlp_start      [MAX_TLPS];
  int tlp_written    [MAX_TLPS];
  int tlp_sop_cycle  [MAX_TLPS];
  int tlp_eop_cycle  [MAX_TLPS];
  int beat_owner     [512];
  int tlps = 0;

  int plan_tlp [$];
  int plan_beat [$];
  int mac_plan_tlp [$];
  int mac_plan_cycle [$];
  int allocate_pointer = 0;
  int pushed = 0;
  int macs = 0;
  int out_tlp = 0;
  int out_beat = 0;

  task automatic add_tlp(input int push_cycle, input int dwords, input int header);
    tlp_dwords[tlps]     = dwords;
    tlp_header[tlps]     = header;
    tlp_push_cycle[tlps] = push_cycle;
    tlp_beats_in[tlps]   = (dwords + 7) / 8;
    tlp_buffer[tlps]     = (dwords - 1) / 8 + 1 + (((dwords - 1) % 8) >= 4 ? 1 : 0);
    tlp_start[tlps]      = allocate_pointer;
    tlp_written[tlps]    = -1;
    tlp_sop_cycle[tlps]  = -1;
    tlp_eop_cycle[tlps]  = -1;
    for (int b = 0; b < tlp_buffer[tlps]; b++) begin
      beat_owner[(allocate_pointer + b) % 512] = tlps;
    end
    allocate_pointer = (allocate_pointer + tlp_buffer[tlps]) % 512;
    tlps++;
  endtask

  // S1, S2 and S7 of one cycle
  task automatic drive_back_end();
    int t;
    int b;
    int pairs;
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
      mac_data  = {$urandom(), $urandom(), $urandom()};
    end

    // data beat
    if (plan_tlp.size() > 0) begin
      t = plan_tlp.pop_front();
      b = plan_beat.pop_front();
      wr_valid = 1'b1;
      wr_addr  = 9'((tlp_start[t] + b) % 512);
      wr_lo    = 1'b1;
      wr_hi    = tlp_dwords[t] > 8 * b + 4;
      wr_data  = {8{$urandom()}};
      if (b == tlp_beats_in[t] - 1) begin
        pairs = ((tlp_dwords[t] - tlp_header[t] + 3) / 4 + 2 + 1) / 2;
        mac_plan_tlp.push_back(t);
        mac_plan_cycle.push_back(cycle + 5 + (pairs > tlp_beats_in[t] ? 1 : 0));
      end
    end

    // descriptor
    if (pushed < tlps && tlp_push_cycle[pushed] == cycle) begin
      t = pushed;
      check(plan_tlp.size() == 0, "case pushes a TLP before the last beat of the one ahead");
      pushed++;
      desc_push   = 1'b1;
      desc_start  = 9'(tlp_start[t]);
      desc_dwords = 8'(tlp_dwords[t]);
      desc_stream = 8'(t);
      desc_slot   = '0;
      for (int k = 0; k < tlp_beats_in[t]; k++) begin
        plan_tlp.push_back(t);
        plan_beat.push_back(k);
      end
    end
  endtask

  // link-layer output, and the last write of each TLP
  task automatic sample_back_end();
    int beats_out;
    if (ll_valid) begin
      if (out_tlp >= tlps) begin
        check(1'b0, "beat with no TLP expected");
      end else begin
        beats_out = (tlp_dwords[out_tlp] + 3 + 7) / 8;
        check(ll_stream == 8'(out_tlp), $sformatf("beat of TLP %0d while TLP %0d is due", ll_stream, out_tlp));
        check(ll_sop == (out_beat == 0), $sformatf("TLP %0d beat %0d sop", out_tlp, out_beat));
        check(ll_eop == (out_beat == beats_out - 1), $sformatf("TLP %0d beat %0d eop", out_tlp, out_beat));
        if (out_beat == 0) begin
          tlp_sop_cycle[out_tlp] = cycle;
        end
        if (out_beat == beats_out - 1) begin
          tlp_eop_cycle[out_tlp] = cycle;
          out_tlp++;
          out_beat = 0;
        end else begin
          out_beat++;
        end
      end
    end
  endtask

  task automatic sample_writes();
    int t;
    for (int k = 0; k < int'(mac_written); k++) begin
      tlp_written[macs] = tlp_written[macs] > cycle ? tlp_written[macs] : cycle;
      macs++;
    end
    for (int m = 0; m < 4; m++) begin
      if (u_txbuf.macro_data[m]) begin
        t = beat_owner[{u_txbuf.macro_addr[m], 1'(m >> 1)}];
        tlp_written[t] = tlp_written[t] > cycle ? tlp_written[t] : cycle;
      end
    end
  endtask

  task automatic back_end_step();
    @(negedge clk);
    cycle++;
    sample_back_end();
    drive_back_end();
    #1;
    sample_writes();
  endtask

  task automatic back_end_restart(input string name);
    end_case();
    case_name = name;
    @(negedge clk);
    rst_n     = 1'b0;
    desc_push = 1'b0;
    wr_valid  = 1'b0;
    mac_valid = 1'b0;
    ll_credit = 1'b0;
    plan_tlp.delete();
    plan_beat.delete();
    mac_plan_tlp.delete();
    mac_plan_cycle.delete();
    tlps             = 0;
    allocate_pointer = 0;
    pushed           = 0;
    macs             = 0;
    out_tlp          = 0;
    out_beat         = 0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    ll_credit = 1'b1;
    cycle     = 0;
  endtask

  // A TLP leaves right after the one ahead, or four edges after its last write if that is
  // later: the output has no bubble between TLPs that are ready.
  task automatic check_back_to_back();
    int due;
    for (int t = 0; t < tlps; t++) begin
      check(tlp_sop_cycle[t] >= 0 && tlp_eop_cycle[t] >= 0, $sformatf("TLP %0d not sent", t));
      if (tlp_sop_cycle[t] >= 0) begin
        due = tlp_written[t] + 5;
        if (t > 0 && tlp_eop_cycle[t - 1] + 1 > due) begin
          due = tlp_eop_cycle[t - 1] + 1;
        end
        check(tlp_sop_cycle[t] == due,
              $sformatf("TLP %0d ll_sop in cycle %0d, due in cycle %0d (last write %0d, ll_eop of the TLP ahead %0d)",
                        t, tlp_sop_cycle[t], due, tlp_written[t], t > 0 ? tlp_eop_cycle[t - 1] : -1));
      end
    end
  endtask

  // descriptor queue alone, with a reader that pops whenever it wants the head and has it

  logic       queue_rst_n = 1'b0;
  logic       queue_push = 1'b0;
  logic [8:0] queue_start = '0;
  logic [7:0] queue_dwords = '0;
  logic [7:0] queue_stream = '0;
  logic [2:0] queue_slot = '0;
  logic       queue_head_valid;
  logic [8:0] queue_head_start;
  logic [7:0] queue_head_dwords;
  logic [7:0] queue_head_stream;
  logic       queue_pop = 1'b0;

  idetx_descq u_queue (
    .clk         (clk),
    .rst_n       (queue_rst_n),
    .scan_en     (scan_en),
    .desc_push   (queue_push),
    .desc_start  (queue_start),
    .desc_dwords (queue_dwords),
    .desc_stream (queue_stream),
    .desc_slot   (queue_slot),
    .head_valid  (queue_head_valid),
    .head_start  (queue_head_start),
    .head_dwords (queue_head_dwords),
    .head_stream (queue_head_stream),
    .head_pop    (queue_pop)
  );

  logic [24:0] held_word [$];
  int          held_cycle [$];
  int          push_run = 0;
  int          push_gap = 0;
  int          want_run = 0;
  int          want_gap = 0;
  int          push_percent = 50;
  int          want_percent = 50;
  int          push_mode = 0;
  int          want_mode = 0;
  int          late_heads = 0;
  int          most_late = 0;
  int          pops = 0;
  int          case_pops = 0;
  int          row_write_pushes = 0;
  int          pops_in_a_row = 0;
  int          longest_pop_run = 0;
  bit          want;
  bit          push_wanted;

  // push and want patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_RUNS   = 1;
  localparam int PATTERN_ALWAYS = 2;
  localparam int PATTERN_NEVER  = 3;

  function automatic bit next_push();
    case (push_mode)
      PATTERN_ALWAYS: return 1'b1;
      PATTERN_NEVER:  return 1'b0;
      PATTERN_RUNS: begin
        if (push_run == 0 && push_gap == 0) begin
          push_run = int'($urandom_range(1, 24));
          push_gap = int'($urandom_range(0, 3)) == 0 ? int'($urandom_range(10, 40)) : int'($urandom_range(0, 8));
        end
        if (push_run > 0) begin
          push_run--;
          return 1'b1;
        end
        push_gap--;
        return 1'b0;
      end
      default: return int'($urandom_range(0, 99)) < push_percent;
    endcase
  endfunction

  function automatic bit next_want();
    case (want_mode)
      PATTERN_ALWAYS: return 1'b1;
      PATTERN_NEVER:  return 1'b0;
      PATTERN_RUNS: begin
        if (want_run == 0 && want_gap == 0) begin
          want_run = int'($urandom_range(1, 30));
          want_gap = int'($urandom_range(0, 3)) == 0 ? int'($urandom_range(10, 40)) : int'($urandom_range(1, 8));
        end
        if (want_run > 0) begin
          want_run--;
          return 1'b1;
        end
        want_gap--;
        return 1'b0;
      end
      default: return int'($urandom_range(0, 99)) < want_percent;
    endcase
  endfunction

  // One cycle of the queue: check the head, pop it if wanted, push if wanted and not full
  task automatic queue_step();
    logic [24:0] word;
    int          late;
    @(negedge clk);
    cycle++;

    if (queue_head_valid) begin
      check(held_word.size() > 0, "head valid with nothing held");
      if (held_word.size() > 0) begin
        check({queue_head_stream, queue_head_dwords, queue_head_start} == held_word[0],
              $sformatf("head %h, expected %h", {queue_head_stream, queue_head_dwords, queue_head_start}, held_word[0]));
      end
    end

    want = next_want();
    if (want && held_word.size() > 0 && !queue_head_valid) begin
      late = cycle - held_cycle[0];
      most_late = late > most_late ? late : most_late;
      check(late < HEAD_LATENCY,
            $sformatf("head wanted and not valid, descriptor %0d pushed in cycle %0d (%0d held)",
                      case_pops, held_cycle[0], held_word.size()));
      late_heads++;
    end
    queue_pop = want && queue_head_valid;
    if (queue_pop) begin
      void'(held_word.pop_front());
      void'(held_cycle.pop_front());
      pops++;
      case_pops++;
      pops_in_a_row++;
      longest_pop_run = pops_in_a_row > longest_pop_run ? pops_in_a_row : longest_pop_run;
    end else begin
      pops_in_a_row = 0;
    end

    // The front end never holds more than 512 descriptors.
    push_wanted = next_push();
    queue_push = push_wanted && held_word.size() < QUEUE_DEPTH;
    if (queue_push) begin
      word = 25'($urandom());
      {queue_stream, queue_dwords, queue_start} = word;
      queue_slot = 3'($urandom_range(0, 7));
      held_word.push_back(word);
      held_cycle.push_back(cycle);
      if (u_queue.row_write) begin
        row_write_pushes++;
      end
    end
  endtask

  task automatic queue_restart(input string name);
    end_case();
    case_name = name;
    @(negedge clk);
    queue_rst_n = 1'b0;
    queue_push  = 1'b0;
    queue_pop   = 1'b0;
    held_word.delete();
    held_cycle.delete();
    case_pops = 0;
    push_run = 0;
    push_gap = 0;
    want_run = 0;
    want_gap = 0;
    repeat (4) @(negedge clk);
    queue_rst_n = 1'b1;
    cycle = 0;
  endtask

  int late_cases = 0;
  int depth = 0;

  initial begin
    // Reads behind a 17-beat write: three reads accepted two cycles apart, the third on an
    // even descriptor, and its partner pushed d idle cycles after it. Which d puts the
    // partner's row write against the reader's pop depends on the front end's timing, so the
    // sweep covers a wide range, and also reads one and three cycles apart.
    $display("descq: reads behind a long write, partner of the third read d cycles later");
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int d = 0; d <= 40; d++) begin
        back_end_restart($sformatf("reads %0d cycles apart, d = %0d", spacing + 1, d));
        add_tlp(3, 3, 3);
        add_tlp(4, 132, 4);
        add_tlp(4 + 17 + spacing, 4, 4);
        add_tlp(tlp_push_cycle[2] + 1 + spacing, 4, 4);
        add_tlp(tlp_push_cycle[3] + 1 + spacing, 4, 4);
        add_tlp(tlp_push_cycle[4] + 1 + d, 4, 4);
        repeat (CASE_CYCLES) back_end_step();
        check(tlp_sop_cycle[4] == tlp_eop_cycle[3] + 1,
              $sformatf("third read: ll_eop of the second in cycle %0d, ll_sop of the third in cycle %0d",
                        tlp_eop_cycle[3], tlp_sop_cycle[4]));
        if (tlp_sop_cycle[4] != tlp_eop_cycle[3] + 1) begin
          late_cases++;
        end
        check_back_to_back();
      end
    end
    end_case();
    $display("descq: %0d of %0d cases with the third read late", late_cases, 3 * 41);
    rst_n = 1'b0;

    // the same pattern at the queue alone: reader holds, an even descriptor waits in
    // staging, its partner comes, and the reader resumes around the row write
    $display("descq: reader resuming around a partner's row write");
    for (int ahead = 1; ahead <= 8; ahead++) begin
      for (int offset = -4; offset <= 6; offset++) begin
        queue_restart($sformatf("%0d descriptors ahead, reader resumes at the partner's push %s%0d", ahead,
                                offset < 0 ? "" : "+", offset));
        want_mode = PATTERN_NEVER;
        push_mode = PATTERN_NEVER;
        for (int i = 0; i < ahead; i++) begin
          push_mode = PATTERN_ALWAYS;
          queue_step();
          push_mode = PATTERN_NEVER;
          queue_step();
        end
        repeat (12) queue_step();
        for (int i = -4; i <= 20; i++) begin
          push_mode = (i == 0) ? PATTERN_ALWAYS : PATTERN_NEVER;
          want_mode = (i >= offset) ? PATTERN_ALWAYS : PATTERN_NEVER;
          queue_step();
        end
        check(held_word.size() == 0, $sformatf("%0d descriptors left", held_word.size()));
      end
    end
    end_case();

    // Random pushes and pops, with back-to-back pushes, pushes in row-write cycles, runs of
    // pops in every cycle and pauses that fill the reader's register
    $display("descq: random pushes and pops");
    for (int phase = 0; phase < 12; phase++) begin
      queue_restart($sformatf("random %0d", phase));
      push_mode = phase % 3 == 2 ? PATTERN_RANDOM : PATTERN_RUNS;
      want_mode = phase % 3 == 1 ? PATTERN_RANDOM : PATTERN_RUNS;
      push_percent = int'($urandom_range(20, 100));
      want_percent = int'($urandom_range(20, 100));
      repeat (20000) queue_step();
      $display("descq: random %0d, %0d popped, %0d held at the end", phase, pops, held_word.size());
    end

    // a full queue, then pushes and pops in every cycle at several depths
    queue_restart("fill and drain");
    push_mode = PATTERN_ALWAYS;
    want_mode = PATTERN_NEVER;
    repeat (QUEUE_DEPTH + 20) queue_step();
    check(held_word.size() == QUEUE_DEPTH, $sformatf("%0d held after filling", held_word.size()));
    want_mode = PATTERN_ALWAYS;
    repeat (2000) queue_step();
    push_mode = PATTERN_NEVER;
    repeat (QUEUE_DEPTH + 20) queue_step();
    check(held_word.size() == 0, $sformatf("%0d left after draining", held_word.size()));
    for (depth = 0; depth <= 12; depth++) begin
      queue_restart($sformatf("push and pop every cycle, %0d held", depth));
      push_mode = PATTERN_ALWAYS;
      want_mode = PATTERN_NEVER;
      repeat (depth) queue_step();
      want_mode = PATTERN_ALWAYS;
      repeat (300) queue_step();
    end
    end_case();

    case_name = "coverage";
    check(row_write_pushes > 0, "no push in a row-write cycle");
    check(longest_pop_run >= 100, $sformatf("longest run of pops %0d", longest_pop_run));
    $display("descq: %0d pops, %0d pushes in row-write cycles, longest run of pops %0d, %0d heads wanted and not yet valid, at most %0d cycles after the push",
             pops, row_write_pushes, longest_pop_run, late_heads, most_late);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "descriptor queue bench failed");
    end
    $finish;
  end

endmodule
