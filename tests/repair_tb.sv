// March, repair words, fuse load and retest with stuck columns, on the gate-level netlist
`timescale 1ns/1ps

module repair_tb;

  import sram_fault_pkg::*;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int MOST_BANKS = 16;
  localparam int NUM_AON = 4;
  localparam int HRESETN_CYCLES = 22;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_STATUS = 12'h008;
  localparam logic [11:0] R_ECC_COUNT = 12'h014;
  localparam logic [11:0] R_BIST_CMD = 12'h040;
  localparam logic [11:0] R_BIST_CFG = 12'h044;
  localparam logic [11:0] R_BIST_RESULT = 12'h048;
  localparam logic [11:0] R_BIST_REPAIRABLE = 12'h04C;
  localparam logic [11:0] R_FAIL = 12'h080;
  localparam logic [11:0] R_REPAIR = 12'h100;
  localparam logic [11:0] R_FUSE_STATUS = 12'h140;
  localparam logic [3:0] IR_REPAIR = 4'h4;

  // Bank count of the netlist, from +banks=N, which the make include reads
  // off its macros
  int banks;
  logic [15:0] all_banks;

  // Injected faults
  // Two always-on banks and three switched banks, one in the east column and
  // one the last bank, whose number is set once the count is read, and a bank
  // with two faulty columns in each domain. Each value is the one that the
  // data path's test words 0x00000000 and 0xffffffff write the other way, so
  // every fault also shows in port reads before repair.
  localparam int FAULTS = 7;
  int fault_bank [FAULTS] = '{0, 2, 2, 6, 6, 9, -1};
  int fault_column [FAULTS] = '{5, 13, 34, 0, 31, 38, 22};
  bit fault_value [FAULTS] = '{1, 0, 0, 0, 1, 1, 1};

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        hresetn = 1'b0;
  logic        trstn = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  wire         tdo_en;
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

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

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
    .iso_en        (1'b0),
    .pwr_good_sw   (1'b1),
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

  // Fuse bank
  // The stream restarts at its first word on every hresetn. A word is taken
  // at an edge where fuse_valid and fuse_ready are both high.
  logic [15:0] fuse_words [MOST_BANKS + 1];
  int fuse_length = 1;
  int fuse_position = 0;

  initial fuse_words[0] = 16'hA500;

  always @(posedge hclk) begin
    bit taken;
    taken = hresetn && fuse_valid && fuse_ready === 1'b1;
    #0.5;
    if (!hresetn)
      fuse_position = 0;
    else if (taken)
      fuse_position++;
    fuse_valid = hresetn && fuse_position < fuse_length;
    fuse_data = fuse_position < fuse_length ? fuse_words[fuse_position] : 16'h0000;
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

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic response;
    transfer(REG, 1'b1, {2'b00, address}, value, unused, response);
    if (response !== 1'b0)
      fail($sformatf("write of register 0x%h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic response;
    transfer(REG, 1'b0, {2'b00, address}, '0, value, response);
    if (response !== 1'b0)
      fail($sformatf("read of register 0x%h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_status(input int bit_index, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(R_STATUS, status);
      if (status[bit_index] === 1'b1)
        return;
    end
    fail($sformatf("%s: STATUS[%0d] not set after %0d reads", what, bit_index, limit));
  endtask

  // TAP: inputs on the falling edge, tdo taken on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_repair(output logic [16*MOST_BANKS-1:0] chain);
    logic out;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, out);
    tap_step(0, 0, out);

    // instruction
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_REPAIR[i], out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);

    // data register
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    chain = '0;
    for (int i = 0; i < 16 * banks; i++) begin
      tap_step(i == 16 * banks - 1, 0, out);
      chain[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  function automatic logic [40:0] faulty_columns(int bank);
    return stuck_at_0[bank][40:0] | stuck_at_1[bank][40:0];
  endfunction

  function automatic int count_ones(logic [40:0] value);
    int count = 0;
    for (int i = 0; i < 41; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Repair word that the analyzer must give: failing logical columns lowest
  // first onto the spares that did not fail, spare 0 first
  function automatic logic [15:0] expected_word(logic [40:0] columns);
    logic [15:0] word = '0;
    int spare = 0;
    for (int c = 0; c < 39; c++)
      if (columns[c]) begin
        while (spare < 2 && columns[39 + spare])
          spare++;
        if (spare < 2) begin
          word[8 * spare +: 7] = {1'b1, 6'(c)};
          word[8 * spare + 7] = ^word[8 * spare +: 7];
          spare++;
        end
      end
    return word;
  endfunction

  function automatic string domain(int bank);
    return bank < NUM_AON ? "VDD" : "VDD_SW";
  endfunction

  task automatic run_march(input string what);
    write_register(R_BIST_CMD, 32'h1);
    wait_status(4, 2000, what);
  endtask

  task automatic check_fail_map(input int bank, input logic [40:0] expected, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [40:0] map;
    read_register(R_FAIL + 12'(8 * bank), low);
    read_register(R_FAIL + 12'(8 * bank + 4), high);
    map = {high[8:0], low};
    if (high[31:9] !== '0 || map !== expected)
      fail($sformatf("%s: bank %0d (%s) fails columns %011h, expected %011h", what, bank, domain(bank),
                     map, expected));
  endtask

  // Port traffic of one bank
  // Every word is written by one port and read by the other. Reads that the
  // ECC corrected or refused are counted, so the same words show the faults
  // before repair and their absence after it.
  task automatic bank_traffic(input int bank, input bit expect_clean, output int corrected, output int refused);
    logic [31:0] patterns [4];
    logic [31:0] value;
    logic [31:0] counts;
    logic response;
    patterns[0] = 32'h0000_0000;
    patterns[1] = 32'hFFFF_FFFF;
    patterns[2] = 32'hA5A5_A5A5 ^ 32'(bank);
    patterns[3] = $urandom();
    refused = 0;
    write_register(R_ECC_COUNT, 32'h0);
    for (int n = 0; n < 8; n++) begin
      logic [13:0] address;
      logic [31:0] data;
      int writer;
      writer = n % 2;
      address = 14'(bank * 1024 + 4 * ((37 * n + 11 * bank) % 256));
      data = n < 4 ? patterns[n] : ~patterns[n - 4];
      transfer(writer, 1'b1, address, data, value, response);
      if (response !== 1'b0)
        fail($sformatf("write of 0x%h answered %b", address, response));
      transfer(1 - writer, 1'b0, address, '0, value, response);
      if (response === 1'b1)
        refused++;
      else if (response !== 1'b0 || value !== data)
        fail($sformatf("bank %0d: read of 0x%h gave %h with response %b, written %h", bank, address, value,
                       response, data));
    end
    read_register(R_ECC_COUNT, counts);
    corrected = int'(counts[15:0]) + int'(counts[31:16]);
    if (expect_clean && (corrected != 0 || refused != 0))
      fail($sformatf("traffic after repair: bank %0d (%s) had %0d corrected and %0d refused reads", bank,
                     domain(bank), corrected, refused));
  endtask

  initial begin
    logic [40:0] columns [MOST_BANKS];
    logic [15:0] words [MOST_BANKS];
    logic [15:0] failed;
    logic [15:0] repairable;
    logic [15:0] spare_failed;
    logic [16*MOST_BANKS-1:0] chain;
    logic [31:0] value;
    string extra;

    if (!$value$plusargs("banks=%d", banks) || banks <= NUM_AON || banks > MOST_BANKS)
      $fatal(1, "give +banks=N, the bank count of the netlist");
    all_banks = 16'((1 << banks) - 1);
    fault_bank[FAULTS - 1] = banks - 1;

    // Faults
    clear_faults();
    for (int i = 0; i < FAULTS; i++)
      if (fault_value[i])
        stuck_at_1[fault_bank[i]][fault_column[i]] = 1'b1;
      else
        stuck_at_0[fault_bank[i]][fault_column[i]] = 1'b1;

    // A bad input for the self-test: +extra_fault=BANK:COLUMN:VALUE
    if ($value$plusargs("extra_fault=%s", extra)) begin
      int bank;
      int column;
      int stuck;
      if ($sscanf(extra, "%d:%d:%d", bank, column, stuck) != 3 || bank >= banks || column > 40)
        $fatal(1, "give +extra_fault=BANK:COLUMN:VALUE");
      if (stuck != 0)
        stuck_at_1[bank][column] = 1'b1;
      else
        stuck_at_0[bank][column] = 1'b1;
      $display("extra fault: bank %0d column %0d stuck at %0d", bank, column, stuck);
    end

    failed = '0;
    repairable = '0;
    spare_failed = '0;
    for (int b = 0; b < banks; b++) begin
      columns[b] = faulty_columns(b);
      failed[b] = |columns[b];
      repairable[b] = count_ones(columns[b]) <= 2;
      spare_failed[b] = |columns[b][40:39];
      if (failed[b])
        $display("bank %2d (%s): faulty columns %011h, expected repair word %04h", b, domain(b), columns[b],
                 expected_word(columns[b]));
    end

    // Reset, and a fuse stream of a header alone: no repair
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #0.5 hresetn = 1'b1;
    trstn = 1'b1;
    wait_status(2, 100, "fuse load without repair");
    wait_status(1, 100, "switched banks open");
    expect_register(R_FUSE_STATUS, 32'h0000_0001, "fuse load without repair");

    // First March, all 41 columns
    write_register(R_CTRL, 32'h0);
    write_register(R_BIST_CFG, 32'h0);
    run_march("first March");
    expect_register(R_BIST_RESULT, {all_banks, failed}, "first March: BIST_RESULT");
    expect_register(R_BIST_REPAIRABLE, {spare_failed, repairable}, "first March: BIST_REPAIRABLE");
    for (int b = 0; b < banks; b++)
      check_fail_map(b, columns[b], "first March");
    $display("%t: first March done, banks failed %04h", $realtime, failed);

    // Repair words by the register port
    for (int b = 0; b < banks; b++) begin
      read_register(R_REPAIR + 12'(4 * b), value);
      words[b] = value[31:16];
      if (words[b] !== expected_word(columns[b]))
        fail($sformatf("analyzer word of bank %0d (%s) is %04h, expected %04h for columns %011h", b, domain(b),
                       words[b], expected_word(columns[b]), columns[b]));
      if (value[15:0] !== 16'h0)
        fail($sformatf("repair word in use of bank %0d is %04h before any repair", b, value[15:0]));
    end

    // The same words by the TAP
    tap_read_repair(chain);
    for (int b = 0; b < banks; b++)
      if (chain[16 * b +: 16] !== words[b])
        fail($sformatf("TAP REPAIR word of bank %0d reads %04h, register %04h", b, chain[16 * b +: 16], words[b]));

    // Faults on the data path before repair
    for (int b = 0; b < banks; b++) begin
      int corrected;
      int refused;
      bank_traffic(b, 1'b0, corrected, refused);
      if (failed[b] && corrected + refused == 0)
        fail($sformatf("traffic before repair: bank %0d (%s) showed none of its faults", b, domain(b)));
      if (!failed[b] && corrected + refused != 0)
        fail($sformatf("traffic before repair: bank %0d without faults had %0d corrected and %0d refused reads", b,
                       corrected, refused));
      if (failed[b])
        $display("traffic before repair: bank %2d: %0d corrected, %0d refused", b, corrected, refused);
    end

    // Fuse words after a reset
    fuse_words[0] = {8'hA5, 8'(banks)};
    for (int b = 0; b < banks; b++)
      fuse_words[1 + b] = words[b];
    fuse_length = banks + 1;
    @(posedge hclk);
    #0.5 hresetn = 1'b0;
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #0.5 hresetn = 1'b1;
    wait_status(2, 200, "fuse load of the repair words");
    wait_status(1, 100, "switched banks open after the fuse load");
    expect_register(R_FUSE_STATUS, {16'h0, 8'(banks), 8'h01}, "fuse load of the repair words");
    for (int b = 0; b < banks; b++)
      expect_register(R_REPAIR + 12'(4 * b), {16'h0, words[b]}, $sformatf("repair word of bank %0d from the fuses", b));

    // Retests through the steering
    // A solid background writes every column alike, so a spare that copies
    // the wrong column would pass it. The checkerboard gives neighbouring
    // columns opposite values.
    write_register(R_CTRL, 32'h2);
    for (int background = 0; background < 2; background++) begin
      string what;
      what = background == 0 ? "retest" : "retest, checkerboard";
      write_register(R_BIST_CFG, 32'(background));
      run_march(what);
      read_register(R_BIST_RESULT, value);
      if (value !== {all_banks, 16'h0})
        fail($sformatf("%s: BIST_RESULT %h, expected %h", what, value, {all_banks, 16'h0}));
      for (int b = 0; b < banks; b++)
        check_fail_map(b, '0, what);
      $display("%t: %s done, BIST_RESULT %h", $realtime, what, value);
    end
    write_register(R_CTRL, 32'h0);
    write_register(R_BIST_CFG, 32'h0);

    // Traffic through the spares
    for (int b = 0; b < banks; b++) begin
      int corrected;
      int refused;
      bank_traffic(b, 1'b1, corrected, refused);
    end

    if (errors == 0)
      $display("REPAIR PROOF PASS");
    else
      $error("REPAIR PROOF FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $error("REPAIR PROOF FAIL: watchdog");
    $finish;
  end

endmodule
