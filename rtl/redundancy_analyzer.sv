// The analyzer reads the fail map of one bank a cycle over the common readout bus and gives
// each bank a repair word. The failing logical columns (0 to 38) of a bank are found lowest
// first in two pipeline stages and assigned in that order to the spares that did not fail.
// Every result is cleared at start, so a bank reads as not yet analyzed until its word is in.
module redundancy_analyzer #(
  parameter int NUM_BANKS = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic [3:0] fail_sel,
  input  logic [40:0] fail_row,
  output logic [NUM_BANKS*41-1:0] fail_map,
  output logic [NUM_BANKS*16-1:0] repair_word,
  output logic [NUM_BANKS-1:0] repairable,
  output logic [NUM_BANKS-1:0] spare_failed,
  output logic busy,
  output logic done
);

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [38:0] lowest_set(input logic [38:0] bits);
    logic [38:0] below;
    below = {bits[37:0], 1'b0};
    for (int step = 1; step < 39; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [38:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 39; i++) begin
      index = index | ({6{one_hot[i]}} & 6'(i));
    end
    return index;
  endfunction

  function automatic logic [7:0] spare_field(input logic valid, input logic [5:0] column);
    return {^{valid, column}, valid, column};
  endfunction

  logic selecting;
  logic [1:0] select_valid;
  logic [3:0] select_bank [2];

  logic row_valid;
  logic [3:0] row_bank;
  logic [40:0] row;

  logic first_valid;
  logic [3:0] first_bank;
  logic [1:0] first_spare_fail;
  logic first_found;
  logic [5:0] first_index;
  logic [38:0] remaining;

  logic [38:0] first_one_hot;
  logic [38:0] second_one_hot;
  logic second_found;
  logic more_found;
  logic [5:0] second_index;
  logic [15:0] word;
  logic bank_repairable;

  // readout
  // fail_row follows fail_sel by two register stages, so the row of the bank selected at one
  // edge is taken three edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      fail_sel <= 4'd0;
      select_valid <= 2'b00;
      select_bank[0] <= 4'd0;
      select_bank[1] <= 4'd0;
    end else begin
      if (start) begin
        selecting <= 1'b1;
        fail_sel <= 4'd0;
      end else if (selecting) begin
        if (fail_sel == 4'(NUM_BANKS - 1)) begin
          selecting <= 1'b0;
        end else begin
          fail_sel <= fail_sel + 4'd1;
        end
      end
      select_valid <= {select_valid[0], selecting & ~start};
      select_bank[0] <= fail_sel;
      select_bank[1] <= select_bank[0];
    end
  end

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_bank <= 4'd0;
      row <= '0;
    end else begin
      row_valid <= select_valid[1] & ~start;
      row_bank <= select_bank[1];
      row <= fail_row;
    end
  end

  // first failing column
  assign first_one_hot = lowest_set(row[38:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_bank <= 4'd0;
      first_spare_fail <= 2'b00;
      first_found <= 1'b0;
      first_index <= 6'd0;
      remaining <= '0;
    end else begin
      first_valid <= row_valid & ~start;
      first_bank <= row_bank;
      first_spare_fail <= row[40:39];
      first_found <= |row[38:0];
      first_index <= encode(first_one_hot);
      remaining <= row[38:0] & ~first_one_hot;
    end
  end

  // second failing column and the word
  assign second_one_hot = lowest_set(remaining);
  assign second_found = |remaining;
  assign more_found = |(remaining & ~second_one_hot);
  assign second_index = encode(second_one_hot);

  always_comb begin
    case (first_spare_fail)
      2'b00: begin
        word = {spare_field(second_found, second_index), spare_field(first_found, first_index)};
        bank_repairable = ~more_found;
      end
      2'b01: begin
        word = {spare_field(first_found, first_index), 8'd0};
        bank_repairable = ~second_found;
      end
      2'b10: begin
        word = {8'd0, spare_field(first_found, first_index)};
        bank_repairable = ~second_found;
      end
      default: begin
        word = 16'd0;
        bank_repairable = ~first_found;
      end
    endcase
  end

  // results
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_map[b*41 +: 41] <= '0;
        repair_word[b*16 +: 16] <= 16'd0;
        repairable[b] <= 1'b0;
        spare_failed[b] <= 1'b0;
      end else if (start) begin
        fail_map[b*41 +: 41] <= '0;
        repair_word[b*16 +: 16] <= 16'd0;
        repairable[b] <= 1'b0;
        spare_failed[b] <= 1'b0;
      end else begin
        if (row_valid & (row_bank == 4'(b))) begin
          fail_map[b*41 +: 41] <= row;
        end
        if (first_valid & (first_bank == 4'(b))) begin
          repair_word[b*16 +: 16] <= word;
          repairable[b] <= bank_repairable;
          spare_failed[b] <= |first_spare_fail;
        end
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (first_valid & (first_bank == 4'(NUM_BANKS - 1))) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
