// Reset phase and compare shared by the harnesses of the mutant proofs

// armed rises one global step after the first rising edge of clk. clk_seen
// starts high, so an edge is counted only once clk has been seen low.
module proof_first_edge (
  input  logic clk,
  output logic armed
);

  logic clk_seen = 1'b1;
  logic edge_seen = 1'b0;

  always @($global_clock) begin
    clk_seen <= clk;
    if (clk && !clk_seen) begin
      edge_seen <= 1'b1;
    end
  end

  assign armed = edge_seen;

endmodule

// The reset is held until armed, and from then on no output may differ
module proof_compare (
  input logic armed,
  input logic reset_held,
  input logic trigger
);

  always @* begin
    if (!armed) begin
      assume (reset_held);
    end
    if (armed) begin
      assert (!trigger);
    end
  end

endmodule
