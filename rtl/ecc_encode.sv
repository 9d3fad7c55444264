// Check bits of the (39,32) Hsiao code, in stored form
module ecc_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Every data column has weight three, and the rows hold 13 or 14 bits.
  localparam logic [6:0][31:0] ROWS = {
    32'hDA691A44,
    32'hB5549522,
    32'h6CB24C91,
    32'hE38E2388,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  // Check bits 0 to 3 are stored inverted, so a word of zeros is not a codeword.
  localparam logic [6:0] STORED_INVERT = 7'b0001111;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & ROWS[i]) ^ STORED_INVERT[i];
    end
  end

endmodule
