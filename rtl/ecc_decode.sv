// Correction of the (39,32) Hsiao code from a registered syndrome
module ecc_decode (
  input  logic [31:0] data,
  input  logic [6:0]  syndrome,
  output logic [31:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  // Same parity rows as ecc_encode
  localparam logic [6:0][31:0] ROWS = {
    32'hDA691A44,
    32'hB5549522,
    32'h6CB24C91,
    32'hE38E2388,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  logic [31:0] flip;
  logic        check_bit_error;

  // data bit columns
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      flip[j] = syndrome == {ROWS[6][j], ROWS[5][j], ROWS[4][j], ROWS[3][j], ROWS[2][j], ROWS[1][j], ROWS[0][j]};
    end
  end

  // check bit columns
  always_comb begin
    check_bit_error = 1'b0;
    for (int i = 0; i < 7; i++) begin
      check_bit_error = check_bit_error | (syndrome == 7'(1 << i));
    end
  end

  assign corrected = data ^ flip;
  assign correctable = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~correctable;

endmodule
