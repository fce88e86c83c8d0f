module profile_rule
  import hash_pkg::*;
#(
  parameter bit ASSUMED = 1'b0  // 1 takes the rule as given
) (
  input logic       checked,
  input logic       write_valid,
  input logic [3:0] write_field
);
  logic decoded;

  // FIELDS THAT THE TOP'S DECODER PASSES
  assign decoded = (write_field < 4'(LANES)) || (write_field == 4'd8) || (write_field == 4'd9);

  always_comb begin
    if (ASSUMED) begin
      assume (!write_valid || decoded);
    end else if (checked) begin
      field_decoded: assert (!write_valid || decoded);
    end
  end
endmodule
