// idetx transmit integrity engine

module idetx #(
  parameter int KARATSUBA_DEPTH = 4
) (
  // transaction layer, north
  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [255:0] tl_data,
  input  logic         tl_sop,
  input  logic         tl_eop,
  input  logic [7:0]   tl_dwen,
  input  logic [2:0]   tl_slot,
  input  logic [7:0]   tl_stream,

  // pass-through exit, north
  output logic [255:0] rxf_out_data,
  output logic [31:0]  rxf_out_side,

  // link layer, south
  output logic         ll_valid,
  output logic [255:0] ll_data,
  output logic         ll_sop,
  output logic         ll_eop,
  output logic [7:0]   ll_dwen,
  output logic [7:0]   ll_stream,
  input  logic         ll_credit,

  // pass-through entry, south
  input  logic [255:0] rxf_in_data,
  input  logic [31:0]  rxf_in_side,

  // AES neighbor, west
  input  logic         aes_ks_valid,
  output logic         aes_ks_ready,
  input  logic [255:0] aes_ks_data,
  input  logic         aes_tag_valid,
  output logic         aes_tag_ready,
  input  logic [127:0] aes_tag_data,
  input  logic [7:0]   aes_tag_ks_beats,
  input  logic         aes_h_valid,
  output logic         aes_h_ready,
  input  logic [2:0]   aes_h_slot,
  input  logic [127:0] aes_h_data,

  // APB, clocks, resets and scan, east
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  idetx_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  idetx_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // pass-through
  idetx_passthru u_passthru (
    .clk          (clk),
    .rxf_in_data  (rxf_in_data),
    .rxf_in_side  (rxf_in_side),
    .rxf_out_data (rxf_out_data),
    .rxf_out_side (rxf_out_side)
  );

  // front end to transmit buffer and descriptor queue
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
  logic         tlp_retire;
  logic [4:0]   tlp_retire_beats;

  // S3 pair and table reads
  logic         pair_valid;
  logic         pair_first;
  logic         pair_last;
  logic [127:0] blk_even;
  logic [127:0] blk_odd;
  logic         hpt_rd_even;
  logic         hpt_rd_odd;
  logic [7:0]   hpt_addr_even;
  logic [7:0]   hpt_addr_odd;
  logic [127:0] hpow_even;
  logic [127:0] hpow_odd;

  // key slots
  logic         slot_use_inc;
  logic [2:0]   slot_use_inc_slot;
  logic         slot_use_dec;
  logic [2:0]   slot_use_dec_slot;
  logic [7:0]   slot_valid;
  logic [7:0]   slot_pending;
  logic         kl_hold;
  logic         kl_busy;
  logic         kl_wr_even;
  logic         kl_wr_odd;
  logic [7:0]   kl_addr;
  logic [127:0] kl_data;

  // in-flight TLP context
  logic         ctx_valid;
  logic [127:0] ctx_ekj0;
  logic [8:0]   ctx_mac_addr;
  logic         ctx_mac_half;
  logic         ctx_pop;

  // MAC write
  logic         mac_valid;
  logic [8:0]   mac_addr;
  logic         mac_half;
  logic [95:0]  mac_data;
  logic         mac_write_edge;

  // status
  logic         err_malformed;
  logic         err_slot;
  logic         err_framing;
  logic         err_tag_count;
  logic         halted;
  logic         drained;
  logic         kl_active;
  logic         idle;
  logic         tlp_sent;
  logic         s1_last_alloc;
  logic [9:0]   credit_limit;

  // front end wires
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

  // S1 input register, header parse and allocation
  idetx_tl_rx u_tl_rx (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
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

  // tag channel and in-flight TLP context
  idetx_tag_queue u_tag_queue (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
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

  // S2 keystream alignment and cipher
  idetx_cipher u_cipher (
    .clk                 (clk),
    .rst_n               (core_rst_n),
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

  // S3 crossbar and table addresses
  idetx_xbar u_xbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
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

  // H-power tables, shared by S3 reads and key-load writes
  idetx_sram_256x128 u_hpt_even (
    .clk   (clk),
    .ce    (hpt_rd_even | kl_wr_even),
    .test_enable (scan_en),
    .we    (kl_wr_even),
    .addr  (kl_wr_even ? kl_addr : hpt_addr_even),
    .wdata (kl_data),
    .rdata (hpow_even)
  );

  idetx_sram_256x128 u_hpt_odd (
    .clk   (clk),
    .ce    (hpt_rd_odd | kl_wr_odd),
    .test_enable (scan_en),
    .we    (kl_wr_odd),
    .addr  (kl_wr_odd ? kl_addr : hpt_addr_odd),
    .wdata (kl_data),
    .rdata (hpow_odd)
  );

  // key load
  idetx_keyload u_keyload (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .aes_h_valid       (aes_h_valid),
    .aes_h_ready       (aes_h_ready),
    .aes_h_slot        (aes_h_slot),
    .aes_h_data        (aes_h_data),
    .slot_use_inc      (slot_use_inc),
    .slot_use_inc_slot (slot_use_inc_slot),
    .slot_use_dec      (slot_use_dec),
    .slot_use_dec_slot (slot_use_dec_slot),
    .hpt_rd_even       (hpt_rd_even),
    .hpt_rd_odd        (hpt_rd_odd),
    .kl_wr_even        (kl_wr_even),
    .kl_wr_odd         (kl_wr_odd),
    .kl_addr           (kl_addr),
    .kl_data           (kl_data),
    .kl_hold           (kl_hold),
    .slot_valid        (slot_valid),
    .slot_pending      (slot_pending),
    .kl_busy           (kl_busy),
    .kl_active         (kl_active)
  );

  // S4 and S5 GHASH lanes
  logic         lane_even_valid;
  logic         lane_odd_valid;
  logic [254:0] product_even;
  logic [254:0] product_odd;

  idetx_ghash_lane #(
    .KARATSUBA_DEPTH (KARATSUBA_DEPTH)
  ) u_lane_even (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .block     (blk_even),
    .hpow      (hpow_even),
    .out_valid (lane_even_valid),
    .product   (product_even)
  );

  idetx_ghash_lane #(
    .KARATSUBA_DEPTH (KARATSUBA_DEPTH)
  ) u_lane_odd (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .block     (blk_odd),
    .hpow      (hpow_odd),
    .out_valid (lane_odd_valid),
    .product   (product_odd)
  );

  // S6 accumulator, S7 reduction and tag mask
  idetx_ghash_acc u_ghash_acc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .product_even (product_even),
    .product_odd  (product_odd),
    .ctx_valid    (ctx_valid),
    .ctx_ekj0     (ctx_ekj0),
    .ctx_mac_addr (ctx_mac_addr),
    .ctx_mac_half (ctx_mac_half),
    .ctx_pop      (ctx_pop),
    .mac_valid    (mac_valid),
    .mac_addr     (mac_addr),
    .mac_half     (mac_half),
    .mac_data     (mac_data)
  );

  // descriptor queue
  logic         head_valid;
  logic [8:0]   head_start;
  logic [7:0]   head_dwords;
  logic [7:0]   head_stream;
  logic         head_pop;

  idetx_descq u_descq (
    .clk         (clk),
    .rst_n       (core_rst_n),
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

  // S8 transmit buffer
  logic         rd_valid;
  logic [8:0]   rd_addr;
  logic         rd_hi;
  logic [255:0] rd_data;
  logic [1:0]   mac_written;
  logic         mac_released;

  idetx_txbuf u_txbuf (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .rd_data      (rd_data),
    .mac_written  (mac_written),
    .mac_released (mac_released)
  );

  // output aligner and link credit
  idetx_ll_tx u_ll_tx (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // drain status
  assign idle = drained & !kl_active;

  // APB slave and register file
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  idetx_apb u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  idetx_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .err_malformed (err_malformed),
    .err_slot      (err_slot),
    .err_framing   (err_framing),
    .err_tag_count (err_tag_count),
    .halted        (halted),
    .slot_valid    (slot_valid),
    .slot_pending  (slot_pending),
    .kl_busy       (kl_busy),
    .idle          (idle),
    .tlp_sent      (tlp_sent),
    .credit_limit  (credit_limit)
  );

  // MAC latency bound: a free-running cycle count, the acceptance cycle of each
  // allocated TLP's last beat, and the check at its MAC write
  logic [15:0] latency_cycle;
  logic [15:0] latency_start [16];
  logic [3:0]  latency_head;
  logic [3:0]  latency_tail;
  logic [4:0]  latency_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      latency_cycle <= '0;
      latency_head <= '0;
      latency_tail <= '0;
      latency_count <= '0;
    end else begin
      latency_cycle <= latency_cycle + 16'd1;
      if (s1_last_alloc) begin
        latency_start[latency_tail] <= latency_cycle;
        latency_tail <= latency_tail + 4'd1;
      end
      if (mac_write_edge) begin
        latency_head <= latency_head + 4'd1;
      end
      latency_count <= latency_count + 5'(s1_last_alloc) - 5'(mac_write_edge);
    end
  end

  // the last beat is accepted at the edge that opens the s1_last_alloc cycle,
  // the MAC is written at the edge that closes the mac_write_edge cycle
  always_ff @(posedge clk) begin
    if (core_rst_n && !halted && latency_count != 5'd0) begin
      assert (16'(latency_cycle - latency_start[latency_head]) <= 16'd10)
      else $error("idetx: MAC written more than 11 cycles after its TLP's last beat");
    end
  end

endmodule
