// Macro model for equivalence proofs

// The model keeps no array. A read returns a free word, which an equivalence proof ties
// to the same macro's word in the other release, so the proof covers any memory content.
// The free values are nets, since read_slang reads an undriven variable as X.
// The last access that reached the macro's clock is kept for comparison.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // word read at an access, and the unknown read data of an edge without one
  (* anyseq *) wire [63:0] stored;
  (* anyseq *) wire [63:0] unknown;

  // last access, with a bit that toggles on each one
  logic         access_toggle = 1'b0;
  logic [7:0]   access_addr = '0;
  logic         access_write = 1'b0;
  logic [63:0]  access_wdata = '0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out        <= stored;
      access_toggle <= !access_toggle;
      access_addr   <= addr_in;
      access_write  <= we_in;
      access_wdata  <= we_in ? wd_in : '0;
    end else begin
      rd_out <= unknown;
    end
  end

endmodule
