// Isolation clamp to 0
module iso_clamp (
  input  logic d,
  input  logic enable,
  output logic q
);

  sg13g2_and2_1 u_cell (
    .A (d),
    .B (enable),
    .X (q)
  );

endmodule
