// Repair words in use by the collars, from the fuses or from the analyzer
module repair_registers #(
  parameter int NUM_BANKS = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fuse_we,
  input  logic [3:0] fuse_bank,
  input  logic [15:0] fuse_word,
  input  logic apply,
  input  logic [NUM_BANKS*16-1:0] analyzer_word,
  output logic [NUM_BANKS*16-1:0] repair_word
);

  // An apply in the same cycle as a fuse write wins for every bank.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        repair_word[b*16 +: 16] <= 16'd0;
      end else if (apply) begin
        repair_word[b*16 +: 16] <= analyzer_word[b*16 +: 16];
      end else if (fuse_we & (fuse_bank == 4'(b))) begin
        repair_word[b*16 +: 16] <= fuse_word;
      end
    end
  end

endmodule
