// Transmit buffer macro access properties

module txbuf_access_props (
  input logic       rd_valid,
  input logic [8:0] rd_addr,
  input logic       rd_hi,
  input logic [3:0] macro_ce,
  input logic [3:0] macro_we
);

  // macro 2*bank+half
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic reader_read;

    // read that the output reader asks for
    assign reader_read = rd_valid && rd_addr[0] == m[1] && (m[0] ? rd_hi : 1'b1);

    // check the chip enable against the reads and writes of the cycle
    always_comb begin
      access_enable: assert (macro_ce[m] == (reader_read || macro_we[m]));
      access_priority: assert (!(macro_we[m] && reader_read));
    end
  end

endmodule

bind idetx_txbuf txbuf_access_props u_access_props (
  .rd_valid (rd_valid),
  .rd_addr  (rd_addr),
  .rd_hi    (rd_hi),
  .macro_ce (macro_ce),
  .macro_we (macro_we)
);
