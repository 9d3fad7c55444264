// Harness of the ahb_port and control_registers proofs around the miter of the RTL and a mutant
module proof_top (
  input logic clk,
  input logic front_clear,
  input logic bus_rstn,
  input logic drain_rstn
);

  logic trigger;
  logic armed;

  // DRAIN_RESET is defined for ahb_port, whose buffer and pipeline take drain_rstn
  miter u_miter (
    .in_clk         (clk),
    .in_front_clear (front_clear),
    .in_bus_rstn    (bus_rstn),
`ifdef DRAIN_RESET
    .in_drain_rstn  (drain_rstn),
`endif
    .in_scan_en     (1'b0),
    .trigger        (trigger)
  );

  proof_first_edge u_first_edge (
    .clk   (clk),
    .armed (armed)
  );

  // Synchronous clear and resets held until the first edge
  proof_compare u_compare (
    .armed      (armed),
    .reset_held (front_clear & ~bus_rstn & ~drain_rstn),
    .trigger    (trigger)
  );

endmodule
