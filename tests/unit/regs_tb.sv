// Register file testbench
`timescale 1ns/1ps
module regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h4944_5458;
  localparam logic [9:0]  CREDIT_RESET = 10'd64;
  localparam int          RANDOM_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        err_malformed = 1'b0;
  logic        err_slot = 1'b0;
  logic        err_framing = 1'b0;
  logic        err_tag_count = 1'b0;
  logic        halted = 1'b0;
  logic [7:0]  slot_valid = '0;
  logic [7:0]  slot_pending = '0;
  logic        kl_busy = 1'b0;
  logic        status_idle = 1'b1;
  logic        tlp_sent = 1'b0;
  logic [9:0]  credit_limit;

  // Reference state
  logic [3:0]  model_error;
  logic [15:0] model_drops;
  logic [31:0] model_tlps;
  logic [9:0]  model_credit;
  logic [31:0] expected_rdata;
  bit          check_read = 1'b0;
  int          passed = 0;
  int          failed = 0;

  idetx_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .idle          (status_idle),
    .tlp_sent      (tlp_sent),
    .credit_limit  (credit_limit)
  );

  always #0.5 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("regs_tb: %0t %s", $time, what);
      end
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr[11:2])
      10'h000: return ID_VALUE;
      10'h001: return {8'd0, slot_pending, slot_valid, 5'd0, status_idle, kl_busy, halted};
      10'h002: return {28'd0, model_error};
      10'h003: return {16'd0, model_drops};
      10'h004: return {22'd0, model_credit};
      10'h005: return model_tlps;
      default: return 32'd0;
    endcase
  endfunction

  // Compare the last cycle, then apply the inputs of this cycle to the model
  task automatic step();
    check(credit_limit === model_credit, $sformatf("credit_limit %0d, expected %0d", credit_limit, model_credit));
    if (check_read) begin
      check(reg_rdata === expected_rdata, $sformatf("read of %h gave %h, expected %h", reg_addr, reg_rdata, expected_rdata));
    end
    check_read = 1'b0;
  endtask

  task automatic apply();
    if (!rst_n) begin
      model_error = '0;
      model_drops = '0;
      model_tlps = '0;
      model_credit = CREDIT_RESET;
      return;
    end
    if (reg_req) begin
      expected_rdata = model_read(reg_addr);
      check_read = 1'b1;
    end
    if (reg_req && reg_write && reg_addr[11:2] == 10'h002) begin
      model_error = model_error & ~reg_wdata[3:0];
    end
    model_error = model_error | {err_tag_count, err_framing, err_slot, err_malformed};
    if ((err_malformed || err_slot) && model_drops != 16'hffff) begin
      model_drops = model_drops + 16'd1;
    end
    if (tlp_sent) begin
      model_tlps = model_tlps + 32'd1;
    end
    if (reg_req && reg_write && reg_addr[11:2] == 10'h004) begin
      model_credit = reg_wdata[9:0];
    end
  endtask

  task automatic idle();
    reg_req = 1'b0;
    err_malformed = 1'b0;
    err_slot = 1'b0;
    err_framing = 1'b0;
    err_tag_count = 1'b0;
    tlp_sent = 1'b0;
  endtask

  task automatic cycle();
    apply();
    @(negedge clk);
    step();
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    idle();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycle();
    idle();
    cycle();
  endtask

  initial begin
    $display("regs_tb: reset from a random start");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();
    access(1'b0, 12'h000, '0);
    access(1'b0, 12'h010, '0);
    access(1'b0, 12'h008, '0);

    $display("regs_tb: credit limit, read-only registers and unmapped addresses");
    access(1'b1, 12'h010, 32'hffff_f200);
    access(1'b0, 12'h013, '0);
    access(1'b1, 12'h000, 32'h1234_5678);
    access(1'b1, 12'h014, 32'hffff_ffff);
    access(1'b1, 12'h00c, 32'hffff_ffff);
    access(1'b1, 12'h018, 32'hffff_ffff);
    access(1'b0, 12'h018, '0);
    access(1'b0, 12'hffc, '0);
    access(1'b0, 12'h001, '0);

    $display("regs_tb: an error pulse wins over a clear in the same cycle");
    idle();
    err_framing = 1'b1;
    err_malformed = 1'b1;
    cycle();
    idle();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h008;
    reg_wdata = 32'h0000_000f;
    err_framing = 1'b1;
    cycle();
    idle();
    cycle();
    access(1'b0, 12'h008, '0);
    check(model_error == 4'b0100, "model lost the framing bit");

    $display("regs_tb: drop counter saturates");
    for (int i = 0; i < 65545; i++) begin
      idle();
      err_malformed = (i % 3 != 1);
      err_slot = (i % 3 != 0);
      tlp_sent = i[0];
      cycle();
    end
    idle();
    cycle();
    access(1'b0, 12'h00c, '0);
    access(1'b0, 12'h014, '0);
    check(model_drops == 16'hffff, "model did not saturate");

    $display("regs_tb: %0d random cycles with resets", RANDOM_CYCLES);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      idle();
      if (rst_n && $urandom_range(0, 499) == 0) begin
        rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(0, 3) == 0) begin
        rst_n = 1'b1;
      end
      if (rst_n) begin
        reg_req = $urandom_range(0, 1);
        reg_write = $urandom_range(0, 1);
        reg_addr = ($urandom_range(0, 7) == 0) ? 12'($urandom) : {5'd0, 3'($urandom_range(0, 5)), 2'($urandom), 2'($urandom)};
        reg_wdata = $urandom;
        if (reg_write && reg_addr[11:2] == 10'h004 && $urandom_range(0, 3) != 0) begin
          reg_wdata[31:10] = '0;
        end
      end
      err_malformed = ($urandom_range(0, 9) == 0);
      err_slot = ($urandom_range(0, 9) == 0);
      err_framing = ($urandom_range(0, 49) == 0);
      err_tag_count = ($urandom_range(0, 49) == 0);
      tlp_sent = ($urandom_range(0, 3) == 0);
      halted = ($urandom_range(0, 19) == 0) ? !halted : halted;
      kl_busy = ($urandom_range(0, 19) == 0) ? !kl_busy : kl_busy;
      status_idle = ($urandom_range(0, 19) == 0) ? !status_idle : status_idle;
      if ($urandom_range(0, 99) == 0) begin
        slot_valid = $urandom;
        slot_pending = $urandom;
      end
      cycle();
    end
    idle();
    rst_n = 1'b1;
    cycle();
    cycle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
