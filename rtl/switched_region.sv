// Everything on VDD_SW: the collars and macros of banks 4 and up, the broadcast
// stages of their two macro columns, their return multiplexer and the domain
// clock gate. Only the return data, the live bits, the fail-map row and
// sw_alive leave this level, and each of them passes a clamp outside it.
module switched_region #(
  parameter int NUM_BANKS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sw_open,

  // data ports
  input  logic [NUM_BANKS-5:0]          sel_cpu,
  input  logic [NUM_BANKS-5:0]          sel_dma,
  input  logic [7:0]                    cpu_addr,
  input  logic                          cpu_write,
  input  logic [40:0]                   cpu_wdata,
  input  logic [7:0]                    dma_addr,
  input  logic                          dma_write,
  input  logic [40:0]                   dma_wdata,

  // March broadcast from the engine register
  input  logic                          bist_active,
  input  logic                          op_valid,
  input  logic                          op_write,
  input  logic [7:0]                    op_addr,
  input  logic [40:0]                   op_data,
  input  logic                          cmp_valid,
  input  logic [40:0]                   cmp_data,
  input  logic                          clear_fail,
  input  logic                          steer_en,

  input  logic [(NUM_BANKS-4)*16-1:0]   repair_word,

  // return
  input  logic [3:0]                    cpu_bank,
  input  logic [3:0]                    dma_bank,
  input  logic [3:0]                    fail_sel,
  output logic [38:0]                   cpu_data,
  output logic                          cpu_live,
  output logic [38:0]                   dma_data,
  output logic                          dma_live,
  output logic [40:0]                   fail_row,
  output logic                          sw_alive,
  output logic [2:0]                    scan_tail
);

  localparam int COUNT = NUM_BANKS - 4;
  // The middle macro column takes whole face-to-face pairs, the east column the rest
  localparam int HALF = 2 * ((COUNT + 3) / 4);

  // Domain clock
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sw_open),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Ends of the switched scan chains, which the layout stitches
  assign scan_tail = '0;

  // Alive flag
  // A register rather than a tie, so that it also reads 0 while the domain
  // is held in reset.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sw_alive <= 1'b0;
    end else begin
      sw_alive <= 1'b1;
    end
  end

  // Broadcast stages, one a macro column
  logic [1:0]       pipe_active;
  logic [1:0]       pipe_op_valid;
  logic [1:0]       pipe_op_write;
  logic [1:0][7:0]  pipe_op_addr;
  logic [1:0][40:0] pipe_op_data;
  logic [1:0]       pipe_cmp_valid;
  logic [1:0][40:0] pipe_cmp_data;
  logic [1:0]       pipe_clear_fail;
  logic [1:0]       pipe_steer_en;

  for (genvar k = 0; k < 2; k++) begin : g_column
    bist_pipe u_bist_pipe (
      .clk             (gclk),
      .rst_n           (rst_n),
      .bist_active_in  (bist_active),
      .op_valid_in     (op_valid),
      .op_write_in     (op_write),
      .op_addr_in      (op_addr),
      .op_data_in      (op_data),
      .cmp_valid_in    (cmp_valid),
      .cmp_data_in     (cmp_data),
      .clear_fail_in   (clear_fail),
      .steer_en_in     (steer_en),
      .bist_active_out (pipe_active[k]),
      .op_valid_out    (pipe_op_valid[k]),
      .op_write_out    (pipe_op_write[k]),
      .op_addr_out     (pipe_op_addr[k]),
      .op_data_out     (pipe_op_data[k]),
      .cmp_valid_out   (pipe_cmp_valid[k]),
      .cmp_data_out    (pipe_cmp_data[k]),
      .clear_fail_out  (pipe_clear_fail[k]),
      .steer_en_out    (pipe_steer_en[k])
    );
  end

  // Banks
  logic [COUNT*39-1:0] read_data;
  logic [COUNT-1:0]    read_live;
  logic [COUNT*41-1:0] fail_map;

  for (genvar b = 4; b < NUM_BANKS; b++) begin : g_bank
    localparam int I = b - 4;
    localparam int K = (I < HALF) ? 0 : 1;

    bank_collar u_collar (
      .clk         (gclk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .sel_cpu     (sel_cpu[I]),
      .sel_dma     (sel_dma[I]),
      .sel_tt      (1'b0),
      .cpu_addr    (cpu_addr),
      .cpu_write   (cpu_write),
      .cpu_wdata   (cpu_wdata),
      .dma_addr    (dma_addr),
      .dma_write   (dma_write),
      .dma_wdata   (dma_wdata),
      .tt_addr     (8'b0),
      .tt_write    (1'b0),
      .tt_wdata    (41'b0),
      .bist_active (pipe_active[K]),
      .op_valid    (pipe_op_valid[K]),
      .op_write    (pipe_op_write[K]),
      .op_addr     (pipe_op_addr[K]),
      .op_data     (pipe_op_data[K]),
      .cmp_valid   (pipe_cmp_valid[K]),
      .cmp_data    (pipe_cmp_data[K]),
      .clear_fail  (pipe_clear_fail[K]),
      .steer_en    (pipe_steer_en[K]),
      .repair_word (repair_word[I*16 +: 16]),
      .read_raw    (),
      .read_data   (read_data[I*39 +: 39]),
      .read_live   (read_live[I]),
      .fail_map    (fail_map[I*41 +: 41])
    );
  end

  // Return
  return_mux #(
    .FIRST (4),
    .COUNT (COUNT)
  ) u_return (
    .read_data (read_data),
    .read_live (read_live),
    .fail_map  (fail_map),
    .cpu_bank  (cpu_bank),
    .dma_bank  (dma_bank),
    .fail_sel  (fail_sel),
    .cpu_data  (cpu_data),
    .cpu_live  (cpu_live),
    .dma_data  (dma_data),
    .dma_live  (dma_live),
    .fail_row  (fail_row)
  );

endmodule
