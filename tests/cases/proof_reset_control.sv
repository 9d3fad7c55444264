// Harness of the reset_control proofs around the miter of the RTL and a mutant
module proof_top (
  input logic clk,
  input logic hresetn
);

  logic trigger;
  logic drain_rstn;
  logic armed = 1'b0;

  miter u_miter (
    .in_clk          (clk),
    .in_hresetn      (hresetn),
    .in_test_mode    (1'b0),
    .gold_drain_rstn (drain_rstn),
    .trigger         (trigger)
  );

  // hresetn is held low until the drain reset asserts, which clears every
  // register that the counter of low cycles does not set
  always @($global_clock) begin
    if (!drain_rstn) begin
      armed <= 1'b1;
    end
  end

  proof_compare u_compare (
    .armed      (armed),
    .reset_held (~hresetn),
    .trigger    (trigger)
  );

endmodule
