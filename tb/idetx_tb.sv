// idetx top-level testbench
module idetx_tb;
  import idetx_tb_pkg::*;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_offset_ns = 3.7;
  real reset_length_ns = 40.0;
  string vector_path = "tests/cases/model_vectors.vec";
  longint watchdog_cycles = 100000;

  // clocks, resets, scan
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // transaction layer
  logic tl_valid = 1'b0;
  logic tl_ready;
  logic [255:0] tl_data = '0;
  logic tl_sop = 1'b0;
  logic tl_eop = 1'b0;
  logic [7:0] tl_dwen = '0;
  logic [2:0] tl_slot = '0;
  logic [7:0] tl_stream = '0;

  // receive flit pass-through
  logic [255:0] rxf_in_data = '0;
  logic [31:0] rxf_in_side = '0;
  logic [255:0] rxf_out_data;
  logic [31:0] rxf_out_side;

  // link layer
  logic ll_valid;
  logic [255:0] ll_data;
  logic ll_sop;
  logic ll_eop;
  logic [7:0] ll_dwen;
  logic [7:0] ll_stream;
  logic ll_credit = 1'b0;

  // AES neighbor
  logic aes_ks_valid = 1'b0;
  logic aes_ks_ready;
  logic [255:0] aes_ks_data = '0;
  logic aes_tag_valid = 1'b0;
  logic aes_tag_ready;
  logic [127:0] aes_tag_data = '0;
  logic [7:0] aes_tag_ks_beats = '0;
  logic aes_h_valid = 1'b0;
  logic aes_h_ready;
  logic [2:0] aes_h_slot = '0;
  logic [127:0] aes_h_data = '0;

  // APB
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // input pins
  // Pass every input but the clocks through a process of its own. Verilator 5.046 does not take a
  // write from a class method as a driver, so a netlist gate that read the bench's variable directly
  // would be evaluated only at the next clock edge. A copy by assign, always_comb or always @ is not
  // scheduled on such a write either.
  logic rst_n_pin;
  logic presetn_pin;
  logic scan_en_pin;
  logic test_mode_pin;
  logic [15:0] scan_in_pin;
  logic tl_valid_pin;
  logic [255:0] tl_data_pin;
  logic tl_sop_pin;
  logic tl_eop_pin;
  logic [7:0] tl_dwen_pin;
  logic [2:0] tl_slot_pin;
  logic [7:0] tl_stream_pin;
  logic [255:0] rxf_in_data_pin;
  logic [31:0] rxf_in_side_pin;
  logic ll_credit_pin;
  logic aes_ks_valid_pin;
  logic [255:0] aes_ks_data_pin;
  logic aes_tag_valid_pin;
  logic [127:0] aes_tag_data_pin;
  logic [7:0] aes_tag_ks_beats_pin;
  logic aes_h_valid_pin;
  logic [2:0] aes_h_slot_pin;
  logic [127:0] aes_h_data_pin;
  logic apb_sel_pin;
  logic apb_enable_pin;
  logic apb_write_pin;
  logic [11:0] apb_addr_pin;
  logic [31:0] apb_wdata_pin;

  always begin rst_n_pin = rst_n; @(rst_n); end
  always begin presetn_pin = presetn; @(presetn); end
  always begin scan_en_pin = scan_en; @(scan_en); end
  always begin test_mode_pin = test_mode; @(test_mode); end
  always begin scan_in_pin = scan_in; @(scan_in); end
  always begin tl_valid_pin = tl_valid; @(tl_valid); end
  always begin tl_data_pin = tl_data; @(tl_data); end
  always begin tl_sop_pin = tl_sop; @(tl_sop); end
  always begin tl_eop_pin = tl_eop; @(tl_eop); end
  always begin tl_dwen_pin = tl_dwen; @(tl_dwen); end
  always begin tl_slot_pin = tl_slot; @(tl_slot); end
  always begin tl_stream_pin = tl_stream; @(tl_stream); end
  always begin rxf_in_data_pin = rxf_in_data; @(rxf_in_data); end
  always begin rxf_in_side_pin = rxf_in_side; @(rxf_in_side); end
  always begin ll_credit_pin = ll_credit; @(ll_credit); end
  always begin aes_ks_valid_pin = aes_ks_valid; @(aes_ks_valid); end
  always begin aes_ks_data_pin = aes_ks_data; @(aes_ks_data); end
  always begin aes_tag_valid_pin = aes_tag_valid; @(aes_tag_valid); end
  always begin aes_tag_data_pin = aes_tag_data; @(aes_tag_data); end
  always begin aes_tag_ks_beats_pin = aes_tag_ks_beats; @(aes_tag_ks_beats); end
  always begin aes_h_valid_pin = aes_h_valid; @(aes_h_valid); end
  always begin aes_h_slot_pin = aes_h_slot; @(aes_h_slot); end
  always begin aes_h_data_pin = aes_h_data; @(aes_h_data); end
  always begin apb_sel_pin = apb_sel; @(apb_sel); end
  always begin apb_enable_pin = apb_enable; @(apb_enable); end
  always begin apb_write_pin = apb_write; @(apb_write); end
  always begin apb_addr_pin = apb_addr; @(apb_addr); end
  always begin apb_wdata_pin = apb_wdata; @(apb_wdata); end

  idetx dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .pclk(pclk),
    .presetn(presetn_pin),
    .tl_valid(tl_valid_pin),
    .tl_ready(tl_ready),
    .tl_data(tl_data_pin),
    .tl_sop(tl_sop_pin),
    .tl_eop(tl_eop_pin),
    .tl_dwen(tl_dwen_pin),
    .tl_slot(tl_slot_pin),
    .tl_stream(tl_stream_pin),
    .rxf_in_data(rxf_in_data_pin),
    .rxf_in_side(rxf_in_side_pin),
    .rxf_out_data(rxf_out_data),
    .rxf_out_side(rxf_out_side),
    .ll_valid(ll_valid),
    .ll_data(ll_data),
    .ll_sop(ll_sop),
    .ll_eop(ll_eop),
    .ll_dwen(ll_dwen),
    .ll_stream(ll_stream),
    .ll_credit(ll_credit_pin),
    .aes_ks_valid(aes_ks_valid_pin),
    .aes_ks_ready(aes_ks_ready),
    .aes_ks_data(aes_ks_data_pin),
    .aes_tag_valid(aes_tag_valid_pin),
    .aes_tag_ready(aes_tag_ready),
    .aes_tag_data(aes_tag_data_pin),
    .aes_tag_ks_beats(aes_tag_ks_beats_pin),
    .aes_h_valid(aes_h_valid_pin),
    .aes_h_ready(aes_h_ready),
    .aes_h_slot(aes_h_slot_pin),
    .aes_h_data(aes_h_data_pin),
    .apb_sel(apb_sel_pin),
    .apb_enable(apb_enable_pin),
    .apb_write(apb_write_pin),
    .apb_addr(apb_addr_pin),
    .apb_wdata(apb_wdata_pin),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en_pin),
    .test_mode(test_mode_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out)
  );

  initial begin : core_clock
    clk = 1'b0;
    #(0.01);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #(pclk_offset_ns);
    forever begin
      pclk = ~pclk;
      #(pclk_period_ns / 2.0);
    end
  end

  // The bench is a class so that Verilator compiles its tasks once instead of inlining them at
  // every call.
  class Bench;
    // random numbers (own generator, so that a run repeats whatever the simulator seeds)
    logic [63:0] prng_state = 64'h0123_4567_89ab_cdef;

    function automatic logic [31:0] rand32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[63:32];
    endfunction

    function automatic int rand_range(input int low, input int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(input int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function automatic logic [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function automatic logic [255:0] rand256();
      return {rand128(), rand128()};
    endfunction

    // reporting
    int error_count = 0;
    longint cycle = 0;
    longint pcycle = 0;

    function automatic void note(input string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function automatic void fail(input string message);
      error_count++;
      $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    endfunction

    // bench state

    // traffic queues
    Tlp plan_q[$];
    int plan_beat = 0;
    bit tl_presenting = 1'b0;
    Tlp tag_q[$];
    bit tag_presenting = 1'b0;
    logic [255:0] ks_q[$];
    int ks_owner_q[$];
    bit ks_presenting = 1'b0;
    int key_slot_q[$];
    logic [127:0] key_data_q[$];
    bit key_presenting = 1'b0;
    bit key_seen = 1'b0;
    int next_tlp_id = 0;
    int last_driven_id = -1;

    // channel pacing
    int tl_stall_percent = 0;
    int tl_stall_max = 1;
    int tl_hold_left = 0;
    int tl_gap_after_tlp = 0;
    int tl_gap_left = 0;
    int tl_last_hold = 0;
    int tl_last_hold_left = 0;
    bit tl_last_stop = 1'b0;
    int tag_stall_percent = 0;
    int tag_stall_max = 1;
    int tag_hold_left = 0;
    int ks_stall_percent = 0;
    int ks_stall_max = 1;
    int ks_hold_left = 0;
    int neighbor_ahead = 1000;
    bit junk_when_idle = 1'b1;
    bit probe_in_reset = 1'b1;

    // link layer credit
    int credit_mode = CREDIT_IMMEDIATE;
    int credit_percent = 50;
    longint credit_owed = 0;
    longint credit_release = 0;
    longint credit_sent = 0;
    longint credit_returned = 0;
    int credit_bound = 64;
    int credit_limit_value = 64;
    longint credit_history[4];

    // key slot model
    bit key_valid[8];
    bit key_loading[8];
    logic [127:0] key_hash[8];
    logic [127:0] key_next[8];
    longint key_present_edge[8];
    longint key_taken_edge[8];

    // scoreboard
    Tlp exp_q[$];
    Tlp out_tlp = null;
    int out_index = 0;
    bit out_tlp_reported = 1'b0;
    bit halt_expected = 1'b0;
    logic [3:0] error_certain = '0;
    logic [3:0] error_possible = '0;
    int drops_since_reset = 0;
    int drops_may_add = 0;
    int sent_since_reset = 0;
    longint ll_beats_total = 0;
    longint tlps_sent_total = 0;
    longint last_ll_cycle = 0;
    bit ll_previous_valid = 1'b0;
    int latency_max = -1000;
    int latency_max_after_gap = -1000;
    int latency_count = 0;
    longint tl_beats_total = 0;
    longint tl_last_accept_cycle = 0;
    realtime tl_last_accept_time = 0.0;

    // drain model of STATUS.IDLE
    int counted_certain = 0;
    int counted_maybe = 0;
    longint hold_edge = -1;
    byte activity[ACTIVITY_DEPTH];
    int idle_reads = 0;
    int idle_reads_low = 0;
    int idle_reads_high = 0;

    // reset tracking
    int core_low_edges = 0;
    int core_high_edges = 0;
    int core_last_low_edges = 0;
    bit core_window = 1'b0;
    realtime core_fall_time = -1.0;
    realtime core_rise_time = -1.0;
    int apb_low_edges = 0;
    int apb_high_edges = 0;
    int apb_last_low_edges = 0;
    bit apb_window = 1'b0;
    realtime apb_fall_time = -1.0;
    realtime apb_rise_time = -1.0;

    // pass-through
    logic [287:0] rxf_history[16];
    longint rxf_first_cycle = 8;
    int rxf_latency = -1;
    int rxf_checked = 0;
    bit rxf_reported = 1'b0;

    // APB master
    bit apb_pending = 1'b0;
    bit apb_req_write = 1'b0;
    logic [11:0] apb_req_addr = '0;
    logic [31:0] apb_req_wdata = '0;
    int apb_phase = 0;
    int apb_done_count = 0;
    int apb_target = 0;
    logic [31:0] apb_result_rdata = '0;
    bit apb_result_slverr = 1'b0;
    bit apb_result_aborted = 1'b0;
    realtime apb_start_time = 0.0;
    realtime apb_end_time = 0.0;
    realtime apb_ready_time = 0.0;
    longint apb_setup_edge = 0;
    longint apb_seen_edges[$];
    bit apb_may_error = 1'b0;
    bit apb_result_must_error = 1'b0;
    bit apb_result_may_error = 1'b0;
    longint apb_result_edges = 0;
    longint apb_result_first = 0;
    longint apb_result_last = 0;
    int core_low_pedges = 0;
    int core_high_pedges = 0;
    int core_last_low_pedges = 0;
    bit core_seen = 1'b0;
    bit apb_probe = 1'b0;
    logic [31:0] apb_probe_value = 32'h0000_0155;

    // traffic generator
    int gen_mode = GEN_OFF;
    int gen_lookahead = 6;
    bit gen_slot_mask[8];
    int gen_bad_slot = 7;
    int gen_bad_slot_percent = 0;
    int gen_malformed_percent = 0;
    logic [2:0] gen_fmt = 3'b011;
    logic [4:0] gen_kind = 5'b00000;
    int gen_length = 128;
    int gen_slot = 0;
    longint gen_count = 0;

    // clocks
    function automatic void read_settings();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 1.0;
      end
      if (!$value$plusargs("vectors=%s", vector_path)) begin
        vector_path = "tests/cases/model_vectors.vec";
      end
      prng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'(seed) * 32'h0101_0101};
      if (prng_state == 0) begin
        prng_state = 64'h1;
      end
      reset_length_ns = (4.0 * period_ns > 4.0 * pclk_period_ns) ? 4.0 * period_ns : 4.0 * pclk_period_ns;
    endfunction

    // model of the scoreboard
    function automatic void reset_model();
      for (int s = 0; s < 8; s++) begin
        key_valid[s] = 1'b0;
        key_loading[s] = 1'b0;
        key_hash[s] = '0;
        key_next[s] = '0;
        key_present_edge[s] = -1;
        key_taken_edge[s] = -1;
      end
      plan_q.delete();
      plan_beat = 0;
      tl_presenting = 1'b0;
      tag_q.delete();
      tag_presenting = 1'b0;
      ks_q.delete();
      ks_owner_q.delete();
      ks_presenting = 1'b0;
      key_slot_q.delete();
      key_data_q.delete();
      key_presenting = 1'b0;
      key_seen = 1'b0;
      exp_q.delete();
      out_tlp = null;
      out_index = 0;
      halt_expected = 1'b0;
      error_certain = '0;
      error_possible = '0;
      drops_since_reset = 0;
      drops_may_add = 0;
      sent_since_reset = 0;
      credit_owed = 0;
      credit_release = 0;
      credit_sent = 0;
      credit_returned = 0;
      credit_bound = 64;
      credit_limit_value = 64;
      for (int i = 0; i < 4; i++) begin
        credit_history[i] = 0;
      end
      tl_hold_left = 0;
      tl_gap_left = 0;
      tl_last_hold_left = 0;
      tag_hold_left = 0;
      ks_hold_left = 0;
      counted_certain = 0;
      counted_maybe = 0;
      hold_edge = -1;
    endfunction

    // Move a TLP between the drain model's counts.
    function automatic void set_counted(Tlp t, input int state);
      if (t.counted == ACTIVITY_CERTAIN) begin
        counted_certain--;
      end else if (t.counted == ACTIVITY_MAYBE) begin
        counted_maybe--;
      end
      t.counted = state;
      if (state == ACTIVITY_CERTAIN) begin
        counted_certain++;
      end else if (state == ACTIVITY_MAYBE) begin
        counted_maybe++;
      end
    endfunction

    // A dropped TLP and the TLP of a fatal beat count up to the cycle after the edge of that beat.
    function automatic void release_after_this_edge(Tlp t);
      set_counted(t, ACTIVITY_NONE);
      hold_edge = cycle;
    endfunction

    // Record what holds STATUS.IDLE low after this edge: TLPs in the block and key loads from the
    // first edge that samples aes_h_valid. The end of a load shows only in STATUS, so it is unsure
    // from its earliest end until a poll has seen it. The core may take a TLP or a key a few edges
    // before the bench tracks the channels again after a core reset.
    function automatic void record_activity();
      int code;
      code = ACTIVITY_NONE;
      if ((!rst_n && core_low_edges < 5) || (rst_n && core_last_low_edges >= 4 && core_high_edges <= 6) ||
          counted_maybe > 0) begin
        code = ACTIVITY_MAYBE;
      end
      for (int s = 0; s < 8; s++) begin
        if (key_loading[s] && key_present_edge[s] >= 0) begin
          if (key_taken_edge[s] < 0 || cycle <= key_taken_edge[s] + 600) begin
            code = ACTIVITY_CERTAIN;
          end else if (code == ACTIVITY_NONE) begin
            code = ACTIVITY_MAYBE;
          end
        end
      end
      if (rst_n && !core_window && (counted_certain > 0 || cycle <= hold_edge)) begin
        code = ACTIVITY_CERTAIN;
      end
      activity[cycle % ACTIVITY_DEPTH] = 8'(code);
    endfunction

    function automatic int activity_at(input longint edge_index);
      if (edge_index < 1) begin
        return ACTIVITY_MAYBE;
      end
      if (edge_index > cycle || edge_index <= cycle - ACTIVITY_DEPTH) begin
        return ACTIVITY_MAYBE;
      end
      return int'(activity[edge_index % ACTIVITY_DEPTH]);
    endfunction

    // Whether STATUS.IDLE may read "value" after edge x: 0 needs possible activity in the widest lag
    // window, 1 needs no certain activity in the narrowest.
    function automatic bit idle_allowed(input longint x, input bit value);
      if (value) begin
        for (longint y = x - IDLE_RISE_MIN; y <= x - IDLE_FALL_MAX; y++) begin
          if (activity_at(y) == ACTIVITY_CERTAIN) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      for (longint y = x - IDLE_RISE_MAX; y <= x - IDLE_FALL_MIN; y++) begin
        if (activity_at(y) != ACTIVITY_NONE) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic string activity_text(input longint first, input longint last);
      string text;
      text = "";
      for (longint y = first; y <= last; y++) begin
        case (activity_at(y))
          ACTIVITY_NONE: text = {text, "."};
          ACTIVITY_MAYBE: text = {text, "?"};
          default: text = {text, "#"};
        endcase
      end
      return text;
    endfunction

    // Hold a STATUS read to the drain model: the read samples at one edge from its setup phase to
    // two pclk cycles before apb_ready, and IDLE must fit the activity at one of them.
    function automatic void check_idle_read(input logic [31:0] value, input longint first, input longint last);
      bit fits;
      bit may_read[2];
      fits = 1'b0;
      may_read[0] = 1'b0;
      may_read[1] = 1'b0;
      for (longint x = first; x <= last; x++) begin
        if (idle_allowed(x, value[STATUS_IDLE])) begin
          fits = 1'b1;
        end
        for (int v = 0; v < 2; v++) begin
          if (idle_allowed(x, v[0])) begin
            may_read[v] = 1'b1;
          end
        end
      end
      idle_reads++;
      if (!may_read[1]) begin
        idle_reads_low++;
      end else if (!may_read[0]) begin
        idle_reads_high++;
      end
      if (!fits) begin
        fail($sformatf("STATUS %08h: IDLE %b fits no edge from %0d to %0d of the read", value, value[STATUS_IDLE], first,
                       last));
        $display("    activity from edge %0d (# busy, ? unsure): %s", first - IDLE_RISE_MAX,
                 activity_text(first - IDLE_RISE_MAX, last));
      end
    endfunction

    // Decide what the DUT does with a TLP on a slot whose key may be loading. At the edge that first
    // samples the load, and between the earliest end of the load and the moment STATUS shows it, the
    // order is free; before the first the old key is used, in between the TLP is dropped.
    function automatic int slot_fate(input int slot, output logic [127:0] key);
      key = key_hash[slot];
      if (!key_loading[slot]) begin
        return key_valid[slot] ? FATE_SEND : FATE_DROP;
      end
      if (cycle <= key_present_edge[slot]) begin
        return key_valid[slot] ? FATE_MAYBE : FATE_DROP;
      end
      if (key_taken_edge[slot] < 0 || cycle <= key_taken_edge[slot] + 600) begin
        return FATE_DROP;
      end
      key = key_next[slot];
      if (cycle > key_taken_edge[slot] + 2000) begin
        return FATE_SEND;
      end
      return FATE_MAYBE;
    endfunction

    function automatic void decide_fate(Tlp t);
      logic [127:0] key;
      t.accept_first_edge = cycle;
      if (halt_expected) begin
        t.fate = FATE_DISCARD;
        return;
      end
      if (t.from_file) begin
        if (t.fate == FATE_DROP) begin
          drops_since_reset++;
          if (t.drop_bit >= 0) begin
            error_certain[t.drop_bit] = 1'b1;
          end
          error_possible = error_possible | error_certain;
        end else begin
          exp_q.push_back(t);
        end
        return;
      end
      if (t.fault != FAULT_NONE) begin
        if (t.malformed || slot_fate(t.slot, key) != FATE_SEND) begin
          drops_may_add = 1;
          error_possible = error_possible | 4'b0011;
        end
        t.fate = FATE_FATAL;
        halt_expected = 1'b1;
        if (t.fault == FAULT_TAG_COUNT) begin
          error_certain[ERROR_TAG_COUNT] = 1'b1;
        end else begin
          error_certain[ERROR_FRAMING] = 1'b1;
        end
        error_possible = error_possible | error_certain;
        return;
      end
      // A malformed TLP on a slot that would drop it sets the malformed bit, and the slot bit may be
      // set as well.
      if (t.malformed) begin
        t.fate = FATE_DROP;
        t.drop_bit = ERROR_MALFORMED;
        drops_since_reset++;
        error_certain[ERROR_MALFORMED] = 1'b1;
        error_possible = error_possible | error_certain;
        if (slot_fate(t.slot, key) != FATE_SEND) begin
          error_possible[ERROR_SLOT] = 1'b1;
        end
        return;
      end
      t.fate = slot_fate(t.slot, key);
      t.drop_bit = ERROR_SLOT;
      if (t.fate == FATE_DROP) begin
        drops_since_reset++;
        error_certain[ERROR_SLOT] = 1'b1;
        error_possible = error_possible | error_certain;
        return;
      end
      if (t.fate == FATE_MAYBE) begin
        error_possible[ERROR_SLOT] = 1'b1;
      end
      t.expect_output(key);
      exp_q.push_back(t);
    endfunction

    function automatic bit beat_matches(Tlp t, input int index);
      return ll_data === t.out_data[index] && ll_sop === t.out_sop[index] && ll_eop === t.out_eop[index] &&
             ll_dwen === t.out_dwen[index] && ll_stream === t.stream;
    endfunction

    function automatic void resolve_dropped(Tlp t);
      set_counted(t, ACTIVITY_NONE);
      drops_since_reset++;
      error_certain[t.drop_bit] = 1'b1;
      error_possible[t.drop_bit] = 1'b1;
    endfunction

    function automatic void check_ll_beat();
      int latency;
      // The beats up to cycle t may not exceed the limit plus the credits up to cycle t-2.
      credit_sent++;
      credit_owed++;
      if (credit_sent - credit_history[(cycle - 3) % 4] > longint'(credit_bound)) begin
        fail($sformatf("beat sent beyond the credit limit: %0d beats against %0d credits two cycles back, limit %0d",
                       credit_sent, credit_history[(cycle - 3) % 4], credit_bound));
      end
      if (out_tlp == null) begin
        while (exp_q.size() > 0 && exp_q[0].fate == FATE_MAYBE && !beat_matches(exp_q[0], 0)) begin
          resolve_dropped(exp_q[0]);
          void'(exp_q.pop_front());
        end
        if (exp_q.size() == 0) begin
          fail($sformatf("unexpected ll beat: sop %b eop %b dwen %02h stream %02h data %h", ll_sop, ll_eop, ll_dwen,
                         ll_stream, ll_data));
          return;
        end
        out_tlp = exp_q.pop_front();
        set_counted(out_tlp, ACTIVITY_CERTAIN);
        out_index = 0;
        out_tlp_reported = 1'b0;
        out_tlp.out_first_edge = cycle - 1;
        latency = int'(cycle - 1 - out_tlp.accept_last_edge) - RELEASE_EDGES;
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (!ll_previous_valid && latency > latency_max_after_gap) begin
          latency_max_after_gap = latency;
        end
      end
      if (!beat_matches(out_tlp, out_index) && !out_tlp_reported) begin
        out_tlp_reported = 1'b1;
        fail($sformatf("ll beat %0d of %s differs", out_index, out_tlp.describe()));
        $display("    got      sop %b eop %b dwen %02h stream %02h data %h", ll_sop, ll_eop, ll_dwen, ll_stream,
                 ll_data);
        $display("    expected sop %b eop %b dwen %02h stream %02h data %h", out_tlp.out_sop[out_index],
                 out_tlp.out_eop[out_index], out_tlp.out_dwen[out_index], out_tlp.stream, out_tlp.out_data[out_index]);
        $display("    expected MAC %h with H %h, E(K,J0) %h", out_tlp.mac, out_tlp.hash_key, out_tlp.ekj0);
      end
      out_index++;
      if (out_index == out_tlp.out_data.size()) begin
        sent_since_reset++;
        tlps_sent_total++;
        set_counted(out_tlp, ACTIVITY_NONE);
        out_tlp.out_last_edge = cycle;
        out_tlp = null;
      end
    endfunction

    // core clock engine
    function automatic void sample_core();
      bit accepted;

      // track the core reset pin
      if (!rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        if (core_high_edges == 0) begin
          core_last_low_edges = core_low_edges;
        end
        core_high_edges++;
        core_low_edges = 0;
      end
      core_window = (!rst_n && core_low_edges >= 5) || (rst_n && core_high_edges <= 4 && core_last_low_edges >= 4);

      // check readiness against reset
      if (core_window) begin
        if (tl_ready === 1'b1 || aes_tag_ready === 1'b1 || aes_ks_ready === 1'b1 || aes_h_ready === 1'b1) begin
          fail($sformatf("a ready is high while the core is in reset (tl %b tag %b ks %b h %b)", tl_ready,
                         aes_tag_ready,
                         aes_ks_ready, aes_h_ready));
        end
        if (ll_valid === 1'b1) begin
          fail("ll_valid is high while the core is in reset");
        end
      end
      if (!rst_n && core_low_edges == 5) begin
        reset_model();
      end
      if (!rst_n || core_window) begin
        ll_previous_valid = 1'b0;
        return;
      end

      // hash key channel
      if (key_presenting && aes_h_valid) begin
        if (!key_seen) begin
          key_seen = 1'b1;
          key_loading[aes_h_slot] = 1'b1;
          key_present_edge[aes_h_slot] = cycle;
          key_taken_edge[aes_h_slot] = -1;
          key_next[aes_h_slot] = aes_h_data;
        end
        if (aes_h_ready === 1'b1) begin
          key_taken_edge[aes_h_slot] = cycle;
          void'(key_slot_q.pop_front());
          void'(key_data_q.pop_front());
          key_presenting = 1'b0;
          key_seen = 1'b0;
        end
      end

      // transaction layer
      accepted = tl_presenting && tl_valid && (tl_ready === 1'b1);
      if (accepted) begin
        Tlp t;
        t = plan_q[0];
        if (plan_beat == 0) begin
          decide_fate(t);
          if (t.fate != FATE_DISCARD) begin
            set_counted(t, ACTIVITY_CERTAIN);
          end
        end
        if (t.fate == FATE_FATAL && plan_beat == t.fault_beat) begin
          release_after_this_edge(t);
        end
        tl_beats_total++;
        tl_last_accept_cycle = cycle;
        tl_last_accept_time = $realtime + period_ns / 2.0;
        plan_beat++;
        tl_presenting = 1'b0;
        if (plan_beat == t.in_data.size()) begin
          if (t.fate == FATE_DROP) begin
            release_after_this_edge(t);
          end else if (t.fate == FATE_MAYBE) begin
            set_counted(t, ACTIVITY_MAYBE);
            hold_edge = cycle;
          end
          t.accept_last_edge = cycle;
          last_driven_id = t.id;
          void'(plan_q.pop_front());
          plan_beat = 0;
          tl_gap_left = tl_gap_after_tlp;
        end
      end

      // tag and keystream channels
      if (tag_presenting && aes_tag_valid && (aes_tag_ready === 1'b1)) begin
        void'(tag_q.pop_front());
        tag_presenting = 1'b0;
      end
      if (ks_presenting && aes_ks_valid && (aes_ks_ready === 1'b1)) begin
        void'(ks_q.pop_front());
        void'(ks_owner_q.pop_front());
        ks_presenting = 1'b0;
      end

      // link layer
      if (ll_valid === 1'b1) begin
        ll_beats_total++;
        last_ll_cycle = cycle;
        check_ll_beat();
      end else if (ll_valid !== 1'b0 && cycle > 16) begin
        fail("ll_valid is unknown");
      end
      ll_previous_valid = (ll_valid === 1'b1);
    endfunction

    function automatic void check_passthrough();
      logic [287:0] seen;
      int found;
      if (cycle < rxf_first_cycle + 4) begin
        return;
      end
      seen = {rxf_out_side, rxf_out_data};
      found = -1;
      for (int d = 0; d < 8; d++) begin
        if (found < 0 && seen === rxf_history[(cycle - 1 - d) % 16]) begin
          found = d;
        end
      end
      rxf_checked++;
      if (found != 2 && !rxf_reported) begin
        fail($sformatf("pass-through latency is %0d cycles, not 2", found));
        rxf_reported = 1'b1;
      end
      if (found != 2 || rxf_latency < 0) begin
        rxf_latency = found;
      end
    endfunction

    function automatic void drive_core();
      logic [287:0] flit;

      // pass-through
      flit = {rand32(), rand256()};
      rxf_in_data = flit[255:0];
      rxf_in_side = flit[287:256];
      rxf_history[cycle % 16] = flit;

      // inputs offered while the core is held in reset
      if (!rst_n) begin
        tl_presenting = 1'b0;
        tag_presenting = 1'b0;
        ks_presenting = 1'b0;
        key_presenting = 1'b0;
        key_seen = 1'b0;
        tl_valid = probe_in_reset;
        tl_data = rand256();
        tl_sop = 1'b1;
        tl_eop = 1'b1;
        tl_dwen = 8'h0f;
        tl_slot = 3'(rand32());
        tl_stream = 8'(rand32());
        aes_tag_valid = probe_in_reset;
        aes_tag_data = rand128();
        aes_tag_ks_beats = '0;
        aes_ks_valid = probe_in_reset;
        aes_ks_data = rand256();
        aes_h_valid = probe_in_reset;
        aes_h_slot = 3'(rand32());
        aes_h_data = rand128();
        ll_credit = 1'b0;
        return;
      end

      // transaction layer
      if (!tl_presenting) begin
        bit offer;
        offer = plan_q.size() > 0;
        if (offer && tl_gap_left > 0) begin
          tl_gap_left--;
          offer = 1'b0;
        end
        if (offer && tl_hold_left > 0) begin
          tl_hold_left--;
          offer = 1'b0;
        end else if (offer && tl_stall_percent > 0 && chance(tl_stall_percent)) begin
          tl_hold_left = rand_range(0, tl_stall_max - 1);
          offer = 1'b0;
        end
        // hold back the last beat of a TLP when asked
        if (offer && plan_beat == 0) begin
          tl_last_hold_left = tl_last_hold;
        end else if (offer && plan_beat == plan_q[0].in_data.size() - 1 && (tl_last_hold_left > 0 || tl_last_stop)) begin
          if (tl_last_hold_left > 0) begin
            tl_last_hold_left--;
          end
          offer = 1'b0;
        end
        if (offer) begin
          Tlp t;
          t = plan_q[0];
          tl_presenting = 1'b1;
          tl_valid = 1'b1;
          tl_data = t.in_data[plan_beat];
          tl_sop = t.in_sop[plan_beat];
          tl_eop = t.in_eop[plan_beat];
          tl_dwen = t.in_dwen[plan_beat];
          tl_slot = (plan_beat == 0 || !junk_when_idle) ? t.slot : 3'(rand32());
          tl_stream = (plan_beat == 0 || !junk_when_idle) ? t.stream : 8'(rand32());
        end else begin
          tl_valid = 1'b0;
          if (junk_when_idle) begin
            tl_data = rand256();
            tl_sop = rand32() % 2 == 0;
            tl_eop = rand32() % 2 == 0;
            tl_dwen = 8'(rand32());
            tl_slot = 3'(rand32());
            tl_stream = 8'(rand32());
          end
        end
      end

      // tag channel
      if (!tag_presenting) begin
        bit offer;
        offer = tag_q.size() > 0 && tag_q[0].id <= last_driven_id + neighbor_ahead;
        if (offer && tag_hold_left > 0) begin
          tag_hold_left--;
          offer = 1'b0;
        end else if (offer && tag_stall_percent > 0 && chance(tag_stall_percent)) begin
          tag_hold_left = rand_range(0, tag_stall_max - 1);
          offer = 1'b0;
        end
        if (offer) begin
          tag_presenting = 1'b1;
          aes_tag_valid = 1'b1;
          aes_tag_data = tag_q[0].ekj0;
          aes_tag_ks_beats = 8'(tag_q[0].tag_ks_beats);
        end else begin
          aes_tag_valid = 1'b0;
          if (junk_when_idle) begin
            aes_tag_data = rand128();
            aes_tag_ks_beats = 8'(rand32());
          end
        end
      end

      // keystream channel
      if (!ks_presenting) begin
        bit offer;
        offer = ks_q.size() > 0 && ks_owner_q[0] <= last_driven_id + neighbor_ahead;
        if (offer && ks_hold_left > 0) begin
          ks_hold_left--;
          offer = 1'b0;
        end else if (offer && ks_stall_percent > 0 && chance(ks_stall_percent)) begin
          ks_hold_left = rand_range(0, ks_stall_max - 1);
          offer = 1'b0;
        end
        if (offer) begin
          ks_presenting = 1'b1;
          aes_ks_valid = 1'b1;
          aes_ks_data = ks_q[0];
        end else begin
          aes_ks_valid = 1'b0;
          if (junk_when_idle) begin
            aes_ks_data = rand256();
          end
        end
      end

      // hash key channel
      if (!key_presenting) begin
        if (key_slot_q.size() > 0) begin
          key_presenting = 1'b1;
          key_seen = 1'b0;
          aes_h_valid = 1'b1;
          aes_h_slot = 3'(key_slot_q[0]);
          aes_h_data = key_data_q[0];
        end else begin
          aes_h_valid = 1'b0;
          if (junk_when_idle) begin
            aes_h_slot = 3'(rand32());
            aes_h_data = rand128();
          end
        end
      end

      // link layer credit, returned only for beats received (or in every cycle)
      ll_credit = 1'b0;
      if (credit_mode == CREDIT_ALWAYS) begin
        ll_credit = 1'b1;
        credit_owed = 0;
      end else if (credit_owed > 0) begin
        if (credit_mode == CREDIT_IMMEDIATE) begin
          ll_credit = 1'b1;
        end else if (credit_mode == CREDIT_RANDOM) begin
          ll_credit = chance(credit_percent);
        end else if (credit_release > 0) begin
          ll_credit = 1'b1;
          credit_release--;
        end
      end
      if (ll_credit) begin
        if (credit_owed > 0) begin
          credit_owed--;
        end
        credit_returned++;
      end
      credit_history[cycle % 4] = credit_returned;
    endfunction

    task automatic core_engine();
      for (int i = 0; i < 16; i++) begin
        rxf_history[i] = '0;
      end
      for (int s = 0; s < 8; s++) begin
        gen_slot_mask[s] = (s == 0);
      end
      reset_model();
      // Outputs are sampled at the falling edge, so that the order in which the simulator runs the
      // bench and the design at a rising edge never matters. "cycle" then counts the rising edge
      // that ends the sampled cycle.
      forever begin
        @(negedge clk);
        cycle++;
        sample_core();
        record_activity();
        check_passthrough();
        @(posedge clk);
        #(period_ns / 4.0);
        drive_core();
      end
    endtask

    // APB engine
    // The pclk side sees a core reset by the 4th pclk edge after rst_n falls and until at least the
    // 1st edge after it rises. An access phase that is open at such an edge, two edges before it
    // ends, must end with an error; one that meets the pin low or starts within 6 pclk cycles of its
    // rise may end with an error.
    function automatic void apb_complete(input bit aborted);
      apb_result_rdata = apb_rdata;
      apb_result_slverr = (apb_slverr === 1'b1);
      apb_result_aborted = aborted;
      apb_result_must_error = 1'b0;
      foreach (apb_seen_edges[i]) begin
        if (apb_seen_edges[i] <= pcycle - 2) begin
          apb_result_must_error = 1'b1;
        end
      end
      apb_result_may_error = apb_may_error;
      apb_result_edges = pcycle - apb_setup_edge;
      apb_end_time = $realtime;
      apb_ready_time = $realtime - pclk_period_ns / 2.0;
      apb_result_first = longint'($ceil((apb_start_time - 0.01) / period_ns - 0.5)) - 1;
      apb_result_last = longint'($floor((apb_ready_time - 2.0 * pclk_period_ns - 0.01) / period_ns - 0.5));
      apb_phase = 0;
      apb_done_count++;
    endfunction

    task automatic apb_engine();
      forever begin
        @(negedge pclk);
        pcycle++;

        // track the APB reset pin
        if (!presetn) begin
          apb_low_edges++;
          apb_high_edges = 0;
        end else begin
          if (apb_high_edges == 0) begin
            apb_last_low_edges = apb_low_edges;
          end
          apb_high_edges++;
          apb_low_edges = 0;
        end
        apb_window = (!presetn && apb_low_edges >= 5) || (presetn && apb_high_edges <= 4 && apb_last_low_edges >= 4);

        // track the core reset pin in pclk edges
        if (!rst_n) begin
          core_low_pedges++;
          core_high_pedges = 0;
        end else begin
          if (core_high_pedges == 0) begin
            core_last_low_pedges = core_low_pedges;
          end
          core_high_pedges++;
          core_low_pedges = 0;
        end
        core_seen = (!rst_n && core_low_pedges >= 4) || (rst_n && core_high_pedges <= 1 && core_last_low_pedges >= 4);
        if (apb_phase != 0 && (!rst_n || (core_high_pedges <= 6 && core_last_low_pedges > 0))) begin
          apb_may_error = 1'b1;
        end
        if (apb_phase == 2 && core_seen) begin
          apb_seen_edges.push_back(pcycle);
        end

        // check the slave's handshake
        if (apb_window && apb_ready === 1'b1) begin
          fail("apb_ready is high while the APB slave is in reset");
        end else if (apb_ready === 1'b1 && apb_phase != 2 && presetn && pcycle > 8) begin
          fail("apb_ready is high outside an access phase");
        end
        if (!presetn && apb_phase != 0) begin
          apb_complete(1'b1);
        end else if (apb_phase == 2 && apb_ready === 1'b1) begin
          apb_complete(1'b0);
        end else if (apb_phase == 1) begin
          apb_phase = 2;
        end

        @(posedge pclk);
        #(pclk_period_ns / 4.0);

        // drive
        if (!presetn) begin
          apb_sel = apb_probe && apb_low_edges >= 5;
          apb_enable = apb_probe && apb_low_edges >= 5;
          apb_write = 1'b1;
          apb_addr = REG_CREDIT_LIMIT;
          apb_wdata = apb_probe_value;
        end else begin
          if (apb_phase == 0 && apb_pending) begin
            apb_pending = 1'b0;
            apb_phase = 1;
            apb_start_time = $realtime;
            apb_setup_edge = pcycle + 1;
            apb_seen_edges.delete();
            apb_may_error = !rst_n || (core_high_pedges < 6 && core_last_low_pedges > 0);
          end
          if (apb_phase == 0) begin
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_write = rand32() % 2 == 0;
            apb_addr = 12'(rand32());
            apb_wdata = rand32();
          end else begin
            apb_sel = 1'b1;
            apb_enable = (apb_phase == 2);
            apb_write = apb_req_write;
            apb_addr = apb_req_addr;
            apb_wdata = apb_req_wdata;
          end
        end
      end
    endtask

    task automatic apb_start(input bit write, input logic [11:0] address, input logic [31:0] wdata);
      wait (apb_phase == 0 && !apb_pending);
      apb_req_write = write;
      apb_req_addr = address;
      apb_req_wdata = wdata;
      apb_target = apb_done_count + 1;
      apb_pending = 1'b1;
    endtask

    // Finish an access and hold it to the rules of the APB slave.
    task automatic apb_finish(output logic [31:0] rdata, output bit slverr, output bit aborted);
      wait (apb_done_count >= apb_target);
      rdata = apb_result_rdata;
      slverr = apb_result_slverr;
      aborted = apb_result_aborted;
      if (aborted) begin
        return;
      end
      if (slverr && !apb_result_may_error) begin
        fail($sformatf("apb_slverr on an access at %03h with no core reset near it", apb_req_addr));
      end
      if (!slverr && apb_result_must_error) begin
        fail($sformatf("access at %03h met a core reset and ended without apb_slverr", apb_req_addr));
      end
      if ((slverr || apb_req_write) && rdata !== 32'd0) begin
        fail($sformatf("apb_rdata is %08h on a %s", rdata, slverr ? "access that ended with an error" : "write"));
      end
      if (!apb_result_may_error && apb_result_edges > 16) begin
        fail($sformatf("access at %03h took %0d pclk cycles from its setup phase", apb_req_addr, apb_result_edges));
      end
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
      bit aborted;
      apb_start(write, address, wdata);
      apb_finish(rdata, slverr, aborted);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
      bit slverr;
      apb_access(1'b0, address, '0, rdata, slverr);
      if (slverr) begin
        fail($sformatf("read of %03h ended with apb_slverr", address));
      end else if (address[11:2] == REG_STATUS[11:2]) begin
        check_idle_read(rdata, apb_result_first, apb_result_last);
      end
    endtask

    task automatic apb_write_register(input logic [11:0] address, input logic [31:0] wdata);
      logic [31:0] rdata;
      bit slverr;
      apb_access(1'b1, address, wdata, rdata, slverr);
      if (slverr) begin
        fail($sformatf("write of %03h ended with apb_slverr", address));
      end
    endtask

    // Change the credit limit; the bound that the checker applies follows the DUT's slower view.
    task automatic set_credit_limit(input int limit);
      if (limit > credit_bound) begin
        credit_bound = limit;
      end
      apb_write_register(REG_CREDIT_LIMIT, 32'(limit));
      credit_limit_value = limit;
      repeat (3) @(posedge clk);
      credit_bound = limit;
    endtask

    // TLP construction
    function automatic Tlp new_tlp(input logic [2:0] fmt, input logic [4:0] kind, input int length, input int slot,
                                   input logic [7:0] stream);
      Tlp t;
      logic [31:0] dword0;
      t = new();
      t.id = next_tlp_id;
      next_tlp_id++;
      dword0 = rand32();
      dword0[7:5] = fmt;
      dword0[4:0] = kind;
      dword0[17:16] = 2'(length >> 8);
      dword0[31:24] = 8'(length);
      t.parse(dword0);
      t.dwords.push_back(dword0);
      for (int d = 1; d < t.data_dwords; d++) begin
        t.dwords.push_back(rand32());
      end
      t.slot = 3'(slot);
      t.stream = stream;
      for (int k = 0; k < t.ks_beats; k++) begin
        t.keystream.push_back(rand256());
      end
      t.ekj0 = rand128();
      t.build_beats(junk_when_idle ? rand256() : '0);
      return t;
    endfunction

    // memory write (3 or 4 dword header) with a payload of the given dword count
    function automatic Tlp new_write(input int header, input int payload, input int slot);
      logic [4:0] kinds[3] = '{5'b00000, 5'b01010, 5'b10000};
      return new_tlp(header == 4 ? 3'b011 : 3'b010, kinds[rand_range(0, 2)], payload, slot, 8'(rand32()));
    endfunction

    // TLP without data: memory, I/O or configuration read, completion or message
    function automatic Tlp new_read(input int header, input int length, input int slot);
      logic [4:0] kinds[5] = '{5'b00000, 5'b00001, 5'b00010, 5'b00100, 5'b01010};
      return new_tlp(header == 4 ? 3'b001 : 3'b000, kinds[rand_range(0, 4)], length, slot, 8'(rand32()));
    endfunction

    function automatic void apply_fault(Tlp t, input int fault);
      t.fault = fault;
      t.fault_beat = 0;
      case (fault)
        FAULT_EARLY_EOP: begin
          t.in_eop[0] = 1'b1;
          while (t.in_data.size() > 1) begin
            void'(t.in_data.pop_back());
            void'(t.in_sop.pop_back());
            void'(t.in_eop.pop_back());
            void'(t.in_dwen.pop_back());
          end
        end
        FAULT_LATE_EOP: begin
          t.fault_beat = t.beats - 1;
          t.in_eop[t.beats - 1] = 1'b0;
          t.in_dwen[t.beats - 1] = 8'hff;
          t.in_data.push_back(rand256());
          t.in_sop.push_back(1'b0);
          t.in_eop.push_back(1'b1);
          t.in_dwen.push_back(8'h07);
        end
        FAULT_DWEN_MIDDLE: begin
          t.in_dwen[0] = 8'h7f;
        end
        FAULT_DWEN_LAST: begin
          t.fault_beat = t.beats - 1;
          t.in_dwen[t.beats - 1] = (t.in_dwen[t.beats - 1] == 8'hff) ? 8'h7f : {t.in_dwen[t.beats - 1][6:0], 1'b1};
        end
        FAULT_SOP_MISSING: begin
          t.in_sop[0] = 1'b0;
        end
        FAULT_SOP_INSIDE: begin
          t.fault_beat = 1;
          t.in_sop[1] = 1'b1;
        end
        FAULT_TAG_COUNT: begin
          t.tag_ks_beats = t.ks_beats + 1;
          t.keystream.push_back(rand256());
        end
        default: begin
        end
      endcase
    endfunction

    function automatic void queue_tlp(Tlp t);
      plan_q.push_back(t);
      tag_q.push_back(t);
      for (int k = 0; k < t.keystream.size(); k++) begin
        ks_q.push_back(t.keystream[k]);
        ks_owner_q.push_back(t.id);
      end
    endfunction

    // pick a slot from the generator's set
    function automatic int pick_slot();
      int candidates[$];
      if (gen_bad_slot_percent > 0 && chance(gen_bad_slot_percent)) begin
        return gen_bad_slot;
      end
      for (int s = 0; s < 8; s++) begin
        if (gen_slot_mask[s]) begin
          candidates.push_back(s);
        end
      end
      if (candidates.size() == 0) begin
        return 0;
      end
      return candidates[rand_range(0, candidates.size() - 1)];
    endfunction

    // mixed TLP: sizes biased to the small, the one-beat and the largest
    function automatic Tlp new_mixed();
      int choice;
      int header;
      int slot;
      header = chance(50) ? 4 : 3;
      slot = pick_slot();
      if (gen_malformed_percent > 0 && chance(gen_malformed_percent)) begin
        if (chance(70)) begin
          return new_write(header, chance(30) ? 0 : rand_range(129, 300), slot);
        end
        return new_tlp(chance(50) ? 3'b110 : 3'b100, 5'b00000, rand_range(1, 40), slot, 8'(rand32()));
      end
      choice = rand_range(0, 99);
      if (choice < 25) begin
        return new_read(header, rand_range(0, 1023), slot);
      end else if (choice < 50) begin
        return new_write(header, rand_range(1, 5), slot);
      end else if (choice < 75) begin
        return new_write(header, rand_range(1, 40), slot);
      end else if (choice < 90) begin
        return new_write(header, rand_range(41, 128), slot);
      end
      return new_write(header, 128, slot);
    endfunction

    task automatic generator();
      forever begin
        @(posedge clk);
        while (gen_mode != GEN_OFF && plan_q.size() < gen_lookahead) begin
          Tlp t;
          case (gen_mode)
            GEN_WORKLOAD: t = new_tlp(3'b011, 5'b00000, 128, gen_slot, 8'(rand32()));
            GEN_FIXED: t = new_tlp(gen_fmt, gen_kind, gen_length, pick_slot(), 8'(rand32()));
            GEN_READS: t = new_read(chance(50) ? 4 : 3, rand_range(0, 1023), pick_slot());
            default: t = new_mixed();
          endcase
          queue_tlp(t);
          gen_count++;
        end
      end
    endtask

    // test steps
    task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_pclk(input int count);
      repeat (count) @(posedge pclk);
    endtask

    function automatic bit inputs_consumed();
      return plan_q.size() == 0 && tag_q.size() == 0 && ks_q.size() == 0 && key_slot_q.size() == 0;
    endfunction

    // Wait until every queued input is taken and every expected TLP has left.
    task automatic wait_drain(input string step, input int timeout);
      int waited;
      waited = 0;
      forever begin
        bit only_maybe;
        @(posedge clk);
        waited++;
        only_maybe = 1'b1;
        foreach (exp_q[i]) begin
          if (exp_q[i].fate != FATE_MAYBE) begin
            only_maybe = 1'b0;
          end
        end
        if (inputs_consumed() && out_tlp == null) begin
          if (exp_q.size() == 0) begin
            break;
          end
          if (only_maybe && cycle - last_ll_cycle > 300 && cycle - tl_last_accept_cycle > 300) begin
            while (exp_q.size() > 0) begin
              resolve_dropped(exp_q[0]);
              void'(exp_q.pop_front());
            end
            break;
          end
        end
        if (waited > timeout) begin
          fail($sformatf("%s did not drain in %0d cycles: %0d TLPs to drive (beat %0d), %0d tags, %0d keystream beats",
                         step, timeout, plan_q.size(), plan_beat, tag_q.size(), ks_q.size()));
          $display("    %0d keys to load, %0d TLPs expected%s", key_slot_q.size(), exp_q.size(),
                   out_tlp != null ? ", one partly sent" : "");
          if (plan_q.size() > 0) begin
            $display("    next to drive: %s", plan_q[0].describe());
          end
          if (exp_q.size() > 0) begin
            $display("    next expected: %s", exp_q[0].describe());
          end
          break;
        end
      end
    endtask

    // Poll STATUS until the slot is valid and no longer pending, then switch the model to the new key.
    task automatic wait_key(input int slot, input int timeout);
      logic [31:0] status;
      longint start;
      start = cycle;
      while (!(key_loading[slot] && key_taken_edge[slot] >= 0)) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("key load of slot %0d was not taken in %0d cycles", slot, timeout));
          return;
        end
      end
      if (key_taken_edge[slot] + 900 > cycle) begin
        wait_cycles(int'(key_taken_edge[slot] + 900 - cycle));
      end
      forever begin
        apb_read(REG_STATUS, status);
        if (status[8 + slot] && !status[16 + slot]) begin
          key_valid[slot] = 1'b1;
          key_hash[slot] = key_next[slot];
          key_loading[slot] = 1'b0;
          note($sformatf("slot %0d loaded after %0d cycles", slot, cycle - start));
          return;
        end
        if (cycle - key_taken_edge[slot] > 2000) begin
          fail($sformatf("key load of slot %0d still running %0d cycles after aes_h_ready (STATUS %08h)", slot,
                         cycle - key_taken_edge[slot], status));
          return;
        end
        wait_cycles(40);
      end
    endtask

    task automatic load_key(input int slot, input bit wait_done);
      key_slot_q.push_back(slot);
      key_data_q.push_back(rand128());
      if (wait_done) begin
        wait_key(slot, 8000);
      end
    endtask

    function automatic logic [7:0] valid_mask();
      logic [7:0] mask;
      for (int s = 0; s < 8; s++) begin
        mask[s] = key_valid[s];
      end
      return mask;
    endfunction

    // Read STATUS and require IDLE to read "expected". The drain model must give the same value over
    // the whole read, so that the step tests what it says.
    task automatic check_idle(input string step, input bit expected);
      logic [31:0] value;
      apb_read(REG_STATUS, value);
      for (longint x = apb_result_first; x <= apb_result_last; x++) begin
        if (idle_allowed(x, !expected)) begin
          fail($sformatf("%s: the drain model allows IDLE %b at edge %0d, so the step does not decide", step, !expected,
                         x));
          break;
        end
      end
      if (value[STATUS_IDLE] !== expected) begin
        fail($sformatf("%s: STATUS.IDLE is %b, expected %b (STATUS %08h)", step, value[STATUS_IDLE], expected, value));
      end else begin
        note($sformatf("%s: STATUS.IDLE %b (STATUS %08h)", step, expected, value));
      end
    endtask

    // Compare the status registers with the model at a quiet moment.
    task automatic check_registers(input string step);
      logic [31:0] value;
      logic [3:0] errors;
      logic [7:0] loading;
      int drops;
      apb_read(REG_ERROR, value);
      errors = value[3:0];
      if ((value[3:0] & ~error_possible) != 0 || (value[3:0] & error_certain) != error_certain) begin
        fail($sformatf("%s: ERROR is %01h, expected %01h (bits %01h may be set)", step, value[3:0], error_certain,
                       error_possible));
      end
      apb_read(REG_DROP_COUNT, value);
      drops = (drops_since_reset > 65535) ? 65535 : drops_since_reset;
      if (value[15:0] != 16'(drops) && !(drops_may_add > 0 && value[15:0] == 16'(drops + drops_may_add))) begin
        fail($sformatf("%s: DROP_COUNT is %0d, expected %0d", step, value[15:0], drops));
      end
      apb_read(REG_TLP_COUNT, value);
      if (value != 32'(sent_since_reset)) begin
        fail($sformatf("%s: TLP_COUNT is %0d, expected %0d", step, value, sent_since_reset));
      end
      apb_read(REG_STATUS, value);
      if (value[0] != halt_expected) begin
        fail($sformatf("%s: STATUS halted is %b, expected %b", step, value[0], halt_expected));
      end
      for (int s = 0; s < 8; s++) begin
        loading[s] = key_loading[s];
      end
      if ((value[15:8] & ~loading) != (valid_mask() & ~loading)) begin
        fail($sformatf("%s: STATUS slot valid is %02h, expected %02h", step, value[15:8], valid_mask()));
      end
      if ((value[1] && loading == 0) || (value[23:16] & ~loading) != 8'h00) begin
        fail($sformatf("%s: STATUS shows a key load (busy %b, pending %02h) with none presented", step, value[1],
                       value[23:16]));
      end
      apb_read(REG_CREDIT_LIMIT, value);
      if (value[9:0] != 10'(credit_limit_value)) begin
        fail($sformatf("%s: CREDIT_LIMIT is %0d, expected %0d", step, value[9:0], credit_limit_value));
      end
      note($sformatf("%s: registers agree (%0d sent, %0d dropped, errors %01h)", step, sent_since_reset,
                     drops_since_reset, errors));
    endtask

    task automatic clear_errors();
      logic [31:0] value;
      apb_write_register(REG_ERROR, 32'h0000_000f);
      error_certain = '0;
      error_possible = '0;
      apb_read(REG_ERROR, value);
      if (value[3:0] != 4'h0) begin
        fail($sformatf("ERROR is %01h after writing ones to clear it", value[3:0]));
      end
    endtask

    // Check the register values that a core reset leaves.
    task automatic check_after_core_reset(input string step);
      logic [31:0] value;
      apb_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("%s: ID is %08h", step, value));
      end
      apb_read(REG_STATUS, value);
      for (int s = 0; s < 8; s++) begin
        if (key_loading[s] || key_slot_q.size() > 0) begin
          value[8 + s] = 1'b0;
        end
      end
      if (value[15:8] != 8'h00 || value[0] != 1'b0) begin
        fail($sformatf("%s: STATUS is %08h after a core reset (every slot must be invalid, not halted)", step, value));
      end
      apb_read(REG_CREDIT_LIMIT, value);
      if (value[9:0] != 10'd64) begin
        fail($sformatf("%s: CREDIT_LIMIT is %0d after a core reset, not 64", step, value[9:0]));
      end
      apb_read(REG_DROP_COUNT, value);
      if (value[15:0] != 16'(drops_since_reset)) begin
        fail($sformatf("%s: DROP_COUNT is %0d after a core reset, expected %0d", step, value[15:0],
                       drops_since_reset));
      end
      apb_read(REG_TLP_COUNT, value);
      if (value != 32'(sent_since_reset)) begin
        fail($sformatf("%s: TLP_COUNT is %0d after a core reset, expected %0d", step, value, sent_since_reset));
      end
    endtask

    // Pulse the core reset for its minimum length, starting just after a core clock edge.
    task automatic core_reset_pulse();
      @(posedge clk);
      #(period_ns * 0.1);
      rst_n = 1'b0;
      core_fall_time = $realtime;
      core_rise_time = -1.0;
      #(reset_length_ns);
      rst_n = 1'b1;
      core_rise_time = $realtime;
    endtask

    task automatic apb_reset_pulse();
      @(posedge pclk);
      #(pclk_period_ns * 0.2);
      presetn = 1'b0;
      apb_fall_time = $realtime;
      apb_rise_time = -1.0;
      #(reset_length_ns);
      presetn = 1'b1;
      apb_rise_time = $realtime;
    endtask

    task automatic both_reset_pulse();
      @(posedge clk);
      #(period_ns * 0.1);
      rst_n = 1'b0;
      presetn = 1'b0;
      core_fall_time = $realtime;
      core_rise_time = -1.0;
      apb_fall_time = $realtime;
      apb_rise_time = -1.0;
      #(reset_length_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      core_rise_time = $realtime;
      apb_rise_time = $realtime;
    endtask

    // Wait until the core reset has acted and been released.
    task automatic wait_core_out_of_reset();
      wait (rst_n === 1'b1);
      wait_cycles(6);
      wait_pclk(6);
    endtask

    task automatic start_run();
      logic [31:0] value;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(reset_length_ns + 13.3);
      presetn = 1'b1;
      apb_rise_time = $realtime;
      apb_fall_time = 0.0;
      core_fall_time = 0.0;
      @(posedge clk);
      #(period_ns * 0.1);
      rst_n = 1'b1;
      core_rise_time = $realtime;
      wait_cycles(8);
      wait_pclk(8);
      apb_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
      end
      check_after_core_reset("after power-on reset");
      note("out of reset");
    endtask

    task automatic finish_run();
      note($sformatf("%0d TLPs sent, %0d ll beats, %0d tl beats", tlps_sent_total, ll_beats_total, tl_beats_total));
      note($sformatf("STATUS.IDLE: %0d reads checked, %0d had to read 0 and %0d had to read 1", idle_reads,
                     idle_reads_low, idle_reads_high));
      $display("FIGURE cycles %0d", cycle);
      if (rxf_checked == 0) begin
        fail("the pass-through was never checked");
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    function automatic void latency_restart();
      latency_max = -1000;
      latency_max_after_gap = -1000;
      latency_count = 0;
    endfunction

    function automatic void set_slots(input logic [7:0] mask);
      for (int s = 0; s < 8; s++) begin
        gen_slot_mask[s] = mask[s];
      end
    endfunction

    task automatic wait_queue_below(input int depth);
      while (plan_q.size() >= depth) begin
        @(posedge clk);
      end
    endtask

    // run: workload
    task automatic run_workload();
      longint first_beats;
      longint window_start;
      longint window_cycles;
      int rate;
      realtime start_ns;
      watchdog_cycles = 20000;
      start_run();
      load_key(0, 1'b1);

      // stream 512-byte writes
      note("streaming 512-byte memory writes with 4-dword headers, credit in every cycle");
      credit_mode = CREDIT_ALWAYS;
      latency_restart();
      gen_slot = 0;
      gen_mode = GEN_WORKLOAD;
      wait (ll_beats_total > 0);
      wait_cycles(300);

      // measure the steady state
      window_cycles = 3000;
      start_ns = $realtime;
      window_start = cycle;
      first_beats = ll_beats_total;
      wait_cycles(int'(window_cycles));
      rate = int'((ll_beats_total - first_beats) * 1000 / window_cycles);
      $display("FIGURE steady_start_ns %0d", longint'(start_ns));
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
      note($sformatf("%0d beats out in %0d cycles", ll_beats_total - first_beats, window_cycles));
      gen_mode = GEN_OFF;
      wait_drain("workload", 4000);
      check_registers("workload");
      $display("FIGURE output_beats_per_kcycle %0d", rate);
      $display("FIGURE mac_latency_cycles %0d", latency_max);
      $display("FIGURE passthrough_latency_cycles %0d", rxf_latency);
      if (latency_count < 100) begin
        fail($sformatf("only %0d TLPs were measured", latency_count));
      end

      // check the latency figure
      // The figure is exact here. The first TLP finds the output and the reader idle and has no flush
      // pair, so its MAC is written at edge 7 and its ll_sop follows 4 edges later. Every later TLP
      // enters at one beat per cycle at most and leaves exactly one beat per cycle behind the first,
      // so its figure cannot exceed the first one's, whatever its MAC waited for the busy reader.
      if (latency_max != MAC_WRITE_EDGE) begin
        fail($sformatf("mac_latency_cycles is %0d, expected exactly %0d for this workload", latency_max,
                       MAC_WRITE_EDGE));
      end
    endtask

    // run: vectors from the reference model
    task automatic run_vectors();
      int file;
      string line;
      string kind;
      int actions_kind[$];
      int actions_value[$];
      logic [127:0] actions_data[$];
      Tlp actions_tlp[$];
      bit actions_unloaded[$];
      logic [127:0] file_key[8];
      bit file_key_loaded[8];
      Tlp t;
      int tlp_count;
      int drop_count;
      int model_errors;
      int line_number;
      watchdog_cycles = 200000;

      file = $fopen(vector_path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open the vector file %s", vector_path));
        return;
      end
      note($sformatf("reading %s", vector_path));
      t = null;
      tlp_count = 0;
      drop_count = 0;
      model_errors = 0;
      line_number = 0;
      for (int s = 0; s < 8; s++) begin
        file_key[s] = '0;
        file_key_loaded[s] = 1'b0;
      end

      // parse every record
      while ($fgets(line, file) > 0) begin
        int fields;
        line_number++;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
          continue;
        end
        fields = $sscanf(line, "%s", kind);
        if (kind == "H") begin
          int slot;
          logic [127:0] value;
          fields = $sscanf(line, "H %d %h", slot, value);
          actions_kind.push_back(0);
          actions_value.push_back(slot);
          actions_data.push_back(value);
          actions_tlp.push_back(null);
          actions_unloaded.push_back(1'b0);
          file_key[slot] = value;
          file_key_loaded[slot] = 1'b1;
        end else if (kind == "W") begin
          int wait_count;
          fields = $sscanf(line, "W %d", wait_count);
          actions_kind.push_back(1);
          actions_value.push_back(wait_count);
          actions_data.push_back('0);
          actions_tlp.push_back(null);
          actions_unloaded.push_back(1'b0);
        end else if (kind == "T") begin
          int slot;
          logic [7:0] stream;
          logic [127:0] ekj0;
          int count;
          fields = $sscanf(line, "T %d %h %h %d", slot, stream, ekj0, count);
          t = new();
          t.id = next_tlp_id;
          next_tlp_id++;
          t.from_file = 1'b1;
          t.slot = 3'(slot);
          t.stream = stream;
          t.ekj0 = ekj0;
          t.tag_ks_beats = count;
          t.hash_key = file_key_loaded[slot] ? file_key[slot] : '0;
          actions_kind.push_back(2);
          actions_value.push_back(count);
          actions_data.push_back('0);
          actions_tlp.push_back(t);
          actions_unloaded.push_back(!file_key_loaded[slot]);
          tlp_count++;
        end else if (kind == "I" && t != null) begin
          logic [255:0] data;
          int sop;
          int eop;
          logic [7:0] dwen;
          fields = $sscanf(line, "I %h %d %d %h", data, sop, eop, dwen);
          t.in_data.push_back(data);
          t.in_sop.push_back(sop != 0);
          t.in_eop.push_back(eop != 0);
          t.in_dwen.push_back(dwen);
        end else if (kind == "S" && t != null) begin
          logic [255:0] data;
          fields = $sscanf(line, "S %h", data);
          t.keystream.push_back(data);
        end else if (kind == "O" && t != null) begin
          logic [255:0] data;
          int sop;
          int eop;
          logic [7:0] dwen;
          logic [7:0] stream;
          fields = $sscanf(line, "O %h %d %d %h %h", data, sop, eop, dwen, stream);
          if (stream != t.stream) begin
            fail($sformatf("line %0d of the vector file: output stream %02h differs from the TLP's %02h", line_number,
                           stream, t.stream));
          end
          t.out_data.push_back(data);
          t.out_sop.push_back(sop != 0);
          t.out_eop.push_back(eop != 0);
          t.out_dwen.push_back(dwen);
          t.fate = FATE_SEND;
        end else if (kind == "M" && t != null) begin
          logic [95:0] mac;
          fields = $sscanf(line, "M %h", mac);
          t.mac = mac;
        end else if (kind == "D" && t != null) begin
          string reason;
          fields = $sscanf(line, "D %s", reason);
          t.fate = FATE_DROP;
          t.drop_bit = (reason == "slot") ? ERROR_SLOT : ERROR_MALFORMED;
          if (reason != "slot" && reason != "malformed") begin
            fail($sformatf("line %0d of the vector file: unknown drop reason %s", line_number, reason));
          end
          drop_count++;
        end else begin
          fail($sformatf("line %0d of the vector file is not understood: %s", line_number, line));
        end
      end
      $fclose(file);
      note($sformatf("%0d records: %0d TLPs, %0d of them dropped", actions_kind.size(), tlp_count, drop_count));
      if (tlp_count == 0) begin
        fail("the vector file holds no TLP");
        return;
      end

      // check the bench's own model against the reference model
      for (int a = 0; a < actions_tlp.size(); a++) begin
        Tlp copy;
        bit model_drop;
        if (actions_tlp[a] == null) begin
          continue;
        end
        t = actions_tlp[a];
        if (t.in_data.size() == 0) begin
          fail($sformatf("vector TLP %0d has no input beat", t.id));
          continue;
        end
        copy = new();
        copy.parse(t.in_data[0][31:0]);
        copy.in_data = t.in_data;
        copy.keystream = t.keystream;
        copy.ekj0 = t.ekj0;
        copy.stream = t.stream;
        copy.dwords_from_beats();
        model_drop = copy.malformed || actions_unloaded[a];
        if (t.fate == FATE_NONE) begin
          fail($sformatf("vector TLP %0d has neither output nor drop records", t.id));
          model_errors++;
          continue;
        end
        if (model_drop != (t.fate == FATE_DROP)) begin
          fail($sformatf("bench model %s vector TLP %0d, the vector file %s it", model_drop ? "drops" : "sends", t.id,
                         t.fate == FATE_DROP ? "drops" : "sends"));
          model_errors++;
          continue;
        end
        t.parse(t.in_data[0][31:0]);
        t.tag_ks_beats = actions_value[a];
        if (t.fate == FATE_DROP) begin
          if (t.drop_bit != (copy.malformed ? ERROR_MALFORMED : ERROR_SLOT)) begin
            fail($sformatf("bench model and vector file give TLP %0d different drop reasons", t.id));
            model_errors++;
          end
          continue;
        end
        copy.expect_output(t.hash_key);
        if (copy.mac != t.mac || copy.out_data.size() != t.out_data.size()) begin
          fail($sformatf("bench model MAC %h (%0d beats) differs from the vector file %h (%0d beats) on TLP %0d",
                         copy.mac, copy.out_data.size(), t.mac, t.out_data.size(), t.id));
          model_errors++;
          continue;
        end
        for (int b = 0; b < copy.out_data.size(); b++) begin
          if (copy.out_data[b] !== t.out_data[b] || copy.out_sop[b] != t.out_sop[b] ||
              copy.out_eop[b] != t.out_eop[b] || copy.out_dwen[b] !== t.out_dwen[b]) begin
            fail($sformatf("bench model beat %0d of TLP %0d differs from the vector file", b, t.id));
            model_errors++;
            break;
          end
        end
      end
      note($sformatf("bench model checked against the vector file: %0d disagreements", model_errors));

      // drive the records in order
      start_run();
      for (int a = 0; a < actions_kind.size(); a++) begin
        if (actions_kind[a] == 0) begin
          wait (plan_q.size() == 0);
          key_slot_q.push_back(actions_value[a]);
          key_data_q.push_back(actions_data[a]);
        end else if (actions_kind[a] == 1) begin
          wait (plan_q.size() == 0 && key_slot_q.size() == 0);
          wait_cycles(actions_value[a]);
        end else begin
          wait_queue_below(8);
          queue_tlp(actions_tlp[a]);
        end
      end
      wait_drain("vectors", 20000);
      check_registers("vectors");
    endtask

    // run: lengths (review finding 1, non-fatal part)
    task automatic run_lengths();
      watchdog_cycles = 40000;
      start_run();
      load_key(0, 1'b0);
      load_key(5, 1'b1);
      wait_key(0, 8000);

      // reads of every length
      note("reads of every Length, 3- and 4-dword headers");
      for (int length = 0; length < 1024; length++) begin
        wait_queue_below(8);
        queue_tlp(new_read(length % 2 == 0 ? 3 : 4, length, length % 3 == 0 ? 5 : 0));
      end
      wait_drain("reads", 4000);

      // writes of every length
      note("writes of every payload from 1 to 128 dwords");
      for (int length = 1; length <= 128; length++) begin
        wait_queue_below(8);
        queue_tlp(new_write(3, length, 0));
        queue_tlp(new_write(4, length, 5));
      end
      wait_drain("writes", 4000);
      check_registers("writes");

      // oversize and prefixed TLPs, each between good ones
      note("Length 0 and over 128, and TLP prefixes, dropped between good TLPs");
      begin
        int lengths[8] = '{0, 129, 130, 200, 256, 512, 1000, 1023};
        foreach (lengths[i]) begin
          queue_tlp(new_write(i % 2 == 0 ? 4 : 3, lengths[i], 0));
          queue_tlp(new_write(3, rand_range(1, 20), 0));
          wait_queue_below(4);
        end
        queue_tlp(new_tlp(3'b100, 5'b00000, 16, 0, 8'h5a));
        queue_tlp(new_read(4, 4, 0));
        queue_tlp(new_tlp(3'b110, 5'b00000, 6, 5, 8'ha5));
        queue_tlp(new_write(4, 4, 5));
        queue_tlp(new_tlp(3'b111, 5'b00000, 130, 0, 8'h3c));
        queue_tlp(new_write(4, 128, 0));
      end
      wait_drain("oversize", 6000);
      check_registers("oversize");
      clear_errors();
    endtask

    // run: errors (fatal framing, review finding 1 and second-review case R2-3)
    // Let TLPs held ahead of a faulty one leave until half of them, a quarter and so on down to one
    // remain, and read IDLE at each count. Each is a one-beat read, so the link layer takes them
    // beat by beat as the credit limit rises, and none returns credit until all have left.
    task automatic release_ahead(input string name, input int held);
      longint beats;
      beats = ll_beats_total;
      credit_mode = CREDIT_HOLD;
      for (int left = held / 2; left >= 1; left = left / 2) begin
        set_credit_limit(held - left);
        wait_cycles(held);
        if (ll_beats_total - beats != held - left) begin
          fail($sformatf("%s: %0d beats sent with a credit limit of %0d", name, ll_beats_total - beats, held - left));
        end
        check_idle($sformatf("%s: halted, %0d of the TLPs ahead still held", name, left), 1'b0);
      end
      set_credit_limit(held);
      credit_mode = CREDIT_IMMEDIATE;
    endtask

    // "held_ahead" TLPs ahead of the faulty one wait for credit, else three go ahead with credit.
    // More than 8 held are one-beat reads that leave in steps. With "stuck_load" the key load after
    // the halt is for the faulty TLP's slot, whose first beat was allocated, so the load waits for good.
    task automatic fatal_case(input string name, input int fault, input int header, input int payload,
                              input int slot = 0, input int held_ahead = 0, input bit stuck_load = 1'b0);
      Tlp bad;
      logic [31:0] value;
      note($sformatf("fatal case: %s", name));
      load_key(0, 1'b1);
      if (held_ahead > 0) begin
        set_credit_limit(0);
      end
      for (int i = 0; i < (held_ahead > 0 ? held_ahead : 3); i++) begin
        wait_queue_below(8);
        queue_tlp(held_ahead > 8 ? new_read(3, rand_range(0, 1023), 0) : new_write(4, rand_range(1, 24), 0));
      end
      bad = new_write(header, payload, slot);
      if (fault == FAULT_TAG_COUNT && payload == 0) begin
        bad = new_read(header, 7, slot);
      end
      apply_fault(bad, fault);
      queue_tlp(bad);
      queue_tlp(new_write(4, 4, 0));
      for (int i = 0; i < 4; i++) begin
        queue_tlp(new_write(3, rand_range(1, 40), 0));
      end

      // The TLPs ahead of the faulty one still count while credit holds them, and nothing else does.
      if (held_ahead > 0) begin
        wait (inputs_consumed());
        wait_cycles(20);
        check_idle($sformatf("%s: halted, TLPs ahead (%0d) held by CREDIT_LIMIT 0", name, held_ahead), 1'b0);
        if (held_ahead > 8) begin
          release_ahead(name, held_ahead);
        end
        set_credit_limit(64);
      end
      wait_drain(name, 3000);
      if (!halt_expected) begin
        fail($sformatf("%s: the faulty TLP was never accepted", name));
      end
      check_idle({name, ": halted, TLPs ahead sent"}, 1'b1);

      // the block stays halted and keeps consuming
      for (int i = 0; i < 6; i++) begin
        queue_tlp(new_mixed());
      end
      if (stuck_load) begin
        wait_drain({name, " after halt"}, 3000);
        load_key(slot, 1'b0);
        wait (key_loading[slot] && key_present_edge[slot] >= 0);
        wait_cycles(400);
        apb_read(REG_STATUS, value);
        if (!value[16 + slot] || value[STATUS_KEY_BUSY] || value[STATUS_IDLE]) begin
          fail($sformatf("%s: a load of the faulty TLP's slot %0d reads STATUS %08h, expected pending, not busy, not idle",
                         name, slot, value));
        end else begin
          note($sformatf("%s: load of slot %0d pending for good, STATUS %08h", name, slot, value));
        end
        check_idle({name, ": load of the faulty TLP's slot"}, 1'b0);
      end else begin
        load_key(2, 1'b0);
        wait_drain({name, " after halt"}, 3000);
        wait_key(2, 4000);
        wait_cycles(100);
      end
      apb_read(REG_STATUS, value);
      if (value[0] != 1'b1) begin
        fail($sformatf("%s: STATUS %08h does not show the halt", name, value));
      end
      check_registers(name);

      // only a core reset ends the halt
      core_reset_pulse();
      wait_core_out_of_reset();
      check_after_core_reset({name, " then core reset"});
      check_idle({name, " then core reset"}, 1'b1);
    endtask

    task automatic run_errors();
      watchdog_cycles = 60000;
      start_run();

      // a dropped TLP counts until its last beat is accepted
      note("TLP dropped on unloaded slot 5, its last beat withheld");
      tl_last_stop = 1'b1;
      queue_tlp(new_write(4, 40, 5));
      wait (plan_beat > 0);
      check_idle("dropped TLP before its last beat", 1'b0);
      tl_last_stop = 1'b0;
      wait_drain("dropped TLP", 1000);
      check_idle("dropped TLP after its last beat", 1'b1);
      check_registers("dropped TLP");
      clear_errors();

      fatal_case("early tl_eop on a 512-byte write", FAULT_EARLY_EOP, 4, 128, 0, 1);
      fatal_case("late tl_eop on a one-beat write", FAULT_LATE_EOP, 3, 4);
      fatal_case("late tl_eop on a multi-beat write", FAULT_LATE_EOP, 4, 30, 0, 256, 1'b1);
      fatal_case("partial dword enables before the last beat", FAULT_DWEN_MIDDLE, 3, 20);
      fatal_case("wrong dword enables on the last beat", FAULT_DWEN_LAST, 4, 9);
      fatal_case("missing tl_sop", FAULT_SOP_MISSING, 3, 12);
      fatal_case("tl_sop inside a TLP", FAULT_SOP_INSIDE, 4, 40);
      fatal_case("tag keystream count one too many", FAULT_TAG_COUNT, 4, 16);
      fatal_case("tag keystream count on a read", FAULT_TAG_COUNT, 3, 0);
      fatal_case("tl_sop inside a TLP on an unloaded slot", FAULT_SOP_INSIDE, 3, 20, 6, 2);
    endtask

    // run: slots (review finding 2, key loads mid-traffic, second-review case R2-2)
    task automatic run_slots();
      logic [31:0] value;
      longint start;
      watchdog_cycles = 60000;
      start_run();

      // traffic on a slot that was never loaded
      note("traffic on unloaded slot 2");
      for (int i = 0; i < 24; i++) begin
        wait_queue_below(8);
        queue_tlp(new_write(i % 2 == 0 ? 3 : 4, rand_range(1, 64), 2));
      end
      wait_drain("unloaded slot", 3000);
      check_registers("unloaded slot");
      clear_errors();

      // idle-slot load while slot 0 streams
      load_key(0, 1'b1);
      note("load slot 3 while slot 0 streams");
      set_slots(8'b0000_0001);
      gen_mode = GEN_MIXED;
      wait_cycles(200);
      load_key(3, 1'b1);
      wait_cycles(200);
      set_slots(8'b0000_1001);
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_drain("idle-slot load", 4000);
      check_registers("idle-slot load");

      // reload of the slot in use
      note("reload slot 0 while it carries traffic");
      set_slots(8'b0000_1001);
      gen_mode = GEN_MIXED;
      wait_cycles(300);
      load_key(0, 1'b1);
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_drain("busy-slot load", 4000);
      check_registers("busy-slot load");
      clear_errors();

      // second-review case: slot 1 loads while slot 0 carries continuous 128-byte writes
      note("load slot 1 under continuous 128-byte writes on slot 0");
      set_slots(8'b0000_0001);
      gen_fmt = 3'b011;
      gen_kind = 5'b00000;
      gen_length = 32;
      gen_mode = GEN_FIXED;
      wait_cycles(200);
      start = cycle;
      load_key(1, 1'b1);
      if (!key_valid[1]) begin
        fail("slot 1 did not become valid under continuous traffic on slot 0");
      end
      note($sformatf("slot 1 valid %0d cycles after the load was presented", cycle - start));
      set_slots(8'b0000_0011);
      wait_cycles(500);
      gen_mode = GEN_OFF;
      wait_drain("load under 128-byte writes", 4000);
      check_registers("load under 128-byte writes");

      // second-review case: slot 2 loads under back-to-back one-beat writes on slot 0
      note("load slot 2 under back-to-back one-beat writes on slot 0");
      set_slots(8'b0000_0001);
      gen_fmt = 3'b011;
      gen_kind = 5'b00000;
      gen_length = 4;
      gen_mode = GEN_FIXED;
      wait_cycles(100);
      load_key(2, 1'b1);
      if (!key_valid[2]) begin
        fail("slot 2 did not become valid under one-beat writes on slot 0");
      end
      gen_fmt = 3'b000;
      gen_length = 0;
      set_slots(8'b0000_0101);
      wait_cycles(300);
      gen_mode = GEN_OFF;
      wait_drain("load under one-beat writes", 4000);
      check_registers("load under one-beat writes");

      // two loads presented back to back, on idle slots
      note("two loads back to back on slots 4 and 6");
      load_key(4, 1'b0);
      load_key(6, 1'b0);
      set_slots(8'b0000_0011);
      gen_mode = GEN_MIXED;
      wait_key(4, 8000);
      wait_key(6, 8000);
      set_slots(8'b0101_0011);
      wait_cycles(500);
      gen_mode = GEN_OFF;
      wait_drain("two loads", 4000);
      check_registers("two loads");
      apb_read(REG_STATUS, value);
      if (value[15:8] != 8'b0101_1111) begin
        fail($sformatf("STATUS slot valid is %02h, expected 5f", value[15:8]));
      end

      // STATUS.IDLE against a key load and lone TLPs, edge by edge
      idle_sweeps();
    endtask

    // STATUS sweeps
    // Each step starts a STATUS read right after a pclk edge, with the engine otherwise quiet, so
    // that every read samples at the same edge offset o from that edge, and moves one event across
    // the read in steps of one edge. sweep_fit[o][p] keeps the offsets o (from SWEEP_OFFSET_MIN) and
    // pending lags p (from PENDING_EDGES_MIN) that fit every step so far. A key load's SLOT_PENDING
    // bit in the same read pins the offset, so the later TLP steps check the IDLE edges exactly.
    bit sweep_fit[SWEEP_OFFSETS][SWEEP_LAGS];
    int sweep_steps = 0;
    bit sweep_failed = 1'b0;

    function automatic void sweep_restart();
      for (int o = 0; o < SWEEP_OFFSETS; o++) begin
        for (int p = 0; p < SWEEP_LAGS; p++) begin
          sweep_fit[o][p] = 1'b1;
        end
      end
      sweep_steps = 0;
      sweep_failed = 1'b0;
    endfunction

    // expected IDLE after edge x for activity from edge first to edge last - 1: 0, 1 or 2 (either)
    function automatic int sweep_idle(input longint x, input longint first, input longint last);
      if (x >= first + IDLE_FALL_MAX && x < last + IDLE_RISE_MIN) begin
        return 0;
      end
      if (x < first + IDLE_FALL_MIN || x >= last + IDLE_RISE_MAX) begin
        return 1;
      end
      return 2;
    endfunction

    // Narrow the fit by one step. "kind" 0 is a key load presented at edge "first" (never ending
    // within the read), 1 a TLP counted from edge "first" to edge "last".
    function automatic void sweep_fit_step(input string name, input longint start_edge, input logic [31:0] value,
                                           input int kind, input int slot, input longint first, input longint last);
      bit any;
      any = 1'b0;
      sweep_steps++;
      for (int o = 0; o < SWEEP_OFFSETS; o++) begin
        longint x;
        x = start_edge + SWEEP_OFFSET_MIN + o;
        for (int p = 0; p < SWEEP_LAGS; p++) begin
          int idle;
          if (x < apb_result_first || x > apb_result_last) begin
            sweep_fit[o][p] = 1'b0;
          end
          if (kind == 0) begin
            if (value[16 + slot] != (x >= first + PENDING_EDGES_MIN + p)) begin
              sweep_fit[o][p] = 1'b0;
            end
            idle = sweep_idle(x, first, x + IDLE_RISE_MAX + 1);
          end else begin
            idle = sweep_idle(x, first, last);
          end
          if (idle != 2 && value[STATUS_IDLE] != idle[0]) begin
            sweep_fit[o][p] = 1'b0;
          end
          if (sweep_fit[o][p]) begin
            any = 1'b1;
          end
        end
      end
      if (!any && !sweep_failed) begin
        sweep_failed = 1'b1;
        fail($sformatf("%s: STATUS %08h fits no sample offset that fits the steps before (read from edge %0d)", name,
                       value, start_edge));
      end
    endfunction

    function automatic string sweep_offsets();
      string text;
      text = "";
      for (int o = 0; o < SWEEP_OFFSETS; o++) begin
        for (int p = 0; p < SWEEP_LAGS; p++) begin
          if (sweep_fit[o][p]) begin
            text = {text, $sformatf(" %0d/%0d", SWEEP_OFFSET_MIN + o, PENDING_EDGES_MIN + p)};
          end
        end
      end
      return text;
    endfunction

    function automatic int sweep_offset_bound(input bit upper);
      int bound;
      bound = upper ? -1000 : 1000;
      for (int o = 0; o < SWEEP_OFFSETS; o++) begin
        for (int p = 0; p < SWEEP_LAGS; p++) begin
          if (sweep_fit[o][p]) begin
            if (upper && SWEEP_OFFSET_MIN + o > bound) begin
              bound = SWEEP_OFFSET_MIN + o;
            end else if (!upper && SWEEP_OFFSET_MIN + o < bound) begin
              bound = SWEEP_OFFSET_MIN + o;
            end
          end
        end
      end
      return bound;
    endfunction

    // Start a STATUS read right after a pclk edge, and take the edge count there as its start edge.
    task automatic sweep_read_start(output longint start_edge);
      wait (apb_phase == 0 && !apb_pending);
      wait_pclk(5);
      start_edge = cycle;
      apb_start(1'b0, REG_STATUS, '0);
    endtask

    task automatic sweep_read_finish(output logic [31:0] value);
      bit slverr;
      bit aborted;
      apb_finish(value, slverr, aborted);
      if (slverr || aborted) begin
        fail("STATUS read of a sweep ended with apb_slverr");
      end
      check_idle_read(value, apb_result_first, apb_result_last);
    endtask

    // One key-load step: present a load on an idle engine, read STATUS, end the load with a core reset.
    int key_steps_before = 0;
    int key_steps_waiting = 0;
    int key_steps_busy = 0;

    task automatic key_sweep_step(input int slot, input int delay, output bit pending);
      longint start_edge;
      logic [31:0] value;
      sweep_read_start(start_edge);
      fork
        begin
          repeat (delay) @(posedge clk);
          key_slot_q.push_back(slot);
          key_data_q.push_back(rand128());
        end
      join_none
      sweep_read_finish(value);
      wait (key_loading[slot] && key_present_edge[slot] >= 0);
      sweep_fit_step($sformatf("key load %0d edges after the read", delay), start_edge, value, 0, slot,
                     key_present_edge[slot], 0);
      pending = value[16 + slot];
      if (!value[16 + slot]) begin
        key_steps_before++;
      end else if (!value[STATUS_KEY_BUSY] && !value[STATUS_IDLE]) begin
        key_steps_waiting++;
      end else if (value[STATUS_KEY_BUSY] && !value[STATUS_IDLE]) begin
        key_steps_busy++;
      end
      core_reset_pulse();
      wait_core_out_of_reset();
    endtask

    // One TLP step: the TLP's first beat is offered "delay" edges after the start edge. A read on slot
    // 0 follows 60 cycles after it, when the STATUS read has sampled. Its tag, on hand early, keeps
    // tl_ready high in every cycle, which it is not with one tag on hand.
    task automatic tlp_sweep_step(Tlp t, input int delay, output longint first, output longint last);
      longint start_edge;
      logic [31:0] value;
      sweep_read_start(start_edge);
      tl_gap_left = delay;
      tl_gap_after_tlp = 60;
      queue_tlp(t);
      queue_tlp(new_read(3, 1, 0));
      sweep_read_finish(value);
      wait_drain("sweep TLP", 400);
      tl_gap_after_tlp = 0;
      first = t.accept_first_edge - start_edge;
      if (t.fate == FATE_DROP) begin
        last = t.accept_last_edge + 1;
      end else begin
        last = t.out_last_edge;
      end
      sweep_fit_step($sformatf("%s from edge %0d", t.describe(), first), start_edge, value, 1, 0, t.accept_first_edge,
                     last);
      last = last - start_edge;
    endtask

    // Sweep a key load across a STATUS read, coarse and then edge by edge where SLOT_PENDING flips,
    // so that one read sees the slot pending before KEY_BUSY rises; then sweep a lone TLP of each
    // kind across the read, from before its first beat to after it has left.
    task automatic idle_sweeps();
      int flip;
      int low;
      int high;
      bit pending;
      longint first;
      longint last;
      note("STATUS.IDLE: key load swept across a STATUS read");
      sweep_restart();
      key_steps_before = 0;
      key_steps_waiting = 0;
      key_steps_busy = 0;
      flip = -1;
      for (int delay = 0; delay <= 60 && flip < 0; delay = delay + 6) begin
        key_sweep_step(4, delay, pending);
        if (!pending) begin
          flip = delay;
        end
      end
      if (flip < 0) begin
        fail("no key load of the coarse sweep came after the STATUS read sampled");
        return;
      end
      for (int delay = flip - 10; delay < flip + 2; delay++) begin
        if (delay >= 0 && delay % 6 != 0) begin
          key_sweep_step(4, delay, pending);
        end
      end
      note($sformatf("%0d steps: %0d before the load, %0d pending before KEY_BUSY, %0d busy; offsets/lags that fit:%s",
                     sweep_steps, key_steps_before, key_steps_waiting, key_steps_busy, sweep_offsets()));
      if (key_steps_before == 0 || key_steps_waiting == 0 || key_steps_busy == 0) begin
        fail("the key-load sweep missed a phase: before the load, pending before KEY_BUSY, or busy");
      end

      // lone TLPs need a valid slot
      load_key(0, 1'b1);
      low = sweep_offset_bound(1'b0);
      high = sweep_offset_bound(1'b1);
      note($sformatf("STATUS.IDLE: lone TLPs swept across a STATUS read sampling at edge %0d to %0d", low, high));
      begin
        int calibration;
        int span;
        tlp_sweep_step(new_write(4, 4, 0), 0, first, last);
        calibration = int'(first);
        span = int'(last - first);
        for (int position = low - span - IDLE_RISE_MAX - 2; position <= high + 2; position++) begin
          if (position - calibration >= 0) begin
            tlp_sweep_step(new_write(4, 4, 0), position - calibration, first, last);
          end
        end
        note($sformatf("16-byte write: %0d edges in the block, offsets/lags that fit:%s", span, sweep_offsets()));
      end

      // a two-beat TLP dropped on an unloaded slot, its last beat held for three cycles
      begin
        int calibration;
        int span;
        tl_last_hold = 3;
        tlp_sweep_step(new_write(3, 6, 7), 0, first, last);
        calibration = int'(first);
        span = int'(last - first);
        for (int position = low - span - IDLE_RISE_MAX - 2; position <= high + 2; position++) begin
          if (position - calibration >= 0) begin
            tlp_sweep_step(new_write(3, 6, 7), position - calibration, first, last);
          end
        end
        tl_last_hold = 0;
        note($sformatf("dropped two-beat write: %0d edges in the block, offsets/lags that fit:%s", span,
                       sweep_offsets()));
        clear_errors();
      end
    endtask

    // run: credit (review finding 4)
    task automatic one_beat_traffic(input int count);
      for (int i = 0; i < count; i++) begin
        wait_queue_below(6);
        if (i % 3 == 0) begin
          queue_tlp(new_write(4, 4, 0));
        end else begin
          queue_tlp(new_read(i % 2 == 0 ? 3 : 4, rand_range(0, 1023), 0));
        end
      end
    endtask

    bit traffic_done = 1'b0;

    task automatic run_credit();
      longint accepted;
      longint quiet;
      longint beats;
      watchdog_cycles = 60000;
      start_run();
      load_key(0, 1'b1);

      // hold credit until the buffer fills
      note("credit withheld while one-beat TLPs arrive");
      credit_mode = CREDIT_HOLD;
      gen_mode = GEN_OFF;
      traffic_done = 1'b0;
      fork
        begin
          one_beat_traffic(700);
          traffic_done = 1'b1;
        end
      join_none
      quiet = 0;
      accepted = tl_beats_total;
      while (quiet < 300) begin
        @(posedge clk);
        if (tl_beats_total != accepted) begin
          accepted = tl_beats_total;
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      note($sformatf("input stopped after %0d beats with %0d beats sent", tl_beats_total, credit_sent));
      if (credit_sent != 64) begin
        fail($sformatf("%0d beats were sent without credit, expected the limit of 64", credit_sent));
      end

      // release credit in bursts
      note("credit released in bursts");
      for (int burst = 0; burst < 40; burst++) begin
        credit_release = credit_release + rand_range(1, 24);
        wait_cycles(rand_range(5, 60));
      end
      credit_mode = CREDIT_IMMEDIATE;
      wait (traffic_done);
      wait_drain("credit bursts", 8000);
      check_registers("credit bursts");

      // a limit of zero stops the output
      note("credit limit 0");
      set_credit_limit(0);
      beats = ll_beats_total;
      one_beat_traffic(40);
      wait_cycles(400);
      if (ll_beats_total != beats) begin
        fail($sformatf("%0d beats were sent with a credit limit of 0", ll_beats_total - beats));
      end
      check_idle("TLPs held by CREDIT_LIMIT 0", 1'b0);
      set_credit_limit(512);
      wait_drain("credit limit 512", 4000);
      check_idle("last beat drained", 1'b1);

      // small limits with random credit return
      for (int step = 0; step < 3; step++) begin
        int limits[3] = '{1, 3, 17};
        note($sformatf("credit limit %0d with random credit return", limits[step]));
        set_credit_limit(limits[step]);
        credit_mode = CREDIT_RANDOM;
        credit_percent = 30;
        set_slots(8'b0000_0001);
        gen_mode = GEN_MIXED;
        wait_cycles(800);
        gen_mode = GEN_OFF;
        credit_mode = CREDIT_IMMEDIATE;
        wait_drain("small credit limit", 6000);
      end
      set_credit_limit(64);
      check_registers("credit limits");

      // TLPs held by zero credit are lost with a core reset
      note("TLPs held by CREDIT_LIMIT 0 across a core reset");
      set_credit_limit(0);
      one_beat_traffic(12);
      wait (inputs_consumed());
      wait_cycles(50);
      check_idle("TLPs held before the core reset", 1'b0);
      core_reset_pulse();
      wait_core_out_of_reset();
      check_after_core_reset("TLPs held across a core reset");
      check_idle("after the core reset", 1'b1);
    endtask

    // run: rate (review findings 5 and 8, and the throughput of other sizes)
    task automatic measure_fixed(input logic [2:0] fmt, input int length, input bit full_rate);
      longint beats;
      longint tlps;
      int window;
      int header;
      int data;
      int out_beats;
      header = fmt[0] ? 4 : 3;
      data = header + (fmt[1] ? length : 0);
      out_beats = (data + 3 + 7) / 8;
      gen_fmt = fmt;
      gen_kind = 5'b00000;
      gen_length = length;
      set_slots(8'b0000_0001);
      gen_mode = GEN_FIXED;
      wait_cycles(120);
      window = 600;
      beats = ll_beats_total;
      tlps = tlps_sent_total;
      wait_cycles(window);
      beats = ll_beats_total - beats;
      tlps = tlps_sent_total - tlps;
      gen_mode = GEN_OFF;
      wait_drain("rate", 2000);
      if (full_rate && beats < window) begin
        fail($sformatf("%0d-dword header, %0d-dword payload: %0d beats in %0d cycles, not one per cycle", header,
                       fmt[1] ? length : 0, beats, window));
      end else if (!full_rate && tlps * (out_beats + 1) < window - 2 * (out_beats + 1)) begin
        fail($sformatf("%0d-dword header, %0d-dword payload: %0d TLPs in %0d cycles, more than %0d cycles each", header,
                       length, tlps, window, out_beats + 1));
      end
      note($sformatf("%0d-dword header, %0d-dword payload: %0d beats, %0d TLPs in %0d cycles", header,
                     fmt[1] ? length : 0, beats, tlps, window));
    endtask

    // Send one TLP once the output has gone idle, and check the edge of its first ll beat.
    task automatic lone_latency(Tlp t);
      int expected;
      int measured;
      expected = MAC_WRITE_EDGE + int'(t.needs_flush()) + RELEASE_EDGES;
      wait_cycles(8);
      queue_tlp(t);
      wait_drain("lone TLP", 400);
      measured = int'(t.out_first_edge - t.accept_last_edge);
      if (t.out_first_edge < 0 || measured != expected) begin
        fail($sformatf("%s, %0d pairs: first ll beat %0d edges after its last tl beat, expected %0d", t.describe(),
                       t.ghash_pairs(), measured, expected));
      end
      note($sformatf("lone %0d+%0d dwords (Length %0d), %0d beats, %0d pairs, flush %b: first ll beat after %0d edges",
                     t.header_dwords, t.payload_dwords, t.length, t.beats, t.ghash_pairs(), t.needs_flush(), measured));
    endtask

    // Send one kind of TLP alone four times, with its first buffer beat at each address modulo 4. A
    // kind with an even number of buffer beats (nbuf) is followed by a lone one-beat read, so that
    // the next start moves by an odd count.
    task automatic lone_each_position(input logic [2:0] fmt, input logic [4:0] kind, input int length);
      for (int position = 0; position < 4; position++) begin
        Tlp t;
        t = new_tlp(fmt, kind, length, 0, 8'(rand32()));
        lone_latency(t);
        if (((t.data_dwords + 4 + 7) / 8) % 2 == 0) begin
          lone_latency(new_read(3, 1, 0));
        end
      end
    endtask

    // Keep header-only reads streaming until the TLP count has passed bit 17, then read it back.
    task automatic count_past(input int target);
      logic [31:0] value;
      int next_report;
      note($sformatf("header-only reads until TLP_COUNT passes %0d", target));
      next_report = 16384;
      gen_mode = GEN_READS;
      while (sent_since_reset < target) begin
        wait_cycles(256);
        if (sent_since_reset >= next_report) begin
          note($sformatf("%0d TLPs sent", sent_since_reset));
          next_report = next_report + 16384;
        end
      end
      gen_mode = GEN_OFF;
      wait_drain("long read stream", 2000);
      apb_read(REG_TLP_COUNT, value);
      if (value != 32'(sent_since_reset)) begin
        fail($sformatf("TLP_COUNT is %08h after %0d TLPs, expected %08h", value, sent_since_reset,
                       32'(sent_since_reset)));
      end
      note($sformatf("TLP_COUNT reads %08h", value));
    endtask

    task automatic run_rate();
      longint beats;
      int onebeat_worst;
      int payloads[7] = '{1, 4, 5, 8, 12, 16, 128};
      watchdog_cycles = 200000;
      start_run();
      load_key(0, 1'b1);

      // lone TLPs, exact MAC latency with and without a flush pair
      note("lone TLPs after an idle output, each at four buffer positions");
      for (int header = 3; header <= 4; header++) begin
        logic [2:0] no_data;
        logic [2:0] with_data;
        no_data = (header == 4) ? 3'b001 : 3'b000;
        with_data = (header == 4) ? 3'b011 : 3'b010;

        // header only: a completion or message, then a memory read of 16 dwords
        lone_each_position(no_data, (header == 4) ? 5'b10100 : 5'b01010, 0);
        lone_each_position(no_data, 5'b00000, 16);

        // memory writes
        foreach (payloads[i]) begin
          lone_each_position(with_data, 5'b00000, payloads[i]);
        end
      end

      // one-beat writes back to back, in bursts after an idle output
      onebeat_worst = -1000;
      for (int header = 3; header <= 4; header++) begin
        for (int payload = 1; header + payload <= 8; payload++) begin
          latency_restart();
          for (int burst = 0; burst < 6; burst++) begin
            for (int i = 0; i < 8; i++) begin
              queue_tlp(new_write(header, payload, 0));
            end
            wait_drain("one-beat writes", 2000);
          end
          note($sformatf("one-beat writes, %0d+%0d dwords: worst MAC latency %0d (%0d after an idle output)", header,
                         payload, latency_max, latency_max_after_gap));
          if (payload == 4) begin
            if (latency_max > 11) begin
              fail($sformatf("MAC latency %0d over 11 on back-to-back 16-byte writes with %0d-dword headers",
                             latency_max, header));
            end
            if (latency_max > onebeat_worst) begin
              onebeat_worst = latency_max;
            end
          end
        end
      end
      $display("FIGURE onebeat_mac_latency_cycles %0d", onebeat_worst);

      // header-only reads back to back
      note("header-only reads back to back");
      set_slots(8'b0000_0001);
      gen_mode = GEN_READS;
      wait_cycles(150);
      beats = ll_beats_total;
      wait_cycles(1000);
      beats = ll_beats_total - beats;
      $display("FIGURE read_beats_per_kcycle %0d", beats);
      if (beats < 1000) begin
        fail($sformatf("header-only reads: %0d beats in 1000 cycles, not one per cycle", beats));
      end
      count_past(32'h0002_0000 + 1000);

      // payloads that are multiples of 16 bytes keep the full rate, others lose at most a cycle
      measure_fixed(3'b010, 4, 1'b1);
      measure_fixed(3'b011, 4, 1'b1);
      measure_fixed(3'b010, 8, 1'b1);
      measure_fixed(3'b011, 12, 1'b1);
      measure_fixed(3'b010, 32, 1'b1);
      measure_fixed(3'b011, 64, 1'b1);
      measure_fixed(3'b010, 128, 1'b1);
      measure_fixed(3'b011, 1, 1'b0);
      measure_fixed(3'b010, 5, 1'b0);
      measure_fixed(3'b011, 13, 1'b0);
      measure_fixed(3'b010, 127, 1'b0);
      check_registers("rate");
    endtask

    // run: neighbor (review finding 3, second-review case R2-1)
    task automatic lone_tlp(input string name, Tlp t);
      longint start;
      start = cycle;
      queue_tlp(t);
      wait_drain(name, 400);
      note($sformatf("%s sent %0d cycles after it was offered", name, cycle - start));
    endtask

    task automatic run_neighbor();
      watchdog_cycles = 60000;
      start_run();
      load_key(0, 1'b1);

      // lone TLPs with only their own tag and keystream on offer
      lone_tlp("lone 3-dword read", new_read(3, 1, 0));
      lone_tlp("lone 4-dword read", new_read(4, 16, 0));
      lone_tlp("lone 512-byte write", new_write(4, 128, 0));
      lone_tlp("lone one-dword write", new_write(3, 1, 0));
      lone_tlp("lone 16-byte write", new_write(4, 4, 0));
      lone_tlp("lone 8-dword write", new_write(3, 8, 0));

      // tag and keystream withheld at random
      load_key(2, 1'b1);
      set_slots(8'b0000_0101);
      note("tag and keystream withheld at random");
      tag_stall_percent = 20;
      tag_stall_max = 40;
      ks_stall_percent = 20;
      ks_stall_max = 40;
      gen_mode = GEN_MIXED;
      wait_cycles(2500);
      gen_mode = GEN_OFF;
      wait_drain("withheld neighbor", 6000);

      // neighbor one TLP ahead at most, transaction layer stalling
      note("neighbor just in time, transaction layer stalling");
      tag_stall_percent = 5;
      ks_stall_percent = 5;
      neighbor_ahead = 1;
      tl_stall_percent = 20;
      tl_stall_max = 6;
      gen_lookahead = 12;
      gen_mode = GEN_MIXED;
      wait_cycles(1500);
      gen_mode = GEN_OFF;
      wait_drain("neighbor just in time", 6000);

      // neighbor far ahead
      note("neighbor far ahead");
      neighbor_ahead = 1000;
      tag_stall_percent = 0;
      ks_stall_percent = 0;
      gen_lookahead = 24;
      tl_stall_percent = 40;
      gen_mode = GEN_MIXED;
      wait_cycles(1500);
      gen_mode = GEN_OFF;
      wait_drain("neighbor ahead", 6000);
      check_registers("neighbor");
    endtask

    // run: random mixed traffic with stalls everywhere
    task automatic run_random();
      watchdog_cycles = 80000;
      start_run();
      load_key(0, 1'b0);
      load_key(1, 1'b0);
      load_key(2, 1'b1);
      wait_key(0, 8000);
      wait_key(1, 8000);
      set_slots(8'b0000_0111);
      gen_bad_slot = 6;
      gen_bad_slot_percent = 3;
      gen_malformed_percent = 3;
      gen_lookahead = rand_range(2, 16);
      for (int phase = 0; phase < 6; phase++) begin
        tl_stall_percent = rand_range(0, 50);
        tl_stall_max = rand_range(1, 12);
        tag_stall_percent = rand_range(0, 40);
        tag_stall_max = rand_range(1, 30);
        ks_stall_percent = rand_range(0, 40);
        ks_stall_max = rand_range(1, 30);
        credit_mode = rand_range(0, 1);
        credit_percent = rand_range(20, 90);
        note($sformatf("phase %0d: stalls tl %0d%% tag %0d%% ks %0d%%, credit %s %0d%%", phase, tl_stall_percent,
                       tag_stall_percent, ks_stall_percent, credit_mode == CREDIT_RANDOM ? "random" : "immediate",
                       credit_percent));
        gen_mode = GEN_MIXED;
        if (phase == 2) begin
          set_credit_limit(rand_range(1, 20));
        end else if (phase == 4) begin
          set_credit_limit(512);
        end
        if (phase == 3) begin
          note("reload slot 1 during traffic");
          load_key(1, 1'b1);
        end
        wait_cycles(rand_range(600, 1200));
        if (phase % 2 == 1) begin
          gen_mode = GEN_OFF;
          credit_mode = CREDIT_IMMEDIATE;
          wait_drain("random", 8000);
          check_registers($sformatf("random phase %0d", phase));
        end
      end
      gen_mode = GEN_OFF;
      credit_mode = CREDIT_IMMEDIATE;
      wait_drain("random", 8000);
      check_registers("random");
    endtask

    // run: resets
    task automatic run_resets();
      logic [31:0] value;
      bit slverr;
      bit aborted;
      watchdog_cycles = 60000;
      start_run();
      for (int round = 0; round < 6; round++) begin
        int which;
        int length;
        which = round % 3;
        if (!key_valid[0]) begin
          load_key(0, 1'b0);
          load_key(1, 1'b1);
          wait_key(0, 8000);
        end

        // random traffic from a random state
        set_slots(8'b0000_0011);
        gen_malformed_percent = 2;
        tl_stall_percent = rand_range(0, 30);
        tag_stall_percent = rand_range(0, 30);
        ks_stall_percent = rand_range(0, 30);
        credit_mode = rand_range(0, 1);
        if (round == 1) begin
          set_credit_limit(100);
        end
        gen_mode = GEN_MIXED;
        length = rand_range(50, 700);
        wait_cycles(length);
        #(rand_range(0, 9) * 0.1 * period_ns);
        apb_start(1'b0, REG_STATUS, '0);

        // reset the chosen domain at its minimum length
        if (which == 0) begin
          note($sformatf("round %0d: core reset alone after %0d cycles", round, length));
          core_reset_pulse();
        end else if (which == 1) begin
          note($sformatf("round %0d: APB reset alone after %0d cycles", round, length));
          apb_probe = 1'b1;
          apb_reset_pulse();
        end else begin
          note($sformatf("round %0d: both resets after %0d cycles", round, length));
          both_reset_pulse();
        end
        apb_finish(value, slverr, aborted);
        apb_probe = 1'b0;
        if (!slverr && !aborted) begin
          check_idle_read(value, apb_result_first, apb_result_last);
        end

        // after a core reset: access in the first cycle, slots invalid
        if (which != 1) begin
          gen_mode = GEN_OFF;
          tl_stall_percent = 0;
          tag_stall_percent = 0;
          ks_stall_percent = 0;
          credit_mode = CREDIT_IMMEDIATE;
          queue_tlp(new_write(4, 4, 0));
          load_key(3, 1'b0);
          apb_start(1'b0, REG_ID, '0);
          wait_core_out_of_reset();
          apb_finish(value, slverr, aborted);
          if (!slverr && value != ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after the core reset returned %08h", value));
          end
          wait_drain("first TLP after reset", 2000);
          check_after_core_reset($sformatf("round %0d", round));
          check_idle($sformatf("round %0d: key load presented after the core reset", round), 1'b0);
          wait_key(3, 8000);
          check_registers($sformatf("round %0d after the core reset", round));
          check_idle($sformatf("round %0d: key load done", round), 1'b1);
          clear_errors();
        end else begin
          wait_pclk(6);
          gen_mode = GEN_OFF;
          credit_mode = CREDIT_IMMEDIATE;
          wait_drain("traffic through the APB reset", 6000);
          check_registers($sformatf("round %0d after the APB reset", round));
        end
      end
    endtask

    // run: APB transfers against resets (review finding 6)
    // Pulse the chosen resets for their minimum length from now.
    task automatic reset_pulse_now(input int which);
      if (which != 1) begin
        rst_n = 1'b0;
        core_fall_time = $realtime;
        core_rise_time = -1.0;
      end
      if (which != 0) begin
        presetn = 1'b0;
        apb_fall_time = $realtime;
        apb_rise_time = -1.0;
      end
      #(reset_length_ns);
      if (which != 1) begin
        rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      if (which != 0) begin
        presetn = 1'b1;
        apb_rise_time = $realtime;
      end
    endtask

    // Write CREDIT_LIMIT and pulse reset "which" (0 core, 1 APB, 2 both) at an offset from the start
    // of the write's setup phase; then check that the write acted once at most and that later
    // accesses act exactly once.
    task automatic apb_reset_case(input int which, input real offset_ns);
      logic [31:0] value;
      logic [31:0] first;
      logic [31:0] second;
      bit slverr;
      bit aborted;
      bit reset_done;
      realtime access_start;
      realtime access_end;
      first = 32'(rand_range(65, 300));
      second = 32'(rand_range(301, 511));

      // a known value before the transfer
      if (which == 1) begin
        apb_write_register(REG_CREDIT_LIMIT, first);
      end

      // the engine starts an access at a quarter period after a pclk edge
      @(posedge pclk);
      access_start = $realtime + 2.0 * pclk_period_ns + pclk_period_ns / 4.0;
      reset_done = 1'b0;
      fork
        begin
          #(access_start + offset_ns - $realtime);
          reset_pulse_now(which);
          reset_done = 1'b1;
        end
      join_none
      #(access_start - 0.5 - $realtime);
      apb_start(1'b1, REG_CREDIT_LIMIT, second);
      apb_finish(value, slverr, aborted);
      access_end = apb_end_time;
      wait (reset_done);
      wait_pclk(8);

      // the write happened once at most, and never after the reset that it saw
      apb_read(REG_CREDIT_LIMIT, value);
      if (which == 1) begin
        if (!aborted && value != second) begin
          fail($sformatf("APB reset at %0.1f ns: completed write of %0d reads back %0d", offset_ns, second, value));
        end else if (aborted && value != first && value != second) begin
          fail($sformatf("APB reset at %0.1f ns: CREDIT_LIMIT reads %0d, neither %0d nor %0d", offset_ns, value, first,
                         second));
        end
      end else begin
        if (!aborted && !slverr && access_end > core_rise_time) begin
          if (value != second) begin
            fail($sformatf("reset %0d at %0.1f ns: write that completed without error after the reset reads %0d",
                           which, offset_ns, value));
          end
        end else if (value != 64) begin
          fail($sformatf("reset %0d at %0.1f ns: CREDIT_LIMIT reads %0d after the reset, not 64 (slverr %b aborted %b)",
                         which, offset_ns, value, slverr, aborted));
        end
      end

      // later accesses act exactly once
      apb_write_register(REG_CREDIT_LIMIT, 32'd64);
      apb_read(REG_CREDIT_LIMIT, value);
      if (value != 64) begin
        fail($sformatf("reset %0d at %0.1f ns: write after the reset reads back %0d", which, offset_ns, value));
      end
      wait_pclk(10);
      apb_read(REG_CREDIT_LIMIT, value);
      if (value != 64) begin
        fail($sformatf("reset %0d at %0.1f ns: CREDIT_LIMIT changed to %0d with no access", which, offset_ns, value));
      end
    endtask

    // Start an access in the first APB cycle after a reset ends.
    task automatic first_cycle_access(input int which);
      logic [31:0] value;
      bit slverr;
      bit aborted;
      logic [31:0] target;
      target = 32'(rand_range(100, 400));
      @(posedge pclk);
      #(pclk_period_ns * 0.2);
      if (which != 0) begin
        presetn = 1'b0;
        apb_fall_time = $realtime;
        apb_rise_time = -1.0;
      end
      if (which != 1) begin
        rst_n = 1'b0;
        core_fall_time = $realtime;
        core_rise_time = -1.0;
      end
      apb_probe = (which != 0);
      #(reset_length_ns);
      apb_start(1'b1, REG_CREDIT_LIMIT, target);
      if (which != 0) begin
        presetn = 1'b1;
        apb_rise_time = $realtime;
      end
      if (which != 1) begin
        rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      apb_probe = 1'b0;
      apb_finish(value, slverr, aborted);
      if (aborted) begin
        fail("access in the first cycle after a reset was aborted");
      end
      wait_pclk(4);
      apb_read(REG_CREDIT_LIMIT, value);
      if (!slverr && value != target) begin
        fail($sformatf("reset %0d: write in the first cycle after it completed, but CREDIT_LIMIT reads %0d", which,
                       value));
      end else if (slverr && value != 64) begin
        fail($sformatf("reset %0d: write in the first cycle after it ended with an error, but CREDIT_LIMIT reads %0d",
                       which, value));
      end
      note($sformatf("reset %0d: access in the first cycle after it %s", which, slverr ? "ended with an error" :
                     "completed"));
      apb_write_register(REG_CREDIT_LIMIT, 32'd64);
    endtask

    // Check reserved fields, unmapped addresses, read-only writes and the W1C rule.
    task automatic check_register_map();
      logic [31:0] value;
      logic [11:0] unmapped[5] = '{12'h018, 12'h01c, 12'h100, 12'h800, 12'hffc};
      logic [11:0] read_only[4] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_TLP_COUNT};
      note("register map");

      // byte address bits 1:0 are ignored
      for (int low = 0; low < 4; low++) begin
        apb_read(REG_ID | 12'(low), value);
        if (value != ID_VALUE) begin
          fail($sformatf("ID at %03h reads %08h", REG_ID | 12'(low), value));
        end
      end

      // unmapped addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        apb_write_register(unmapped[i], rand32());
        apb_read(unmapped[i], value);
        if (value != 0) begin
          fail($sformatf("unmapped address %03h reads %08h", unmapped[i], value));
        end
      end

      // read-only registers ignore writes
      foreach (read_only[i]) begin
        apb_write_register(read_only[i], 32'hffff_ffff);
      end
      apb_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %08h after a write", value));
      end

      // CREDIT_LIMIT keeps bits 9:0 of any value
      apb_write_register(REG_CREDIT_LIMIT, 32'hffff_ffff);
      apb_read(REG_CREDIT_LIMIT, value);
      if (value != 32'h0000_03ff) begin
        fail($sformatf("CREDIT_LIMIT reads %08h after writing all ones", value));
      end
      apb_write_register(REG_CREDIT_LIMIT, 32'h5a5a_a840);
      apb_read(REG_CREDIT_LIMIT, value);
      if (value != 32'h0000_0040) begin
        fail($sformatf("CREDIT_LIMIT reads %08h after writing 5a5aa840", value));
      end

      // an error bit stays until a one is written to it
      queue_tlp(new_write(3, 4, 7));
      wait_drain("TLP on slot 7", 500);
      apb_read(REG_ERROR, value);
      if (value != 32'h0000_0002) begin
        fail($sformatf("ERROR reads %08h after a TLP on an invalid slot", value));
      end
      apb_write_register(REG_ERROR, 32'hffff_fffd);
      apb_read(REG_ERROR, value);
      if (value != 32'h0000_0002) begin
        fail($sformatf("ERROR reads %08h after writing ones to the other bits", value));
      end
      apb_write_register(REG_ERROR, 32'h0000_0002);
      apb_read(REG_ERROR, value);
      if (value != 32'h0000_0000) begin
        fail($sformatf("ERROR reads %08h after clearing it", value));
      end
      error_certain = '0;
      error_possible = '0;

      // reserved fields read 0
      apb_read(REG_STATUS, value);
      if (value[31:24] != 0 || value[7:3] != 0) begin
        fail($sformatf("STATUS reserved bits are set: %08h", value));
      end
      apb_read(REG_DROP_COUNT, value);
      if (value != 32'd1) begin
        fail($sformatf("DROP_COUNT reads %08h, expected 1", value));
      end
      apb_read(REG_TLP_COUNT, value);
      if (value != 32'd0) begin
        fail($sformatf("TLP_COUNT reads %08h, expected 0", value));
      end
    endtask

    // A write takes effect at one core edge, at least two pclk cycles before apb_ready rises. So a TLP
    // dropped on an invalid slot whose beat is accepted after that point sets ERROR.SLOT for good, even
    // though the write clearing that bit is still open. Sweep the drop across the end of the write.
    task automatic clear_against_drop();
      logic [31:0] value;
      bit slverr;
      bit aborted;
      int checked;
      realtime ready_time;
      note("ERROR.SLOT cleared while a TLP on an invalid slot is dropped near the end of the write");
      checked = 0;
      for (int offset_ns = 30; offset_ns <= 60; offset_ns++) begin
        apb_start(1'b1, REG_ERROR, 32'h0000_0002);
        wait (apb_phase != 0);
        #(real'(offset_ns));
        queue_tlp(new_read(3, 1, 7));
        apb_finish(value, slverr, aborted);
        ready_time = apb_ready_time;
        if (slverr || aborted) begin
          fail("ERROR write ended with apb_slverr");
        end
        wait_drain("drop near an ERROR write", 500);
        apb_read(REG_ERROR, value);
        if (tl_last_accept_time >= ready_time - 2.0 * pclk_period_ns) begin
          checked++;
          if (value[ERROR_SLOT] !== 1'b1) begin
            fail($sformatf("ERROR is %01h: the write cleared a drop accepted at %0.2f ns, apb_ready rose at %0.2f ns",
                           value[3:0], tl_last_accept_time, ready_time));
          end
        end
      end
      note($sformatf("%0d drops fell after the latest edge of the write", checked));
      if (checked < 10) begin
        fail($sformatf("only %0d drops fell after the latest edge of the write", checked));
      end
      clear_errors();
    endtask

    task automatic run_apb();
      real step;
      logic [31:0] value;
      watchdog_cycles = 120000;
      start_run();
      check_register_map();
      clear_against_drop();

      // resets at every point of a register write
      for (int which = 0; which < 3; which++) begin
        step = (which == 0) ? 2.0 : 5.0;
        note($sformatf("%s reset swept across a register write in %0.0f ns steps",
                       which == 0 ? "core" : (which == 1 ? "APB" : "both"), step));
        for (int tenths = -120; tenths <= 900; tenths = tenths + int'(step * 10.0)) begin
          apb_reset_case(which, real'(tenths) / 10.0);
        end
      end

      // accesses in the first cycle after each reset
      for (int which = 0; which < 3; which++) begin
        first_cycle_access(which);
      end

      // traffic still runs after all this, with STATUS polled throughout
      load_key(0, 1'b1);
      set_slots(8'b0000_0001);
      gen_mode = GEN_MIXED;
      for (int i = 0; i < 6; i++) begin
        apb_read(REG_STATUS, value);
        wait_cycles(rand_range(0, 20));
      end
      gen_mode = GEN_OFF;
      wait_drain("traffic after the APB resets", 4000);
      check_idle("traffic after the APB resets drained", 1'b1);
      apb_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %08h at the end", value));
      end
    endtask

    // run selection and watchdog

    task automatic watchdog();
      forever begin
        @(posedge clk);
        if (cycle > watchdog_cycles) begin
          fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
          finish_run();
        end
        if (error_count >= 10) begin
          $display("stopping after %0d errors", error_count);
          finish_run();
        end
      end
    endtask

    task automatic main();
      $display("idetx_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": run_workload();
        "vectors": run_vectors();
        "lengths": run_lengths();
        "errors": run_errors();
        "slots": run_slots();
        "credit": run_credit();
        "rate": run_rate();
        "neighbor": run_neighbor();
        "random": run_random();
        "resets": run_resets();
        "apb": run_apb();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  Bench bench;

  initial begin : main
    bench = new();
    bench.read_settings();
    fork
      bench.core_engine();
      bench.apb_engine();
      bench.generator();
      bench.watchdog();
    join_none
    bench.main();
  end

endmodule
