// Release 1.4 RTL, copied from commit ba64ad4 with module names suffixed _1_4 (regenerate with tests/formal/release_1_4/copy.sh)
// SRAM wrapper, 256 words of 128 bits
module idetx_sram_256x128_1_4 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
