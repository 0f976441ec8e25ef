// SRAM wrapper and macro model testbench
`timescale 1ns/1ps
module sram_tb;

  localparam int OPERATIONS = 4000;

  logic         clk = 1'b0;
  logic         test_enable = 1'b0;
  logic         ce_wide = 1'b0;
  logic         we_wide = 1'b0;
  logic [7:0]   addr_wide = '0;
  logic [127:0] wdata_wide = '0;
  logic [127:0] rdata_wide;
  logic         ce_narrow = 1'b0;
  logic         we_narrow = 1'b0;
  logic [7:0]   addr_narrow = '0;
  logic [63:0]  wdata_narrow = '0;
  logic [63:0]  rdata_narrow;
  logic [127:0] memory_wide [256];
  logic [63:0]  memory_narrow [256];
  logic [127:0] expected_wide;
  logic [63:0]  expected_narrow;
  bit           check_wide = 1'b0;
  bit           check_narrow = 1'b0;
  logic [127:0] held_wide;
  logic [63:0]  held_narrow;
  int           wide_edges = 0;
  int           narrow_edges = 0;
  int           wide_accesses = 0;
  int           narrow_accesses = 0;
  int           passed = 0;
  int           failed = 0;

  idetx_sram_256x128 u_wide (
    .clk         (clk),
    .ce          (ce_wide),
    .test_enable (test_enable),
    .we          (we_wide),
    .addr        (addr_wide),
    .wdata       (wdata_wide),
    .rdata       (rdata_wide)
  );

  idetx_sram_256x64 u_narrow (
    .clk         (clk),
    .ce          (ce_narrow),
    .test_enable (test_enable),
    .we          (we_narrow),
    .addr        (addr_narrow),
    .wdata       (wdata_narrow),
    .rdata       (rdata_narrow)
  );

  always #0.5 clk = ~clk;

  // count the macros' clock edges
  always @(posedge u_wide.macro_clk) begin
    wide_edges++;
  end

  always @(posedge u_narrow.macro_clk) begin
    narrow_edges++;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("sram_tb: %0t %s", $time, what);
      end
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    $display("sram_tb: fill both macros, then %0d random accesses", OPERATIONS);
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      ce_wide = 1'b1;
      we_wide = 1'b1;
      addr_wide = row[7:0];
      wdata_wide = '1;
      memory_wide[row] = '1;
      ce_narrow = 1'b1;
      we_narrow = 1'b1;
      addr_narrow = row[7:0];
      wdata_narrow = '1;
      memory_narrow[row] = '1;
    end

    @(negedge clk);
    ce_wide = 1'b0;
    ce_narrow = 1'b0;
    @(negedge clk);
    wide_edges = 0;
    narrow_edges = 0;
    held_wide = rdata_wide;
    held_narrow = rdata_narrow;

    // Test enable is high in about one cycle in eight, and opens the gate without an access.
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      @(negedge clk);
      // Check the word read at the last edge, or the word held without one
      if (check_wide) begin
        check(rdata_wide === expected_wide, $sformatf("wide row %0d read %h, expected %h", addr_wide, rdata_wide, expected_wide));
      end else if (!test_enable) begin
        check(rdata_wide === held_wide, $sformatf("wide read data changed without an access: %h, held %h", rdata_wide, held_wide));
      end
      if (check_narrow) begin
        check(rdata_narrow === expected_narrow, $sformatf("narrow row %0d read %h, expected %h", addr_narrow, rdata_narrow, expected_narrow));
      end else if (!test_enable) begin
        check(rdata_narrow === held_narrow, $sformatf("narrow read data changed without an access: %h, held %h", rdata_narrow, held_narrow));
      end
      held_wide = rdata_wide;
      held_narrow = rdata_narrow;

      // Check one macro clock edge in a cycle with an access or test enable, and none otherwise
      check(wide_edges == int'(ce_wide || test_enable), $sformatf("wide macro clock: %0d edges, ce %b, test enable %b", wide_edges, ce_wide, test_enable));
      check(narrow_edges == int'(ce_narrow || test_enable), $sformatf("narrow macro clock: %0d edges, ce %b, test enable %b", narrow_edges, ce_narrow, test_enable));
      wide_accesses += int'(ce_wide);
      narrow_accesses += int'(ce_narrow);
      wide_edges = 0;
      narrow_edges = 0;

      // Issue the next access; a write returns the old word
      test_enable = ($urandom_range(0, 7) == 0);
      ce_wide = ($urandom_range(0, 3) != 0);
      we_wide = $urandom;
      addr_wide = $urandom_range(0, 15);
      wdata_wide = (operation % 5 == 0) ? '0 : random_word();
      check_wide = ce_wide;
      expected_wide = memory_wide[addr_wide];
      if (ce_wide && we_wide) begin
        memory_wide[addr_wide] = wdata_wide;
      end
      ce_narrow = ($urandom_range(0, 3) != 0);
      we_narrow = $urandom;
      addr_narrow = $urandom_range(0, 15);
      wdata_narrow = (operation % 7 == 0) ? '0 : random_word();
      check_narrow = ce_narrow;
      expected_narrow = memory_narrow[addr_narrow];
      if (ce_narrow && we_narrow) begin
        memory_narrow[addr_narrow] = wdata_narrow;
      end
    end

    $display("sram_tb: %0d and %0d accesses in %0d cycles", wide_accesses, narrow_accesses, OPERATIONS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
