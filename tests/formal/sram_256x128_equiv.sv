// SRAM wrapper equivalence with release 1.4

// Release 1.4 clocks the macro on every edge, and the macro's read data is X after an
// edge without an access. The macro model here gives a free value in its place, and the
// proof holds for every value that it can take. It shows that both releases' macros take
// exactly the same accesses (chip enable, write enable, address and write data at the
// same edges) and that the read data is equal in every cycle after an access. After an
// edge without an access release 1.4's read data is the X itself, which no reader may
// use, so it is not compared. The gate is the latch model of the unit benches, and
// multiclock turns every flop and latch into logic on the solver's step, so the macro
// sees the gated clock's edges as the latch and the AND gate make them.
//
// u_hpt_even and u_hpt_odd are such wrappers, and the top level only connects their
// test_enable. Their read data goes only to the S4 registers of the GHASH lanes, which
// load while pair_valid is high. pair_valid is the crossbar's produce of the edge before,
// which is also both tables' read enable, so the lanes take read data only in the cycle
// after a read, where this proof shows it equal. The top therefore keeps release 1.4's
// outputs. That step is read from the RTL, not proved.

module sram_256x128_equiv (
  input logic         clk,
  input logic         ce,
  input logic         test_enable,
  input logic         we,
  input logic [7:0]   addr,
  input logic [127:0] wdata
);

  logic [127:0] rdata_1_4;
  logic [127:0] rdata_2_0;
  logic         read_edge = 1'b0;

  idetx_sram_256x128_1_4 u_release_1_4 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_1_4)
  );

  idetx_sram_256x128 u_release_2_0 (
    .clk         (clk),
    .ce          (ce),
    .test_enable (test_enable),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata_2_0)
  );

  macro_match #(.WIDTH(128)) u_macro (
    .started    (1'b1),
    .stored_1_4 (u_release_1_4.u_ram.stored),
    .stored_2_0 (u_release_2_0.u_ram.stored),
    .access_1_4 ({u_release_1_4.u_ram.access_toggle, u_release_1_4.u_ram.access_addr,
                  u_release_1_4.u_ram.access_write, u_release_1_4.u_ram.access_wdata}),
    .access_2_0 ({u_release_2_0.u_ram.access_toggle, u_release_2_0.u_ram.access_addr,
                  u_release_2_0.u_ram.access_write, u_release_2_0.u_ram.access_wdata})
  );

  // compare read data after an access, where release 1.4 defines it
  always_ff @(posedge clk) begin
    read_edge <= ce;
  end

  always_comb begin
    same_rdata: assert (!read_edge || rdata_2_0 == rdata_1_4);
  end

endmodule
