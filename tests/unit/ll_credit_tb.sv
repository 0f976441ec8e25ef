// Link-layer credit testbench

module ll_credit_tb;

  localparam int MAX_TLPS       = 1024;
  localparam int MAX_CYCLES     = 200000;
  localparam int RANDOM_PHASES  = 16;
  localparam int RANDOM_TLPS    = 150;
  localparam int DRAIN_CYCLES   = 20000;

  // link-layer credit patterns
  localparam int CREDIT_NONE   = 0;
  localparam int CREDIT_ONCE   = 1;
  localparam int CREDIT_ALWAYS = 2;
  localparam int CREDIT_DELAY  = 3;
  localparam int CREDIT_RANDOM = 4;
  localparam int CREDIT_LINK   = 5;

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
  endtask

  // TLPs of the running case
  int     tlp_dwords   [MAX_TLPS];
  int     tlp_stream   [MAX_TLPS];
  int     tlp_beats_in [MAX_TLPS];
  int     tlp_buffer   [MAX_TLPS];
  bit     tlp_flush    [MAX_TLPS];
  int     tlp_start    [MAX_TLPS];
  int     sizes [$];
  int     headers [$];
  int     generated = 0;

  // front end state
  int     free_beats = 512;
  int     free_descriptors = 512;
  int     allocate_pointer = 0;
  int     plan_tlp [$];
  int     plan_beat [$];
  int     next_first_cycle = 0;
  int     mac_plan_tlp [$];
  int     mac_plan_cycle [$];
  int     gap_percent = 0;

  // link layer state
  int     credit_mode = CREDIT_NONE;
  int     credit_cycle = 0;
  int     credit_delay = 0;
  int     credit_percent = 100;
  int     credit_delay_max = 0;
  int     credit_hold = 0;
  int     credit_due [$];

  // output checker state
  int     out_tlp = 0;
  int     out_beat = 0;
  int     sent_tlps = 0;
  int     beat_cycles [$];

  // Count at the pins: beats on ll_valid before cycle c less the credits counted before c.
  // A credit in cycle c is counted only while that count is above zero.
  int     limit = 64;
  int     sent_before = 0;
  int     counted_before = 0;
  int     counted_through [MAX_CYCLES];
  int     counted_cycles [$];
  bit     ignored_last = 1'b0;
  int     ignored_total = 0;
  int     ignored_near_beat = 0;

  task automatic make_tlp(input int t, input int dwords, input int header);
    int payload;
    int pairs;
    payload = dwords - header;
    pairs = ((payload + 3) / 4 + 2 + 1) / 2;
    tlp_dwords[t]   = dwords;
    tlp_stream[t]   = int'($urandom_range(0, 255));
    tlp_beats_in[t] = (dwords + 7) / 8;
    tlp_buffer[t]   = (dwords - 1) / 8 + 1 + (((dwords - 1) % 8) >= 4 ? 1 : 0);
    tlp_flush[t]    = pairs > tlp_beats_in[t];
    tlp_start[t]    = allocate_pointer;
    allocate_pointer = (allocate_pointer + tlp_buffer[t]) % 512;
    free_beats -= tlp_buffer[t];
    free_descriptors -= 1;
  endtask

  // queue a TLP for S1, header of 3 or 4 dwords (3 for D = 3)
  task automatic add_tlp(input int dwords, input int header);
    sizes.push_back(dwords);
    headers.push_back(dwords == 3 ? 3 : header);
  endtask

  function automatic int random_dwords();
    int pick;
    pick = int'($urandom_range(0, 99));
    if (pick < 35) begin
      return 3 + int'($urandom_range(0, 1));
    end else if (pick < 65) begin
      return 132;
    end
    return int'($urandom_range(3, 132));
  endfunction

  // link layer: take this cycle's beat and check its framing
  task automatic sample_outputs();
    int beats_out;
    if (ll_valid) begin
      beat_cycles.push_back(cycle);
      if (out_tlp >= generated) begin
        check(1'b0, "beat with no TLP expected");
      end else begin
        beats_out = (tlp_dwords[out_tlp] + 3 + 7) / 8;
        check(ll_sop == (out_beat == 0), $sformatf("TLP %0d beat %0d sop", out_tlp, out_beat));
        check(ll_eop == (out_beat == beats_out - 1), $sformatf("TLP %0d beat %0d eop", out_tlp, out_beat));
        check(ll_stream == 8'(tlp_stream[out_tlp]), $sformatf("TLP %0d stream", out_tlp));
        if (out_beat == beats_out - 1) begin
          out_tlp++;
          out_beat = 0;
          sent_tlps++;
        end else begin
          out_beat++;
        end
      end
    end
    if (tlp_retire) begin
      free_beats += int'(tlp_retire_beats);
      free_descriptors += 1;
    end
  endtask

  // front end and link layer: drive this cycle's inputs
  task automatic drive_inputs();
    int t;
    int b;
    desc_push = 1'b0;
    wr_valid  = 1'b0;
    mac_valid = 1'b0;

    // MAC of S7
    if (mac_plan_cycle.size() > 0 && mac_plan_cycle[0] <= cycle) begin
      t = mac_plan_tlp.pop_front();
      void'(mac_plan_cycle.pop_front());
      mac_valid = 1'b1;
      mac_addr  = 9'((tlp_start[t] + tlp_buffer[t] - 1) % 512);
      mac_half  = ((tlp_dwords[t] - 1) % 8) < 4;
      mac_data  = {$urandom(), $urandom(), $urandom()};
    end

    // data beat of S2
    if (plan_tlp.size() > 0) begin
      t = plan_tlp.pop_front();
      b = plan_beat.pop_front();
      wr_valid = 1'b1;
      wr_addr  = 9'((tlp_start[t] + b) % 512);
      wr_lo    = 1'b1;
      wr_hi    = tlp_dwords[t] > 8 * b + 4;
      wr_data  = {8{$urandom()}};
      if (b == tlp_beats_in[t] - 1) begin
        mac_plan_tlp.push_back(t);
        mac_plan_cycle.push_back(cycle + 5 + int'(tlp_flush[t]));
        next_first_cycle = cycle + 1 + int'(tlp_flush[t]);
        if (gap_percent > 0 && int'($urandom_range(0, 99)) < gap_percent) begin
          next_first_cycle += int'($urandom_range(1, 12));
        end
      end
    end

    // descriptor of S1, whose first beat is written in the next cycle
    if (plan_tlp.size() == 0 && cycle + 1 >= next_first_cycle && sizes.size() > 0
        && free_beats >= 17 && free_descriptors >= 1) begin
      t = generated;
      make_tlp(t, sizes.pop_front(), headers.pop_front());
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
    end

    // link-layer credit
    case (credit_mode)
      CREDIT_ONCE:   ll_credit = cycle == credit_cycle;
      CREDIT_ALWAYS: ll_credit = 1'b1;
      CREDIT_DELAY: begin
        if (ll_valid) begin
          credit_due.push_back(cycle + credit_delay);
        end
        ll_credit = credit_due.size() > 0 && credit_due[0] == cycle;
        if (ll_credit) begin
          void'(credit_due.pop_front());
        end
      end
      CREDIT_RANDOM: begin
        if (credit_hold > 0) begin
          credit_hold--;
          ll_credit = 1'b0;
        end else begin
          if (int'($urandom_range(0, 999)) < 5) begin
            credit_hold = int'($urandom_range(5, 40));
          end
          ll_credit = int'($urandom_range(0, 99)) < credit_percent;
        end
      end
      CREDIT_LINK: begin
        if (ll_valid) begin
          credit_due.push_back(cycle + int'($urandom_range(1, credit_delay_max)));
        end
        if (credit_hold > 0) begin
          credit_hold--;
          ll_credit = 1'b0;
        end else begin
          if (int'($urandom_range(0, 999)) < 10) begin
            credit_hold = int'($urandom_range(1, 30));
          end
          ll_credit = credit_due.size() > 0 && credit_due[0] <= cycle;
          if (ll_credit) begin
            void'(credit_due.pop_front());
          end
        end
      end
      default: ll_credit = 1'b0;
    endcase
  endtask

  // Check the pin bound of this cycle, then count its beat and credit
  task automatic count_credit();
    int  count;
    int  sent_through;
    int  allowed;
    bit  counted;
    count = sent_before - counted_before;
    counted = ll_credit && count > 0;
    sent_through = sent_before + int'(ll_valid);
    allowed = limit + (cycle >= 2 ? counted_through[cycle - 2] : 0);
    check(sent_through <= allowed,
          $sformatf("%0d beats sent up to this cycle, CREDIT_LIMIT %0d plus %0d credits counted up to cycle %0d allow %0d",
                    sent_through, limit, allowed - limit, cycle - 2, allowed));
    if (ignored_last && ll_valid) begin
      ignored_near_beat++;
    end
    ignored_last = ll_credit && !counted;
    if (ignored_last) begin
      ignored_total++;
      if (ll_valid) begin
        ignored_near_beat++;
        ignored_last = 1'b0;
      end
    end
    if (counted) begin
      counted_cycles.push_back(cycle);
    end
    counted_before += int'(counted);
    sent_before = sent_through;
    counted_through[cycle] = counted_before;
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      check(1'b0, "case ran out of cycles");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "timeout");
    end
    sample_outputs();
    drive_inputs();
    count_credit();
  endtask

  // Reset the back end and start a case with the given limit
  task automatic restart(input int new_limit, input string name);
    end_case();
    case_failed = 0;
    @(negedge clk);
    rst_n        = 1'b0;
    desc_push    = 1'b0;
    wr_valid     = 1'b0;
    mac_valid    = 1'b0;
    ll_credit    = 1'b0;
    credit_limit = 10'(new_limit);
    limit        = new_limit;
    case_name    = name;
    sizes.delete();
    headers.delete();
    plan_tlp.delete();
    plan_beat.delete();
    mac_plan_tlp.delete();
    mac_plan_cycle.delete();
    credit_due.delete();
    beat_cycles.delete();
    counted_cycles.delete();
    generated        = 0;
    free_beats       = 512;
    free_descriptors = 512;
    allocate_pointer = 0;
    next_first_cycle = 3;
    gap_percent      = 0;
    credit_mode      = CREDIT_NONE;
    credit_hold      = 0;
    out_tlp          = 0;
    out_beat         = 0;
    sent_tlps        = 0;
    sent_before      = 0;
    counted_before   = 0;
    ignored_last     = 1'b0;
    ignored_total    = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
  endtask

  // Run until every TLP of the case has left, with the credit pattern of the case
  task automatic run_out(input int cycles_left);
    int stop;
    stop = cycle + cycles_left;
    while ((sizes.size() > 0 || sent_tlps < generated) && cycle < stop) begin
      step();
    end
    check(sizes.size() == 0 && sent_tlps == generated,
          $sformatf("%0d of %0d TLPs sent after %0d cycles", sent_tlps, generated + sizes.size(), cycles_left));
  endtask

  function automatic string pattern_name(input int mode);
    case (mode)
      CREDIT_ALWAYS: return "ll_credit always high";
      CREDIT_DELAY:  return $sformatf("credit %0d cycles after each beat", credit_delay);
      CREDIT_RANDOM: return $sformatf("credit in %0d%% of cycles", credit_percent);
      CREDIT_LINK:   return $sformatf("credit 1 to %0d cycles after each beat, with stalls", credit_delay_max);
      default:       return "no credit";
    endcase
  endfunction

  int first_beat = 0;
  int expected_beats = 0;
  int expected_cycle = 0;
  int random_limit = 0;
  int limits [8] = '{1, 2, 3, 4, 5, 8, 17, 64};

  initial begin
    // the first beat of one 17-beat TLP without credit
    restart(1, "first beat");
    add_tlp(132, 4);
    repeat (60) step();
    check(beat_cycles.size() == 1, $sformatf("%0d beats against CREDIT_LIMIT 1 and no credit", beat_cycles.size()));
    first_beat = beat_cycles.size() > 0 ? beat_cycles[0] : 0;
    $display("ll_credit: first beat of a lone TLP in cycle s = %0d", first_beat);

    // A: one credit near the first beat s, CREDIT_LIMIT 1 to 4
    // A credit up to cycle s finds nothing outstanding at the pins and is ignored. A later
    // one is counted and lets one more beat out three cycles after it.
    for (int credit_limit_value = 1; credit_limit_value <= 4; credit_limit_value++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        restart(credit_limit_value, $sformatf("A: CREDIT_LIMIT %0d, credit in s%s%0d", credit_limit_value,
                                              offset < 0 ? "" : "+", offset));
        add_tlp(132, 4);
        credit_mode = CREDIT_ONCE;
        credit_cycle = first_beat + offset;
        repeat (first_beat + 40) step();
        expected_beats = credit_limit_value + (offset >= 1 ? 1 : 0);
        check(beat_cycles.size() > 0 && beat_cycles[0] == first_beat, "first beat not in cycle s");
        check(beat_cycles.size() == expected_beats,
              $sformatf("%0d beats sent, expected %0d", beat_cycles.size(), expected_beats));
        for (int k = 0; k < credit_limit_value && k < beat_cycles.size(); k++) begin
          check(beat_cycles[k] == first_beat + k, $sformatf("beat %0d in cycle %0d, expected s+%0d", k, beat_cycles[k], k));
        end
        if (offset >= 1 && beat_cycles.size() > credit_limit_value) begin
          expected_cycle = first_beat + credit_limit_value > credit_cycle + 3 ? first_beat + credit_limit_value : credit_cycle + 3;
          check(beat_cycles[credit_limit_value] == expected_cycle,
                $sformatf("beat after the credit of cycle %0d in cycle %0d, expected %0d",
                          credit_cycle, beat_cycles[credit_limit_value], expected_cycle));
        end
      end
    end
    $display("ll_credit: A done, one credit in s-3 to s+3 with CREDIT_LIMIT 1 to 4");

    // B: ll_credit high in every cycle, CREDIT_LIMIT 1
    // The first credit counted is that of s+1, and each counted credit lets the next beat
    // out three cycles later, so the beats leave every fourth cycle.
    restart(1, "B: CREDIT_LIMIT 1, ll_credit always high");
    add_tlp(132, 4);
    credit_mode = CREDIT_ALWAYS;
    run_out(400);
    for (int k = 0; k < beat_cycles.size(); k++) begin
      check(beat_cycles[k] == first_beat + 4 * k,
            $sformatf("beat %0d in cycle s+%0d, expected s+%0d", k, beat_cycles[k] - first_beat, 4 * k));
    end
    check(counted_cycles.size() > 0 && counted_cycles[0] == first_beat + 1,
          $sformatf("first counted credit in cycle s+%0d, expected s+1",
                    counted_cycles.size() > 0 ? counted_cycles[0] - first_beat : -1));
    $display("ll_credit: B done, %0d beats from cycle s = %0d to %0d", beat_cycles.size(), first_beat,
             beat_cycles.size() > 0 ? beat_cycles[beat_cycles.size() - 1] : -1);

    // CREDIT_LIMIT at its reset value and ll_credit always high never hold the output back
    restart(64, "reset limit, ll_credit always high");
    for (int i = 0; i < 8; i++) begin
      add_tlp(132, 4);
    end
    credit_mode = CREDIT_ALWAYS;
    run_out(2000);
    check(beat_cycles.size() == 136 && beat_cycles[0] == first_beat && beat_cycles[135] == first_beat + 135,
          $sformatf("%0d beats from cycle %0d to %0d, expected 136 from s = %0d", beat_cycles.size(),
                    beat_cycles.size() > 0 ? beat_cycles[0] : -1,
                    beat_cycles.size() > 0 ? beat_cycles[beat_cycles.size() - 1] : -1, first_beat));
    $display("ll_credit: reset limit with ll_credit always high, %0d beats in %0d cycles", beat_cycles.size(),
             beat_cycles.size() > 0 ? beat_cycles[beat_cycles.size() - 1] - beat_cycles[0] + 1 : 0);

    // Turnaround: each credit d cycles after its beat keeps one beat per cycle at CREDIT_LIMIT d+3
    // d starts at 1, because a credit in the beat's own cycle comes before the link layer has
    // the beat, and the first such credit finds the count at zero.
    for (int delay = 1; delay <= 8; delay++) begin
      for (int extra = 2; extra <= 4; extra++) begin
        restart(delay + extra, $sformatf("credit %0d cycles after each beat, CREDIT_LIMIT %0d", delay, delay + extra));
        for (int i = 0; i < 8; i++) begin
          add_tlp(132, 4);
        end
        credit_mode = CREDIT_DELAY;
        credit_delay = delay;
        run_out(4000);
        if (beat_cycles.size() == 136) begin
          if (extra >= 3) begin
            check(beat_cycles[16] - beat_cycles[0] == 16,
                  $sformatf("first TLP's 17 beats in %0d cycles", beat_cycles[16] - beat_cycles[0] + 1));
            check(beat_cycles[135] - beat_cycles[0] == 135,
                  $sformatf("136 beats in %0d cycles", beat_cycles[135] - beat_cycles[0] + 1));
          end else begin
            $display("ll_credit: d = %0d, CREDIT_LIMIT %0d (below d+3, not required): 136 beats in %0d cycles",
                     delay, delay + extra, beat_cycles[135] - beat_cycles[0] + 1);
          end
        end
      end
    end
    $display("ll_credit: credit returned 1 to 8 cycles after each beat, one beat per cycle at CREDIT_LIMIT d+3 and d+4");

    // random limits, traffic and credit patterns
    for (int phase = 0; phase < RANDOM_PHASES; phase++) begin
      random_limit = limits[$urandom_range(0, 7)];
      restart(random_limit, $sformatf("random %0d", phase));
      for (int i = 0; i < RANDOM_TLPS; i++) begin
        add_tlp(random_dwords(), 3 + int'($urandom_range(0, 1)));
      end
      gap_percent = int'($urandom_range(0, 40));
      credit_mode = (phase % 4 == 0) ? CREDIT_ALWAYS : (phase % 4 == 1) ? CREDIT_DELAY
                  : (phase % 4 == 2) ? CREDIT_RANDOM : CREDIT_LINK;
      credit_delay = int'($urandom_range(1, 10));
      credit_delay_max = int'($urandom_range(1, 12));
      credit_percent = int'($urandom_range(5, 100));
      run_out(MAX_CYCLES - 1000);
      $display("ll_credit: random %0d, CREDIT_LIMIT %0d, %s: %0d beats in %0d cycles, %0d credits counted, %0d ignored",
               phase, random_limit, pattern_name(credit_mode), sent_before, cycle, counted_before, ignored_total);
    end

    end_case();
    case_name = "coverage";
    case_failed = 0;

    // coverage of the credits that the fault counted
    check(ignored_near_beat > 0, "no ignored credit in the cycle of a beat or the cycle before");
    $display("ll_credit: %0d credits ignored in the cycle of a beat or the cycle before", ignored_near_beat);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link-layer credit bench failed");
    end
    $finish;
  end

endmodule
