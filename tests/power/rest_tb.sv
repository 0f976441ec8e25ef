// Power bench at rest
`timescale 1ns / 1ps

module idetx_rest_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [31:0] STATUS_AT_REST = 32'h0000_ff04;

  // clocks, pclk offset so that its edges never meet clk's
  logic clk = 1'b0;
  logic pclk = 1'b0;
  initial begin
    #(0.01);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end
  initial begin
    #(1.37);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // inputs, every one held at a constant except during the steps below
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic tl_valid = 1'b0;
  logic [255:0] tl_data = '0;
  logic tl_sop = 1'b0;
  logic tl_eop = 1'b0;
  logic [7:0] tl_dwen = '0;
  logic [2:0] tl_slot = '0;
  logic [7:0] tl_stream = '0;
  logic aes_ks_valid = 1'b0;
  logic [255:0] aes_ks_data = '0;
  logic aes_tag_valid = 1'b0;
  logic [127:0] aes_tag_data = '0;
  logic [7:0] aes_tag_ks_beats = '0;
  logic aes_h_valid = 1'b0;
  logic [2:0] aes_h_slot = '0;
  logic [127:0] aes_h_data = '0;
  logic ll_credit = 1'b0;
  logic [255:0] rxf_in_data = {8{32'h5a3c_96e1}};
  logic [31:0] rxf_in_side = 32'h0f1e_2d3c;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  wire tl_ready;
  wire aes_ks_ready;
  wire aes_tag_ready;
  wire aes_h_ready;
  wire ll_valid;
  wire [255:0] ll_data;
  wire ll_sop;
  wire ll_eop;
  wire [7:0] ll_dwen;
  wire [7:0] ll_stream;
  wire [255:0] rxf_out_data;
  wire [31:0] rxf_out_side;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [15:0] scan_out;

  idetx dut (.*);

  int errors = 0;

  // time in ns, read into a real first
  function automatic real now_ns();
    real now = $realtime;
    return now;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR at %.2f ns: %s", now_ns(), message);
    errors++;
  endfunction

  function automatic logic [127:0] hash_key(input int slot);
    return {4{32'h9e37_79b9 * (slot + 1)}} ^ {32'(slot), 96'h0123_4567_89ab_cdef_0f1e_2d3c};
  endfunction

  // present H for a slot and hold it until the edge with aes_h_ready high
  // Outputs are sampled at the falling edge, so the order of bench and design at a rising edge
  // never matters.
  task automatic load_key(input int slot);
    int cycles = 0;
    bit taken = 1'b0;
    @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    aes_h_valid = 1'b1;
    aes_h_slot = 3'(slot);
    aes_h_data = hash_key(slot);
    while (!taken) begin
      @(negedge clk);
      taken = (aes_h_ready === 1'b1);
      @(posedge clk);
      if (++cycles > 4000) begin
        fail($sformatf("slot %0d: aes_h_ready not seen in 4000 cycles", slot));
        break;
      end
    end
    #(CLK_PERIOD_NS / 4.0);
    aes_h_valid = 1'b0;
    aes_h_slot = '0;
    aes_h_data = '0;
    $display("power_bench: slot %0d taken after %0d cycles at %.2f ns", slot, cycles, now_ns());
  endtask

  // one APB read, setup and access phase on pclk
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int cycles = 0;
    bit done = 1'b0;
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_sel = 1'b1;
    apb_addr = address;
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_enable = 1'b1;
    value = 'x;
    while (!done) begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        done = 1'b1;
        value = apb_rdata;
        if (apb_slverr !== 1'b0) begin
          fail($sformatf("read of %03h ends with apb_slverr", address));
        end
      end
      @(posedge pclk);
      if (++cycles > 64) begin
        fail($sformatf("read of %03h: no apb_ready in 64 pclk cycles", address));
        break;
      end
    end
    #(PCLK_PERIOD_NS / 4.0);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = '0;
  endtask

  // read STATUS until every slot is valid and nothing is pending
  task automatic wait_rest(input int limit_cycles);
    logic [31:0] status;
    longint start = longint'($realtime / CLK_PERIOD_NS);
    forever begin
      apb_read(REG_STATUS, status);
      if (status === STATUS_AT_REST) begin
        $display("power_bench: STATUS %08h at %.2f ns", status, now_ns());
        return;
      end
      if (longint'($realtime / CLK_PERIOD_NS) - start > limit_cycles) begin
        fail($sformatf("STATUS %08h after %0d cycles, expected %08h", status, limit_cycles, STATUS_AT_REST));
        return;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  // outputs that must stay quiet in the window
  bit in_window = 1'b0;
  always @(negedge clk) begin
    if (in_window && (ll_valid !== 1'b0 || aes_h_ready !== 1'b0)) begin
      fail($sformatf("ll_valid %b, aes_h_ready %b in the rest window", ll_valid, aes_h_ready));
    end
  end
  always @(negedge pclk) begin
    if (in_window && apb_ready !== 1'b0) begin
      fail("apb_ready in the rest window");
    end
  end

  initial begin
    int settle_cycles;
    int window_cycles;
    string vcd;
    logic [31:0] value;
    real window_start;
    real window_end;

    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 1000;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 500;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "rest.vcd";

    // release both resets after 10 pclk cycles
    #(10 * PCLK_PERIOD_NS);
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.1);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("power_bench: resets released at %.2f ns", now_ns());
    repeat (100) @(posedge clk);

    // load the eight key slots, one after the other
    for (int slot = 0; slot < 8; slot++) begin
      load_key(slot);
    end
    wait_rest(4000);
    apb_read(REG_ERROR, value);
    if (value !== 32'h0) begin
      fail($sformatf("ERROR %08h after the key loads", value));
    end

    // settle, then dump the window
    repeat (settle_cycles) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    window_start = now_ns();
    in_window = 1'b1;
    $dumpfile(vcd);
    $dumpvars(0);
    repeat (window_cycles) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    window_end = now_ns();
    in_window = 1'b0;
    $dumpflush;
    $display("power_bench: rest window from %0d to %0d ps, %0d clk cycles, %s", longint'(window_start * 1000.0),
             longint'(window_end * 1000.0), window_cycles, vcd);

    // still at rest after the window
    wait_rest(0);
    if (errors == 0) begin
      $display("POWER_BENCH PASS");
    end else begin
      $display("POWER_BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    fail("watchdog at 200 us");
    $display("POWER_BENCH FAIL");
    $finish;
  end

endmodule
