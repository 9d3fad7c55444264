// Clock gate cell as a latch and an AND, for the equivalence proofs
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
