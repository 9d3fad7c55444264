// The collar gives the macro to one of the requesters chosen by bank_arbiter,
// or to the March broadcast while bist_active is high. Read data is registered
// raw and steered onto the 39 logical columns on the way out, so a column named
// in the repair word is read from its spare. In a March the registered word is
// compared one cycle later, and failing columns stay set in fail_map.
module bank_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional requesters
  input  logic        sel_cpu,
  input  logic        sel_dma,
  input  logic        sel_tt,
  input  logic [7:0]  cpu_addr,
  input  logic        cpu_write,
  input  logic [40:0] cpu_wdata,
  input  logic [7:0]  dma_addr,
  input  logic        dma_write,
  input  logic [40:0] dma_wdata,
  input  logic [7:0]  tt_addr,
  input  logic        tt_write,
  input  logic [40:0] tt_wdata,

  // March broadcast
  input  logic        bist_active,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic [40:0] op_data,
  input  logic        cmp_valid,
  input  logic [40:0] cmp_data,
  input  logic        clear_fail,
  input  logic        steer_en,

  input  logic [15:0] repair_word,

  output logic [40:0] read_raw,
  output logic [38:0] read_data,
  output logic        read_live,
  output logic [40:0] fail_map
);

  // Local copy of the repair word
  // The copy keeps the long route from the repair registers out of the read
  // return path, which already carries the steering multiplexer.
  logic [5:0]  spare0_column;
  logic [5:0]  spare1_column;
  logic        spare0_valid;
  logic        spare1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare0_column <= '0;
      spare1_column <= '0;
      spare0_valid <= 1'b0;
      spare1_valid <= 1'b0;
    end else begin
      spare0_column <= repair_word[5:0];
      spare1_column <= repair_word[13:8];
      spare0_valid <= repair_word[6];
      spare1_valid <= repair_word[14];
    end
  end

  logic [38:0] spare0_hit;
  logic [38:0] spare1_hit;

  always_comb begin
    for (int c = 0; c < 39; c++) begin
      spare0_hit[c] = spare0_valid & (spare0_column == 6'(c));
      spare1_hit[c] = spare1_valid & (spare1_column == 6'(c));
    end
  end

  // Functional request
  logic        func_enable;
  logic        func_write;
  logic [7:0]  func_addr;
  logic [40:0] func_wdata;

  assign func_enable = sel_cpu | sel_dma | sel_tt;
  assign func_write = (sel_cpu & cpu_write) | (sel_dma & dma_write) | (sel_tt & tt_write);
  assign func_addr = ({8{sel_cpu}} & cpu_addr) | ({8{sel_dma}} & dma_addr) | ({8{sel_tt}} & tt_addr);
  assign func_wdata = ({41{sel_cpu}} & cpu_wdata) | ({41{sel_dma}} & dma_wdata) | ({41{sel_tt}} & tt_wdata);

  // March write data, spares copy their column when steering
  logic [40:0] bist_wdata;

  assign bist_wdata[38:0] = op_data[38:0];
  assign bist_wdata[39] = (steer_en & spare0_valid) ? |(spare0_hit & op_data[38:0]) : op_data[39];
  assign bist_wdata[40] = (steer_en & spare1_valid) ? |(spare1_hit & op_data[38:0]) : op_data[40];

  // Macro
  // The macro is disabled during scan shift, when its inputs toggle freely.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [40:0] sram_wdata;
  logic [40:0] sram_rdata;

  assign sram_enable = (bist_active ? op_valid : func_enable) & ~scan_en;
  assign sram_write = bist_active ? op_write : func_write;
  assign sram_addr = bist_active ? op_addr : func_addr;
  assign sram_wdata = bist_active ? bist_wdata : func_wdata;

  sram_bank u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Read register
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_live <= 1'b0;
    end else begin
      read_pending <= sram_enable & ~sram_write;
      read_live <= read_pending;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_raw <= sram_rdata;
  end

  // Steering onto the logical columns
  always_comb begin
    for (int c = 0; c < 39; c++) begin
      if (spare0_hit[c]) begin
        read_data[c] = read_raw[39];
      end else if (spare1_hit[c]) begin
        read_data[c] = read_raw[40];
      end else begin
        read_data[c] = read_raw[c];
      end
    end
  end

  // Compare and fail capture
  // With steering on, a repaired column is judged through its spare and the
  // spares in use are left out.
  logic [40:0] compare_view;
  logic [40:0] compare_mask;
  logic [40:0] miscompare;

  assign compare_view[38:0] = steer_en ? read_data : read_raw[38:0];
  assign compare_view[40:39] = read_raw[40:39];
  assign compare_mask[38:0] = '0;
  assign compare_mask[39] = steer_en & spare0_valid;
  assign compare_mask[40] = steer_en & spare1_valid;
  assign miscompare = (compare_view ^ cmp_data) & ~compare_mask;

  logic fail_clk;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (cmp_valid | clear_fail),
    .test_enable (scan_en),
    .gclk        (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if (clear_fail) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | miscompare;
    end
  end

endmodule
