// Clock-gating cases of the gated 12-bank part, on its RTL or on a netlist
`timescale 1ns/1ps

module gating_tb;

  import sram_fault_pkg::*;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  // register map
  localparam logic [11:0] R_ID              = 12'h000;
  localparam logic [11:0] R_CTRL            = 12'h004;
  localparam logic [11:0] R_STATUS          = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] R_IRQ_ENABLE      = 12'h010;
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

  // STATUS and IRQ_STATUS bits
  localparam int ST_SW_IDLE      = 0;
  localparam int ST_SW_OPEN      = 1;
  localparam int ST_FUSE_DONE    = 2;
  localparam int ST_BIST_BUSY    = 3;
  localparam int ST_BIST_DONE    = 4;
  localparam int ST_TBIST_BUSY   = 5;
  localparam int ST_TBIST_DONE   = 6;
  localparam int ST_PORTS_CLOSED = 7;
  localparam int IRQ_BIST_DONE   = 4;
  localparam int IRQ_TBIST_DONE  = 5;
  localparam int IRQ_CMD_REFUSED = 7;

  // Latencies and bounds of the Interface specification, in cycles from E0
  localparam int READ_CYCLES = 5;
  localparam int ERROR_READ_CYCLES = 6;
  localparam int ADDRESS_ERROR_CYCLES = 2;
  localparam int READ_BOUND_ONE_SUBWORD = 17;
  localparam int MARCH_C_CYCLES = 2584;
  localparam int MARCH_C_OPERATIONS = 2560;
  localparam int TRANSPARENT_LIMIT = 6000;
  localparam logic [11:0] MARCH_C_ELEMENTS [8] = '{12'h021, 12'h0C5, 12'h095, 12'h0C7, 12'h097, 12'h001, 12'h000,
                                                   12'h000};

  // Cycles that the bench gives a hung transfer before it gives up on it
  localparam int TRANSFER_LIMIT = 300;

  // Idle styles of a port: select low, IDLE with the select high, IDLE with every other input random
  localparam int IDLE_DESELECTED = 0;
  localparam int IDLE_SELECTED = 1;
  localparam int IDLE_NOISE = 2;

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

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  initial begin
    #11.3;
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

  // results
  string case_name = "start-up";
  int    checks = 0;
  int    failures = 0;
  int    case_checks = 0;
  int    case_failures = 0;
  string failed_cases [$];

  // Only the first failures of a case are printed, so that a hung port cannot flood the log. The rest
  // are counted in the case's line.
  localparam int PRINTED_FAILURES = 40;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (case_failures <= PRINTED_FAILURES)
      $display("FAIL %s: %s (%0t)", case_name, message, $realtime);
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    case_checks++;
    if (ok)
      $display("PASS %s: %s", case_name, message);
    else
      fail(message);
  endfunction

  `include "sram_tb_tap.svh"

  function automatic string port_name(int p);
    case (p)
      CPU: return "CPU";
      DMA: return "DMA";
      default: return "register";
    endcase
  endfunction

  function automatic logic [13:0] word_address(int bank, int index);
    return {bank[3:0], index[7:0], 2'b00};
  endfunction

  function automatic logic [3:0] byte_lanes(logic [13:0] addr, logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << addr[1:0];
      3'd1: return addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] merge_lanes(logic [31:0] old, logic [31:0] data, logic [3:0] lanes);
    logic [31:0] mask;
    for (int i = 0; i < 4; i++)
      mask[8*i +: 8] = {8{lanes[i]}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic string size_name(logic [2:0] size);
    case (size)
      3'd0: return "byte";
      3'd1: return "halfword";
      default: return "word";
    endcase
  endfunction

  function automatic logic [15:0] repair_word(int column0, bit valid0);
    logic [7:0] low;
    low[5:0] = valid0 ? 6'(column0) : 6'd0;
    low[6] = valid0;
    low[7] = ^low[6:0];
    return {8'h00, low};
  endfunction

  // clock and sampling
  // Inputs change 0.5 ns after a rising edge. Outputs are taken 1 ns before it, which is what the
  // master samples at that edge, so the bench reads the same in the RTL and in a netlist.
  longint edge_count = 0;
  logic   seen_ready [3];
  logic   seen_resp [3];
  logic [31:0] seen_rdata [3];
  logic   seen_irq;
  logic   seen_sw_idle;
  logic   seen_fuse_ready;
  bit     in_data [3] = '{default: 1'b0};
  bit     watching = 0;
  int     idle_style [3] = '{default: IDLE_DESELECTED};

  always @(posedge hclk)
    edge_count++;

  task automatic edge_wait(input int cycles = 1);
    repeat (cycles) begin
      @(posedge hclk);
      #0.5;
    end
  endtask

  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2 - 1.0);
    for (int p = 0; p < 3; p++) begin
      seen_ready[p] = hreadyout[p];
      seen_resp[p] = hresp[p];
      seen_rdata[p] = hrdata[p];
    end
    seen_irq = reg_irq;
    seen_sw_idle = sw_idle;
    seen_fuse_ready = fuse_ready;
    // a port with no transfer in its data phase answers OKAY with no wait state
    if (watching && hresetn)
      for (int p = 0; p < 3; p++)
        if (!in_data[p] && (hreadyout[p] !== 1'b1 || hresp[p] !== 1'b0))
          fail($sformatf("%s port shows hreadyout %b and hresp %b with no transfer in its data phase",
                         port_name(p), hreadyout[p], hresp[p]));
  end

  // fuse bank: a header of no bank words after every hresetn, so the load ends without repair
  bit fuse_header_taken = 0;

  always @(posedge hclk)
    if (fuse_valid === 1'b1 && fuse_ready === 1'b1)
      fuse_header_taken = 1;

  always @(negedge hclk)
    if (!hresetn) begin
      fuse_header_taken = 0;
      fuse_valid = 1'b0;
      fuse_data = 16'h0000;
    end else begin
      fuse_valid = !fuse_header_taken;
      fuse_data = fuse_header_taken ? 16'h0000 : 16'hA500;
    end

  // bus master
  typedef struct {
    bit          timeout;
    bit          error;
    logic [31:0] rdata;
    longint      e0;
    longint      done;
    int          latency;
  } result_t;

  function automatic void drive_idle(int p);
    case (idle_style[p])
      IDLE_DESELECTED: begin
        hsel[p] = 1'b0;
        htrans[p] = 2'b00;
      end
      IDLE_SELECTED: begin
        hsel[p] = 1'b1;
        htrans[p] = 2'b00;
      end
      default: begin
        hsel[p] = 1'($urandom_range(0, 1));
        htrans[p] = 2'($urandom_range(0, 1));
        hwrite[p] = 1'($urandom_range(0, 1));
        haddr[p] = 14'($urandom());
        hsize[p] = 3'($urandom_range(0, 2));
      end
    endcase
  endfunction

  task automatic idle_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      for (int p = 0; p < 3; p++)
        if (!in_data[p] && idle_style[p] == IDLE_NOISE)
          drive_idle(p);
      edge_wait();
    end
  endtask

  // One transfer, with IDLE before and after it. Starts 0.5 ns after an edge and ends 0.5 ns after
  // the edge that completes it. The response must be OKAY or a two-cycle ERROR.
  task automatic transfer(input int p, input bit write, input logic [13:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output result_t result);
    longint start;
    longint first_error;
    result = '{timeout: 0, error: 0, rdata: '0, e0: 0, done: 0, latency: 0};
    hsel[p] = 1'b1;
    htrans[p] = 2'b10;
    hwrite[p] = write;
    haddr[p] = addr;
    hsize[p] = size;
    hwdata[p] = $urandom();
    start = edge_count;
    do
      edge_wait();
    while (seen_ready[p] !== 1'b1 && edge_count - start < TRANSFER_LIMIT);
    if (seen_ready[p] !== 1'b1) begin
      fail($sformatf("%s address phase of %04h not taken in %0d cycles", port_name(p), addr, TRANSFER_LIMIT));
      drive_idle(p);
      result.timeout = 1;
      return;
    end

    // data phase
    result.e0 = edge_count;
    in_data[p] = 1;
    drive_idle(p);
    hwdata[p] = write ? wdata : $urandom();
    first_error = -1;
    forever begin
      edge_wait();
      if (idle_style[p] == IDLE_NOISE)
        drive_idle(p);
      if (seen_ready[p] === 1'b1)
        break;
      if (seen_ready[p] !== 1'b0)
        fail($sformatf("%s hreadyout unknown in the data phase of %04h", port_name(p), addr));
      if (seen_resp[p] === 1'b1) begin
        if (first_error >= 0)
          fail($sformatf("%s ERROR of %04h longer than two cycles", port_name(p), addr));
        first_error = edge_count;
      end else if (seen_resp[p] !== 1'b0) begin
        fail($sformatf("%s hresp unknown in a wait state of %04h", port_name(p), addr));
      end
      if (edge_count - result.e0 >= TRANSFER_LIMIT) begin
        fail($sformatf("%s %s of %04h not done %0d cycles after its address phase", port_name(p),
                       write ? "write" : "read", addr, TRANSFER_LIMIT));
        result.timeout = 1;
        in_data[p] = 0;
        return;
      end
    end
    result.done = edge_count;
    result.latency = int'(result.done - result.e0);
    result.error = seen_resp[p] === 1'b1;
    result.rdata = seen_rdata[p];
    if (seen_resp[p] !== 1'b0 && seen_resp[p] !== 1'b1)
      fail($sformatf("%s hresp unknown at the end of %04h", port_name(p), addr));
    if (result.error && first_error != result.done - 1)
      fail($sformatf("%s ERROR of %04h without its first cycle", port_name(p), addr));
    if (!result.error && first_error >= 0)
      fail($sformatf("%s ERROR of %04h cut after its first cycle", port_name(p), addr));
    in_data[p] = 0;
  endtask

  // register port
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    result_t result;
    transfer(REG, 1'b1, {2'b00, addr}, 3'd2, data, result);
    if (!result.timeout && (result.error || result.latency != 1))
      fail($sformatf("register write %03h: %s after %0d cycles, due OKAY after 1", addr,
                     result.error ? "ERROR" : "OKAY", result.latency));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    result_t result;
    transfer(REG, 1'b0, {2'b00, addr}, 3'd2, '0, result);
    data = result.rdata;
    if (!result.timeout && (result.error || result.latency != 2))
      fail($sformatf("register read %03h: %s after %0d cycles, due OKAY after 2", addr,
                     result.error ? "ERROR" : "OKAY", result.latency));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: register %03h reads %08h, %08h under mask %08h due", what, addr, value, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit, output int cycles);
    logic [31:0] value;
    longint start;
    start = edge_count;
    cycles = -1;
    while (edge_count - start <= limit) begin
      reg_read(R_STATUS, value);
      if (value[bit_index] === level) begin
        cycles = int'(edge_count - start);
        return;
      end
    end
  endtask

  // data ports
  task automatic write_data(input int p, input logic [13:0] addr, input logic [2:0] size, input logic [31:0] data,
                            input string what);
    result_t result;
    transfer(p, 1'b1, addr, size, data, result);
    if (!result.timeout && result.error)
      fail($sformatf("%s: %s %s write of %04h answered ERROR", what, port_name(p), size_name(size), addr));
  endtask

  // a port writes a whole word and both ports let it retire
  task automatic preset_word(input int p, input logic [13:0] addr, input logic [31:0] data);
    write_data(p, addr, 3'd2, data, "preset");
    idle_cycles(12);
  endtask

  task automatic read_expect(input int p, input logic [13:0] addr, input logic [31:0] expected,
                             input int latency_min, input int latency_max, input string what);
    result_t result;
    transfer(p, 1'b0, addr, 3'd2, '0, result);
    if (result.timeout) begin
      check(0, $sformatf("%s: %s read of %04h never finished", what, port_name(p), addr));
      return;
    end
    check(!result.error && result.rdata === expected && result.latency >= latency_min &&
          result.latency <= latency_max,
          $sformatf("%s: %s read of %04h gave %s %08h after %0d cycles, OKAY %08h due after %0d to %0d", what,
                    port_name(p), addr, result.error ? "ERROR" : "OKAY", result.rdata, result.latency, expected,
                    latency_min, latency_max));
  endtask

  task automatic error_expect(input int p, input bit write, input logic [13:0] addr, input logic [2:0] size,
                              input int latency, input string what);
    result_t result;
    transfer(p, write, addr, size, 32'h5A5A_5A5A, result);
    if (result.timeout) begin
      check(0, $sformatf("%s: %s %s of %04h never finished", what, port_name(p), write ? "write" : "read", addr));
      return;
    end
    check(result.error && result.latency == latency,
          $sformatf("%s: %s %s %s of %04h answered %s after %0d cycles, ERROR due after %0d", what, port_name(p),
                    size_name(size), write ? "write" : "read", addr, result.error ? "ERROR" : "OKAY",
                    result.latency, latency));
  endtask

  // macros
  // A macro is enabled only for the accesses of the case, so an enable left on after a March, or a
  // write retired more than once, shows as a count.
  task automatic macro_quiet_expect(input int cycles, input string what);
    int busy [$];
    clear_macro_counts();
    idle_cycles(cycles);
    for (int b = 0; b < 16; b++)
      if (macro_enables[b] != 0)
        busy.push_back(b);
    check(busy.size() == 0, $sformatf("%s: no macro enabled in %0d idle cycles (%0d banks enabled%s)", what,
                                      cycles, busy.size(), busy.size() > 0 ? $sformatf(", bank %0d at %0d edges",
                                      busy[0], macro_enables[busy[0]]) : ""));
  endtask

  // broadcast field clocks
  // Only the RTL keeps the stages' hierarchy, so a netlist run counts nothing and says so.
  localparam int FIELD_GATES = 3;
  string field_gate_names [FIELD_GATES] = '{"u_bist_pipe", "u_switched.g_column[0].u_bist_pipe",
                                            "u_switched.g_column[1].u_bist_pipe"};
  int    field_edges [FIELD_GATES] = '{default: 0};

`ifndef NETLIST
  always @(posedge dut.u_bist_pipe.u_field_gate.gclk)
    field_edges[0]++;
  always @(posedge dut.u_switched.g_column[0].u_bist_pipe.u_field_gate.gclk)
    field_edges[1]++;
  always @(posedge dut.u_switched.g_column[1].u_bist_pipe.u_field_gate.gclk)
    field_edges[2]++;
`endif

  function automatic void clear_field_edges();
    foreach (field_edges[i])
      field_edges[i] = 0;
  endfunction

  // Every stage's field clock must give at least one edge an operation while a March runs, and none
  // while no March runs
  function automatic void field_clocks_expect(input int least, input int most, input string what);
`ifdef NETLIST
    $display("NOT RUN %s: %s: field clocks of the broadcast stages, internal nets that only the RTL names",
             case_name, what);
`else
    foreach (field_edges[i])
      check(field_edges[i] >= least && field_edges[i] <= most,
            $sformatf("%s: %0d edges of the field clock of %s, %0d to %0d due", what, field_edges[i],
                      field_gate_names[i], least, most));
`endif
  endfunction

  // reset and start-up
  int banks = 12;

  task automatic reset_pulse(input int cycles);
    watching = 0;
    hresetn = 1'b0;
    edge_wait(cycles);
  endtask

  task automatic wait_fuse_end(input int limit, output longint end_edge);
    longint start;
    start = edge_count;
    end_edge = -1;
    while (edge_count - start < limit) begin
      edge_wait();
      if (fuse_header_taken && seen_fuse_ready === 1'b0) begin
        end_edge = edge_count;
        return;
      end
    end
    fail($sformatf("fuse load not ended %0d cycles after hresetn", limit));
  endtask

  // Reset and start-up before every case, so each starts from the reset values. The memory keeps its
  // words over hresetn.
  task automatic start_up();
    logic [31:0] id;
    longint fuse_end;
    int cycles;
    for (int p = 0; p < 3; p++) begin
      idle_style[p] = IDLE_DESELECTED;
      drive_idle(p);
      in_data[p] = 0;
    end
    iso_en = 1'b0;
    pwr_good_sw = 1'b1;
    clear_faults();
    reset_pulse(22);
    hresetn = 1'b1;
    wait_fuse_end(400, fuse_end);
    watching = 1;
    reg_read(R_ID, id);
    banks = int'(id[15:8]);
    begin
      int given;
      if ($value$plusargs("banks=%d", given) && given != banks)
        fail($sformatf("ID gives %0d banks, the netlist has %0d", banks, given));
    end
    if (id[31:16] !== 16'h4D42 || banks < 10 || banks > 14)
      fail($sformatf("ID reads %08h", id));
    wait_status(ST_SW_OPEN, 1'b1, 60, cycles);
    if (cycles < 0)
      fail("STATUS.sw_open not set after hresetn");

    // March C- in the element store, also after a reset held from time zero
    for (int n = 0; n < 8; n++) begin
      logic [31:0] value;
      reg_read(R_ELEMENT + 12'(4 * n), value);
      check(value[11:0] === MARCH_C_ELEMENTS[n], $sformatf("ELEMENT %0d after hresetn reads %03h, %03h due", n,
                                                           value[11:0], MARCH_C_ELEMENTS[n]));
    end
  endtask

  // BIST helpers
  task automatic irq_wait(input int limit, output longint rise);
    longint start;
    start = edge_count;
    rise = -1;
    while (edge_count - start < limit) begin
      edge_wait();
      if (seen_irq === 1'b1) begin
        rise = edge_count - 1;
        return;
      end
    end
  endtask

  // Cycles run from the command's data-phase edge to the edge after which reg_irq is high, as the
  // sign-off's bench counts them
  task automatic march_by_register(output int cycles);
    result_t result;
    longint rise;
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    transfer(REG, 1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'h1, result);
    irq_wait(4000, rise);
    cycles = rise < 0 ? -1 : int'(rise - result.done);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  task automatic march_by_tap(output int cycles);
    logic [3:0] captured;
    longint start;
    longint rise;
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    tap_shift_ir(IR_BIST_CMD, captured);
    tap_command(4'h1);
    @(posedge hclk);
    #0.5;
    start = edge_count;
    irq_wait(4000, rise);
    cycles = rise < 0 ? -1 : int'(rise - start);
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  task automatic march_result_expect(input logic [15:0] failed, input logic [40:0] fail_map [16],
                                     input string what);
    logic [15:0] tested;
    tested = 16'((32'd1 << banks) - 1);
    reg_expect(R_STATUS, 32'h10, 32'h98, {what, ": STATUS with bist_done and the ports open"});
    reg_expect(R_BIST_RESULT, {tested, failed}, 32'hFFFF_FFFF, {what, ": BIST_RESULT"});
    reg_expect(R_BIST_REPAIRABLE, {16'h0000, tested}, 32'hFFFF_FFFF, {what, ": BIST_REPAIRABLE"});
    for (int b = 0; b < banks; b++) begin
      logic [15:0] word;
      int column;
      column = -1;
      for (int c = 40; c >= 0; c--)
        if (fail_map[b][c])
          column = c;
      word = column >= 0 ? repair_word(column, 1) : 16'h0;
      reg_expect(R_FAIL + 12'(8 * b), fail_map[b][31:0], 32'hFFFF_FFFF, $sformatf("%s: FAIL_LO %0d", what, b));
      reg_expect(R_FAIL + 12'(8 * b + 4), {23'd0, fail_map[b][40:32]}, 32'h1FF,
                 $sformatf("%s: FAIL_HI %0d", what, b));
      reg_expect(R_REPAIR + 12'(4 * b), {word, 16'h0}, 32'hFFFF_0000, $sformatf("%s: analyzer word %0d", what, b));
    end
  endtask

  function automatic void no_fail_map(output logic [40:0] fail_map [16]);
    for (int b = 0; b < 16; b++)
      fail_map[b] = '0;
  endfunction

  // one word a bank through each port, then read back by the other port
  task automatic bank_traffic(input int index, input string what);
    logic [31:0] values [16][2];
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 2; k++) begin
        values[b][k] = $urandom();
        write_data(k, word_address(b, index + k), 3'd2, values[b][k], what);
      end
    for (int b = 0; b < banks; b++) begin
      logic [31:0] data;
      data = $urandom();
      write_data(CPU, word_address(b, index + 1) | 14'd3, 3'd0, data, what);
      values[b][1] = merge_lanes(values[b][1], data, 4'b1000);
    end
    idle_cycles(12);
    for (int b = 0; b < banks; b++)
      for (int k = 0; k < 2; k++)
        read_expect(1 - k, word_address(b, index + k), values[b][k], READ_CYCLES, READ_CYCLES,
                    $sformatf("%s, bank %0d", what, b));
  endtask

  //
  // 1. A posted write, then the other port's read of that word with the first port idle
  //
  task automatic case_posted_write_other_read();
    int index;
    index = 16;
    for (int writer = 0; writer < 2; writer++)
      for (int n = 0; n < 2; n++) begin
        int bank;
        bank = n == 0 ? 1 : 9;
        for (int size = 2; size >= 0; size--)
          for (int gap = 0; gap <= 6; gap++) begin
            int reader;
            logic [13:0] addr;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] expected;
            result_t write_result;
            result_t read_result;
            string what;
            reader = 1 - writer;
            addr = word_address(bank, index);
            if (size == 0)
              addr = addr | 14'(gap % 4);
            else if (size == 1)
              addr = addr | 14'(2 * (gap % 2));
            index++;
            old_value = $urandom();
            new_value = $urandom();
            expected = merge_lanes(old_value, new_value, byte_lanes(addr, 3'(size)));
            what = $sformatf("%s %s write of %04h, %s read %0d cycles after its acknowledgement",
                             port_name(writer), size_name(3'(size)), addr, port_name(reader), gap);
            preset_word(reader, {addr[13:2], 2'b00}, old_value);
            clear_macro_counts();
            fork
              transfer(writer, 1'b1, addr, 3'(size), new_value, write_result);
              begin
                edge_wait(1 + gap);
                transfer(reader, 1'b0, {addr[13:2], 2'b00}, 3'd2, '0, read_result);
              end
            join
            check(!write_result.timeout && !write_result.error && write_result.latency == 1,
                  $sformatf("%s: write acknowledged with OKAY and no wait state (%0d cycles)", what,
                            write_result.latency));
            check(!read_result.timeout && !read_result.error && read_result.rdata === expected &&
                  read_result.latency <= READ_BOUND_ONE_SUBWORD,
                  $sformatf("%s: read gave %s %08h after %0d cycles, OKAY %08h due within %0d", what,
                            read_result.error ? "ERROR" : "OKAY", read_result.rdata, read_result.latency, expected,
                            READ_BOUND_ONE_SUBWORD));
            idle_cycles(24);
            begin
              int due;
              int others;
              due = size == 2 ? 2 : 3;
              others = 0;
              for (int b = 0; b < 16; b++)
                if (b != bank)
                  others += macro_enables[b];
              check(macro_operations[bank] == due && macro_enables[bank] == due && others == 0,
                    $sformatf("%s: %0d macro operations and %0d enables on bank %0d, %0d due, %0d on other banks",
                              what, macro_operations[bank], macro_enables[bank], bank, due, others));
            end
            read_expect(reader, {addr[13:2], 2'b00}, expected, READ_CYCLES, READ_CYCLES,
                        {what, ", read again"});
            read_expect(writer, {addr[13:2], 2'b00}, expected, READ_CYCLES, READ_CYCLES,
                        {what, ", writer's read"});
            transfer(writer, 1'b1, {addr[13:2], 2'b00}, 3'd2, ~expected, write_result);
            check(!write_result.timeout && !write_result.error && write_result.latency == 1,
                  $sformatf("%s: the writer's buffer is free for its next write (%0d cycles)", what,
                            write_result.latency));
            idle_cycles(12);
            read_expect(reader, {addr[13:2], 2'b00}, ~expected, READ_CYCLES, READ_CYCLES,
                        {what, ", next write"});
          end
      end
    own_and_other_writes();
    tested_bank_traffic();
    tested_bank_stream();
  endtask

  // A port posts byte writes of the tested bank back to back for a whole pass, so its buffer always
  // holds a write of the bank. The test must claim the bank, hold the writes in their data phase and
  // still finish, with every write acknowledged within the bound of the tested bank.
  task automatic tested_bank_stream();
    localparam int BANK = 3;
    localparam int WRITE_BOUND_TESTED = 37;
    localparam int STREAM_PASS_LIMIT = 14000;
    logic [31:0] values [16];
    longint start;
    int writes;
    int longest;
    bit done;
    for (int i = 0; i < 16; i++) begin
      values[i] = $urandom();
      write_data(i % 2, word_address(BANK, 16 * i + 5), 3'd2, values[i], "before the write stream");
    end
    idle_cycles(12);
    reg_write(R_BIST_CFG, 32'h30);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_TBIST_DONE);
    reg_write(R_BIST_CMD, 32'h2);
    start = edge_count;
    writes = 0;
    longest = 0;
    done = 0;
    while (!done && edge_count - start < STREAM_PASS_LIMIT) begin
      int i;
      logic [13:0] addr;
      logic [31:0] data;
      result_t result;
      i = writes % 16;
      addr = word_address(BANK, 16 * i + 5) | 14'(writes % 4);
      data = $urandom();
      transfer(writes % 3 == 2 ? DMA : CPU, 1'b1, addr, 3'd0, data, result);
      if (result.timeout || result.error)
        break;
      values[i] = merge_lanes(values[i], data, byte_lanes(addr, 3'd0));
      if (result.latency > longest)
        longest = result.latency;
      writes++;
      done = seen_irq === 1'b1;
    end
    check(done, $sformatf("transparent test under a stream of byte writes done %0d cycles after its start, within %0d",
                          edge_count - start, STREAM_PASS_LIMIT));
    check(longest <= WRITE_BOUND_TESTED, $sformatf("stream of %0d byte writes: longest acknowledged after %0d cycles, %0d allowed",
                                                   writes, longest, WRITE_BOUND_TESTED));
    if (!done) begin
      reg_write(R_BIST_CMD, 32'h8);
      idle_cycles(100);
    end
    reg_expect(R_TBIST_RESULT, 32'h2000, 32'h30FF, "transparent test under a write stream: done without a failure");
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_BIST_CFG, 32'h0);
    idle_cycles(12);
    for (int i = 0; i < 16; i++)
      read_expect(i % 2, word_address(BANK, 16 * i + 5), values[i], READ_CYCLES, READ_CYCLES,
                  "word written by the stream");
  endtask

  // A port reads its own posted write at once, and a port reads a word that both ports have posted,
  // its own write first, so that it waits for the other port's write to retire
  task automatic own_and_other_writes();
    localparam int READ_BOUND = 18;
    int index;
    index = 200;
    for (int writer = 0; writer < 2; writer++)
      for (int size = 2; size >= 0; size--)
        for (int bank = 2; bank <= 10; bank += 8) begin
          logic [13:0] addr;
          logic [31:0] old_value;
          logic [31:0] first_value;
          logic [31:0] second_value;
          logic [31:0] expected;
          result_t write_result;
          result_t second_result;
          result_t read_result;
          string what;
          addr = word_address(bank, index) | (size == 0 ? 14'(index % 4) : size == 1 ? 14'(2 * (index % 2)) : 14'd0);
          index++;
          old_value = $urandom();
          first_value = $urandom();
          second_value = $urandom();

          // own buffer
          expected = merge_lanes(old_value, first_value, byte_lanes(addr, 3'(size)));
          what = $sformatf("%s %s write of %04h read back by its own port at once", port_name(writer),
                           size_name(3'(size)), addr);
          preset_word(1 - writer, {addr[13:2], 2'b00}, old_value);
          transfer(writer, 1'b1, addr, 3'(size), first_value, write_result);
          transfer(writer, 1'b0, {addr[13:2], 2'b00}, 3'd2, '0, read_result);
          check(!write_result.timeout && !write_result.error && write_result.latency == 1 && !read_result.timeout &&
                !read_result.error && read_result.rdata === expected && read_result.latency == READ_CYCLES,
                $sformatf("%s: write in %0d cycles, read gave %s %08h after %0d cycles, OKAY %08h due after %0d", what,
                          write_result.latency, read_result.error ? "ERROR" : "OKAY", read_result.rdata,
                          read_result.latency, expected, READ_CYCLES));
          idle_cycles(24);

          // both buffers: the other port's write is acknowledged one edge later and its word stays
          expected = merge_lanes(merge_lanes(expected, first_value, byte_lanes(addr, 3'(size))), second_value,
                                 4'b1111);
          what = $sformatf("%s %s write then %s word write of %04h, read by %s", port_name(writer),
                           size_name(3'(size)), port_name(1 - writer), {addr[13:2], 2'b00}, port_name(writer));
          fork
            transfer(writer, 1'b1, addr, 3'(size), first_value, write_result);
            begin
              edge_wait(1);
              transfer(1 - writer, 1'b1, {addr[13:2], 2'b00}, 3'd2, second_value, second_result);
            end
          join
          transfer(writer, 1'b0, {addr[13:2], 2'b00}, 3'd2, '0, read_result);
          check(!write_result.timeout && !write_result.error && !second_result.timeout && !second_result.error &&
                second_result.done == write_result.done + 1 && !read_result.timeout && !read_result.error &&
                read_result.rdata === second_value && read_result.latency <= READ_BOUND,
                $sformatf("%s: writes acknowledged at edges %0d and %0d, read gave %s %08h after %0d cycles, OKAY %08h due within %0d",
                          what, write_result.done, second_result.done, read_result.error ? "ERROR" : "OKAY",
                          read_result.rdata, read_result.latency, second_value, READ_BOUND));
          idle_cycles(24);
          read_expect(1 - writer, {addr[13:2], 2'b00}, second_value, READ_CYCLES, READ_CYCLES,
                      {what, ", read again"});
        end
  endtask

  // Posted writes and the other port's reads on the bank under transparent test, aimed at the word that
  // the test is due to reach, so that reads meet the test's word lock
  task automatic tested_bank_traffic();
    localparam int BANK = 1;
    localparam int READ_BOUND_TESTED = 23;
    localparam int WRITE_BOUND_TESTED = 37;
    logic [31:0] values [256];
    bit written [256];
    longint start;
    longint rise;
    int rounds;
    for (int i = 0; i < 256; i++)
      written[i] = 0;
    reg_write(R_BIST_CFG, 32'h10);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_TBIST_DONE);
    reg_write(R_BIST_CMD, 32'h2);
    start = edge_count;
    rounds = 0;
    while (seen_irq !== 1'b1 && edge_count - start < TRANSPARENT_LIMIT) begin
      int writer;
      int index;
      int size;
      int gap;
      logic [13:0] addr;
      logic [31:0] data;
      logic [31:0] old_value;
      result_t write_result;
      result_t read_result;
      writer = rounds % 2;
      index = (int'(edge_count - start) / 19 + rounds % 3) % 256;
      size = rounds % 5 == 4 ? 0 : 2;
      gap = rounds % 4;
      addr = word_address(BANK, index) | (size == 0 ? 14'(rounds % 4) : 14'd0);
      data = $urandom();
      old_value = values[index];
      if (size == 0 && !written[index]) begin
        size = 2;
        addr = word_address(BANK, index);
      end
      fork
        transfer(writer, 1'b1, addr, 3'(size), data, write_result);
        begin
          edge_wait(1 + gap);
          transfer(1 - writer, 1'b0, word_address(BANK, index), 3'd2, '0, read_result);
        end
      join
      values[index] = size == 2 ? data : merge_lanes(old_value, data, byte_lanes(addr, 3'(size)));
      written[index] = 1;
      check(!write_result.timeout && !write_result.error && write_result.latency <= WRITE_BOUND_TESTED &&
            !read_result.timeout && !read_result.error && read_result.rdata === values[index] &&
            read_result.latency <= READ_BOUND_TESTED,
            $sformatf("bank under transparent test: %s %s write of %04h in %0d cycles, %s read %0d cycles later gave %s %08h after %0d cycles, %08h due within %0d",
                      port_name(writer), size_name(3'(size)), addr, write_result.latency, port_name(1 - writer), gap,
                      read_result.error ? "ERROR" : "OKAY", read_result.rdata, read_result.latency, values[index],
                      READ_BOUND_TESTED));
      idle_cycles(rounds % 7);
      rounds++;
    end
    irq_wait(TRANSPARENT_LIMIT, rise);
    check(rise >= 0, $sformatf("transparent test under traffic done %0d cycles after its start, %0d rounds of traffic",
                               rise - start, rounds));
    reg_expect(R_TBIST_RESULT, 32'h2000, 32'h30FF, "transparent test under traffic: done without a failure");
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_BIST_CFG, 32'h0);
    for (int i = 0; i < 256; i++)
      if (written[i])
        read_expect(i % 2, word_address(BANK, i), values[i], READ_CYCLES, READ_CYCLES,
                    "word written under the transparent test");
  endtask

  //
  // 2. A transfer in the first cycle after an idle stretch, and after hresetn
  //
  task automatic first_cycle_reads(input logic [13:0] cpu_addr, input logic [31:0] cpu_value,
                                   input logic [13:0] dma_addr, input logic [31:0] dma_value,
                                   input logic [11:0] reg_addr, input logic [31:0] reg_value, input string what);
    fork
      read_expect(CPU, cpu_addr, cpu_value, READ_CYCLES, READ_CYCLES, what);
      read_expect(DMA, dma_addr, dma_value, READ_CYCLES, READ_CYCLES, what);
      reg_expect(reg_addr, reg_value, 32'hFFFF_FFFF, what);
    join
  endtask

  task automatic first_cycle_writes(input logic [13:0] cpu_addr, input logic [2:0] cpu_size,
                                    input logic [31:0] cpu_value, input logic [13:0] dma_addr,
                                    input logic [2:0] dma_size, input logic [31:0] dma_value, input string what);
    result_t cpu_result;
    result_t dma_result;
    fork
      transfer(CPU, 1'b1, cpu_addr, cpu_size, cpu_value, cpu_result);
      transfer(DMA, 1'b1, dma_addr, dma_size, dma_value, dma_result);
    join
    check(!cpu_result.timeout && !cpu_result.error && cpu_result.latency == 1,
          $sformatf("%s: CPU %s write of %04h acknowledged with OKAY in %0d cycles, 1 due", what,
                    size_name(cpu_size), cpu_addr, cpu_result.latency));
    check(!dma_result.timeout && !dma_result.error && dma_result.latency == 1,
          $sformatf("%s: DMA %s write of %04h acknowledged with OKAY in %0d cycles, 1 due", what,
                    size_name(dma_size), dma_addr, dma_result.latency));
  endtask

  task automatic case_first_cycle_after_idle();
    logic [13:0] cpu_word;
    logic [13:0] dma_word;
    logic [13:0] poisoned_word;
    logic [31:0] cpu_value;
    logic [31:0] dma_value;
    logic [31:0] data;
    logic [31:0] id;
    string style_name [3] = '{"select low", "IDLE with the select high", "IDLE with random inputs"};

    reg_read(R_ID, id);
    cpu_word = word_address(0, 40);
    dma_word = word_address(7, 41);
    poisoned_word = word_address(5, 42);
    cpu_value = $urandom();
    dma_value = $urandom();
    preset_word(CPU, cpu_word, cpu_value);
    preset_word(DMA, dma_word, dma_value);

    // a word whose check bits 0 and 1 are flipped reads as uncorrectable
    // Each port's arm bit clears when it encodes its word, so the next writes are clean. INJ_DATA has
    // no reset value, so it is written first.
    reg_write(R_INJ_DATA, 32'h0);
    reg_write(R_INJ_CTRL, 32'h0000_0103);
    preset_word(CPU, poisoned_word, $urandom());
    reg_expect(R_INJ_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "INJ_CTRL after the CPU's armed write");
    reg_write(R_INJ_CTRL, 32'h0000_0203);
    preset_word(DMA, poisoned_word + 14'd4, $urandom());
    reg_expect(R_INJ_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "INJ_CTRL after the DMA's armed write");
    fork
      preset_word(CPU, poisoned_word + 14'd8, cpu_value);
      preset_word(DMA, poisoned_word + 14'd12, dma_value);
    join
    read_expect(DMA, poisoned_word + 14'd8, cpu_value, READ_CYCLES, READ_CYCLES, "CPU write after its armed one");
    read_expect(CPU, poisoned_word + 14'd12, dma_value, READ_CYCLES, READ_CYCLES, "DMA write after its armed one");
    error_expect(CPU, 1'b0, poisoned_word + 14'd4, 3'd2, ERROR_READ_CYCLES, "DMA's armed write");
    reg_write(R_INJ_CTRL, 32'h0);

    for (int style = 0; style < 3; style++) begin
      string what;
      logic [31:0] scratch;
      for (int p = 0; p < 3; p++) begin
        idle_style[p] = style;
        drive_idle(p);
      end
      what = $sformatf("after 50 idle cycles, %s", style_name[style]);

      idle_cycles(50);
      first_cycle_reads(cpu_word, cpu_value, dma_word, dma_value, R_ID, id, {what, ", reads"});

      cpu_value = $urandom();
      dma_value = $urandom();
      scratch = $urandom();
      idle_cycles(50);
      fork
        first_cycle_writes(cpu_word, 3'd2, cpu_value, dma_word, 3'd2, dma_value, {what, ", writes"});
        begin
          result_t result;
          transfer(REG, 1'b1, {2'b00, R_INJ_DATA}, 3'd2, scratch, result);
          check(!result.timeout && !result.error && result.latency == 1,
                $sformatf("%s, writes: register write of INJ_DATA acknowledged with OKAY in %0d cycles, 1 due",
                          what, result.latency));
        end
      join

      // each word read by the other port, in the first cycle after the next stretch
      idle_cycles(50);
      first_cycle_reads(dma_word, dma_value, cpu_word, cpu_value, R_INJ_DATA, scratch,
                        {what, ", reads of the words just written"});

      // byte and halfword writes, whose read-modify-write starts in the first cycle
      data = $urandom();
      idle_cycles(50);
      first_cycle_writes(cpu_word | 14'd2, 3'd0, data, dma_word | 14'd2, 3'd1, ~data, {what, ", sub-word writes"});
      cpu_value = merge_lanes(cpu_value, data, 4'b0100);
      dma_value = merge_lanes(dma_value, ~data, 4'b1100);
      idle_cycles(50);
      first_cycle_reads(cpu_word, cpu_value, dma_word, dma_value, R_INJ_DATA, scratch,
                        {what, ", reads after sub-word writes"});

      // ERROR decided by the address, first in C1
      idle_cycles(50);
      fork
        error_expect(CPU, 1'b0, word_address(banks, 3), 3'd2, ADDRESS_ERROR_CYCLES,
                     {what, ", unpopulated bank"});
        error_expect(DMA, 1'b1, dma_word | 14'd2, 3'd2, ADDRESS_ERROR_CYCLES, {what, ", misaligned write"});
        begin
          result_t result;
          transfer(REG, 1'b0, 12'h030, 3'd2, '0, result);
          check(!result.timeout && result.error && result.latency == 2,
                $sformatf("%s: register read of an unmapped offset answered %s after %0d cycles, ERROR due after 2",
                          what, result.error ? "ERROR" : "OKAY", result.latency));
        end
      join

      // ERROR of an uncorrectable word, first in C5
      idle_cycles(50);
      fork
        error_expect(CPU, 1'b0, poisoned_word, 3'd2, ERROR_READ_CYCLES, {what, ", uncorrectable word"});
        error_expect(DMA, 1'b0, word_address(banks + 1, 9), 3'd2, ADDRESS_ERROR_CYCLES,
                     {what, ", unpopulated bank"});
      join
      idle_cycles(50);
      error_expect(DMA, 1'b0, poisoned_word, 3'd2, ERROR_READ_CYCLES, {what, ", uncorrectable word"});

      // the ports take OKAY transfers again
      idle_cycles(50);
      first_cycle_reads(cpu_word, cpu_value, dma_word, dma_value, R_ID, id, {what, ", reads after ERROR"});
    end
    for (int p = 0; p < 3; p++) begin
      idle_style[p] = IDLE_DESELECTED;
      drive_idle(p);
    end

    // the first cycle after hresetn: held until the fuse load ends, then run as usual
    for (int kind = 0; kind < 2; kind++) begin
      result_t results [3];
      longint fuse_end;
      longint release_edge;
      logic [31:0] values [2];
      logic [13:0] words [2];
      string what;
      what = kind == 0 ? "first cycle after hresetn, reads" : "first cycle after hresetn, writes";
      words[CPU] = word_address(2, 50 + kind);
      words[DMA] = word_address(3, 52 + kind);
      for (int p = 0; p < 2; p++) begin
        values[p] = $urandom();
        if (kind == 0)
          preset_word(1 - p, words[p], values[p]);
      end
      idle_cycles(4);
      reset_pulse(22);
      release_edge = edge_count;
      hresetn = 1'b1;
      fork
        transfer(CPU, kind == 1, words[CPU], 3'd2, values[CPU], results[CPU]);
        transfer(DMA, kind == 1, words[DMA], 3'd2, values[DMA], results[DMA]);
        transfer(REG, 1'b0, {2'b00, R_ID}, 3'd2, '0, results[REG]);
        wait_fuse_end(400, fuse_end);
      join
      watching = 1;
      for (int p = 0; p < 2; p++) begin
        check(!results[p].timeout && results[p].e0 == release_edge + 1 && !results[p].error &&
              results[p].latency >= 2 && results[p].done <= fuse_end + READ_BOUND_ONE_SUBWORD &&
              (kind == 1 || results[p].rdata === values[p]),
              $sformatf("%s: %s %s of %04h taken at the first edge, %s%s done %0d cycles after it, the fuse load ended after %0d",
                        what, port_name(p), kind == 1 ? "write" : "read", words[p],
                        results[p].error ? "ERROR" : "OKAY",
                        kind == 1 ? "" : $sformatf(" %08h (%08h due)", results[p].rdata, values[p]),
                        results[p].latency, fuse_end - results[p].e0 + 1));
      end
      check(!results[REG].timeout && !results[REG].error && results[REG].rdata === id,
            $sformatf("%s: register read of ID gave %s %08h after %0d cycles", what,
                      results[REG].error ? "ERROR" : "OKAY", results[REG].rdata, results[REG].latency));
      idle_cycles(12);
      if (kind == 1)
        for (int p = 0; p < 2; p++)
          read_expect(1 - p, words[p], values[p], READ_CYCLES, READ_CYCLES, {what, ", read back"});
    end
  endtask

  //
  // 3. BIST stopped after its last read, functional traffic, and Marches with no fail
  //
  task automatic case_bist_stop_then_reads();
    int cycles;
    logic [40:0] clean [16];
    logic [40:0] late [16];
    no_fail_map(clean);
    no_fail_map(late);

    // March C- with the checkerboard background
    bank_traffic(60, "before the first March");
    reg_write(R_BIST_CFG, 32'h1);
    clear_field_edges();
    march_by_register(cycles);
    check(cycles == MARCH_C_CYCLES, $sformatf("first March: bist_done %0d cycles after the command, %0d due",
                                              cycles, MARCH_C_CYCLES));
    field_clocks_expect(MARCH_C_OPERATIONS, MARCH_C_CYCLES, "first March");
    macro_quiet_expect(30, "after the first March");

    // no March, with register, CPU and DMA traffic
    clear_field_edges();
    march_result_expect(16'h0, clean, "first March, checkerboard");
    bank_traffic(70, "after the first March");
    macro_quiet_expect(30, "after traffic");
    field_clocks_expect(0, 0, "results, traffic and idle after the first March");

    // second March, solid background
    reg_write(R_BIST_CFG, 32'h0);
    march_by_register(cycles);
    check(cycles == MARCH_C_CYCLES, $sformatf("second March: bist_done %0d cycles after the command, %0d due",
                                              cycles, MARCH_C_CYCLES));
    macro_quiet_expect(30, "after the second March");
    march_result_expect(16'h0, clean, "second March, solid");
    bank_traffic(80, "after the second March");

    // A column of bank 0 and a check column of bank 11 turn stuck at 1 just after the macro has taken
    // the last read of the March, so only the compare of that read can see them
    begin
      int base [16];
      int last_bank;
      last_bank = banks - 1;
      for (int b = 0; b < 16; b++)
        base[b] = macro_operations[b];
      late[0][7] = 1'b1;
      late[last_bank][38] = 1'b1;
      fork
        march_by_register(cycles);
        begin
          longint start;
          start = edge_count;
          while ((macro_operations[0] - base[0] < MARCH_C_OPERATIONS ||
                  macro_operations[last_bank] - base[last_bank] < MARCH_C_OPERATIONS) && edge_count - start < 4000)
            edge_wait();
          check(macro_operations[0] - base[0] == MARCH_C_OPERATIONS &&
                macro_operations[last_bank] - base[last_bank] == MARCH_C_OPERATIONS,
                $sformatf("third March: %0d and %0d macro operations in banks 0 and %0d, %0d due",
                          macro_operations[0] - base[0], macro_operations[last_bank] - base[last_bank], last_bank,
                          MARCH_C_OPERATIONS));
          stuck_at_1[0][7] = 1'b1;
          stuck_at_1[last_bank][38] = 1'b1;
        end
      join
      check(cycles == MARCH_C_CYCLES, $sformatf("third March: bist_done %0d cycles after the command, %0d due",
                                                cycles, MARCH_C_CYCLES));
      clear_faults();
      march_result_expect(16'h0001 | 16'(1 << last_bank), late, "third March, faults on the last read only");
    end
    macro_quiet_expect(30, "after the third March");
    bank_traffic(90, "after the third March");

    // the last March must find nothing, so no fail stays from the one before
    march_by_register(cycles);
    check(cycles == MARCH_C_CYCLES, $sformatf("fourth March: bist_done %0d cycles after the command, %0d due",
                                              cycles, MARCH_C_CYCLES));
    march_result_expect(16'h0, clean, "fourth March");
    macro_quiet_expect(30, "after the fourth March");
    bank_traffic(100, "after the fourth March");

    // transparent test of bank 2 to its end, and a second pass stopped early
    begin
      logic [31:0] values [8];
      longint rise;
      longint start;
      for (int i = 0; i < 8; i++) begin
        values[i] = $urandom();
        write_data(i % 2, word_address(2, 32 * i + 3), 3'd2, values[i], "before the transparent test");
      end
      idle_cycles(12);
      reg_write(R_BIST_CFG, 32'h20);
      reg_write(R_IRQ_STATUS, 32'h3FF);
      reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_TBIST_DONE);
      reg_write(R_BIST_CMD, 32'h2);
      start = edge_count;
      irq_wait(TRANSPARENT_LIMIT, rise);
      check(rise >= 0, $sformatf("transparent test of bank 2 done %0d cycles after its start, within %0d",
                                 rise - start, TRANSPARENT_LIMIT));
      reg_expect(R_TBIST_RESULT, 32'h2000, 32'h30FF, "transparent test: done without a failure");
      reg_write(R_IRQ_STATUS, 32'h3FF);
      reg_write(R_IRQ_ENABLE, 32'h0);
      macro_quiet_expect(30, "after the transparent test");
      for (int i = 0; i < 8; i++)
        read_expect(1 - i % 2, word_address(2, 32 * i + 3), values[i], READ_CYCLES, READ_CYCLES,
                    "word kept by the transparent test");

      reg_write(R_BIST_CMD, 32'h2);
      idle_cycles(400);
      reg_write(R_BIST_CMD, 32'h8);
      wait_status(ST_TBIST_BUSY, 1'b0, 60, cycles);
      check(cycles >= 0, $sformatf("stopped transparent test: tbist_busy low %0d cycles after the stop", cycles));
      reg_expect(R_STATUS, 32'h0, 32'h60, "stopped transparent test: tbist_busy and tbist_done low");
      macro_quiet_expect(30, "after the stop of the transparent test");
      for (int i = 0; i < 8; i++)
        read_expect(i % 2, word_address(2, 32 * i + 3), values[i], READ_CYCLES, READ_CYCLES,
                    "word kept by the stopped transparent test");
      reg_write(R_BIST_CFG, 32'h0);
    end
  endtask

  //
  // 4. The element store written while BIST is idle, then Marches that use it
  //
  // The TAP has no data register of the element store, so the register port writes it, and the TAP
  // starts the Marches, applies the analyzer's words and reads the results.
  task automatic element_store_expect(input logic [11:0] elements [8], input string what);
    for (int n = 0; n < 8; n++)
      reg_expect(R_ELEMENT + 12'(4 * n), {20'd0, elements[n]}, 32'hFFF, $sformatf("%s: ELEMENT %0d", what, n));
  endtask

  task automatic ops_expect(input int base [16], input int due, input string what);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int b = 0; b < banks; b++)
      if (macro_operations[b] - base[b] != due) begin
        wrong++;
        if (first < 0)
          first = b;
      end
    check(wrong == 0, $sformatf("%s: %0d macro operations in every bank (%0d banks differ%s)", what, due, wrong,
                                first >= 0 ? $sformatf(", bank %0d has %0d", first, macro_operations[first] - base[first])
                                           : ""));
  endtask

  task automatic tap_results_expect(input logic [15:0] failed, input logic [15:0] words [16], input string what);
    logic [255:0] value;
    logic [31:0] status;
    bit words_ok;
    // the results reach tck through synchronizers
    repeat (4) @(posedge tck);
    tap_status(status);
    check(status[1:0] === 2'b10 && status[31:16] === failed,
          $sformatf("%s: TAP BIST_STATUS %08h, bist_done with failed banks %04h due", what, status, failed));
    tap_read(IR_REPAIR, 16 * banks, value);
    words_ok = 1;
    for (int b = 0; b < banks; b++)
      if (value[16 * b +: 16] !== words[b])
        words_ok = 0;
    check(words_ok, $sformatf("%s: TAP REPAIR gives the analyzer's words (bank 3 %04h, bank 7 %04h)", what,
                              value[48 +: 16], value[112 +: 16]));
    @(posedge hclk);
    #0.5;
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_BIST_DONE);
  endtask

  // Each read-write register written in the first cycle after an idle stretch, and read back
  task automatic register_strobes();
    logic [11:0] addresses [5] = '{R_CTRL, R_IRQ_ENABLE, R_INJ_DATA, R_INJ_CTRL, R_BIST_CFG};
    logic [31:0] values [5] = '{32'h2, 32'h3FF, $urandom(), 32'h5A, 32'h23};
    string names [5] = '{"CTRL.steer_en", "IRQ_ENABLE", "INJ_DATA", "INJ_CTRL", "BIST_CFG"};
    for (int n = 0; n < 5; n++) begin
      idle_cycles(50);
      reg_write(addresses[n], values[n]);
      idle_cycles(50);
      reg_expect(addresses[n], values[n], 32'hFFFF_FFFF, $sformatf("%s written after an idle stretch", names[n]));
      idle_cycles(50);
      reg_write(addresses[n], 32'h0);
      idle_cycles(50);
      reg_expect(addresses[n], 32'h0, 32'hFFFF_FFFF, $sformatf("%s cleared after an idle stretch", names[n]));
    end
    reg_write(R_IRQ_STATUS, 32'h3FF);

    // corrected reads counted, then the count cleared by a write after an idle stretch
    begin
      logic [13:0] addr;
      logic [31:0] value;
      addr = word_address(6, 77);
      value = $urandom();
      reg_write(R_INJ_DATA, 32'h0);
      reg_write(R_INJ_CTRL, 32'h0000_0101);
      preset_word(CPU, addr, value);
      reg_write(12'h014, 32'h0);
      for (int k = 0; k < 3; k++)
        read_expect(k % 2, addr, value, READ_CYCLES, READ_CYCLES, "corrected read");
      reg_expect(12'h014, 32'h0001_0002, 32'hFFFF_FFFF, "ECC_COUNT after two CPU and one DMA corrected reads");
      idle_cycles(50);
      reg_write(12'h014, 32'h0);
      idle_cycles(50);
      reg_expect(12'h014, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT cleared after an idle stretch");
      preset_word(DMA, addr, value);
      reg_write(R_IRQ_STATUS, 32'h3FF);
    end
  endtask

  task automatic repair_in_use_expect(input logic [15:0] words [16], input string what);
    for (int b = 0; b < banks; b++)
      reg_expect(R_REPAIR + 12'(4 * b), {16'h0, words[b]}, 32'h0000_FFFF, $sformatf("%s: repair word in use %0d",
                                                                                    what, b));
  endtask

  task automatic case_tap_element_store();
    logic [11:0] elements [8];
    logic [11:0] march_c [8];
    logic [40:0] fail_map [16];
    logic [15:0] words [16];
    int base [16];
    int cycles;
    march_c = MARCH_C_ELEMENTS;
    elements = MARCH_C_ELEMENTS;
    reg_write(R_BIST_CFG, 32'h0);

    // stuck-at-0 column 9 of bank 3 fails only a read of 1, stuck-at-1 column 20 of bank 7 only a read of 0
    stuck_at_0[3][9] = 1'b1;
    stuck_at_1[7][20] = 1'b1;

    // up (w1), down (r1), with each write in the first cycle after an idle stretch
    elements[0] = 12'h031;
    elements[1] = 12'h013;
    elements[2] = 12'h000;
    elements[3] = 12'h000;
    for (int n = 0; n < 4; n++) begin
      idle_cycles(50);
      reg_write(R_ELEMENT + 12'(4 * n), {20'd0, elements[n]});
    end
    idle_cycles(50);
    element_store_expect(elements, "elements written with BIST idle");

    for (int b = 0; b < 16; b++)
      base[b] = macro_operations[b];
    march_by_tap(cycles);
    check(cycles > 512 && cycles < 700,
          $sformatf("March of up (w1), down (r1) from the TAP: bist_done %0d cycles after Update-DR", cycles));
    ops_expect(base, 512, "March of up (w1), down (r1)");
    no_fail_map(fail_map);
    fail_map[3][9] = 1'b1;
    march_result_expect(16'h0008, fail_map, "March of up (w1), down (r1)");
    for (int b = 0; b < 16; b++)
      words[b] = 16'h0;
    words[3] = repair_word(9, 1);
    tap_results_expect(16'h0008, words, "March of up (w1), down (r1)");
    reg_expect(R_IRQ_STATUS, 32'h0, 32'd1 << IRQ_CMD_REFUSED, "TAP command of the March not refused");

    // the analyzer's words applied from the register port after an idle stretch
    idle_cycles(50);
    reg_write(R_BIST_CMD, 32'h4);
    idle_cycles(4);
    repair_in_use_expect(words, "apply from the register port");

    // element 1 changed to down (r1, w0) and element 2 to up (r0), which also reads the zeros
    idle_cycles(50);
    elements[1] = 12'h097;
    reg_write(R_ELEMENT + 12'h4, {20'd0, elements[1]});
    idle_cycles(50);
    elements[2] = 12'h001;
    reg_write(R_ELEMENT + 12'h8, {20'd0, elements[2]});
    idle_cycles(50);
    element_store_expect(elements, "elements changed with BIST idle");
    for (int b = 0; b < 16; b++)
      base[b] = macro_operations[b];
    march_by_tap(cycles);
    check(cycles > 1024 && cycles < 1200,
          $sformatf("March of up (w1), down (r1, w0), up (r0) from the TAP: bist_done %0d cycles after Update-DR",
                    cycles));
    ops_expect(base, 1024, "March of up (w1), down (r1, w0), up (r0)");
    fail_map[7][20] = 1'b1;
    march_result_expect(16'h0088, fail_map, "March of up (w1), down (r1, w0), up (r0)");
    words[7] = repair_word(20, 1);
    tap_results_expect(16'h0088, words, "March of up (w1), down (r1, w0), up (r0)");

    // and from the TAP
    begin
      logic [3:0] captured;
      tap_shift_ir(IR_BIST_CMD, captured);
      tap_command(4'h4);
      @(posedge hclk);
      #0.5;
      idle_cycles(12);
      repair_in_use_expect(words, "apply from the TAP");
    end

    // March C- again, written back from the register port and started there
    clear_faults();
    for (int n = 0; n < 4; n++) begin
      idle_cycles(50);
      reg_write(R_ELEMENT + 12'(4 * n), {20'd0, march_c[n]});
    end
    element_store_expect(march_c, "March C- written back");
    for (int b = 0; b < 16; b++)
      base[b] = macro_operations[b];
    march_by_register(cycles);
    check(cycles == MARCH_C_CYCLES, $sformatf("March C- written back: bist_done %0d cycles after the command, %0d due",
                                              cycles, MARCH_C_CYCLES));
    ops_expect(base, MARCH_C_OPERATIONS, "March C- written back");
    no_fail_map(fail_map);
    march_result_expect(16'h0, fail_map, "March C- written back");
    register_strobes();
  endtask

  //
  // 5. Standby entry with a write in the buffer
  //
  task automatic sw_idle_wait(input longint from, input int limit, output int cycles);
    cycles = -1;
    while (edge_count - from < limit) begin
      edge_wait();
      if (seen_sw_idle === 1'b1) begin
        cycles = int'(edge_count - from);
        return;
      end
    end
  endtask

  // A port posts a write and goes idle. The close bit is set at the edge that acknowledges the write
  // (delay 0) or one edge later.
  task automatic posted_close(input int writer, input logic [13:0] addr, input logic [2:0] size,
                              input logic [31:0] data, input int delay, input string what, output longint close_edge);
    result_t write_result;
    result_t close_result;
    fork
      transfer(writer, 1'b1, addr, size, data, write_result);
      begin
        edge_wait(delay);
        transfer(REG, 1'b1, {2'b00, R_CTRL}, 3'd2, 32'h1, close_result);
      end
    join
    close_edge = close_result.done;
    check(!write_result.timeout && !write_result.error && write_result.latency == 1 &&
          close_result.done == write_result.done + delay,
          $sformatf("%s: write acknowledged with OKAY in %0d cycles, close_sw set %0d cycles after it", what,
                    write_result.latency, close_result.done - write_result.done));
  endtask

  // Switched banks closed before or during a March read as not tested
  task automatic march_tested_expect(input logic [15:0] tested, input string what);
    logic [15:0] all;
    all = 16'((32'd1 << banks) - 1);
    reg_expect(R_BIST_RESULT, {tested, 16'h0000}, {all, tested}, {what, ": BIST_RESULT"});
  endtask

  task automatic standby_marches();
    int cycles;
    longint rise;
    result_t result;

    // isolation rises about a third into the March
    reg_write(R_IRQ_STATUS, 32'h3FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    transfer(REG, 1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'h1, result);
    idle_cycles(900);
    iso_en = 1'b1;
    irq_wait(4000, rise);
    check(rise >= 0, "March with isolation rising during it: bist_done");
    march_tested_expect(16'h000F, "March with isolation rising during it");
    reg_write(R_IRQ_STATUS, 32'h3FF);
    iso_en = 1'b0;
    wait_status(ST_SW_OPEN, 1'b1, 40, cycles);
    check(cycles >= 0, "sw_open after isolation fell");

    // a March in standby, and one after exit
    reg_write(R_CTRL, 32'h1);
    sw_idle_wait(edge_count, 20, cycles);
    check(cycles > 0, $sformatf("sw_idle high %0d cycles after close_sw with idle ports", cycles));
    iso_en = 1'b1;
    idle_cycles(3);
    pwr_good_sw = 1'b0;
    march_by_register(cycles);
    check(cycles > 0, "March in standby: bist_done");
    march_tested_expect(16'h000F, "March in standby");
    pwr_good_sw = 1'b1;
    idle_cycles(10);
    iso_en = 1'b0;
    wait_status(ST_SW_OPEN, 1'b1, 40, cycles);
    reg_write(R_CTRL, 32'h0);
    march_by_register(cycles);
    check(cycles == MARCH_C_CYCLES, $sformatf("March after exit: bist_done %0d cycles after the command, %0d due",
                                              cycles, MARCH_C_CYCLES));
    march_tested_expect(16'((32'd1 << banks) - 1), "March after exit");
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  task automatic case_standby_with_buffered_write();
    int cycles;
    int index;
    index = 120;

    // drain, then reopen without isolation
    for (int writer = 0; writer < 2; writer++)
      for (int size = 2; size >= 0; size -= 2)
        for (int delay = 0; delay < 2; delay++) begin
          logic [13:0] addr;
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] expected;
          longint close_edge;
          string what;
          addr = word_address(8, index) | (size == 0 ? 14'(index % 4) : 14'd0);
          index++;
          old_value = $urandom();
          new_value = $urandom();
          expected = merge_lanes(old_value, new_value, byte_lanes(addr, 3'(size)));
          what = $sformatf("%s %s write of switched %04h, close_sw %0d cycles after it", port_name(writer),
                           size_name(3'(size)), addr, delay);
          preset_word(1 - writer, {addr[13:2], 2'b00}, old_value);
          posted_close(writer, addr, 3'(size), new_value, delay, what, close_edge);
          sw_idle_wait(close_edge, 20, cycles);
          check(cycles > 0, $sformatf("%s: sw_idle high %0d cycles after close_sw", what, cycles));
          error_expect(1 - writer, 1'b0, {addr[13:2], 2'b00}, 3'd2, ADDRESS_ERROR_CYCLES,
                       {what, ", closed bank"});
          reg_write(R_CTRL, 32'h0);
          idle_cycles(4);
          read_expect(1 - writer, {addr[13:2], 2'b00}, expected, READ_CYCLES, READ_CYCLES,
                      {what, ", reopened without isolation"});
        end

    // full standby with a switched write and an always-on write in the buffers
    for (int writer = 0; writer < 2; writer++) begin
      logic [13:0] switched_word;
      logic [13:0] always_on_word;
      logic [13:0] fresh_word;
      logic [31:0] switched_value;
      logic [31:0] always_on_value;
      logic [31:0] fresh_value;
      longint close_edge;
      string what;
      switched_word = word_address(banks - 1, 130 + writer);
      always_on_word = word_address(1, 130 + writer);
      fresh_word = word_address(6, 132 + writer);
      switched_value = $urandom();
      always_on_value = $urandom();
      fresh_value = $urandom();
      what = $sformatf("%s writes of switched %04h and always-on %04h at standby entry", port_name(writer),
                       switched_word, always_on_word);
      preset_word(1 - writer, switched_word, ~switched_value);
      preset_word(1 - writer, always_on_word, ~always_on_value);
      fork
        begin
          result_t switched_result;
          result_t always_on_result;
          transfer(writer, 1'b1, switched_word, 3'd2, switched_value, switched_result);
          transfer(writer, 1'b1, always_on_word, 3'd2, always_on_value, always_on_result);
          check(!switched_result.timeout && !switched_result.error && switched_result.latency == 1 &&
                !always_on_result.timeout && !always_on_result.error,
                $sformatf("%s: both writes acknowledged with OKAY, the first in %0d cycles", what,
                          switched_result.latency));
        end
        begin
          result_t close_result;
          transfer(REG, 1'b1, {2'b00, R_CTRL}, 3'd2, 32'h1, close_result);
          close_edge = close_result.done;
        end
      join
      sw_idle_wait(close_edge, 20, cycles);
      check(cycles > 0, $sformatf("%s: sw_idle high %0d cycles after close_sw", what, cycles));
      iso_en = 1'b1;
      idle_cycles(3);
      pwr_good_sw = 1'b0;
      idle_cycles(20);
      read_expect(1 - writer, always_on_word, always_on_value, READ_CYCLES, READ_CYCLES,
                  {what, ", always-on word in standby"});
      error_expect(1 - writer, 1'b0, switched_word, 3'd2, ADDRESS_ERROR_CYCLES, {what, ", switched word in standby"});
      reg_expect(R_STATUS, 32'h1, 32'h3, {what, ": STATUS in standby"});
      idle_cycles(20);

      // exit, reopen, then the drained word
      // The bench's macro model keeps its words without supply, so the drained write must still be there.
      pwr_good_sw = 1'b1;
      idle_cycles(10);
      iso_en = 1'b0;
      wait_status(ST_SW_OPEN, 1'b1, 40, cycles);
      check(cycles >= 0, $sformatf("%s: sw_open after exit", what));
      reg_write(R_CTRL, 32'h0);
      read_expect(1 - writer, switched_word, switched_value, READ_CYCLES, READ_CYCLES,
                  {what, ", drained word after exit"});
      write_data(writer, fresh_word, 3'd2, fresh_value, what);
      idle_cycles(12);
      read_expect(1 - writer, fresh_word, fresh_value, READ_CYCLES, READ_CYCLES, {what, ", new word after exit"});
      read_expect(writer, always_on_word, always_on_value, READ_CYCLES, READ_CYCLES,
                  {what, ", always-on word after exit"});
    end
    standby_marches();
  endtask

  // run selection
  string cases [5] = '{"posted_write_other_read", "first_cycle_after_idle", "bist_stop_then_reads",
                       "tap_element_store", "standby_with_buffered_write"};

  task automatic run_case(input string name);
    case_name = name;
    case_checks = 0;
    case_failures = 0;
    start_up();
    case (name)
      "posted_write_other_read":     case_posted_write_other_read();
      "first_cycle_after_idle":      case_first_cycle_after_idle();
      "bist_stop_then_reads":        case_bist_stop_then_reads();
      "tap_element_store":           case_tap_element_store();
      "standby_with_buffered_write": case_standby_with_buffered_write();
    endcase
    idle_cycles(8);
    if (case_checks == 0)
      fail("no check ran");
    if (case_failures == 0)
      $display("CASE %s PASS: %0d checks", name, case_checks);
    else begin
      $display("CASE %s FAIL: %0d failures in %0d checks", name, case_failures, case_checks);
      failed_cases.push_back(name);
    end
  endtask

  function automatic void finish_bench();
    if (failures == 0 && checks > 0)
      $display("GATING TESTS PASS: %0d checks", checks);
    else begin
      string names;
      names = "";
      foreach (failed_cases[i])
        names = {names, " ", failed_cases[i]};
      $display("GATING TESTS FAIL: %0d failures in %0d checks, cases:%s", failures, checks, names);
      $error("gating cases failed");
    end
    $finish;
  endfunction

  initial begin
    string selected;
    bit known;
    if (!$value$plusargs("case=%s", selected))
      selected = "all";
    known = selected == "all";
    foreach (cases[i])
      if (cases[i] == selected)
        known = 1;
    if (!known)
      $fatal(1, "unknown case %s: give +case=all or one of posted_write_other_read, first_cycle_after_idle, bist_stop_then_reads, tap_element_store, standby_with_buffered_write",
             selected);
    fork
      begin
        #(3ms);
        fail("watchdog: the run did not end in 3 ms");
        finish_bench();
      end
    join_none
    fork
      begin
        repeat (3) @(posedge tck);
        #(TCK_PERIOD / 4);
        trstn = 1'b1;
      end
    join_none
    @(posedge hclk);
    #0.5;
    foreach (cases[i])
      if (selected == "all" || selected == cases[i])
        run_case(cases[i]);
    finish_bench();
  end

endmodule
