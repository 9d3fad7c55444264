// AHB-Lite slave in front of the register file
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // register file
  output logic [9:0]  probe_word,
  input  logic        probe_valid,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  output logic        write_en,
  output logic [9:0]  write_word,
  output logic [31:0] write_data
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    READ_WAIT,
    WRITE_DATA
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_next;
  logic        resp_next;
  logic [9:0]  word;
  logic        take;
  logic        invalid;

  assign take = hsel & hready & htrans[1];
  assign probe_word = haddr[11:2];
  assign invalid = (hsize != 3'd2) | (|haddr[1:0]) | ~probe_valid;

  always_comb begin
    state_next = state;
    ready_next = hreadyout;
    resp_next = hresp;
    if (hreadyout) begin
      state_next = IDLE;
      ready_next = 1'b1;
      resp_next = 1'b0;
      if (take && invalid) begin
        state_next = ERROR_FIRST;
        ready_next = 1'b0;
        resp_next = 1'b1;
      end else if (take && hwrite) begin
        state_next = WRITE_DATA;
      end else if (take) begin
        state_next = READ_WAIT;
        ready_next = 1'b0;
      end
    end else begin
      state_next = IDLE;
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      word <= '0;
    end else begin
      state <= state_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
      if (hreadyout && take) begin
        word <= haddr[11:2];
      end
    end
  end

  // Read data
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == READ_WAIT),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_data;
    end
  end

  assign read_word = word;
  assign write_en = state == WRITE_DATA;
  assign write_word = word;
  assign write_data = hwdata;

endmodule
