// Front end unit testbench

module front_tb;

  `include "gcm_reference.svh"

  localparam int BUFFER_BEATS = 512;
  localparam int PHASE_TIMEOUT = 40000;

  // fatal error kinds
  localparam int ERROR_NONE = 0;
  localparam int EARLY_EOP = 1;
  localparam int MISSING_EOP = 2;
  localparam int LAST_DWEN = 3;
  localparam int MIDDLE_DWEN = 4;
  localparam int EXTRA_SOP = 5;
  localparam int MISSING_SOP = 6;
  localparam int TAG_COUNT = 7;

  // clock, reset and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #500 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bench inputs
  logic         tl_valid = 1'b0;
  logic [255:0] tl_data = '0;
  logic         tl_sop = 1'b0;
  logic         tl_eop = 1'b0;
  logic [7:0]   tl_dwen = '0;
  logic [2:0]   tl_slot = '0;
  logic [7:0]   tl_stream = '0;
  logic         aes_tag_valid = 1'b0;
  logic [127:0] aes_tag_data = '0;
  logic [7:0]   aes_tag_ks_beats = '0;
  logic         aes_ks_valid = 1'b0;
  logic [255:0] aes_ks_data = '0;
  logic [7:0]   slot_valid = '0;
  logic [7:0]   slot_pending = '0;
  logic         kl_hold = 1'b0;
  logic         tlp_retire = 1'b0;
  logic [4:0]   tlp_retire_beats = '0;
  logic         ctx_pop = 1'b0;

  // outputs and front end wiring
  logic         tl_ready;
  logic         aes_tag_ready;
  logic         aes_ks_ready;
  logic [2:0]   tag_available;
  logic [7:0]   tag_keystream_beats_0;
  logic [7:0]   tag_keystream_beats_1;
  logic [7:0]   tag_keystream_beats_2;
  logic         tag_pop;
  logic [2:0]   keystream_available;
  logic         keystream_pop;
  logic         ctx_push;
  logic [8:0]   ctx_push_start;
  logic [4:0]   ctx_push_mac_offset;
  logic         ctx_push_mac_half;
  logic         ctx_valid;
  logic [127:0] ctx_ekj0;
  logic [8:0]   ctx_mac_addr;
  logic         ctx_mac_half;
  logic         s1_valid;
  logic [255:0] s1_data;
  logic         s1_sop;
  logic         s1_last;
  logic         s1_header4;
  logic [7:0]   s1_keep;
  logic [8:0]   s1_addr;
  logic         s1_odd_blocks;
  logic [4:0]   s1_row_even;
  logic [4:0]   s1_row_odd;
  logic [7:0]   s1_payload;
  logic [2:0]   s1_slot;
  logic         s1_last_alloc;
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
  logic         wr_valid;
  logic [8:0]   wr_addr;
  logic         wr_lo;
  logic         wr_hi;
  logic [255:0] wr_data;
  logic         desc_push;
  logic [8:0]   desc_start;
  logic [7:0]   desc_dwords;
  logic [7:0]   desc_stream;
  logic [2:0]   desc_slot;
  logic         slot_use_inc;
  logic [2:0]   slot_use_inc_slot;
  logic         slot_use_dec;
  logic [2:0]   slot_use_dec_slot;
  logic         pair_valid;
  logic         pair_first;
  logic         pair_last;
  logic [127:0] blk_even;
  logic [127:0] blk_odd;
  logic         hpt_rd_even;
  logic         hpt_rd_odd;
  logic [7:0]   hpt_addr_even;
  logic [7:0]   hpt_addr_odd;
  logic         err_malformed;
  logic         err_slot;
  logic         err_framing;
  logic         err_tag_count;
  logic         halted;
  logic         drained;

  idetx_tl_rx u_tl_rx (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .tl_valid              (tl_valid),
    .tl_ready              (tl_ready),
    .tl_data               (tl_data),
    .tl_sop                (tl_sop),
    .tl_eop                (tl_eop),
    .tl_dwen               (tl_dwen),
    .tl_slot               (tl_slot),
    .tl_stream             (tl_stream),
    .tag_available         (tag_available),
    .tag_keystream_beats_0 (tag_keystream_beats_0),
    .tag_keystream_beats_1 (tag_keystream_beats_1),
    .tag_keystream_beats_2 (tag_keystream_beats_2),
    .tag_pop               (tag_pop),
    .keystream_available   (keystream_available),
    .keystream_pop         (keystream_pop),
    .ctx_push              (ctx_push),
    .ctx_push_start        (ctx_push_start),
    .ctx_push_mac_offset   (ctx_push_mac_offset),
    .ctx_push_mac_half     (ctx_push_mac_half),
    .s1_valid              (s1_valid),
    .s1_data               (s1_data),
    .s1_sop                (s1_sop),
    .s1_last               (s1_last),
    .s1_header4            (s1_header4),
    .s1_keep               (s1_keep),
    .s1_addr               (s1_addr),
    .s1_odd_blocks         (s1_odd_blocks),
    .s1_row_even           (s1_row_even),
    .s1_row_odd            (s1_row_odd),
    .s1_payload            (s1_payload),
    .s1_slot               (s1_slot),
    .s1_last_alloc         (s1_last_alloc),
    .desc_push             (desc_push),
    .desc_start            (desc_start),
    .desc_dwords           (desc_dwords),
    .desc_stream           (desc_stream),
    .desc_slot             (desc_slot),
    .tlp_retire            (tlp_retire),
    .tlp_retire_beats      (tlp_retire_beats),
    .slot_use_inc          (slot_use_inc),
    .slot_use_inc_slot     (slot_use_inc_slot),
    .slot_valid            (slot_valid),
    .slot_pending          (slot_pending),
    .kl_hold               (kl_hold),
    .err_malformed         (err_malformed),
    .err_slot              (err_slot),
    .err_framing           (err_framing),
    .err_tag_count         (err_tag_count),
    .halted                (halted),
    .s2_last               (s2_last),
    .drained               (drained)
  );

  idetx_tag_queue u_tag_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .aes_tag_valid         (aes_tag_valid),
    .aes_tag_ready         (aes_tag_ready),
    .aes_tag_data          (aes_tag_data),
    .aes_tag_ks_beats      (aes_tag_ks_beats),
    .tag_available         (tag_available),
    .tag_keystream_beats_0 (tag_keystream_beats_0),
    .tag_keystream_beats_1 (tag_keystream_beats_1),
    .tag_keystream_beats_2 (tag_keystream_beats_2),
    .tag_pop               (tag_pop),
    .halted                (halted),
    .ctx_push              (ctx_push),
    .ctx_push_start        (ctx_push_start),
    .ctx_push_mac_offset   (ctx_push_mac_offset),
    .ctx_push_mac_half     (ctx_push_mac_half),
    .ctx_valid             (ctx_valid),
    .ctx_ekj0              (ctx_ekj0),
    .ctx_mac_addr          (ctx_mac_addr),
    .ctx_mac_half          (ctx_mac_half),
    .ctx_pop               (ctx_pop)
  );

  idetx_cipher u_cipher (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .aes_ks_valid        (aes_ks_valid),
    .aes_ks_ready        (aes_ks_ready),
    .aes_ks_data         (aes_ks_data),
    .keystream_available (keystream_available),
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
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_lo               (wr_lo),
    .wr_hi               (wr_hi),
    .wr_data             (wr_data),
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
    .scan_en           (scan_en),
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
    .pair_valid        (pair_valid),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .blk_even          (blk_even),
    .blk_odd           (blk_odd),
    .hpt_rd_even       (hpt_rd_even),
    .hpt_rd_odd        (hpt_rd_odd),
    .hpt_addr_even     (hpt_addr_even),
    .hpt_addr_odd      (hpt_addr_odd),
    .slot_use_dec      (slot_use_dec),
    .slot_use_dec_slot (slot_use_dec_slot)
  );

  // checks
  int    passed = 0;
  int    failed = 0;
  string phase_name = "reset";
  bit    wrong_reference = 1'b0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: %s at cycle %0d", phase_name, what, cycle);
      end
    end
  endfunction

  // Group 6 of the crossbar has its own copy of the last-pair flag. Check that the dword it
  // would take from the data path in a last pair is zero, as the length block's dword 2 is,
  // so that the flag's value there changes no pair. The last pair is found from the group's
  // row count, not from the flag.
  logic [31:0] group6_data;

  assign group6_data = u_xbar.g_dword[6].group_odd_blocks ? u_xbar.g_dword[6].block_a_data
                                                          : u_xbar.g_dword[6].block_b_data;

  always @(posedge clk) begin
    if (rst_n && u_xbar.produce && u_xbar.g_dword[6].group_row_odd == 5'd0) begin
      check(group6_data == 32'd0, "group 6 takes a zero data dword in a last pair");
    end
  end

  // H powers of every key slot, bus order
  logic [127:0] hash_power [8][65];

  function automatic void make_powers();
    for (int slot = 0; slot < 8; slot++) begin
      hash_power[slot][1] = random_block();
      for (int power = 2; power <= 64; power++) begin
        hash_power[slot][power] = gcm_multiply(hash_power[slot][power-1], hash_power[slot][1]);
      end
    end
  endfunction

  // stimulus queues
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [7:0]   dwen;
    logic [2:0]   slot;
    logic [7:0]   stream;
    bit           check_flush;
    bit           track_latency;
  } tl_beat_t;

  typedef struct {
    logic [127:0] ekj0;
    logic [7:0]   beats;
  } tag_t;

  tl_beat_t     tl_queue [$];
  tag_t         tag_queue [$];
  logic [255:0] keystream_queue [$];

  // expected outputs
  typedef struct {
    logic [8:0]   addr;
    logic         lo;
    logic         hi;
    logic [255:0] data;
  } write_t;

  typedef struct {
    logic [8:0] start;
    logic [7:0] dwords;
    logic [7:0] stream;
    logic [2:0] slot;
    int         buffer_beats;
  } descriptor_t;

  typedef struct {
    logic         first;
    logic         last;
    logic [127:0] even;
    logic [127:0] odd;
    logic [7:0]   addr_even;
    logic [7:0]   addr_odd;
    bit           even_present;
    bit           odd_present;
    logic [2:0]   slot;
    logic [127:0] ghash;
  } pair_t;

  typedef struct {
    logic [127:0] ekj0;
    logic [8:0]   mac_addr;
    logic         mac_half;
    int           buffer_beats;
  } context_t;

  typedef struct {
    int beats;
    int due;
  } retire_t;

  write_t      write_expect [$];
  descriptor_t descriptor_expect [$];
  pair_t       pair_expect [$];
  context_t    context_expect [$];
  int          latency_start [$];
  int          flush_check [$];
  int          pop_schedule [$];
  retire_t     retire_queue [$];

  // model state of a phase
  int  model_pointer;
  bit  model_halted;
  int  expect_malformed;
  int  expect_slot;
  int  expect_framing;
  int  expect_tag_count;
  bit  fatal_allocated;
  logic [2:0] fatal_slot;
  context_t fatal_context;
  logic [7:0] phase_slot_valid;
  logic [7:0] phase_slot_pending;

  // observed figures of a phase
  int  seen_malformed;
  int  seen_slot;
  int  seen_framing;
  int  seen_tag_count;
  int  live_beats;
  int  slot_users [8];
  int  max_latency;
  int  max_context;
  int  max_tags;
  int  max_keystream;
  int  s2_waits;
  int  accept_cycles [$];
  int  phase_start;
  logic [127:0] ghash_sum;

  // channel settings of a phase
  int  tl_rate;
  int  tag_rate;
  int  keystream_rate;
  int  hold_rate;
  int  retire_min;
  int  retire_max;
  bit  retire_hold;
  int  hold_left;
  bit  halted_before;

  // build one TLP: its beats, tag, keystream and every expected output
  function automatic void add_tlp(input bit header4, input bit has_data, input int length, input bit prefix,
                                  input int slot, input int error_kind);
    int           header_dwords;
    int           payload;
    int           dwords;
    int           beats;
    int           keystream_beats;
    int           tag_beats;
    int           last_dword;
    bit           high_last;
    int           buffer_beats;
    bit           malformed;
    bit           slot_bad;
    bit           dropped;
    bit           flush_rule;
    int           error_beat;
    bit           allocated;
    logic [7:0]   stream;
    logic [127:0] ekj0;
    logic [31:0]  plain [$];
    logic [31:0]  cipher [$];
    logic [255:0] keystream [$];
    tl_beat_t     beat_list [$];
    logic [31:0]  dword0;
    int           start;

    header_dwords = header4 ? 4 : 3;
    payload = has_data ? (length == 0 ? 1024 : length) : 0;
    dwords = header_dwords + payload;
    beats = (dwords + 7) / 8;
    keystream_beats = (payload + 7) / 8;
    last_dword = (dwords - 1) % 8;
    high_last = last_dword >= 4;
    buffer_beats = beats + int'(high_last);
    malformed = prefix || payload > 128;
    slot_bad = !phase_slot_valid[slot] || phase_slot_pending[slot];
    dropped = malformed || slot_bad;
    flush_rule = has_data && (payload % 8 != 0) && (payload % 8 <= 8 - header_dwords);
    stream = 8'($urandom());
    ekj0 = random_block();

    // header and payload
    dword0 = $urandom();
    dword0[7:5] = {prefix, has_data, header4};
    dword0[31:24] = 8'(length);
    dword0[17:16] = 2'(length >> 8);
    plain.push_back(dword0);
    for (int d = 1; d < dwords; d++) begin
      plain.push_back($urandom());
    end

    // keystream and ciphertext
    tag_beats = error_kind == TAG_COUNT ? keystream_beats + 1 : keystream_beats;
    for (int k = 0; k < tag_beats; k++) begin
      keystream.push_back({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
    for (int d = 0; d < dwords; d++) begin
      if (d < header_dwords) begin
        cipher.push_back(plain[d]);
      end else begin
        cipher.push_back(plain[d] ^ keystream[(d - header_dwords) / 8][32 * ((d - header_dwords) % 8) +: 32]);
      end
    end

    // input beats, unused lanes random
    for (int b = 0; b < beats; b++) begin
      tl_beat_t beat;
      for (int lane = 0; lane < 8; lane++) begin
        beat.data[32*lane +: 32] = (8 * b + lane < dwords) ? plain[8 * b + lane] : $urandom();
      end
      beat.sop = b == 0;
      beat.eop = b == beats - 1;
      beat.dwen = (b == beats - 1) ? 8'((1 << (dwords - 8 * b)) - 1) : 8'hff;
      beat.slot = b == 0 ? 3'(slot) : 3'($urandom());
      beat.stream = b == 0 ? stream : 8'($urandom());
      beat.check_flush = 1'b0;
      beat.track_latency = 1'b0;
      beat_list.push_back(beat);
    end

    // fatal error, and the beat that shows it
    error_beat = -1;
    case (error_kind)
      EARLY_EOP: begin
        error_beat = $urandom_range(beats - 2);
        beat_list[error_beat].eop = 1'b1;
      end
      MISSING_EOP: begin
        error_beat = beats - 1;
        beat_list[error_beat].eop = 1'b0;
      end
      LAST_DWEN: begin
        error_beat = beats - 1;
        if (beat_list[error_beat].dwen == 8'hff) begin
          beat_list[error_beat].dwen = 8'h7f;
        end else begin
          beat_list[error_beat].dwen = {beat_list[error_beat].dwen[6:0], 1'b1};
        end
      end
      MIDDLE_DWEN: begin
        error_beat = $urandom_range(beats - 2);
        beat_list[error_beat].dwen = 8'hfe;
      end
      EXTRA_SOP: begin
        error_beat = $urandom_range(beats - 1, 1);
        beat_list[error_beat].sop = 1'b1;
      end
      MISSING_SOP: begin
        error_beat = 0;
        beat_list[0].sop = 1'b0;
      end
      TAG_COUNT: begin
        error_beat = 0;
      end
      default: begin
      end
    endcase

    // channels
    for (int b = 0; b < beats; b++) begin
      tl_queue.push_back(beat_list[b]);
    end
    tag_queue.push_back('{ekj0: ekj0, beats: 8'(tag_beats)});
    for (int k = 0; k < tag_beats; k++) begin
      keystream_queue.push_back(keystream[k]);
    end

    // nothing more is expected once the block halts
    if (model_halted) begin
      return;
    end

    allocated = !dropped && error_beat != 0;
    if (dropped && error_beat != 0) begin
      if (malformed) begin
        expect_malformed++;
      end else begin
        expect_slot++;
      end
    end
    if (error_kind == TAG_COUNT) begin
      expect_tag_count++;
    end else if (error_kind != ERROR_NONE) begin
      expect_framing++;
    end
    if (error_kind == ERROR_NONE) begin
      tl_queue[tl_queue.size() - 1].check_flush = flush_rule;
    end
    model_halted = error_kind != ERROR_NONE;

    if (allocated) begin
      int            blocks;
      int            payload_blocks;
      int            pairs;
      int            emit_beats;
      int            emit_pairs;
      logic [127:0]  block [$];
      logic [127:0]  aad;
      logic [127:0]  length_block;
      logic [127:0]  ghash;
      longint        aad_bits;
      longint        payload_bits;

      start = model_pointer;
      model_pointer = (model_pointer + buffer_beats) % BUFFER_BEATS;
      descriptor_expect.push_back('{start: 9'(start), dwords: 8'(dwords), stream: stream, slot: 3'(slot), buffer_beats: buffer_beats});

      // buffer writes
      emit_beats = error_beat < 0 ? beats : error_beat;
      for (int b = 0; b < emit_beats; b++) begin
        write_t write;
        for (int lane = 0; lane < 8; lane++) begin
          write.data[32*lane +: 32] = (8 * b + lane < dwords) ? cipher[8 * b + lane] : 32'd0;
        end
        write.addr = 9'((start + b) % BUFFER_BEATS);
        write.lo = 1'b1;
        write.hi = b < beats - 1 ? 1'b1 : high_last;
        write_expect.push_back(write);
      end

      // GCM blocks: header, payload, lengths
      aad = '0;
      for (int d = 0; d < header_dwords; d++) begin
        aad[32*d +: 32] = cipher[d];
      end
      block.push_back(aad);
      payload_blocks = (payload + 3) / 4;
      for (int i = 0; i < payload_blocks; i++) begin
        logic [127:0] value;
        value = '0;
        for (int q = 0; q < 4; q++) begin
          if (4 * i + q < payload) begin
            value[32*q +: 32] = cipher[header_dwords + 4 * i + q];
          end
        end
        block.push_back(value);
      end
      aad_bits = 32 * header_dwords;
      payload_bits = 32 * payload;
      length_block = '0;
      for (int i = 0; i < 8; i++) begin
        length_block[8*(7-i) +: 8] = 8'(aad_bits >> (8 * i));
        length_block[8*(15-i) +: 8] = 8'(payload_bits >> (8 * i));
      end
      block.push_back(length_block);
      blocks = block.size();

      // GHASH by Horner's rule
      ghash = '0;
      for (int i = 0; i < blocks; i++) begin
        ghash = gcm_multiply(ghash ^ block[i], hash_power[slot][1]);
      end

      // pairs: block i (from 1) takes power n-i+1 and the lane of its parity
      pairs = (blocks + 1) / 2;
      check(error_beat >= 0 || flush_rule == (pairs > beats), "model flush rule agrees with the pair count");
      emit_pairs = error_beat < 0 ? pairs : error_beat;
      for (int j = 0; j < emit_pairs; j++) begin
        pair_t pair;
        pair.first = j == 0;
        pair.last = j == pairs - 1;
        pair.even = '0;
        pair.odd = '0;
        pair.even_present = 1'b0;
        pair.odd_present = 1'b0;
        pair.addr_even = '0;
        pair.addr_odd = '0;
        pair.slot = 3'(slot);
        pair.ghash = ghash;
        for (int i = 2 * j + 1; i <= 2 * j + 2 && i <= blocks; i++) begin
          int power;
          power = wrong_reference ? blocks - i : blocks - i + 1;
          if (power % 2 == 0) begin
            pair.even = bus_to_gf(block[i-1]);
            pair.even_present = 1'b1;
            pair.addr_even = 8'(slot * 32 + (power - 1) / 2);
          end else begin
            pair.odd = bus_to_gf(block[i-1]);
            pair.odd_present = 1'b1;
            pair.addr_odd = 8'(slot * 32 + (power - 1) / 2);
          end
        end
        pair_expect.push_back(pair);
      end

      // in-flight context
      if (error_beat < 0) begin
        context_expect.push_back('{ekj0: ekj0, mac_addr: 9'((start + beats - 1 + int'(high_last)) % BUFFER_BEATS), mac_half: !high_last, buffer_beats: buffer_beats});
        tl_queue[tl_queue.size() - 1].track_latency = 1'b1;
      end else begin
        fatal_allocated = 1'b1;
        fatal_slot = 3'(slot);
        fatal_context = '{ekj0: ekj0, mac_addr: 9'((start + beats - 1 + int'(high_last)) % BUFFER_BEATS), mac_half: !high_last, buffer_beats: buffer_beats};
      end
    end
  endfunction

  // random TLP of the mixed workload
  function automatic void add_random_tlp(input int error_kind);
    bit header4;
    bit has_data;
    bit prefix;
    int length;
    int slot;
    int choice;

    header4 = 1'($urandom());
    has_data = $urandom_range(99) < 75;
    prefix = $urandom_range(99) < 3;
    choice = $urandom_range(99);
    if (choice < 30) begin
      length = $urandom_range(8, 1);
    end else if (choice < 90) begin
      length = $urandom_range(128, 1);
    end else if (choice < 94) begin
      length = 128;
    end else if (choice < 97) begin
      length = $urandom_range(1023, 129);
    end else begin
      length = 0;
    end
    if (!has_data) begin
      length = $urandom_range(1023);
    end
    slot = $urandom_range(99) < 90 ? $urandom_range(5) : $urandom_range(7, 6);

    // an error kind needs a TLP of enough beats
    if (error_kind != ERROR_NONE) begin
      prefix = 1'b0;
      has_data = 1'b1;
      slot = $urandom_range(5);
      if (error_kind == EARLY_EOP || error_kind == MIDDLE_DWEN || error_kind == EXTRA_SOP) begin
        length = $urandom_range(128, 13);
      end else begin
        length = $urandom_range(128, 1);
      end
    end
    add_tlp(header4, has_data, length, prefix, slot, error_kind);
  endfunction

  // reads and short writes, mostly one or two beats
  function automatic void add_small_tlp();
    bit header4;
    header4 = 1'($urandom());
    if ($urandom_range(99) < 50) begin
      add_tlp(header4, 1'b0, $urandom_range(1023), 1'b0, $urandom_range(5), ERROR_NONE);
    end else begin
      add_tlp(header4, 1'b1, $urandom_range(20, 1), 1'b0, $urandom_range(5), ERROR_NONE);
    end
  endfunction

  // one cycle of every driver and monitor, at the falling edge
  logic       read_before;
  logic [7:0] read_even_before;
  logic [7:0] read_odd_before;

  always @(negedge clk) begin
    if (!rst_n) begin
      tl_valid <= 1'b0;
      aes_tag_valid <= 1'b0;
      aes_ks_valid <= 1'b0;
      tlp_retire <= 1'b0;
      ctx_pop <= 1'b0;
      kl_hold <= 1'b0;
      read_before = 1'b0;
      halted_before = 1'b0;
    end else begin
      // buffer writes
      if (wr_valid) begin
        check(write_expect.size() > 0, "buffer write is expected");
        if (write_expect.size() > 0) begin
          write_t write;
          write = write_expect.pop_front();
          check(wr_addr == write.addr, "buffer write address");
          check(wr_lo == write.lo && wr_hi == write.hi, "buffer write halves");
          check(wr_data == write.data, "buffer write data");
        end
      end

      // descriptors
      if (desc_push) begin
        check(descriptor_expect.size() > 0, "descriptor is expected");
        if (descriptor_expect.size() > 0) begin
          descriptor_t descriptor;
          descriptor = descriptor_expect.pop_front();
          check(desc_start == descriptor.start, "descriptor start");
          check(desc_dwords == descriptor.dwords, "descriptor dwords");
          check(desc_stream == descriptor.stream && desc_slot == descriptor.slot, "descriptor stream and slot");
          live_beats += descriptor.buffer_beats;
          check(live_beats <= BUFFER_BEATS, "buffer never holds more than 512 beats");
        end
      end
      if (slot_use_inc) begin
        check(slot_use_inc_slot == desc_slot && desc_push, "slot use count rises with the descriptor");
        slot_users[slot_use_inc_slot]++;
      end

      // pairs and their table reads
      check(pair_valid == read_before, "pair follows its table read");
      if (pair_valid) begin
        check(pair_expect.size() > 0, "pair is expected");
        if (pair_expect.size() > 0) begin
          pair_t pair;
          pair = pair_expect.pop_front();
          check(pair_first == pair.first && pair_last == pair.last, "pair first and last");
          check(blk_even == pair.even, "even lane block");
          check(blk_odd == pair.odd, "odd lane block");
          check(pair.even_present ? read_even_before == pair.addr_even : read_even_before[7:5] == pair.slot, "even table address");
          check(pair.odd_present ? read_odd_before == pair.addr_odd : read_odd_before[7:5] == pair.slot, "odd table address");
          ghash_sum = (pair.first ? 128'd0 : ghash_sum)
                    ^ gcm_multiply(gf_to_bus(blk_even), hash_power[read_even_before[7:5]][2 * read_even_before[4:0] + 2])
                    ^ gcm_multiply(gf_to_bus(blk_odd), hash_power[read_odd_before[7:5]][2 * read_odd_before[4:0] + 1]);
          if (pair_last) begin
            check(ghash_sum == pair.ghash, "sum of products by table power equals GHASH");
            check(slot_use_dec && slot_use_dec_slot == pair.slot, "slot use count falls on the last read");
            check(latency_start.size() > 0, "latency start is recorded");
            if (latency_start.size() > 0) begin
              int latency;
              latency = cycle - latency_start.pop_front();
              check(latency <= 4, "last pair at most 4 edges after the last beat");
              if (latency > max_latency) begin
                max_latency = latency;
              end
            end
            pop_schedule.push_back(cycle + 3);
          end
        end
      end
      if (slot_use_dec) begin
        check(pair_valid && pair_last, "slot use count falls only on a last pair");
        slot_users[slot_use_dec_slot]--;
        check(slot_users[slot_use_dec_slot] >= 0, "slot use count stays positive");
      end
      check(hpt_rd_even == hpt_rd_odd, "both tables are read together");
      read_before = hpt_rd_even;
      read_even_before = hpt_addr_even;
      read_odd_before = hpt_addr_odd;

      // status pulses
      seen_malformed += int'(err_malformed);
      seen_slot += int'(err_slot);
      seen_framing += int'(err_framing);
      seen_tag_count += int'(err_tag_count);

      // ready rules
      if (kl_hold && !halted_before) begin
        check(!tl_ready, "tl_ready low after kl_hold");
      end
      if (halted_before) begin
        check(tl_ready && aes_tag_ready && aes_ks_ready, "every ready high while halted");
      end
      halted_before = halted;
      while (flush_check.size() > 0 && flush_check[0] < cycle) begin
        void'(flush_check.pop_front());
      end
      if (flush_check.size() > 0 && flush_check[0] == cycle) begin
        void'(flush_check.pop_front());
        check(!tl_ready, "tl_ready low after the last beat of a flush TLP");
      end

      // occupancy figures
      if (int'(u_tag_queue.store_count) + int'(ctx_valid) > max_context) begin
        max_context = int'(u_tag_queue.store_count) + int'(ctx_valid);
      end
      if (int'(u_tag_queue.tag_count) > max_tags) begin
        max_tags = int'(u_tag_queue.tag_count);
      end
      if (int'(u_cipher.count) > max_keystream) begin
        max_keystream = int'(u_cipher.count);
      end
      s2_waits += int'(s2_valid && !s2_ready);

      // accumulator pops the context at S7
      ctx_pop <= 1'b0;
      if (pop_schedule.size() > 0 && pop_schedule[0] == cycle) begin
        void'(pop_schedule.pop_front());
        check(ctx_valid, "context is on hand at S7");
        check(context_expect.size() > 0, "context is expected");
        if (ctx_valid && context_expect.size() > 0) begin
          context_t entry;
          entry = context_expect.pop_front();
          check(ctx_ekj0 == entry.ekj0, "context E(K,J0)");
          check(ctx_mac_addr == entry.mac_addr && ctx_mac_half == entry.mac_half, "context MAC position");
          retire_queue.push_back('{beats: entry.buffer_beats, due: cycle + $urandom_range(retire_max, retire_min)});
          ctx_pop <= 1'b1;
        end
      end

      // back end retires sent TLPs in order
      tlp_retire <= 1'b0;
      if (!retire_hold && retire_queue.size() > 0 && retire_queue[0].due <= cycle) begin
        retire_t retire;
        retire = retire_queue.pop_front();
        tlp_retire <= 1'b1;
        tlp_retire_beats <= 5'(retire.beats);
        live_beats -= retire.beats;
      end

      // key load hold
      if (hold_left > 0) begin
        hold_left--;
        kl_hold <= hold_left > 0;
      end else if ($urandom_range(999) < hold_rate) begin
        hold_left = $urandom_range(3, 1);
        kl_hold <= 1'b1;
      end

      // transaction layer
      if (tl_queue.size() > 0 && $urandom_range(99) < tl_rate) begin
        tl_beat_t beat;
        beat = tl_queue[0];
        tl_valid <= 1'b1;
        tl_data <= beat.data;
        tl_sop <= beat.sop;
        tl_eop <= beat.eop;
        tl_dwen <= beat.dwen;
        tl_slot <= beat.slot;
        tl_stream <= beat.stream;
        if (tl_ready) begin
          void'(tl_queue.pop_front());
          accept_cycles.push_back(cycle + 1);
          if (beat.track_latency) begin
            latency_start.push_back(cycle + 1);
          end
          if (beat.check_flush && !halted) begin
            flush_check.push_back(cycle + 2);
          end
        end
      end else begin
        tl_valid <= 1'b0;
        tl_data <= {8{$urandom()}};
        tl_sop <= 1'($urandom());
        tl_eop <= 1'($urandom());
      end

      // tags
      if (tag_queue.size() > 0 && $urandom_range(99) < tag_rate) begin
        aes_tag_valid <= 1'b1;
        aes_tag_data <= tag_queue[0].ekj0;
        aes_tag_ks_beats <= tag_queue[0].beats;
        if (aes_tag_ready) begin
          void'(tag_queue.pop_front());
        end
      end else begin
        aes_tag_valid <= 1'b0;
        aes_tag_data <= random_block();
        aes_tag_ks_beats <= 8'($urandom());
      end

      // keystream
      if (keystream_queue.size() > 0 && $urandom_range(99) < keystream_rate) begin
        aes_ks_valid <= 1'b1;
        aes_ks_data <= keystream_queue[0];
        if (aes_ks_ready) begin
          void'(keystream_queue.pop_front());
        end
      end else begin
        aes_ks_valid <= 1'b0;
        aes_ks_data <= {8{$urandom()}};
      end
    end
  end

  // phase control
  task automatic start_phase(input string name, input int rates, input int hold, input int retire_low, input int retire_high);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    phase_name = name;
    tl_queue.delete();
    tag_queue.delete();
    keystream_queue.delete();
    write_expect.delete();
    descriptor_expect.delete();
    pair_expect.delete();
    context_expect.delete();
    latency_start.delete();
    flush_check.delete();
    pop_schedule.delete();
    retire_queue.delete();
    accept_cycles.delete();
    model_pointer = 0;
    model_halted = 1'b0;
    expect_malformed = 0;
    expect_slot = 0;
    expect_framing = 0;
    expect_tag_count = 0;
    fatal_allocated = 1'b0;
    seen_malformed = 0;
    seen_slot = 0;
    seen_framing = 0;
    seen_tag_count = 0;
    live_beats = 0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_users[slot] = 0;
    end
    tl_rate = rates;
    tag_rate = rates;
    keystream_rate = rates;
    hold_rate = hold;
    hold_left = 0;
    retire_min = retire_low;
    retire_max = retire_high;
    retire_hold = 1'b0;
    max_latency = 0;
    max_context = 0;
    max_tags = 0;
    max_keystream = 0;
    s2_waits = 0;
    phase_slot_valid = 8'b1011_1111;
    phase_slot_pending = 8'b1000_0000;
    slot_valid = phase_slot_valid;
    slot_pending = phase_slot_pending;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    phase_start = cycle;
  endtask

  task automatic finish_phase();
    int waited;
    if (!rst_n) begin
      release_reset();
    end
    waited = 0;
    while ((tl_queue.size() > 0 || write_expect.size() > 0 || descriptor_expect.size() > 0 || pair_expect.size() > 0
            || context_expect.size() > 0 || retire_queue.size() > 0 || tag_queue.size() > 0 || keystream_queue.size() > 0)
           && waited < PHASE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(waited < PHASE_TIMEOUT, "phase drains before the timeout");
    check(write_expect.size() == 0 && descriptor_expect.size() == 0 && pair_expect.size() == 0, "every expected output came");
    check(seen_malformed == expect_malformed && seen_slot == expect_slot, "drop pulses");
    check(seen_framing == expect_framing && seen_tag_count == expect_tag_count, "fatal error pulses");
    check(halted == model_halted, "halted level");
    check(!wr_valid && !pair_valid && !desc_push, "outputs idle");
    for (int slot = 0; slot < 8; slot++) begin
      check(slot_users[slot] == ((fatal_allocated && fatal_slot == 3'(slot)) ? 1 : 0), "slot use counts return to zero");
    end
    if (model_halted) begin
      check(ctx_valid == fatal_allocated, "context of the halted TLP stays");
      if (fatal_allocated) begin
        check(ctx_ekj0 == fatal_context.ekj0 && ctx_mac_addr == fatal_context.mac_addr, "context of the halted TLP");
      end
    end else begin
      check(!ctx_valid, "context queue empty");
      check(u_tag_queue.tag_count == '0 && !u_tag_queue.arriving, "every tag consumed");
      check(u_cipher.count == '0 && !u_cipher.arriving, "all keystream consumed");
      check(live_beats == 0 && u_tl_rx.free_beats == 10'd512 && u_tl_rx.free_descriptors == 10'd512, "buffer and descriptors all free");
    end
    $display("  %s: %0d cycles, last pair %0d edges after the last beat at most, %0d S2 waits", phase_name, cycle - phase_start, max_latency, s2_waits);
    $display("    queue peaks: context %0d, tags %0d, keystream %0d", max_context, max_tags, max_keystream);
  endtask

  // accepted beats per cycle over the tail of a phase
  function automatic void check_rate(input int skip, input int numerator, input int denominator, input string what);
    int first;
    int last;
    int beats;
    first = accept_cycles[skip];
    last = accept_cycles[accept_cycles.size() - 1];
    beats = accept_cycles.size() - skip;
    $display("  %s: %0d beats in %0d cycles", what, beats, last - first + 1);
    check(beats * denominator >= (last - first + 1) * numerator, what);
  endfunction

  // phases
  int    fatal_kinds [7] = '{EARLY_EOP, MISSING_EOP, LAST_DWEN, MIDDLE_DWEN, EXTRA_SOP, MISSING_SOP, TAG_COUNT};
  string fatal_names [7] = '{"early eop", "missing eop", "wrong last dwen", "wrong middle dwen", "extra sop", "missing sop", "tag keystream count"};

  initial begin
    if ($test$plusargs("wrong_reference")) begin
      wrong_reference = 1'b1;
      $display("front: reference model deliberately wrong");
    end
    make_powers();

    // mixed traffic with random gaps on every channel
    $display("front: mixed traffic");
    start_phase("mixed", 70, 20, 2, 40);
    for (int i = 0; i < 700; i++) begin
      add_random_tlp(ERROR_NONE);
    end
    finish_phase();

    start_phase("mixed, fast channels", 95, 5, 1, 10);
    for (int i = 0; i < 500; i++) begin
      add_random_tlp(ERROR_NONE);
    end
    finish_phase();

    // each fatal error after random traffic, then beats that must be discarded
    foreach (fatal_kinds[k]) begin
      start_phase({"fatal ", fatal_names[k]}, 80, 10, 2, 20);
      for (int i = 0; i < 60; i++) begin
        add_random_tlp(ERROR_NONE);
      end
      add_random_tlp(fatal_kinds[k]);
      for (int i = 0; i < 8; i++) begin
        add_random_tlp(ERROR_NONE);
      end
      finish_phase();
    end

    // sustained 512-byte writes
    $display("front: sustained workloads");
    start_phase("512-byte writes", 100, 0, 20, 20);
    for (int i = 0; i < 60; i++) begin
      add_tlp(1'($urandom()), 1'b1, 128, 1'b0, $urandom_range(5), ERROR_NONE);
    end
    finish_phase();
    check_rate(34, 1, 1, "512-byte writes at one beat per cycle");

    start_phase("header-only reads", 100, 0, 20, 20);
    for (int i = 0; i < 400; i++) begin
      add_tlp(1'($urandom()), 1'b0, $urandom_range(1023), 1'b0, $urandom_range(5), ERROR_NONE);
    end
    finish_phase();
    check_rate(20, 1, 1, "header-only reads at one beat per cycle");

    start_phase("32-byte multiples", 100, 0, 20, 20);
    for (int i = 0; i < 300; i++) begin
      add_tlp(1'($urandom()), 1'b1, 8 * $urandom_range(16, 1), 1'b0, $urandom_range(5), ERROR_NONE);
    end
    finish_phase();
    check_rate(20, 1, 1, "32-byte multiples at one beat per cycle");

    // back-to-back one-beat TLPs that need a flush pair
    start_phase("one-beat flush TLPs", 100, 0, 20, 20);
    for (int i = 0; i < 300; i++) begin
      bit header4;
      header4 = 1'($urandom());
      add_tlp(header4, 1'b1, $urandom_range(header4 ? 4 : 5, 1), 1'b0, $urandom_range(5), ERROR_NONE);
    end
    finish_phase();
    check_rate(20, 1, 2, "one-beat flush TLPs at one beat per two cycles");

    // small TLPs with one channel scarce, so every beat waits on the worst case
    $display("front: scarce channels");
    start_phase("scarce keystream", 100, 0, 1, 10);
    keystream_rate = 12;
    for (int i = 0; i < 600; i++) begin
      add_small_tlp();
    end
    finish_phase();

    start_phase("scarce tags", 100, 0, 1, 10);
    tag_rate = 25;
    for (int i = 0; i < 600; i++) begin
      add_small_tlp();
    end
    finish_phase();

    // buffer full: retirement withheld, then released in short bursts
    start_phase("buffer full", 100, 0, 1, 3);
    retire_hold = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      if ($urandom_range(1) == 0) begin
        add_tlp(1'($urandom()), 1'b0, 0, 1'b0, $urandom_range(5), ERROR_NONE);
      end else begin
        add_tlp(1'($urandom()), 1'b1, 128, 1'b0, $urandom_range(5), ERROR_NONE);
      end
    end
    release_reset();
    repeat (1500) @(negedge clk);
    check(live_beats >= BUFFER_BEATS - 4 * 17 && !tl_ready, "buffer fills and tl_ready falls");
    $display("  buffer full: %0d beats live, tl_ready low", live_beats);
    while (tl_queue.size() > 0) begin
      retire_hold = 1'b0;
      repeat ($urandom_range(20, 1)) @(negedge clk);
      retire_hold = 1'b1;
      repeat ($urandom_range(60, 5)) @(negedge clk);
    end
    retire_hold = 1'b0;
    finish_phase();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front: failed");
    end
    $finish;
  end

endmodule
