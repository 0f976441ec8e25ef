// SRAM wrapper, 256 words of 64 bits
module idetx_sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         test_enable,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic gate_enable;
  logic macro_clk;

  assign gate_enable = ce;

  // clock the macro only in the cycles that access it
  // The kit charges the macro's clock pin on every edge, accessed or not.
  idetx_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // the gate is open at every access
  // Case compares let an unknown chip enable pass, as it is before the core reset
  // reaches the units, so the four-state run reports only a definite access.
  always @(posedge clk) begin
    assert (ce !== 1'b1 || gate_enable === 1'b1);
  end

endmodule
