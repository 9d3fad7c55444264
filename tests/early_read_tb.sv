// Isolation under a byte write and a read of one switched bank, on the RTL
`timescale 1ns/1ps

module early_read_tb;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        hresetn = 1'b0;
  logic        trstn = 1'b0;
  wire         tdo;
  wire         tdo_en;
  logic        iso_en = 1'b0;
  logic        pwr_good_sw = 1'b1;
  wire         sw_idle;
  wire         reg_irq;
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
  longint edges = 0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  always @(posedge hclk)
    edges++;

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
    hsize[port] = 3'd2;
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

  task automatic write_word(input int port, input logic [13:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic response;
    transfer(port, 1'b1, address, data, value, response);
    if (response !== 1'b0)
      fail($sformatf("port %0d: write of 0x%h answered %b", port, address, response));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit);
    logic [31:0] status;
    logic response;
    for (int i = 0; i < limit; i++) begin
      transfer(REG, 1'b0, 14'h008, '0, status, response);
      if (status[bit_index] === level)
        return;
    end
    fail($sformatf("STATUS[%0d] did not reach %b", bit_index, level));
  endtask

  // DMA read of a switched word, with a CPU byte write of another word of
  // the same bank taken at the same edge when with_write is set. iso_en rises
  // in the first data phase, after both were admitted. Gives the edges from
  // the address phase to the end of the read and its response.
  task automatic closing_read(input bit with_write, output int taken, output logic response);
    longint start;
    @(posedge hclk);
    #0.5;
    hsel[DMA] = 1'b1;
    htrans[DMA] = 2'b10;
    hwrite[DMA] = 1'b0;
    haddr[DMA] = 14'h1440;
    hsize[DMA] = 3'd2;
    if (with_write) begin
      hsel[CPU] = 1'b1;
      htrans[CPU] = 2'b10;
      hwrite[CPU] = 1'b1;
      haddr[CPU] = 14'h1481;
      hsize[CPU] = 3'd0;
    end
    @(posedge hclk);
    start = edges;
    if (hreadyout[DMA] !== 1'b1 || (with_write && hreadyout[CPU] !== 1'b1))
      fail("the ports were not ready for the address phases");
    #0.5;
    hsel[DMA] = 1'b0;
    htrans[DMA] = 2'b00;
    hsel[CPU] = 1'b0;
    htrans[CPU] = 2'b00;
    hsize[CPU] = 3'd2;
    hwdata[CPU] = 32'h0000A500;
    #0.8 iso_en = 1'b1;
    do @(posedge hclk); while (hreadyout[DMA] !== 1'b1 && edges - start < 50);
    taken = int'(edges - start);
    response = hresp[DMA];

    // Reopen
    repeat (4) @(posedge hclk);
    #1.7 iso_en = 1'b0;
    wait_status(1, 1'b1, 20);
  endtask

  initial begin
    int alone;
    int beside;
    logic alone_response;
    logic beside_response;

    repeat (20) @(posedge hclk);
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
    write_word(CPU, 14'h1440, 32'h5EED0010);
    write_word(CPU, 14'h1480, 32'h5EED0020);

    // A write to a bank that closes under it must not take the bank from
    // the other port's read, so the read ends as it does alone
    closing_read(1'b0, alone, alone_response);
    closing_read(1'b1, beside, beside_response);
    $display("DMA read at isolation: %0d edges alone, %0d beside the CPU byte write; responses %b and %b",
             alone, beside, alone_response, beside_response);
    if (alone_response !== 1'b1 || beside_response !== 1'b1)
      fail("a read of a bank closed under it did not answer ERROR");
    if (beside != alone)
      fail($sformatf("the read took %0d edges beside the write and %0d alone", beside, alone));

    if (errors == 0)
      $display("EARLY READ PASS");
    else
      $error("EARLY READ FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $error("EARLY READ FAIL: watchdog");
    $finish;
  end

endmodule
