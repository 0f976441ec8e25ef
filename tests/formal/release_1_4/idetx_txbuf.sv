// Release 1.4 RTL, copied from commit ba64ad4 with module names suffixed _1_4 (regenerate with tests/formal/release_1_4/copy.sh)
// Transmit buffer

module idetx_txbuf_1_4 #(
  // A data queue holds its standing entry plus one for each MAC that takes the macro's
  // free cycle within the six cycles between a TLP's last data beat and its MAC. MACs for
  // one macro come at least two cycles apart, so that is three at most.
  parameter int DATA_DEPTH    = 4,
  parameter int RELEASE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // data beats from S2
  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic         wr_lo,
  input  logic         wr_hi,
  input  logic [255:0] wr_data,

  // MAC from S7
  input  logic         mac_valid,
  input  logic [8:0]   mac_addr,
  input  logic         mac_half,
  input  logic [95:0]  mac_data,

  // reader
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  input  logic         rd_hi,
  output logic [255:0] rd_data,
  output logic [1:0]   mac_written,
  output logic         mac_released
);

  localparam int DATA_POINTER    = (DATA_DEPTH > 1) ? $clog2(DATA_DEPTH) : 1;
  localparam int RELEASE_POINTER = (RELEASE_DEPTH > 1) ? $clog2(RELEASE_DEPTH) : 1;

  function automatic logic [DATA_POINTER-1:0] next_data_slot(input logic [DATA_POINTER-1:0] slot);
    if (slot == DATA_POINTER'(DATA_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // beat a comes after beat b in the 512-beat ring (within half of it)
  function automatic logic beat_after(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] distance;
    distance = a - b;
    return distance != 9'd0 && !distance[8];
  endfunction

  // macro 2*bank+half holds dwords 4*half..4*half+3 of the beats of its bank
  logic [3:0]   macro_read;
  logic [3:0]   macro_mac;
  logic [3:0]   macro_data;
  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr  [4];
  logic [127:0] macro_wdata [4];
  logic [127:0] macro_rdata [4];

  // MAC slots
  logic [1:0]   mac_macro;

  assign mac_macro = {mac_addr[0], mac_half};

  // A MAC that finds its macro read waits in its macro's slot and is written in the next
  // cycle, since no macro is read in two cycles running. It may then share the edge with
  // the following MAC, so up to two are written at once, still in TLP order.
  assign mac_written = 2'(macro_mac[0]) + 2'(macro_mac[1]) + 2'(macro_mac[2]) + 2'(macro_mac[3]);

  // Release check: a MAC's beat is clear when no data queue still holds it or an older beat
  // after this edge.
  logic [3:0]   queue_clear;
  logic [8:0]   release_entry_beat [RELEASE_DEPTH];
  logic         release_queued;

  for (genvar m = 0; m < 4; m++) begin : g_queue
    localparam bit BANK = m[1];
    localparam bit HALF = m[0];

    // MAC slot
    logic        mac_arrive;
    logic        mac_wait;
    logic [7:0]  mac_wait_row;
    logic [95:0] mac_wait_word;
    logic [7:0]  mac_row;
    logic [95:0] mac_word;
    logic        mac_clock;

    assign macro_read[m] = rd_valid && rd_addr[0] == BANK && (HALF ? rd_hi : 1'b1);
    assign mac_arrive    = mac_valid && mac_macro == 2'(m);
    assign macro_mac[m]  = (mac_wait || mac_arrive) && !macro_read[m];
    assign mac_row       = mac_wait ? mac_wait_row : mac_addr[8:1];
    assign mac_word      = mac_wait ? mac_wait_word : mac_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mac_wait <= 1'b0;
      end else begin
        mac_wait <= mac_arrive && macro_read[m];
      end
    end

    idetx_clock_gate u_mac_gate (
      .clk         (clk),
      .enable      ((mac_arrive && macro_read[m]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mac_clock)
    );

    always_ff @(posedge mac_clock) begin
      mac_wait_row  <= mac_addr[8:1];
      mac_wait_word <= mac_data;
    end

    // data queue
    logic [DATA_DEPTH-1:0]   queue_valid;
    logic [DATA_POINTER-1:0] queue_head;
    logic [DATA_POINTER-1:0] queue_tail;
    logic [7:0]              queue_row  [DATA_DEPTH];
    logic [127:0]            queue_word [DATA_DEPTH];
    logic                    push;
    logic                    pop;

    assign push          = wr_valid && wr_addr[0] == BANK && (HALF ? wr_hi : wr_lo);
    assign pop           = queue_valid[queue_head] && !macro_read[m] && !macro_mac[m];
    assign macro_data[m] = pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid <= '0;
        queue_head  <= '0;
        queue_tail  <= '0;
      end else begin
        if (pop) begin
          queue_valid[queue_head] <= 1'b0;
          queue_head              <= next_data_slot(queue_head);
        end
        if (push) begin
          queue_valid[queue_tail] <= 1'b1;
          queue_tail              <= next_data_slot(queue_tail);
        end
      end
    end

    for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_entry
      logic         entry_clock;
      logic [7:0]   entry_row;
      logic [127:0] entry_word;

      idetx_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && queue_tail == DATA_POINTER'(i)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_row  <= wr_addr[8:1];
        entry_word <= HALF ? wr_data[255:128] : wr_data[127:0];
      end

      assign queue_row[i]  = entry_row;
      assign queue_word[i] = entry_word;
    end

    // macro port: read, else MAC, else data
    assign macro_ce[m] = macro_read[m] || macro_mac[m] || macro_data[m];
    assign macro_we[m] = macro_mac[m] || macro_data[m];

    always_comb begin
      if (macro_read[m]) begin
        macro_addr[m] = rd_addr[8:1];
      end else if (macro_mac[m]) begin
        macro_addr[m] = mac_row;
      end else begin
        macro_addr[m] = queue_row[queue_head];
      end
    end

    assign macro_wdata[m] = macro_mac[m] ? {32'h0, mac_word} : queue_word[queue_head];

    // release check: every entry left after this edge must come after the candidate beat,
    // worked out for both candidates straight from the entry registers
    logic [DATA_DEPTH-1:0] entry_clear_queued;
    logic [DATA_DEPTH-1:0] entry_clear_arrive;

    always_comb begin
      for (int i = 0; i < DATA_DEPTH; i++) begin
        entry_clear_queued[i] = !queue_valid[i] || beat_after({queue_row[i], BANK}, release_entry_beat[0])
                                || (pop && queue_head == DATA_POINTER'(i));
        entry_clear_arrive[i] = !queue_valid[i] || beat_after({queue_row[i], BANK}, mac_addr)
                                || (pop && queue_head == DATA_POINTER'(i));
      end
    end

    assign queue_clear[m] = release_queued ? &entry_clear_queued : &entry_clear_arrive;

    // The reader never reads a half that still has a write waiting.
    logic row_waits;

    always_comb begin
      row_waits = mac_wait && mac_wait_row == rd_addr[8:1];
      for (int i = 0; i < DATA_DEPTH; i++) begin
        if (queue_valid[i] && queue_row[i] == rd_addr[8:1]) begin
          row_waits = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert_queue_room: assert (!(push && queue_valid[queue_tail] && !pop));
        assert_mac_single: assert (!(mac_wait && (mac_arrive || macro_read[m])));
        assert_read_written: assert (!(macro_read[m] && row_waits));
      end
    end
  end

  // Release: MACs are released in TLP order, one a cycle, once every data beat of their
  // TLP is written. A MAC that cannot be released as it is written, or that waits for its
  // macro, joins the release queue; a waiting MAC is written in its first cycle there.
  // The queue shifts toward entry 0, so the oldest beat needs no read multiplexer.
  logic [RELEASE_POINTER:0] release_count;
  logic                     arrive_written;
  logic                     release_push;
  logic                     release_pop;
  logic                     release_clock;

  assign release_queued = release_count != '0;
  assign arrive_written = mac_valid && !macro_read[mac_macro];
  assign mac_released   = (release_queued || arrive_written) && queue_clear == 4'hf;
  assign release_pop    = mac_released && release_queued;
  assign release_push   = mac_valid && !(mac_released && !release_queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (release_push && !release_pop) begin
      release_count <= release_count + 1'b1;
    end else if (release_pop && !release_push) begin
      release_count <= release_count - 1'b1;
    end
  end

  idetx_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_push || release_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clock)
  );

  // An entry takes the new beat if it is the first free one after this edge, else it
  // shifts on a pop; the count compares come from registers only.
  always_ff @(posedge release_clock) begin
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      if (release_pop) begin
        if (release_push && release_count == (RELEASE_POINTER + 1)'(i + 1)) begin
          release_entry_beat[i] <= mac_addr;
        end else if (i + 1 < RELEASE_DEPTH) begin
          release_entry_beat[i] <= release_entry_beat[(i + 1) % RELEASE_DEPTH];
        end
      end else if (release_count == (RELEASE_POINTER + 1)'(i)) begin
        release_entry_beat[i] <= mac_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert_release_room: assert (!(release_push && !release_pop && release_count == (RELEASE_POINTER + 1)'(RELEASE_DEPTH)));
    end
  end

  // macros
  idetx_sram_256x128_1_4 u_txb0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  idetx_sram_256x128_1_4 u_txb1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  idetx_sram_256x128_1_4 u_txb2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  idetx_sram_256x128_1_4 u_txb3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // read data of the bank read at the last edge
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= rd_addr[0];
  end

  assign rd_data = read_bank ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

endmodule
