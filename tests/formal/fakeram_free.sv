// Macro model for proofs, with free read data

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  (* anyseq *) wire [127:0] value;

  assign rd_out = value;

endmodule
