// The loader reads the fuse stream once after reset: a header with the signature and the word
// count, then one repair word a bank in bank order. fuse_ready stays high until the load ends,
// and every word is registered as it is taken and checked in the next cycle, so the link inputs
// only reach flop enables. A time-out, a bad header or a word with bad parity ends the load, and
// the banks not yet loaded keep no repair.
module fuse_loader #(
  parameter int NUM_BANKS = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] fuse_data,
  input  logic fuse_valid,
  output logic fuse_ready,
  output logic fuse_we,
  output logic [3:0] fuse_bank,
  output logic [15:0] fuse_word,
  output logic load_done,
  output logic err_timeout,
  output logic err_header,
  output logic err_parity,
  output logic [7:0] words_loaded,
  output logic error_pulse
);

  localparam logic [7:0] SIGNATURE = 8'hA5;

  logic started;
  logic checking;
  logic header_seen;
  logic [7:0] word_count;
  logic [7:0] wait_count;

  logic header_good;
  logic parity_good;
  logic last_word;

  // word checks
  assign header_good = (fuse_word[15:8] == SIGNATURE) & (fuse_word[7:0] <= 8'(NUM_BANKS));
  assign parity_good = ~(^fuse_word[7:0]) & ~(^fuse_word[15:8]);
  assign last_word = (words_loaded + 8'd1) == word_count;

  assign fuse_we = checking & header_seen & parity_good;
  assign fuse_bank = words_loaded[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      fuse_ready <= 1'b0;
      checking <= 1'b0;
      header_seen <= 1'b0;
      fuse_word <= 16'd0;
      word_count <= 8'd0;
      wait_count <= 8'd0;
      words_loaded <= 8'd0;
      load_done <= 1'b0;
      err_timeout <= 1'b0;
      err_header <= 1'b0;
      err_parity <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= 1'b0;
      started <= 1'b1;
      checking <= 1'b0;

      if (!started) begin
        fuse_ready <= 1'b1;
      end

      // take a word or time out
      if (fuse_ready) begin
        if (fuse_valid) begin
          fuse_word <= fuse_data;
          checking <= 1'b1;
          wait_count <= 8'd0;
        end else if (wait_count == 8'd255) begin
          fuse_ready <= 1'b0;
          load_done <= 1'b1;
          err_timeout <= 1'b1;
          error_pulse <= 1'b1;
        end else begin
          wait_count <= wait_count + 8'd1;
        end
      end

      // check the word taken at the last edge
      // A word taken while the load ends is dropped, because the stream then has no more use.
      if (checking) begin
        if (!header_seen) begin
          if (!header_good) begin
            fuse_ready <= 1'b0;
            checking <= 1'b0;
            load_done <= 1'b1;
            err_header <= 1'b1;
            error_pulse <= 1'b1;
          end else if (fuse_word[7:0] == 8'd0) begin
            fuse_ready <= 1'b0;
            checking <= 1'b0;
            load_done <= 1'b1;
          end else begin
            header_seen <= 1'b1;
            word_count <= fuse_word[7:0];
          end
        end else if (!parity_good) begin
          fuse_ready <= 1'b0;
          checking <= 1'b0;
          load_done <= 1'b1;
          err_parity <= 1'b1;
          error_pulse <= 1'b1;
        end else begin
          words_loaded <= words_loaded + 8'd1;
          if (last_word) begin
            fuse_ready <= 1'b0;
            checking <= 1'b0;
            load_done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
