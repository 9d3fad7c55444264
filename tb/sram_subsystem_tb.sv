// Self-checking testbench of the SRAM subsystem
`timescale 1ns / 1ps

module sram_subsystem_tb;

  import sram_fault_pkg::*;

  // register map
  localparam logic [11:0] R_ID              = 12'h000;
  localparam logic [11:0] R_CTRL            = 12'h004;
  localparam logic [11:0] R_STATUS          = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] R_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] R_ECC_COUNT       = 12'h014;
  localparam logic [11:0] R_ECC_LOG         = 12'h018;
  localparam logic [11:0] R_INJ_DATA        = 12'h01C;
  localparam logic [11:0] R_INJ_CTRL        = 12'h020;
  localparam logic [11:0] R_BIST_CMD        = 12'h040;
  localparam logic [11:0] R_BIST_CFG        = 12'h044;
  localparam logic [11:0] R_BIST_RESULT     = 12'h048;
  localparam logic [11:0] R_BIST_REPAIRABLE = 12'h04C;
  localparam logic [11:0] R_TBIST_RESULT    = 12'h050;
  localparam logic [11:0] R_ELEMENT         = 12'h060;
  localparam logic [11:0] R_FAIL            = 12'h080;
  localparam logic [11:0] R_REPAIR          = 12'h100;
  localparam logic [11:0] R_FUSE_STATUS     = 12'h140;

  // STATUS bits
  localparam int ST_SW_IDLE      = 0;
  localparam int ST_SW_OPEN      = 1;
  localparam int ST_FUSE_DONE    = 2;
  localparam int ST_BIST_BUSY    = 3;
  localparam int ST_BIST_DONE    = 4;
  localparam int ST_TBIST_BUSY   = 5;
  localparam int ST_TBIST_DONE   = 6;
  localparam int ST_PORTS_CLOSED = 7;

  // IRQ_STATUS bits
  localparam int IRQ_ECC_CORRECTED = 0;
  localparam int IRQ_ECC_UNCORR    = 1;
  localparam int IRQ_RMW_POISONED  = 2;
  localparam int IRQ_FUSE_ERROR    = 3;
  localparam int IRQ_BIST_DONE     = 4;
  localparam int IRQ_TBIST_DONE    = 5;
  localparam int IRQ_WRITE_LOST    = 6;
  localparam int IRQ_CMD_REFUSED   = 7;
  localparam int IRQ_CMD_DROPPED   = 8;

  // clocks and resets
  real     period_ns = 7.5;
  real     tck_ns = 50.0;
  logic    hclk = 0;
  logic    tck = 0;
  bit      tck_running = 1;
  bit      tck_stop_level = 0;
  logic    hresetn = 0;
  logic    trstn = 0;
  longint  edge_count = 0;

  // power, test and TAP inputs
  logic        iso_en = 0;
  logic        pwr_good_sw = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic        tms = 1;
  logic        tdi = 0;
  logic [15:0] fuse_data = '0;
  logic        fuse_valid = 0;

  wire         sw_idle;
  wire         reg_irq;
  wire         fuse_ready;
  wire         tdo;
  wire         tdo_en;
  wire [7:0]   scan_out;

  int      num_banks = 12;
  int      errors = 0;
  int      simultaneous_writes = 0;
  int      seed = 1;
  string   test_name = "workload";

  function automatic string port_name(int p);
    case (p)
      0: return "CPU";
      1: return "DMA";
      default: return "register";
    endcase
  endfunction

  bit      finished = 0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %s at %0.1f ns, cycle %0d: %s", test_name, $realtime, edge_count, message);
    if (errors >= 12)
      finish_bench();
  endfunction

  `include "sram_tb_bus.svh"
  `include "sram_tb_fuse.svh"
  `include "sram_tb_tap.svh"

  // device under test
  sram_subsystem dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tck            (tck),
    .trstn          (trstn),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .iso_en         (iso_en),
    .pwr_good_sw    (pwr_good_sw),
    .sw_idle        (sw_idle),
    .cpu_hsel       (bus_hsel[CPU]),
    .cpu_haddr      (bus_haddr[CPU]),
    .cpu_htrans     (bus_htrans[CPU]),
    .cpu_hwrite     (bus_hwrite[CPU]),
    .cpu_hsize      (bus_hsize[CPU]),
    .cpu_hready     (bus_hready[CPU]),
    .cpu_hwdata     (bus_hwdata[CPU]),
    .cpu_hrdata     (bus_hrdata[CPU]),
    .cpu_hreadyout  (bus_hreadyout[CPU]),
    .cpu_hresp      (bus_hresp[CPU]),
    .dma_hsel       (bus_hsel[DMA]),
    .dma_haddr      (bus_haddr[DMA]),
    .dma_htrans     (bus_htrans[DMA]),
    .dma_hwrite     (bus_hwrite[DMA]),
    .dma_hsize      (bus_hsize[DMA]),
    .dma_hready     (bus_hready[DMA]),
    .dma_hwdata     (bus_hwdata[DMA]),
    .dma_hrdata     (bus_hrdata[DMA]),
    .dma_hreadyout  (bus_hreadyout[DMA]),
    .dma_hresp      (bus_hresp[DMA]),
    .reg_hsel       (bus_hsel[REG]),
    .reg_haddr      (bus_haddr[REG][11:0]),
    .reg_htrans     (bus_htrans[REG]),
    .reg_hwrite     (bus_hwrite[REG]),
    .reg_hsize      (bus_hsize[REG]),
    .reg_hready     (bus_hready[REG]),
    .reg_hwdata     (bus_hwdata[REG]),
    .reg_hrdata     (bus_hrdata[REG]),
    .reg_hreadyout  (bus_hreadyout[REG]),
    .reg_hresp      (bus_hresp[REG]),
    .reg_irq        (reg_irq),
    .fuse_data      (fuse_data),
    .fuse_valid     (fuse_valid),
    .fuse_ready     (fuse_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("tck_ns=%f", tck_ns));
    forever begin
      #(period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge hclk)
    edge_count++;

  // tck starts at a random phase to hclk and can be stopped at either level
  initial begin
    #(tck_ns * 0.37);
    forever begin
      #(tck_ns / 2.0);
      if (tck_running || tck !== tck_stop_level)
        tck = ~tck;
    end
  end

  `include "sram_tb_tests.svh"

  // run selection
  initial begin
    int limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_faults();
    bench_init();
    limit_cycles = test_name == "ordering" ? 300000 : test_name == "transparent" ? 120000 : 60000;
    void'($value$plusargs("watchdog_cycles=%d", limit_cycles));
    fork
      begin
        #(period_ns * limit_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
        finish_bench();
      end
    join_none
    start_up();
    case (test_name)
      "workload":    test_workload();
      "traffic":     test_traffic();
      "ecc":         test_ecc();
      "transparent": test_transparent();
      "standby":     test_standby();
      "resets":      test_resets();
      "tap":         test_tap();
      "fuse":        test_fuse();
      "repair":      test_repair();
      "march_close": test_march_close();
      "ordering":    test_ordering();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    tick(4);
    report_bound_misses();
    $display("%s: %0d cycles, %0d uncontended reads of %0d to %0d cycles, longest contended read %0d, longest write %0d",
             test_name, edge_count, uncontended_reads, uncontended_min, uncontended_max,
             contended_read_max, write_max);
    finish_bench();
  end

endmodule
