// Standby with every net of the switched region unknown, on the gate-level netlist
`timescale 1ns/1ps

module isolation_tb;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam logic [31:0] IDCODE = 32'h15A12001;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        hresetn = 1'b0;
  logic        trstn = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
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

  string entry;
  string exit_order;
  int errors = 0;
  bit watching = 0;
  int unknown_cycles = 0;

  // Bank count of the netlist, from +banks=N, which the make include reads
  // off its macros. Recovery writes a word of the last bank.
  int banks;
  logic [13:0] last_bank_word;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // tck runs apart from hclk, as in the chip
  initial begin
    #13.1;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  sram_subsystem dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trstn         (trstn),
    .tms           (tms),
    .tdi           (tdi),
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

  `include "switched_nets.svh"

  function automatic void fail(string message);
    errors++;
    $display("%t: ERROR %s", $realtime, message);
  endfunction

  // Every always-on flop, clock gate and output port must stay known while
  // the switched region is unknown or just powered, until sw_open rises
  function automatic void check_known(string when);
    int listed = 0;
    if (!$isunknown(always_on_q) && !$isunknown(output_q))
      return;
    unknown_cycles++;
    if (unknown_cycles > 3)
      return;
    for (int i = 0; i < ALWAYS_ON_FLOPS && listed < 10; i++)
      if ($isunknown(always_on_q[i])) begin
        fail($sformatf("%s: always-on flop %s is unknown", when, always_on_name[ALWAYS_ON_FLOPS - 1 - i]));
        listed++;
      end
    for (int i = 0; i < OUTPUT_PORTS && listed < 20; i++)
      if ($isunknown(output_q[i])) begin
        fail($sformatf("%s: output %s is unknown", when, output_name[OUTPUT_PORTS - 1 - i]));
        listed++;
      end
  endfunction

  // A clock gate's latch shows at GCLK only while hclk is high
  function automatic void check_gates(string when);
    if (!$isunknown(always_on_gclk))
      return;
    unknown_cycles++;
    if (unknown_cycles > 3)
      return;
    for (int i = 0; i < ALWAYS_ON_GATES; i++)
      if ($isunknown(always_on_gclk[i]))
        fail($sformatf("%s: always-on clock gate %s is unknown", when, always_on_gate_name[ALWAYS_ON_GATES - 1 - i]));
  endfunction

  always @(negedge hclk)
    if (watching)
      check_known(iso_en ? "iso_en high" : "after exit");

  always @(posedge hclk)
    if (watching) begin
      #1;
      check_gates(iso_en ? "iso_en high" : "after exit");
    end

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

  task automatic expect_read(input int port, input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic response;
    transfer(port, 1'b0, address, '0, value, response);
    if (response !== 1'b0 || value !== expected)
      fail($sformatf("port %0d: read of 0x%h gave %h with response %b, expected %h with OKAY",
                     port, address, value, response, expected));
  endtask

  task automatic expect_error(input int port, input bit write, input logic [13:0] address);
    logic [31:0] value;
    logic response;
    transfer(port, write, address, 32'h5A5A5A5A, value, response);
    if (response !== 1'b1)
      fail($sformatf("port %0d: access to closed 0x%h answered %b, expected ERROR", port, address, response));
  endtask

  task automatic write_word(input int port, input logic [13:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic response;
    transfer(port, 1'b1, address, data, value, response);
    if (response !== 1'b0)
      fail($sformatf("port %0d: write of 0x%h answered %b", port, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic response;
    transfer(REG, 1'b0, {2'b00, address}, '0, value, response);
    if (response !== 1'b0)
      fail($sformatf("register 0x%h answered %b", address, response));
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

  // TAP: inputs on the falling edge, tdo taken on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic read_idcode();
    logic [31:0] code;
    logic out;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, out);
      code[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (code !== IDCODE)
      fail($sformatf("IDCODE read %h", code));
  endtask

  // Edges of hclk from a time to the rise of sw_open
  task automatic expect_open(input realtime from);
    int edges = 0;
    while (sw_open_q !== 1'b1 && edges < 40) begin
      @(posedge hclk);
      if ($realtime > from)
        edges++;
      #0.5;
    end
    if (edges < 7 || edges > 8)
      fail($sformatf("sw_open rose at edge %0d after the later of pwr_good_sw and iso_en, expected 7 or 8", edges));
    else
      $display("%t: sw_open rose at edge %0d after exit", $realtime, edges);
  endtask

  initial begin
    realtime later;
    logic [31:0] status;

    if (!$value$plusargs("entry=%s", entry) || !(entry inside {"handshake", "early"}))
      $fatal(1, "give +entry=handshake or +entry=early");
    if (!$value$plusargs("exit=%s", exit_order) || !(exit_order inside {"power_first", "isolation_first"}))
      $fatal(1, "give +exit=power_first or +exit=isolation_first");
    if (!$value$plusargs("banks=%d", banks) || banks <= 4 || banks > 16)
      $fatal(1, "give +banks=N, the bank count of the netlist");
    last_bank_word = 14'((banks - 1) * 1024 + 'h20);

    // Reset, both at more than their minimum lengths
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

    // Traffic with the region open
    write_word(CPU, 14'h0010, 32'hCAFE0001);
    write_word(CPU, 14'h1410, 32'h5EED0005);
    write_word(DMA, 14'h0420, 32'hD0A00001);
    expect_read(CPU, 14'h0010, 32'hCAFE0001);
    expect_read(CPU, 14'h1410, 32'h5EED0005);
    expect_read(DMA, 14'h0420, 32'hD0A00001);

    // Standby entry. By the handshake: close, wait for sw_idle, isolate,
    // then power off. Early: isolate and lose the power a cycle later while
    // a read of a switched word is in flight, which must answer ERROR.
    @(negedge hclk);
    check_known("before isolation");
    if (errors != 0)
      $display("the start state was not fully known, so the result below is not meaningful");
    if (entry == "handshake") begin
      begin
        logic [31:0] unused;
        logic response;
        transfer(REG, 1'b1, 14'h004, 32'h1, unused, response);
      end
      for (int i = 0; i < 100 && sw_idle !== 1'b1; i++)
        @(posedge hclk);
      if (sw_idle !== 1'b1)
        fail("sw_idle did not rise after close_sw");
      #1.3 iso_en = 1'b1;
      watching = 1;
      repeat (3) @(posedge hclk);
      #2.1;
      force_switched();
      pwr_good_sw = 1'b0;
      $display("%t: switched region forced unknown, iso_en high", $realtime);
    end else begin
      fork
        begin
          logic [31:0] value;
          logic response;
          transfer(CPU, 1'b0, 14'h1410, '0, value, response);
          if (response !== 1'b1)
            fail($sformatf("read in flight at isolation answered %b with %h, expected ERROR", response, value));
        end
        begin
          wait (hsel[CPU] === 1'b1);
          do @(posedge hclk); while (hreadyout[CPU] !== 1'b1);
          @(posedge hclk);
          #1.3 iso_en = 1'b1;
          watching = 1;
          @(posedge hclk);
          #2.1;
          force_switched();
          pwr_good_sw = 1'b0;
          $display("%t: switched region forced unknown, iso_en high, a read in flight", $realtime);
        end
      join
    end

    // Always-on work in standby
    fork
      read_idcode();
      begin
        expect_read(CPU, 14'h0010, 32'hCAFE0001);
        expect_error(CPU, 1'b0, 14'h1410);
        expect_error(DMA, 1'b1, 14'h2000);
        write_word(DMA, 14'h0830, 32'hD0A00002);
        expect_read(DMA, 14'h0830, 32'hD0A00002);
        expect_read(CPU, 14'h0420, 32'hD0A00001);
        read_register(12'h008, status);
        if (status[1] !== 1'b0)
          fail($sformatf("STATUS.sw_open is %b in standby", status[1]));

        // A March in standby: the analyzer then reads the fail rows of the
        // switched banks through their clamps
        begin
          logic [31:0] unused;
          logic response;
          transfer(REG, 1'b1, 14'h040, 32'h1, unused, response);
        end
        wait_status(4, 1'b1, 2000);
        read_register(12'h048, status);
        if (status !== 32'h000F0000)
          fail($sformatf("BIST_RESULT is %h after a March in standby, expected 000f0000", status));

        // The March overwrote the always-on banks
        write_word(CPU, 14'h0010, 32'hCAFE0001);
        write_word(DMA, 14'h0830, 32'hD0A00002);
        expect_read(DMA, 14'h0010, 32'hCAFE0001);
        repeat (50) @(posedge hclk);
      end
    join

    // Exit in the order the run names
    if (exit_order == "power_first") begin
      #1.7;
      release_switched();
      pwr_good_sw = 1'b1;
      repeat (10) @(posedge hclk);
      #2.9 iso_en = 1'b0;
    end else begin
      #1.7 iso_en = 1'b0;
      repeat (10) @(posedge hclk);
      #2.9;
      release_switched();
      pwr_good_sw = 1'b1;
    end
    later = $realtime;
    $display("%t: exit (%s)", $realtime, exit_order);
    expect_open(later);
    @(negedge hclk);
    watching = 0;

    // Recovery: reopen, write before reading, and the always-on banks kept their words
    begin
      logic [31:0] unused;
      logic response;
      transfer(REG, 1'b1, 14'h004, 32'h0, unused, response);
    end
    write_word(CPU, 14'h1410, 32'h5EED0105);
    write_word(DMA, last_bank_word, 32'h5EED0100 | 32'(banks - 1));
    expect_read(CPU, 14'h1410, 32'h5EED0105);
    expect_read(CPU, last_bank_word, 32'h5EED0100 | 32'(banks - 1));
    expect_read(DMA, 14'h0010, 32'hCAFE0001);
    expect_read(DMA, 14'h0830, 32'hD0A00002);
    if ($isunknown({hreadyout[CPU], hresp[CPU], hreadyout[DMA], hresp[DMA], hreadyout[REG], hresp[REG],
                    reg_irq, fuse_ready, tdo_en, sw_idle}))
      fail("a control output is unknown after exit");

    $display("always-on flops watched: %0d, clock gates: %0d, output bits: %0d, cycles with an unknown: %0d",
             ALWAYS_ON_FLOPS, ALWAYS_ON_GATES, OUTPUT_PORTS, unknown_cycles);
    if (errors == 0)
      $display("ISOLATION PASS (%s entry, %s exit)", entry, exit_order);
    else
      $error("ISOLATION FAIL (%s entry, %s exit): %0d errors", entry, exit_order, errors);
    $finish;
  end

  initial begin
    #200us;
    $error("ISOLATION FAIL: watchdog");
    $finish;
  end

endmodule
