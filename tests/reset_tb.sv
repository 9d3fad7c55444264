// Both resets at their minimum lengths from an all-unknown start, on the gate-level netlist
`timescale 1ns/1ps

module reset_tb;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int TRSTN_CYCLES = 2;
  localparam int WATCH_CYCLES = 400;
  localparam logic [31:0] IDCODE = 32'h15A12001;

  // ID[7:0], which a metal-only change raises, from +id_revision=HEX, and
  // ID[15:8] from +banks=N, the count of the netlist's macros. The part's
  // minimum hresetn length comes from +hresetn_cycles=N.
  logic [7:0]  id_revision = 8'h01;
  int          banks;
  int          hresetn_cycles = 16;

  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        hresetn = 1'b0;
  logic        trstn = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo, tdo_en;
  wire         sw_idle, reg_irq, fuse_ready;
  wire         cpu_hreadyout, cpu_hresp, dma_hreadyout, dma_hresp, reg_hreadyout, reg_hresp;
  wire  [31:0] cpu_hrdata, dma_hrdata, reg_hrdata;
  wire  [7:0]  scan_out;

  logic        reg_hsel = 1'b0;
  logic [11:0] reg_haddr = '0;
  logic [1:0]  reg_htrans = '0;

  bit watching = 0;
  int errors = 0;
  int unknown_cycles = 0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  initial begin
    #9.3;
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
    .cpu_hsel      (1'b0),
    .cpu_haddr     ('0),
    .cpu_htrans    ('0),
    .cpu_hwrite    (1'b0),
    .cpu_hsize     (3'd2),
    .cpu_hready    (cpu_hreadyout),
    .cpu_hwdata    ('0),
    .cpu_hrdata    (cpu_hrdata),
    .cpu_hreadyout (cpu_hreadyout),
    .cpu_hresp     (cpu_hresp),
    .dma_hsel      (1'b0),
    .dma_haddr     ('0),
    .dma_htrans    ('0),
    .dma_hwrite    (1'b0),
    .dma_hsize     (3'd2),
    .dma_hready    (dma_hreadyout),
    .dma_hwdata    ('0),
    .dma_hrdata    (dma_hrdata),
    .dma_hreadyout (dma_hreadyout),
    .dma_hresp     (dma_hresp),
    .reg_hsel      (reg_hsel),
    .reg_haddr     (reg_haddr),
    .reg_htrans    (reg_htrans),
    .reg_hwrite    (1'b0),
    .reg_hsize     (3'd2),
    .reg_hready    (reg_hreadyout),
    .reg_hwdata    ('0),
    .reg_hrdata    (reg_hrdata),
    .reg_hreadyout (reg_hreadyout),
    .reg_hresp     (reg_hresp),
    .fuse_data     ('0),
    .fuse_valid    (1'b0),
    .fuse_ready    (fuse_ready)
  );

  // Every output but the read data buses and scan_out, which carry data
  // that may be unknown, and tdo, which only counts while tdo_en is high
  wire [9:0] controls = {cpu_hreadyout, cpu_hresp, dma_hreadyout, dma_hresp, reg_hreadyout, reg_hresp,
                         reg_irq, fuse_ready, tdo_en, sw_idle};
  string control_name [10] = '{"cpu_hreadyout", "cpu_hresp", "dma_hreadyout", "dma_hresp", "reg_hreadyout",
                               "reg_hresp", "reg_irq", "fuse_ready", "tdo_en", "sw_idle"};

  function automatic void check_known(string clock);
    bit bad = 0;
    for (int i = 0; i < 10; i++)
      if ($isunknown(controls[9 - i])) begin
        bad = 1;
        if (unknown_cycles < 3) begin
          errors++;
          $display("%t: ERROR %s unknown after reset (%s edge)", $realtime, control_name[i], clock);
        end
      end
    if (tdo_en === 1'b1 && $isunknown(tdo)) begin
      bad = 1;
      if (unknown_cycles < 3) begin
        errors++;
        $display("%t: ERROR tdo unknown while tdo_en is high", $realtime);
      end
    end
    if (bad)
      unknown_cycles++;
  endfunction

  always @(negedge hclk)
    if (watching)
      check_known("hclk");

  always @(posedge tck)
    if (watching)
      check_known("tck");

  task automatic tap_step(input bit tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  function automatic int unknown_controls();
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += $isunknown(controls[i]);
    return count;
  endfunction

  // Both resets held low for exactly their minimum lengths, hresetn released
  // in step with hclk and trstn at no particular phase. They are low from
  // power-up, or rise with the supply and fall later while the clocks have
  // run some cycles from the unknown state.
  initial begin
    string power_up;
    if (!$value$plusargs("power_up=%s", power_up) || !(power_up inside {"reset_low", "reset_high"}))
      $fatal(1, "give +power_up=reset_low or +power_up=reset_high");
    void'($value$plusargs("id_revision=%h", id_revision));
    void'($value$plusargs("hresetn_cycles=%d", hresetn_cycles));
    if (!$value$plusargs("banks=%d", banks) || banks < 1 || banks > 16)
      $fatal(1, "give +banks=N, the bank count of the netlist");
    if (power_up == "reset_high") begin
      hresetn = 1'b1;
      trstn = 1'b1;
      repeat (10) @(posedge hclk);
      #2.9;
      $display("%t: %0d of 10 controls unknown before reset", $realtime, unknown_controls());
      hresetn = 1'b0;
      trstn = 1'b0;
    end else begin
      #1 $display("%t: %0d of 10 controls unknown 1 ns into reset", $realtime, unknown_controls());
    end
    fork
      begin
        repeat (hresetn_cycles) @(posedge hclk);
        #0.5 hresetn = 1'b1;
      end
      begin
        #(TRSTN_CYCLES * TCK_PERIOD + 0.7) trstn = 1'b1;
      end
    join
    $display("%t: both resets released", $realtime);
    @(negedge hclk);
    watching = 1;
    repeat (WATCH_CYCLES) @(posedge hclk);

    // First accesses: the ID register and the IDCODE
    begin
      logic [31:0] id;
      logic [31:0] code;
      logic out;
      @(posedge hclk);
      #0.5;
      reg_hsel = 1'b1;
      reg_htrans = 2'b10;
      reg_haddr = 12'h000;
      @(posedge hclk);
      #0.5;
      reg_hsel = 1'b0;
      reg_htrans = 2'b00;
      do @(posedge hclk); while (reg_hreadyout !== 1'b1 && $realtime < 10us);
      id = reg_hrdata;
      if (id !== {16'h4D42, 8'(banks), id_revision} || reg_hresp !== 1'b0) begin
        errors++;
        $display("%t: ERROR ID register read %h with response %b, expected %h", $realtime, id, reg_hresp,
                 {16'h4D42, 8'(banks), id_revision});
      end

      tap_step(0, out);
      tap_step(1, out);
      tap_step(0, out);
      tap_step(0, out);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, out);
        code[i] = out;
      end
      tap_step(1, out);
      tap_step(0, out);
      if (code !== IDCODE) begin
        errors++;
        $display("%t: ERROR IDCODE read %h after trstn", $realtime, code);
      end
      $display("ID read %h, IDCODE read %h", id, code);
    end

    $display("controls watched for %0d hclk cycles after reset, cycles with an unknown: %0d",
             WATCH_CYCLES, unknown_cycles);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
