// Macro pair checks for equivalence proofs

// Both releases see one memory, so a read returns the same word on both sides for as
// long as both macros have taken the same accesses, and that is asserted at every step.
// Up to and at the first edge the releases' registers are still free. Both releases
// power up alike, so both macros are assumed to take the same access there.
module macro_match #(
  parameter int WIDTH = 128
) (
  input logic              started,
  input logic [WIDTH-1:0]  stored_1_4,
  input logic [WIDTH-1:0]  stored_2_0,
  input logic [WIDTH+9:0]  access_1_4,
  input logic [WIDTH+9:0]  access_2_0
);

  always_comb begin
    assume (stored_2_0 == stored_1_4);
    if (started) begin
      same_access: assert (access_2_0 == access_1_4);
    end else begin
      assume (access_2_0 == access_1_4);
    end
  end

endmodule
