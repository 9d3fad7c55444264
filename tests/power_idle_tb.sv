// Idle standby for power: switched region off, no transfer, hclk running
`timescale 1ns/1ps

module power_idle_tb;

  localparam realtime TCK_PERIOD = 50.0;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        hresetn = 1'b0;
  logic        trstn = 1'b0;
  logic        iso_en = 1'b0;
  logic        pwr_good_sw = 1'b1;
  wire         sw_idle;
  wire         reg_irq;
  wire         tdo;
  wire         tdo_en;
  logic [15:0] fuse_data = '0;
  logic        fuse_valid = 1'b0;
  wire         fuse_ready;
  wire  [7:0]  scan_out;

  logic        hsel [3] = '{default: 1'b0};
  logic [13:0] haddr [3] = '{default: '0};
  logic [1:0]  htrans [3] = '{default: '0};
  logic        hwrite [3] = '{default: 1'b0};
  logic [2:0]  hsize [3] = '{default: 3'd2};
  logic [31:0] hwdata [3] = '{default: '0};
  wire  [31:0] hrdata [3];
  wire         hreadyout [3];
  wire         hresp [3];

  int errors = 0;
  longint window_from_ns = 5000;
  int window_cycles = 2000;
  bit in_window = 0;

  real hclk_period = 7.5;

  initial begin
    void'($value$plusargs("period_ns=%f", hclk_period));
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // tck runs apart from hclk, as in the sign-off's bench
  initial begin
    #13.1;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  sram_subsystem dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trstn         (trstn),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .iso_en        (iso_en),
    .pwr_good_sw   (pwr_good_sw),
    .sw_idle       (sw_idle),
    .reg_irq       (reg_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .cpu_hsel      (hsel[CPU]),
    .cpu_haddr     (haddr[CPU]),
    .cpu_htrans    (htrans[CPU]),
    .cpu_hwrite    (hwrite[CPU]),
    .cpu_hsize     (hsize[CPU]),
    .cpu_hready    (hreadyout[CPU]),
    .cpu_hwdata    (hwdata[CPU]),
    .cpu_hrdata    (hrdata[CPU]),
    .cpu_hreadyout (hreadyout[CPU]),
    .cpu_hresp     (hresp[CPU]),
    .dma_hsel      (hsel[DMA]),
    .dma_haddr     (haddr[DMA]),
    .dma_htrans    (htrans[DMA]),
    .dma_hwrite    (hwrite[DMA]),
    .dma_hsize     (hsize[DMA]),
    .dma_hready    (hreadyout[DMA]),
    .dma_hwdata    (hwdata[DMA]),
    .dma_hrdata    (hrdata[DMA]),
    .dma_hreadyout (hreadyout[DMA]),
    .dma_hresp     (hresp[DMA]),
    .reg_hsel      (hsel[REG]),
    .reg_haddr     (haddr[REG][11:0]),
    .reg_htrans    (htrans[REG]),
    .reg_hwrite    (hwrite[REG]),
    .reg_hsize     (hsize[REG]),
    .reg_hready    (hreadyout[REG]),
    .reg_hwdata    (hwdata[REG]),
    .reg_hrdata    (hrdata[REG]),
    .reg_hreadyout (hreadyout[REG]),
    .reg_hresp     (hresp[REG]),
    .fuse_data     (fuse_data),
    .fuse_valid    (fuse_valid),
    .fuse_ready    (fuse_ready)
  );

  function automatic void fail(string message);
    errors++;
    $display("%t: ERROR %s", $realtime, message);
  endfunction

  // Bus master, one transfer at a time
  task automatic transfer(input int port, input bit write, input logic [13:0] address,
                          input logic [31:0] data, output logic [31:0] read_data, output logic response);
    int waited = 0;
    @(posedge hclk);
    #0.5;
    hsel[port] = 1'b1;
    htrans[port] = 2'b10;
    hwrite[port] = write;
    haddr[port] = address;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout[port] !== 1'b1 && waited < 200);
    #0.5;
    hsel[port] = 1'b0;
    htrans[port] = 2'b00;
    hwdata[port] = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout[port] !== 1'b1 && waited < 200);
    if (waited >= 200)
      fail($sformatf("port %0d: transfer at 0x%h not done in 200 cycles", port, address));
    read_data = hrdata[port];
    response = hresp[port];
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic response;
    transfer(REG, 1'b0, {2'b00, address}, '0, value, response);
    if (response !== 1'b0)
      fail($sformatf("register 0x%h answered %b", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic response;
    transfer(REG, 1'b1, {2'b00, address}, value, unused, response);
    if (response !== 1'b0)
      fail($sformatf("write of register 0x%h answered %b", address, response));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(12'h008, status);
      if (status[bit_index] === level)
        return;
    end
    fail($sformatf("STATUS[%0d] did not reach %b", bit_index, level));
  endtask

  // No transfer may start inside the window
  always @(posedge hclk)
    if (in_window && (hsel[CPU] || hsel[DMA] || hsel[REG]))
      fail("a transfer inside the idle window");

  initial begin
    logic [31:0] status;
    void'($value$plusargs("window_from_ns=%d", window_from_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    repeat (22) @(posedge hclk);
    #0.5 hresetn = 1'b1;
    trstn = 1'b1;

    // Fuse stream of a header alone: no repair
    wait (fuse_ready === 1'b1);
    @(posedge hclk);
    #0.5;
    fuse_data = 16'hA500;
    fuse_valid = 1'b1;
    do @(posedge hclk); while (fuse_ready !== 1'b1);
    #0.5 fuse_valid = 1'b0;
    wait_status(2, 1'b1, 50);
    wait_status(1, 1'b1, 50);

    // Standby entry by the handshake: close, wait for sw_idle, isolate, then
    // take the power away
    write_register(12'h004, 32'h1);
    for (int i = 0; i < 100 && sw_idle !== 1'b1; i++)
      @(posedge hclk);
    if (sw_idle !== 1'b1)
      fail("sw_idle did not rise after close_sw");
    #1.3 iso_en = 1'b1;
    repeat (3) @(posedge hclk);
    #2.1 pwr_good_sw = 1'b0;
    repeat (6) @(posedge hclk);
    read_register(12'h008, status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS.sw_open is %b in standby", status[1]));

    // The window starts at a fixed time, which the simulator's activity start
    // must match, and ends the run
    if ($realtime > window_from_ns)
      $fatal(1, "IDLE STANDBY FAIL: standby entry ended at %0t, after the window's start at %0d ns", $realtime,
             window_from_ns);
    #(window_from_ns - $realtime);
    in_window = 1;
    $display("%t: idle window of %0d cycles starts, iso_en %b, pwr_good_sw %b", $realtime, window_cycles, iso_en,
             pwr_good_sw);
    #(window_cycles * hclk_period);
    if (iso_en !== 1'b1 || pwr_good_sw !== 1'b0 || sw_idle !== 1'b1)
      fail($sformatf("standby left during the window: iso_en %b, pwr_good_sw %b, sw_idle %b", iso_en, pwr_good_sw,
                     sw_idle));
    if (errors != 0)
      $fatal(1, "IDLE STANDBY FAIL: %0d errors", errors);
    $display("IDLE STANDBY PASS");
    $finish;
  end

endmodule
