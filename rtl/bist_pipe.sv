// One register stage of the engine's broadcast to the collars
module bist_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_active_in,
  input  logic op_valid_in,
  input  logic op_write_in,
  input  logic [7:0] op_addr_in,
  input  logic [40:0] op_data_in,
  input  logic cmp_valid_in,
  input  logic [40:0] cmp_data_in,
  input  logic clear_fail_in,
  input  logic steer_en_in,
  output logic bist_active_out,
  output logic op_valid_out,
  output logic op_write_out,
  output logic [7:0] op_addr_out,
  output logic [40:0] op_data_out,
  output logic cmp_valid_out,
  output logic [40:0] cmp_data_out,
  output logic clear_fail_out,
  output logic steer_en_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_out <= 1'b0;
      op_valid_out <= 1'b0;
      op_write_out <= 1'b0;
      op_addr_out <= 8'd0;
      op_data_out <= '0;
      cmp_valid_out <= 1'b0;
      cmp_data_out <= '0;
      clear_fail_out <= 1'b0;
      steer_en_out <= 1'b0;
    end else begin
      bist_active_out <= bist_active_in;
      op_valid_out <= op_valid_in;
      op_write_out <= op_write_in;
      op_addr_out <= op_addr_in;
      op_data_out <= op_data_in;
      cmp_valid_out <= cmp_valid_in;
      cmp_data_out <= cmp_data_in;
      clear_fail_out <= clear_fail_in;
      steer_en_out <= steer_en_in;
    end
  end

endmodule
