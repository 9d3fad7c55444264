// Drain at hresetn and short pulses on the power inputs, on a part's RTL or on a netlist
`timescale 1ns/1ps

module reset_pulse_tb;

  localparam realtime HCLK_PERIOD = 7.5;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  localparam logic [11:0] R_ID         = 12'h000;
  localparam logic [11:0] R_STATUS     = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] R_ECC_COUNT  = 12'h014;
  localparam logic [11:0] R_ECC_LOG    = 12'h018;
  localparam logic [11:0] R_INJ_DATA   = 12'h01C;
  localparam logic [11:0] R_INJ_CTRL   = 12'h020;
  localparam logic [11:0] R_BIST_CMD   = 12'h040;
  localparam logic [11:0] R_BIST_CFG   = 12'h044;
  localparam logic [11:0] R_BIST_RESULT  = 12'h048;
  localparam logic [11:0] R_TBIST_RESULT = 12'h050;
  localparam int ST_SW_OPEN = 1;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_TBIST_BUSY = 5;
  localparam int IRQ_ECC_CORRECTED = 0;
  localparam int IRQ_ECC_UNCORRECTABLE = 1;
  localparam int IRQ_RMW_POISONED = 2;
  localparam int IRQ_BIST_DONE = 4;
  localparam int IRQ_TBIST_DONE = 5;
  localparam int IRQ_WRITE_LOST = 6;
  localparam int IRQ_CMD_REFUSED = 7;

  // Interface specification, Resets and Standby, as the part is to meet them
  localparam int RESET_CYCLES = 22;
  localparam int DRAIN_EDGES = 18;
  localparam int SWITCHED_RELEASE_EDGE = 6;
  localparam int SW_OPEN_EDGE = 7;
  localparam int READ_CYCLES = 5;
  localparam int ERROR_CYCLES = 2;
  localparam int START_WINDOW = 2;

  localparam int TRANSFER_LIMIT = 300;
  localparam int PRINTED_FAILURES = 40;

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
    .hclk, .hresetn, .tck, .trstn, .tms, .tdi, .tdo, .tdo_en, .iso_en, .pwr_good_sw, .sw_idle, .reg_irq,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out, .fuse_data, .fuse_valid, .fuse_ready,
    .cpu_hsel(hsel[CPU]), .cpu_haddr(haddr[CPU]), .cpu_htrans(htrans[CPU]), .cpu_hwrite(hwrite[CPU]),
    .cpu_hsize(hsize[CPU]), .cpu_hready(hreadyout[CPU]), .cpu_hwdata(hwdata[CPU]), .cpu_hrdata(hrdata[CPU]),
    .cpu_hreadyout(hreadyout[CPU]), .cpu_hresp(hresp[CPU]),
    .dma_hsel(hsel[DMA]), .dma_haddr(haddr[DMA]), .dma_htrans(htrans[DMA]), .dma_hwrite(hwrite[DMA]),
    .dma_hsize(hsize[DMA]), .dma_hready(hreadyout[DMA]), .dma_hwdata(hwdata[DMA]), .dma_hrdata(hrdata[DMA]),
    .dma_hreadyout(hreadyout[DMA]), .dma_hresp(hresp[DMA]),
    .reg_hsel(hsel[REG]), .reg_haddr(haddr[REG][11:0]), .reg_htrans(htrans[REG]), .reg_hwrite(hwrite[REG]),
    .reg_hsize(hsize[REG]), .reg_hready(hreadyout[REG]), .reg_hwdata(hwdata[REG]), .reg_hrdata(hrdata[REG]),
    .reg_hreadyout(hreadyout[REG]), .reg_hresp(hresp[REG])
  );

  // results
  string case_name = "start-up";
  int    checks = 0;
  int    failures = 0;
  int    case_checks = 0;
  int    case_failures = 0;
  string failed_cases [$];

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

  function automatic void note(string message);
    $display("NOTE %s: %s", case_name, message);
  endfunction

  function automatic string port_name(int p);
    return p == CPU ? "CPU" : p == DMA ? "DMA" : "register";
  endfunction

  function automatic string edge_name(string origin, longint k, longint base);
    return k == base ? origin : $sformatf("%s%s%0d", origin, k > base ? "+" : "-", k > base ? k - base : base - k);
  endfunction

  function automatic logic [13:0] word_address(int bank, int index);
    return {bank[3:0], index[7:0], 2'b00};
  endfunction

  function automatic logic [31:0] merge_lanes(logic [31:0] old, logic [31:0] data, logic [13:0] addr,
                                              logic [2:0] size);
    logic [3:0] lanes;
    logic [31:0] mask;
    lanes = size == 3'd0 ? 4'b0001 << addr[1:0] : size == 3'd1 ? (addr[1] ? 4'b1100 : 4'b0011) : 4'b1111;
    for (int i = 0; i < 4; i++)
      mask[8*i +: 8] = {8{lanes[i]}};
    return (old & ~mask) | (data & mask);
  endfunction

  // Edge k is the k-th rising edge of hclk. Inputs change 0.5 ns after an edge, and outputs are taken
  // output_lead (1 ns) before the next one, which is what a master samples there. A level recorded
  // "after edge k" is the one taken in the cycle that edge k starts.
  realtime output_lead = 1.0;
  longint edge_count = 0;
  logic   seen_ready [3];
  logic   seen_resp [3];
  logic [31:0] seen_rdata [3];
  logic   fuse_ready_after [longint];
  logic   switched_reset_after [longint];
  bit     in_data [3] = '{default: 1'b0};
  bit     watching = 0;

  always @(posedge hclk)
    edge_count++;

  function automatic longint edge_of(realtime t);
    return longint'($floor((t - HCLK_PERIOD / 2 + 0.001) / HCLK_PERIOD)) + 1;
  endfunction

  task automatic edge_wait(input int cycles = 1);
    repeat (cycles) begin
      @(posedge hclk);
      #0.5;
    end
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target)
      edge_wait();
  endtask

`ifdef NETLIST
  wire switched_reset_probe = 1'bx;
`else
  wire switched_reset_probe = dut.u_reset_control.sw_rstn;
`endif

  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2 - output_lead);
    for (int p = 0; p < 3; p++) begin
      seen_ready[p] = hreadyout[p];
      seen_resp[p] = hresp[p];
      seen_rdata[p] = hrdata[p];
    end
    fuse_ready_after[edge_count] = fuse_ready;
    switched_reset_after[edge_count] = switched_reset_probe;
    if (watching && hresetn)
      for (int p = 0; p < 3; p++)
        if (!in_data[p] && (hreadyout[p] !== 1'b1 || hresp[p] !== 1'b0))
          fail($sformatf("%s port shows hreadyout %b and hresp %b with no transfer in its data phase",
                         port_name(p), hreadyout[p], hresp[p]));
  end

  // Macro operations, from a monitor bound into every macro model. The bank is the number that follows
  // g_bank in the instance path, in the RTL and in a netlist alike.
  typedef struct {
    int          bank;
    longint      at;
    bit          write;
    logic [7:0]  index;
    logic [47:0] data;
  } operation_t;

  operation_t operations [$];

  function automatic int bank_in_path(string path);
    string tail;
    tail = "";
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_bank") begin
        tail = path.substr(i + 6, path.len() - 1);
        break;
      end
    while (tail.len() > 0 && (tail[0] < "0" || tail[0] > "9"))
      tail = tail.substr(1, tail.len() - 1);
    return tail.len() > 0 ? tail.atoi() : -1;
  endfunction

  function automatic void note_operation(int bank, realtime t, bit write, logic [7:0] index, logic [47:0] data);
    operations.push_back('{bank: bank, at: edge_of(t), write: write, index: index, data: data});
  endfunction

  // the operations on one word of a bank from an edge on
  function automatic string word_history(int bank, logic [7:0] index, longint from, longint origin);
    string text;
    text = "";
    foreach (operations[i])
      if (operations[i].bank == bank && operations[i].index == index && operations[i].at >= from)
        text = {text, $sformatf(" %s@%0d", operations[i].write ? "W" : "R", operations[i].at - origin)};
    return text == "" ? " none" : text;
  endfunction

  // fuse bank: a header of no bank words after every hresetn, or nothing while it is held silent
  bit fuse_silent = 0;
  bit fuse_header_taken = 0;

  always @(posedge hclk)
    if (fuse_valid === 1'b1 && fuse_ready === 1'b1)
      fuse_header_taken = 1;

  always @(negedge hclk) begin
    if (!hresetn)
      fuse_header_taken = 0;
    fuse_valid = hresetn && !fuse_silent && !fuse_header_taken;
    fuse_data = fuse_valid ? 16'hA500 : 16'h0000;
  end

  // bus master
  // A port runs a list of transfers, each with the earliest edge that may end its address phase. The
  // next address phase is given during the data phase before it, as AHB-Lite allows, also in the
  // second cycle of an ERROR.
  typedef struct {
    bit          write;
    logic [13:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    longint      at;
    bit          timeout;
    bit          error;
    bit          error_form;
    logic [31:0] rdata;
    longint      e0;
    longint      done;
  } transfer_t;

  function automatic transfer_t make_transfer(bit write, logic [13:0] addr, logic [2:0] size, logic [31:0] wdata,
                                              longint at = 0);
    return '{write: write, addr: addr, size: size, wdata: wdata, at: at, timeout: 0, error: 0, error_form: 1,
             rdata: '0, e0: -1, done: -1};
  endfunction

  function automatic void drive_idle(int p);
    hsel[p] = 1'b0;
    htrans[p] = 2'b00;
  endfunction

  task automatic run_port(input int p, ref transfer_t list [$]);
    int next;
    int active;
    bit offered;
    longint first_error;
    longint waited_from;
    next = 0;
    active = -1;
    offered = 0;
    first_error = -1;
    waited_from = edge_count;
    while (next < list.size() || active >= 0) begin
      if (!offered && next < list.size() && list[next].at <= edge_count + 1) begin
        hsel[p] = 1'b1;
        htrans[p] = 2'b10;
        hwrite[p] = list[next].write;
        haddr[p] = list[next].addr;
        hsize[p] = list[next].size;
        offered = 1;
      end else if (!offered) begin
        drive_idle(p);
      end
      edge_wait();
      if (seen_ready[p] === 1'b1) begin
        if (active >= 0) begin
          list[active].done = edge_count;
          list[active].error = seen_resp[p] === 1'b1;
          list[active].rdata = seen_rdata[p];
          if (seen_resp[p] !== 1'b0 && seen_resp[p] !== 1'b1)
            fail($sformatf("%s hresp unknown at the end of %04h", port_name(p), list[active].addr));
          if (list[active].error != (first_error == edge_count - 1))
            list[active].error_form = 0;
        end
        active = -1;
        if (offered) begin
          active = next;
          next++;
          offered = 0;
          list[active].e0 = edge_count;
          hwdata[p] = list[active].write ? list[active].wdata : $urandom();
          first_error = -1;
          waited_from = edge_count;
        end else begin
          drive_idle(p);
        end
        in_data[p] = active >= 0;
      end else begin
        if (seen_ready[p] !== 1'b0)
          fail($sformatf("%s hreadyout unknown", port_name(p)));
        // the first cycle of an ERROR must be the last wait state
        if (active >= 0 && (first_error >= 0 || (seen_resp[p] !== 1'b0 && seen_resp[p] !== 1'b1)))
          list[active].error_form = 0;
        if (active >= 0 && seen_resp[p] === 1'b1)
          first_error = edge_count;
        if (edge_count - waited_from >= TRANSFER_LIMIT) begin
          fail($sformatf("%s port stuck for %0d cycles at %04h", port_name(p), TRANSFER_LIMIT,
                         active >= 0 ? list[active].addr : list[next].addr));
          if (active >= 0)
            list[active].timeout = 1;
          else
            list[next].timeout = 1;
          drive_idle(p);
          in_data[p] = 0;
          return;
        end
      end
    end
    drive_idle(p);
  endtask

  task automatic transfer(input int p, input bit write, input logic [13:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output transfer_t result);
    transfer_t list [$];
    list.push_back(make_transfer(write, addr, size, wdata));
    run_port(p, list);
    result = list[0];
  endtask

  function automatic string outcome(transfer_t t);
    if (t.timeout)
      return "no end";
    return $sformatf("%s after %0d cycles%s", t.error ? "ERROR" : "OKAY", t.done - t.e0,
                     t.error_form ? "" : " in a malformed response");
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    transfer_t result;
    transfer(REG, 1'b1, {2'b00, addr}, 3'd2, data, result);
    if (result.timeout || result.error || result.done - result.e0 != 1)
      fail($sformatf("register write %03h: %s, OKAY due after 1", addr, outcome(result)));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    transfer_t result;
    transfer(REG, 1'b0, {2'b00, addr}, 3'd2, '0, result);
    data = result.rdata;
    if (result.timeout || result.error || result.done - result.e0 != 2)
      fail($sformatf("register read %03h: %s, OKAY due after 2", addr, outcome(result)));
  endtask

  task automatic wait_sw_open(input int limit, output longint seen);
    logic [31:0] value;
    longint start;
    start = edge_count;
    seen = -1;
    while (edge_count - start <= limit) begin
      reg_read(R_STATUS, value);
      if (value[ST_SW_OPEN] === 1'b1) begin
        seen = edge_count;
        return;
      end
    end
  endtask

  task automatic write_word(input int p, input logic [13:0] addr, input logic [2:0] size, input logic [31:0] data,
                            input string what);
    transfer_t result;
    transfer(p, 1'b1, addr, size, data, result);
    if (result.timeout || result.error)
      fail($sformatf("%s: %s write of %04h: %s", what, port_name(p), addr, outcome(result)));
  endtask

  task automatic read_expect(input int p, input logic [13:0] addr, input logic [31:0] expected, input string what);
    transfer_t result;
    transfer(p, 1'b0, addr, 3'd2, '0, result);
    check(!result.timeout && !result.error && result.rdata === expected && result.done - result.e0 == READ_CYCLES,
          $sformatf("%s: %s read of %04h gave %08h, %s, OKAY %08h due after %0d", what, port_name(p), addr,
                    result.rdata, outcome(result), expected, READ_CYCLES));
  endtask

  // reset and start-up
  task automatic hold_reset(input realtime offset);
    #(offset);
    watching = 0;
    hresetn = 1'b0;
  endtask

  // released 0.5 ns after the edge that takes it low for the last time
  task automatic release_reset();
    hresetn = 1'b1;
  endtask

  task automatic wait_fuse_end(input int limit, output longint end_edge);
    longint start;
    start = edge_count;
    end_edge = -1;
    while (edge_count - start < limit) begin
      edge_wait();
      if (fuse_header_taken && fuse_ready_after[edge_count - 1] === 1'b0) begin
        end_edge = edge_count;
        return;
      end
    end
    fail($sformatf("fuse load not ended %0d cycles after hresetn", limit));
  endtask

  task automatic reset_and_load();
    longint fuse_end;
    hold_reset(0);
    edge_wait(RESET_CYCLES);
    release_reset();
    wait_fuse_end(400, fuse_end);
    watching = 1;
  endtask

  task automatic start_up();
    logic [31:0] id;
    longint seen;
    for (int p = 0; p < 3; p++) begin
      drive_idle(p);
      in_data[p] = 0;
    end
    iso_en = 1'b0;
    pwr_good_sw = 1'b1;
    fuse_silent = 0;
    reset_and_load();
    reg_read(R_ID, id);
    if (id[31:16] !== 16'h4D42 || id[15:8] !== 8'h0C)
      fail($sformatf("ID reads %08h, a 12-bank part due", id));
    wait_sw_open(60, seen);
    if (seen < 0)
      fail("STATUS.sw_open not set after hresetn");
    reg_write(R_IRQ_STATUS, 32'h3FF);

    // the injection registers have no reset value, and an armed port would corrupt its next codeword
    reg_write(R_INJ_CTRL, 32'h0);
    reg_write(R_INJ_DATA, 32'h0);
  endtask

  //
  // Drain of an acknowledged chain of read-modify-writes on the word under transparent test
  //
  localparam int TESTED_BANK = 1;

  function automatic longint first_read(int bank, int index, longint from);
    foreach (operations[i])
      if (operations[i].bank == bank && operations[i].index == index && !operations[i].write &&
          operations[i].at >= from)
        return operations[i].at;
    return -1;
  endfunction

  function automatic int bank_operations(int bank, longint from);
    int count;
    count = 0;
    foreach (operations[i])
      if (operations[i].bank == bank && operations[i].at >= from)
        count++;
    return count;
  endfunction

  task automatic case_drain_chain();
    localparam logic [13:0] X = 14'h0414;
    localparam logic [31:0] X_VALUE = 32'h7782_A16F;
    localparam logic [31:0] X_DUE = 32'hE31E_A16F;
    longint start;
    longint word_3;
    longint word_4;
    longint t;
    transfer_t cpu_result;
    transfer_t dma_result;

    for (int i = 0; i < 8; i++)
      write_word(i % 2, word_address(TESTED_BANK, i), 3'd2, i == 5 ? X_VALUE : $urandom(), "preset");
    edge_wait(12);

    // With idle ports every operation of the bank is the test's, and its words start at a fixed
    // distance, so the first read of word 5 is due one distance after that of word 4.
    reg_write(R_BIST_CFG, 32'h10);
    start = edge_count;
    reg_write(R_BIST_CMD, 32'h2);
    while (bank_operations(TESTED_BANK, start) < 17 && edge_count - start < 400)
      edge_wait();
    word_3 = first_read(TESTED_BANK, 3, start);
    word_4 = first_read(TESTED_BANK, 4, start);
    t = 2 * word_4 - word_3;
    note($sformatf("transparent test: first reads of words 3 and 4 at edges %0d and %0d after its start, word 5 due at %0d",
                   word_3 - start, word_4 - start, t - start));
    if (word_3 < 0 || word_4 <= word_3 || t - 1 <= edge_count) begin
      fail("the transparent test's words could not be timed");
      return;
    end
    wait_until_edge(t - 1);

    fork
      begin
        transfer_t list [$];
        list.push_back(make_transfer(1'b1, X | 14'd2, 3'd1, 32'hE30A_0000, t));
        run_port(CPU, list);
        cpu_result = list[0];
      end
      begin
        transfer_t list [$];
        list.push_back(make_transfer(1'b1, X | 14'd2, 3'd0, 32'h001E_0000, t + 1));
        run_port(DMA, list);
        dma_result = list[0];
      end
      begin
        wait_until_edge(t + 2);
        hold_reset(HCLK_PERIOD / 2 - 0.5);
        edge_wait(RESET_CYCLES);
        release_reset();
      end
    join

    check(first_read(TESTED_BANK, 5, start) == t, $sformatf("the test's first read of X at edge T (seen at %s)",
                                                            edge_name("T", first_read(TESTED_BANK, 5, start), t)));
    check(!cpu_result.timeout && !cpu_result.error && cpu_result.e0 == t && cpu_result.done == t + 1,
          $sformatf("CPU halfword write of 0416 acknowledged at T+1: address phase ended at %s, %s",
                    edge_name("T", cpu_result.e0, t), outcome(cpu_result)));
    check(!dma_result.timeout && !dma_result.error && dma_result.e0 == t + 1 && dma_result.done == t + 2,
          $sformatf("DMA byte write of 0416 acknowledged at T+2: address phase ended at %s, %s",
                    edge_name("T", dma_result.e0, t), outcome(dma_result)));
    begin
      longint fuse_end;
      wait_fuse_end(400, fuse_end);
    end
    watching = 1;
    note($sformatf("operations on X, in edges after the fall of hresetn:%s",
                   word_history(TESTED_BANK, 5, t, t + 2)));
    read_expect(CPU, X, X_DUE, "X after hresetn, both acknowledged writes in their order");
    read_expect(DMA, X, X_DUE, "X after hresetn, from the other port");
  endtask

  // The DMA port keeps its buffer busy with byte writes of another word of the bank, so the test's first
  // read of X is refused for 16 cycles and the test claims the bank. A CPU halfword write and a DMA byte
  // write of X, given in the claim, wait in their data phase and are acknowledged at one edge after the
  // first read, and hresetn falls in the next cycle. The drain must then hold the lock and both
  // read-modify-writes, the CPU's first.
  function automatic longint test_first_read(int bank, logic [7:0] index, longint from);
    foreach (operations[i])
      if (operations[i].bank == bank && operations[i].index == index && !operations[i].write &&
          operations[i].at >= from && operation_at(bank, index, operations[i].at + 3) == 1 &&
          operation_at(bank, index, operations[i].at + 4) == 0 && operation_at(bank, index, operations[i].at + 5) == 1)
        return operations[i].at;
    return -1;
  endfunction

  function automatic int operation_at(int bank, logic [7:0] index, longint k);
    foreach (operations[i])
      if (operations[i].bank == bank && operations[i].index == index && operations[i].at == k)
        return operations[i].write ? 1 : 0;
    return -1;
  endfunction

  task automatic case_drain_claim();
    localparam int WORD = 3;
    localparam int OTHER = 7;
    logic [13:0] x;
    logic [31:0] x_due;
    logic [31:0] other_due;
    longint start;
    longint request;
    longint t;
    transfer_t results [2];

    x = word_address(TESTED_BANK, WORD);
    x_due = $urandom();
    other_due = $urandom();
    for (int i = 0; i < 8; i++)
      write_word(i % 2, word_address(TESTED_BANK, i), 3'd2, i == WORD ? x_due : i == OTHER ? other_due : $urandom(),
                 "preset");
    edge_wait(12);
    reg_write(R_BIST_CFG, 32'h10);
    start = edge_count;
    reg_write(R_BIST_CMD, 32'h2);
    while (bank_operations(TESTED_BANK, start) < 4 * WORD && edge_count - start < 400)
      edge_wait();

    // The idle test asks for the first read of a word 19 edges after that of the word before.
    request = first_read(TESTED_BANK, WORD - 1, start) + 19;
    fork
      begin
        transfer_t stream;
        while (edge_count + 1 <= request + 9) begin
          logic [31:0] data;
          data = $urandom();
          transfer(DMA, 1'b1, word_address(TESTED_BANK, OTHER) | 14'd1, 3'd0, data, stream);
          if (!stream.timeout && !stream.error)
            other_due = merge_lanes(other_due, data, word_address(TESTED_BANK, OTHER) | 14'd1, 3'd0);
        end
        wait_until_edge(request + 16);
        transfer(DMA, 1'b1, x | 14'd2, 3'd0, $urandom(), results[DMA]);
      end
      begin
        wait_until_edge(request + 16);
        transfer(CPU, 1'b1, x | 14'd2, 3'd1, $urandom(), results[CPU]);
      end
      begin
        wait_until_edge(request + 17);
        while (!(results[CPU].done == edge_count && results[DMA].done == edge_count) && edge_count < request + 60) begin
          @(posedge hclk);
          #0.6;
        end
        hold_reset(HCLK_PERIOD / 2 - 0.6);
        edge_wait(RESET_CYCLES);
        release_reset();
      end
    join

    t = test_first_read(TESTED_BANK, WORD, start);
    check(t >= 0 && results[CPU].done == results[DMA].done && results[CPU].done > t &&
          results[CPU].done - results[CPU].e0 > 2 && results[DMA].done - results[DMA].e0 > 2 &&
          !results[CPU].error && !results[DMA].error,
          $sformatf("writes of X held in the claim: CPU %s, DMA %s, acknowledged at the edge %s, the test's first read of X at T",
                    outcome(results[CPU]), outcome(results[DMA]), edge_name("T", results[CPU].done, t)));
    x_due = merge_lanes(merge_lanes(x_due, results[CPU].wdata, x | 14'd2, 3'd1), results[DMA].wdata, x | 14'd2, 3'd0);
    begin
      longint fuse_end;
      wait_fuse_end(400, fuse_end);
    end
    watching = 1;
    note($sformatf("operations on X, in edges after the fall of hresetn:%s",
                   word_history(TESTED_BANK, WORD, t, results[CPU].done)));
    read_expect(CPU, x, x_due, "X after hresetn, the CPU's write and then the DMA's");
    read_expect(DMA, x, x_due, "X after hresetn, from the other port");
    read_expect(CPU, word_address(TESTED_BANK, OTHER), other_due, "word of the DMA's byte writes before the claim");
  endtask

  //
  // Drain time at the pins: the fuse loader keeps fuse_ready until the drain reset
  //
  task automatic case_drain_time();
    longint fall;
    longint fuse_end;
    bit early;
    logic [31:0] id;

    fuse_silent = 1;
    hold_reset(0);
    edge_wait(RESET_CYCLES);
    release_reset();
    edge_wait(12);
    check(fuse_ready_after[edge_count - 11] === 1'b1 && fuse_ready_after[edge_count - 1] === 1'b1,
          "fuse_ready high while the loader waits for a silent fuse bank");

    // hresetn falls in the middle of the cycle after edge F
    fall = edge_count;
    hold_reset(HCLK_PERIOD / 2 - 0.5);
    edge_wait(RESET_CYCLES);
    release_reset();
    early = 0;
    for (longint k = fall; k < fall + DRAIN_EDGES; k++)
      if (fuse_ready_after[k] !== 1'b1)
        early = 1;
    check(!early && fuse_ready_after[fall + DRAIN_EDGES - 1] === 1'b1,
          $sformatf("fuse_ready still high after the 17th edge after the fall of hresetn (%b, first low after edge %0d)",
                    fuse_ready_after[fall + DRAIN_EDGES - 1], first_low(fall)));
    check(fuse_ready_after[fall + DRAIN_EDGES] === 1'b0,
          $sformatf("fuse_ready low after the 18th edge after the fall of hresetn (%b)",
                    fuse_ready_after[fall + DRAIN_EDGES]));

    fuse_silent = 0;
    wait_fuse_end(400, fuse_end);
    watching = 1;
    reg_read(R_ID, id);
    check(id[31:16] === 16'h4D42, $sformatf("ID after the second load reads %08h", id));
  endtask

  function automatic longint first_low(longint fall);
    for (longint k = fall; k <= fall + RESET_CYCLES; k++)
      if (fuse_ready_after[k] !== 1'b1)
        return k - fall;
    return -1;
  endfunction

  //
  // Pulses on pwr_good_sw and iso_en with the switched region open and idle
  //
  // Edge N precedes the pulse. The last edge before the input returns is R, so the switched reset is
  // released at R + 6 and sw_open rises at R + 7. A STATUS read returns the register as it stands
  // after the edge that ends its address phase, so reads every second edge, started on one parity or
  // the other, place the rise to the edge.
  localparam int PULSE_ONE_EDGE = 0;
  localparam int PULSE_BETWEEN_EDGES = 1;
  localparam int PULSE_LONG = 2;

  int switched_index = 0;

  function automatic logic [13:0] switched_word(int bank);
    switched_index = (switched_index + 1) % 200;
    return word_address(bank, 20 + switched_index);
  endfunction

  task automatic pulse(input bit on_isolation, input realtime low_time);
    if (on_isolation)
      iso_en = 1'b1;
    else
      pwr_good_sw = 1'b0;
    #(low_time);
    iso_en = 1'b0;
    pwr_good_sw = 1'b1;
  endtask

  task automatic pulse_run(input int kind, input bit on_isolation, input int parity);
    longint n;
    longint last_low;
    longint rise;
    longint first_probe;
    int main;
    transfer_t probes [2][$];
    transfer_t reads [$];
    string what;
    logic [31:0] irq;

    what = $sformatf("%s %s, STATUS read on %s edges", on_isolation ? "iso_en" : "pwr_good_sw",
                     kind == PULSE_ONE_EDGE ? "pulse seen by one edge" :
                     kind == PULSE_BETWEEN_EDGES ? "pulse between two edges" : "low for 20 edges",
                     parity ? "odd" : "even");
    reg_write(R_IRQ_STATUS, 32'h3FF);
    edge_wait(4);
    n = edge_count + 2;
    last_low = kind == PULSE_ONE_EDGE ? n + 1 : kind == PULSE_BETWEEN_EDGES ? n : n + 20;
    rise = last_low + SW_OPEN_EDGE;
    main = kind == PULSE_BETWEEN_EDGES ? DMA : CPU;
    first_probe = (kind == PULSE_LONG ? last_low : n + 1) + 2;

    // switched word writes every second edge on each port from N + 3, none at the rise
    for (int p = 0; p < 2; p++) begin
      longint at;
      at = first_probe + (p == main ? 0 : 1);
      while (at < rise) begin
        logic [13:0] addr;
        addr = probes[p].size() == 0 && p == main ? (main == CPU ? 14'h1C04 : 14'h1004) :
               switched_word(p == CPU ? 7 : 9);
        probes[p].push_back(make_transfer(1'b1, addr, 3'd2, $urandom(), at));
        at += 2;
      end
      probes[p].push_back(make_transfer(1'b1, switched_word(p == CPU ? 11 : 5), 3'd2, $urandom(),
                                        at == rise ? rise + 1 : at));
    end
    for (longint k = (kind == PULSE_LONG ? last_low - 1 : n + 1) + parity; k <= rise + 2; k += 2)
      reads.push_back(make_transfer(1'b0, {2'b00, R_STATUS}, 3'd2, '0, k));

    fork
      begin
        wait_until_edge(n);
        if (kind == PULSE_BETWEEN_EDGES) begin
          #(2.0);
          pulse(on_isolation, 1.6);
        end else begin
          #(0.8);
          pulse(on_isolation, (last_low - n) * HCLK_PERIOD);
        end
      end
      run_port(CPU, probes[CPU]);
      run_port(DMA, probes[DMA]);
      run_port(REG, reads);
    join

    // responses of the switched transfers
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < probes[p].size(); i++) begin
        transfer_t t;
        bit closed;
        t = probes[p][i];
        closed = t.e0 < rise;
        check(!t.timeout && t.e0 != rise && (i > 0 || p != main || t.e0 == first_probe) && (closed ? t.error && t.error_form && t.done == t.e0 + ERROR_CYCLES :
                                                      !t.error),
              $sformatf("%s: %s word write of %04h, address phase ended at %s: %s, %s due", what, port_name(p),
                        t.addr, edge_name("N", t.e0, n), outcome(t), closed ? "ERROR with its first cycle in C1" : "OKAY"));
      end

    // STATUS.sw_open and the switched reset
    foreach (reads[i]) begin
      bit open_due;
      open_due = reads[i].e0 >= rise;
      check(!reads[i].timeout && !reads[i].error && reads[i].rdata[ST_SW_OPEN] === open_due,
            $sformatf("%s: STATUS read ending its address phase at %s gives sw_open %b, %0d due (rise at %s)",
                      what, edge_name("N", reads[i].e0, n), reads[i].rdata[ST_SW_OPEN], open_due,
                      edge_name("N", rise, n)));
    end
`ifndef NETLIST
    begin
      longint release_edge;
      bit held;
      release_edge = last_low + SWITCHED_RELEASE_EDGE;
      held = switched_reset_after[release_edge - 1] === 1'b0;
      for (longint k = n; k < release_edge - 1; k++)
        if (switched_reset_after[k] === 1'b0 && switched_reset_after[k + 1] !== 1'b0)
          held = 0;
      check(switched_reset_after[n - 1] === 1'b1 && held && switched_reset_after[release_edge] === 1'b1,
            $sformatf("%s: switched reset asserted, held and released at edge %s (levels after edges N-1 on: %s)",
                      what, edge_name("N", release_edge, n), switched_reset_levels(n - 1, release_edge + 1)));
    end
`endif

    // no acknowledged write dropped, and the switched banks in use again
    begin
      longint seen;
      wait_sw_open(60, seen);
      check(seen >= 0, $sformatf("%s: STATUS.sw_open set again", what));
    end
    reg_read(R_IRQ_STATUS, irq);
    check(irq[IRQ_WRITE_LOST] === 1'b0, $sformatf("%s: IRQ_STATUS.write_lost %b, 0 due", what, irq[IRQ_WRITE_LOST]));
    begin
      logic [13:0] words [2];
      logic [31:0] values [2];
      words[CPU] = main == CPU ? 14'h1C04 : 14'h1004;
      words[DMA] = switched_word(10);
      for (int p = 0; p < 2; p++) begin
        values[p] = $urandom();
        write_word(p, words[p], 3'd2, values[p], what);
      end
      edge_wait(12);
      for (int p = 0; p < 2; p++)
        read_expect(1 - p, words[p], values[p], {what, ", switched word written again"});
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < probes[p].size(); i++)
          if (probes[p][i].e0 > rise && !probes[p][i].error)
            read_expect(1 - p, probes[p][i].addr, probes[p][i].wdata, {what, ", write taken after the rise"});
    end
  endtask

  function automatic string switched_reset_levels(longint from, longint to);
    string text;
    text = "";
    for (longint k = from; k <= to; k++)
      text = {text, $sformatf("%b", switched_reset_after.exists(k) ? switched_reset_after[k] : 1'bx)};
    return text;
  endfunction

  task automatic pulse_case(input int kind);
    for (int on_isolation = 0; on_isolation < 2; on_isolation++)
      for (int parity = 0; parity < 2; parity++)
        pulse_run(kind, on_isolation, parity);
  endtask

  //
  // A second start within two cycles of an accepted start
  //
  // Both starts come from the register port, as writes of BIST_CMD whose data phases end one or two
  // edges apart, so the two commands are judged that many cycles apart. The second must be refused
  // with IRQ_STATUS.cmd_refused, whatever its kind, and the first test must run to its end as usual.
  localparam int MARCH = 0;
  localparam int TRANSPARENT = 1;
  localparam int TEST_LIMIT = 20000;

  function automatic string test_name(int kind);
    return kind == MARCH ? "March" : "transparent test";
  endfunction

  task automatic wait_irq(input int bit_index, input int limit, output logic [31:0] irq);
    longint start;
    start = edge_count;
    do begin
      edge_wait(16);
      reg_read(R_IRQ_STATUS, irq);
    end while (irq[bit_index] !== 1'b1 && edge_count - start < limit);
  endtask

  task automatic start_pair(input int first, input int second, input int distance);
    transfer_t writes [$];
    longint at;
    string what;
    logic [31:0] irq, status, result;
    int done_bit;

    what = $sformatf("%s start, then a %s start %0d cycle%s later", test_name(first), test_name(second), distance,
                     distance > 1 ? "s" : "");
    reg_write(R_BIST_CFG, 32'h0);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    edge_wait(4);
    at = edge_count + 2;
    writes.push_back(make_transfer(1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'd1 << first, at));
    writes.push_back(make_transfer(1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'd1 << second, at + distance));
    run_port(REG, writes);
    check(!writes[0].timeout && !writes[0].error && !writes[1].timeout && !writes[1].error &&
          writes[1].done - writes[0].done == distance,
          $sformatf("%s: BIST_CMD writes %s and %s, data phases ended %0d edges apart, %0d due", what,
                    outcome(writes[0]), outcome(writes[1]), writes[1].done - writes[0].done, distance));

    done_bit = first == MARCH ? IRQ_BIST_DONE : IRQ_TBIST_DONE;
    wait_irq(done_bit, TEST_LIMIT, irq);
    edge_wait(16);
    reg_read(R_STATUS, status);
    reg_read(R_IRQ_STATUS, irq);
    check(irq[IRQ_CMD_REFUSED] === 1'b1, $sformatf("%s: IRQ_STATUS.cmd_refused %b, 1 due", what, irq[IRQ_CMD_REFUSED]));
    check(irq[done_bit] === 1'b1 && status[ST_BIST_BUSY] === 1'b0 && status[ST_TBIST_BUSY] === 1'b0,
          $sformatf("%s: the %s ended within %0d cycles (IRQ_STATUS %03h, STATUS %02h)", what, test_name(first),
                    TEST_LIMIT, irq[9:0], status[7:0]));
    if (second != first)
      check(irq[first == MARCH ? IRQ_TBIST_DONE : IRQ_BIST_DONE] === 1'b0,
            $sformatf("%s: no %s ran (IRQ_STATUS %03h)", what, test_name(second), irq[9:0]));
    if (first == MARCH) begin
      reg_read(R_BIST_RESULT, result);
      check(result === 32'h0FFF_0000, $sformatf("%s: BIST_RESULT %08h, every bank tested and none failed due",
                                                what, result));
    end else begin
      reg_read(R_TBIST_RESULT, result);
      check(result[13] === 1'b1 && result[12] === 1'b0,
            $sformatf("%s: TBIST_RESULT %08h, done and not failed due", what, result));
    end
  endtask

  // A stop, which is always carried out, ends the transparent test in the cycle after its start. A start
  // two cycles after the accepted one must still be refused, although no test runs by then.
  task automatic start_after_stop(input int second);
    transfer_t writes [$];
    longint at;
    string what;
    logic [31:0] irq;
    logic [31:0] status;

    what = $sformatf("transparent test start, a stop 1 cycle later, then a %s start %0d cycles after the first",
                     test_name(second), START_WINDOW);
    reg_write(R_BIST_CFG, 32'h0);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    edge_wait(4);
    at = edge_count + 2;
    writes.push_back(make_transfer(1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2, at));
    writes.push_back(make_transfer(1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'h8, at + 1));
    writes.push_back(make_transfer(1'b1, {2'b00, R_BIST_CMD}, 3'd2, 32'd1 << second, at + START_WINDOW));
    run_port(REG, writes);
    check(!writes[0].error && !writes[1].error && !writes[2].error && !writes[2].timeout &&
          writes[1].done - writes[0].done == 1 && writes[2].done - writes[0].done == START_WINDOW,
          $sformatf("%s: BIST_CMD writes acknowledged at edges %0d, %0d and %0d, 1 cycle apart due", what,
                    writes[0].done, writes[1].done, writes[2].done));

    edge_wait(64);
    reg_read(R_STATUS, status);
    reg_read(R_IRQ_STATUS, irq);
    check(irq[IRQ_CMD_REFUSED] === 1'b1, $sformatf("%s: IRQ_STATUS.cmd_refused %b, 1 due", what, irq[IRQ_CMD_REFUSED]));
    check(status[ST_BIST_BUSY] === 1'b0 && status[ST_TBIST_BUSY] === 1'b0 && irq[IRQ_TBIST_DONE] === 1'b0,
          $sformatf("%s: no test running 64 cycles later and none finished (STATUS %02h, IRQ_STATUS %03h)", what,
                    status[7:0], irq[9:0]));
  endtask

  task automatic case_start_window();
    for (int first = MARCH; first <= TRANSPARENT; first++)
      for (int second = MARCH; second <= TRANSPARENT; second++)
        for (int distance = 1; distance <= START_WINDOW; distance++)
          start_pair(first, second, distance);
    for (int second = MARCH; second <= TRANSPARENT; second++)
      start_after_stop(second);
  endtask

  //
  // Early iso_en across a switched read or read-modify-write
  //
  // Each run raises iso_en at one point of one cycle of the transfer under test and ends with the power
  // exit. Cycle Cn ends at edge En of that transfer, so C0 ends at the edge that ends its address phase.
  // The points keep 0.2 ns from the edges, because an input that changes at an edge races in a zero-delay
  // simulation. Outputs are then taken 0.05 ns before each edge, so that a rise 0.2 ns before an edge
  // shows in what the master samples there. A STATUS read whose address phase ends with that of the
  // transfer gives sw_open as it stands after that edge. A transfer whose address phase ends at the edge
  // where sw_open falls is still taken as open and refused later, and only one that ends after it
  // answers ERROR in C1.
  localparam logic [13:0] LATE_WORD = 14'h1404;
  localparam logic [7:0]  LATE_INDEX = 8'd1;
  localparam logic [13:0] ALWAYS_ON_WORD = 14'h0810;
  localparam int CLOSE_POINTS = 3;
  localparam realtime CLOSE_MARGIN = 0.2;
  localparam realtime LATE_OUTPUT_LEAD = 0.05;
  localparam int READ_SWEEP = 7;
  localparam int WRITE_SWEEP = 8;
  localparam int WRITE_BACK_CYCLES = 6;
  localparam int LATE_READ = 0;
  localparam int LATE_RMW = 1;
  localparam int LATE_OWN = 2;
  localparam int LATE_ECC = 3;

  // syndrome of a single error in each data bit
  localparam logic [6:0] DATA_SYNDROME [32] = '{
    7'h13, 7'h23, 7'h43, 7'h0D, 7'h15, 7'h25, 7'h45, 7'h19,
    7'h29, 7'h49, 7'h31, 7'h51, 7'h61, 7'h0E, 7'h16, 7'h26,
    7'h46, 7'h1A, 7'h2A, 7'h4A, 7'h32, 7'h52, 7'h62, 7'h1C,
    7'h2C, 7'h4C, 7'h34, 7'h54, 7'h64, 7'h38, 7'h58, 7'h68};
  localparam logic [6:0] CHECK_INVERTED = 7'b0001111;
  localparam int ECC_BIT [2] = '{9, 22};

  function automatic logic [38:0] codeword(logic [31:0] data);
    logic [6:0] bits;
    bits = CHECK_INVERTED;
    for (int j = 0; j < 32; j++)
      if (data[j])
        bits ^= DATA_SYNDROME[j];
    return {bits, data};
  endfunction

  // The macro model keeps its contents while the region is closed, so a write-back that never took
  // place leaves the old word in it.
  function automatic logic [38:0] stored_word(logic [7:0] index);
`ifdef NETLIST
    return dut.\u_switched.g_bank[5].u_collar.u_sram.u_macro .memory[index][38:0];
`else
    return dut.u_switched.g_bank[5].u_collar.u_sram.u_macro.memory[index][38:0];
`endif
  endfunction

  function automatic realtime edge_time(longint k);
    return HCLK_PERIOD / 2 + (k - 1) * HCLK_PERIOD;
  endfunction

  function automatic string close_name(int cycle, int point);
    if (point == 0)
      return $sformatf("in C%0d, %.1f ns after E%0d", cycle, CLOSE_MARGIN, cycle - 1);
    if (point == CLOSE_POINTS - 1)
      return $sformatf("in C%0d, %.1f ns before E%0d", cycle, CLOSE_MARGIN, cycle);
    return $sformatf("in the middle of C%0d", cycle);
  endfunction

  function automatic realtime close_offset(int point);
    return point == 0 ? CLOSE_MARGIN : point == CLOSE_POINTS - 1 ? HCLK_PERIOD - CLOSE_MARGIN : HCLK_PERIOD / 2;
  endfunction

  // iso_en rises in the cycle that ends at edge closing
  task automatic close_at(input longint closing, input int point);
    #(edge_time(closing - 1) + close_offset(point) - $realtime);
    iso_en = 1'b1;
  endtask

  // sw_open falls at the closing edge, or one edge later for a rise just before it
  localparam int OPEN = 0;
  localparam int CLOSED = 1;
  localparam int EITHER = 2;

  function automatic int closed_after(longint k, longint closing, int point);
    if (closing > k)
      return OPEN;
    return point == CLOSE_POINTS - 1 && closing == k ? EITHER : CLOSED;
  endfunction

  // sw_open after edge k as the STATUS read shows it, or else as the close point makes it due. It never
  // rises again within a run, so a read after a later edge that shows it high tells as much.
  function automatic int closed_seen(longint k, transfer_t status, longint closing, int point);
    if (!status.timeout && !status.error && status.e0 <= k && status.rdata[ST_SW_OPEN] === 1'b0)
      return CLOSED;
    if (!status.timeout && !status.error && status.e0 >= k && status.rdata[ST_SW_OPEN] === 1'b1)
      return OPEN;
    return closed_after(k, closing, point);
  endfunction

  // The bank as a transfer whose address phase ends at edge e0 finds it: open, closing (sw_open falls at
  // e0) or closed (it fell before), as a set of those the run leaves possible
  localparam int BANK_OPEN = 1;
  localparam int BANK_CLOSING = 2;
  localparam int BANK_CLOSED = 4;
  localparam string BANK_NAMES [3] = '{"open", "closing", "closed"};

  function automatic int bank_at(longint e0, transfer_t status, longint closing, int point);
    int earlier;
    int later;
    earlier = closed_seen(e0 - 1, status, closing, point);
    later = closed_seen(e0, status, closing, point);
    if (later == OPEN)
      return BANK_OPEN;
    return (later == EITHER ? BANK_OPEN : 0) | (earlier != CLOSED ? BANK_CLOSING : 0) |
           (earlier != OPEN ? BANK_CLOSED : 0);
  endfunction

  function automatic string bank_text(int bank);
    string text;
    text = "";
    foreach (BANK_NAMES[i])
      if (bank & (1 << i))
        text = {text, text == "" ? "" : " or ", BANK_NAMES[i]};
    return text;
  endfunction

  function automatic void status_check(transfer_t status, longint closing, int point, string what);
    int due;
    due = closed_after(status.e0, closing, point);
    check(!status.timeout && !status.error && (due == EITHER || status.rdata[ST_SW_OPEN] === (due == OPEN)),
          $sformatf("%s: STATUS read beside it gives sw_open %b, %s due", what, status.rdata[ST_SW_OPEN],
                    due == EITHER ? "0 or 1" : due == OPEN ? "1" : "0"));
  endfunction

  // Outcomes of a switched read with its address phase ending at e0 that the Responses table and Standby
  // allow: ERROR in C1 for a bank closed there, ERROR in C5 for one closing there or closed before the
  // sample at E4, OKAY at E5 for one that closes after it. A read answered from the port's own buffer
  // has no stated outcome while its bank is open, so only the response rule holds for it then.
  typedef struct {
    bit okay;
    bit error_early;
    bit error_late;
    bit unstated;
  } read_due_t;

  function automatic read_due_t read_due(longint e0, int bank, longint closing, bit from_buffer);
    read_due_t due;
    due.error_early = (bank & BANK_CLOSED) != 0;
    due.error_late = (bank & BANK_CLOSING) != 0 || ((bank & BANK_OPEN) != 0 && closing <= e0 + 4);
    due.okay = (bank & BANK_OPEN) != 0 && closing > e0 + 4;
    due.unstated = from_buffer && (bank & BANK_OPEN) != 0;
    return due;
  endfunction

  function automatic string read_due_text(read_due_t due, logic [31:0] word);
    string text;
    if (due.unstated)
      return $sformatf("OKAY %08h or ERROR, no outcome stated", word);
    text = due.okay ? $sformatf("OKAY %08h after %0d", word, READ_CYCLES) : "";
    if (due.error_early)
      text = {text, text == "" ? "" : " or ", $sformatf("ERROR after %0d", ERROR_CYCLES)};
    if (due.error_late)
      text = {text, text == "" ? "" : " or ", $sformatf("ERROR after %0d", READ_CYCLES + 1)};
    return text;
  endfunction

  // Every run: OKAY with the word and no more wait states than without the close, or an ERROR of two
  // cycles that ends at most one cycle later than that
  function automatic bit read_in_rule(transfer_t t, logic [31:0] word);
    if (t.timeout || !t.error_form)
      return 0;
    if (t.error)
      return t.done - t.e0 <= READ_CYCLES + 1;
    return t.rdata === word && t.done - t.e0 <= READ_CYCLES;
  endfunction

  function automatic bit read_as_due(transfer_t t, read_due_t due, logic [31:0] word);
    if (!read_in_rule(t, word))
      return 0;
    if (due.unstated)
      return 1;
    if (!t.error)
      return due.okay && t.done == t.e0 + READ_CYCLES;
    return (due.error_early && t.done == t.e0 + ERROR_CYCLES) || (due.error_late && t.done == t.e0 + READ_CYCLES + 1);
  endfunction

  function automatic void late_read_check(transfer_t t, longint e0, transfer_t status, longint closing, int point,
                                          logic [31:0] word, bit from_buffer, string what);
    read_due_t due;
    int bank;
    bank = bank_at(e0, status, closing, point);
    due = read_due(e0, bank, closing, from_buffer);
    check(t.e0 == e0 && read_as_due(t, due, word),
          $sformatf("%s: address phase ended at E%0d (bank %s there), %s with %08h, %s due%s", what, t.e0 - e0,
                    bank_text(bank), outcome(t), t.rdata, read_due_text(due, word),
                    read_in_rule(t, word) ? "" : ", and outside the response rule"));
  endfunction

  task automatic always_on_check(input transfer_t t, input logic [31:0] word, input string what);
    check(!t.timeout && !t.error && t.rdata === word && t.done - t.e0 == READ_CYCLES,
          $sformatf("%s: the next read, of %04h, gave %08h, %s, OKAY %08h due after %0d", what, t.addr, t.rdata,
                    outcome(t), word, READ_CYCLES));
  endtask

  // A byte write to a bank closed at its address phase answers ERROR and changes nothing. One to a bank
  // closing there is acknowledged, never reaches the bank and sets write_lost. Any other acknowledged
  // one must reach the bank or set write_lost, and one written back before the close must be in the bank.
  task automatic late_write_check(input transfer_t t, input longint e0, input transfer_t status, input longint closing,
                                  input int point, input logic [31:0] old, input logic [31:0] merged,
                                  input bit written_back_due, input string what);
    logic [38:0] stored;
    logic [31:0] irq;
    bit reached;
    bit kept;
    bit lost;
    int bank;
    string due;

    stored = stored_word(LATE_INDEX);
    reg_read(R_IRQ_STATUS, irq);
    reached = stored === codeword(merged);
    kept = stored === codeword(old);
    lost = irq[IRQ_WRITE_LOST] === 1'b1;
    bank = bank_at(e0, status, closing, point);
    due = (bank & BANK_CLOSED) == 0 ? "OKAY after 1" : (bank & ~BANK_CLOSED) == 0 ? "ERROR after 2" :
          "ERROR after 2 or OKAY after 1";
    if (t.timeout || t.e0 != e0 || t.error) begin
      check(!t.timeout && t.e0 == e0 && (bank & BANK_CLOSED) != 0 && t.error_form && t.done == e0 + ERROR_CYCLES &&
            kept && !lost,
            $sformatf("%s: address phase ended at E%0d (bank %s there), %s, stored %010h (old word %010h), write_lost %b, %s due, and a refused write changes neither",
                      what, t.e0 - e0, bank_text(bank), outcome(t), stored, codeword(old), lost, due));
      return;
    end
    check((bank & ~BANK_CLOSED) != 0 && t.done == e0 + 1,
          $sformatf("%s: bank %s there, %s, %s due", what, bank_text(bank), outcome(t), due));
    if ((bank & BANK_OPEN) != 0)
      check(reached || lost,
            $sformatf("%s: acknowledged write: stored %010h (merged %010h, old %010h), write_lost %b", what, stored,
                      codeword(merged), codeword(old), lost));
    else
      check(kept && lost,
            $sformatf("%s: write acknowledged as the bank closed: stored %010h, old word %010h due, write_lost %b, 1 due",
                      what, stored, codeword(old), lost));
    if (written_back_due && closing > e0 + WRITE_BACK_CYCLES)
      check(reached && !lost,
            $sformatf("%s: written back at E%0d before the close: stored %010h, %010h due, write_lost %b, 0 due",
                      what, WRITE_BACK_CYCLES, stored, codeword(merged), lost));
    else if (reached && lost)
      note($sformatf("%s: the write reached the bank and set write_lost", what));
  endtask

  // switched word written while open, then left to retire
  task automatic late_store(input int p, input logic [31:0] value, input logic [31:0] flip, input string what);
    if (flip != 0) begin
      reg_write(R_INJ_DATA, flip);
      reg_write(R_INJ_CTRL, 32'h100 << p);
    end
    write_word(p, LATE_WORD, 3'd2, value, what);
    edge_wait(12);
    if (stored_word(LATE_INDEX) !== (codeword(value) ^ {7'b0, flip}))
      fail($sformatf("%s: %04h stores %010h before the run, %010h due", what, LATE_WORD, stored_word(LATE_INDEX),
                     codeword(value) ^ {7'b0, flip}));
  endtask

  // Transfers of one port from edge at, a STATUS read ending its address phase at status_at, and
  // iso_en rising in the cycle that ends at edge closing
  task automatic late_run(input int p, ref transfer_t list [$], input longint status_at, input longint closing,
                          input int point, output transfer_t status);
    transfer_t reads [$];
    reads.push_back(make_transfer(1'b0, {2'b00, R_STATUS}, 3'd2, '0, status_at));
    fork
      close_at(closing, point);
      run_port(p, list);
      run_port(REG, reads);
    join
    status = reads[0];
  endtask

  // power exit (Standby): pwr_good_sw stays high, so iso_en falls alone
  task automatic late_exit(input string what);
    longint seen;
    iso_en = 1'b0;
    wait_sw_open(60, seen);
    check(seen >= 0, $sformatf("%s: STATUS.sw_open set again after iso_en falls", what));
  endtask

  task automatic late_read_run(input int p, input int cycle, input int point, input logic [31:0] always_on_value);
    transfer_t list [$];
    transfer_t status;
    logic [31:0] value;
    longint at;
    string what;

    what = $sformatf("%s word read of %04h, iso_en rising %s", port_name(p), LATE_WORD, close_name(cycle, point));
    value = $urandom();
    reg_write(R_IRQ_STATUS, 32'h3FF);
    late_store(p, value, '0, what);
    at = edge_count + 4;
    list.push_back(make_transfer(1'b0, LATE_WORD, 3'd2, '0, at));
    list.push_back(make_transfer(1'b0, ALWAYS_ON_WORD, 3'd2, '0, at));
    late_run(p, list, at, at + cycle, point, status);
    status_check(status, at + cycle, point, what);
    late_read_check(list[0], at, status, at + cycle, point, value, 0, what);
    always_on_check(list[1], always_on_value, what);
    late_exit(what);
  endtask

  // A byte write, and with with_read a read of the word whose address phase ends at the write's
  // acknowledgement, E1 of the write, where STATUS is read as well
  task automatic late_write_run(input int p, input int cycle, input int point, input bit with_read);
    transfer_t list [$];
    transfer_t status;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] merged;
    logic [13:0] addr;
    longint at;
    string what;

    addr = LATE_WORD | (with_read ? 14'd2 : 14'd1);
    what = $sformatf("%s byte write of %04h%s, iso_en rising %s%s", port_name(p), addr,
                     with_read ? $sformatf(" and read of %04h", LATE_WORD) : "", close_name(cycle, point),
                     with_read ? " of the write" : "");
    old = $urandom();
    data = ~old;
    merged = merge_lanes(old, data, addr, 3'd0);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    late_store(p, old, '0, what);
    at = edge_count + 4;
    list.push_back(make_transfer(1'b1, addr, 3'd0, data, at));
    if (with_read)
      list.push_back(make_transfer(1'b0, LATE_WORD, 3'd2, '0, at));
    late_run(p, list, at + with_read, at + cycle, point, status);
    wait_until_edge(at + 12);
    status_check(status, at + cycle, point, what);
    if (with_read) begin
      late_read_check(list[1], list[0].done, status, at + cycle, point, merged, 1, {what, ", the read"});
      late_write_check(list[0], at, status, at + cycle, point, old, merged, 0, {what, ", the write"});
    end else begin
      late_write_check(list[0], at, status, at + cycle, point, old, merged, 1, what);
    end
    late_exit(what);
  endtask

  function automatic bit no_ecc_event(logic [31:0] log, logic [31:0] count, logic [31:0] irq);
    return log === 32'h0 && count === 32'h0 && irq[IRQ_ECC_CORRECTED] === 1'b0 && irq[IRQ_ECC_UNCORRECTABLE] === 1'b0 &&
           irq[IRQ_RMW_POISONED] === 1'b0;
  endfunction

  task automatic late_ecc_run(input int p, input int cycle, input int point, input logic [31:0] always_on_value);
    transfer_t list [$];
    transfer_t status;
    logic [31:0] value;
    logic [31:0] log;
    logic [31:0] count;
    logic [31:0] irq;
    logic [31:0] log_due;
    longint at;
    string what;

    what = $sformatf("%s word read of %04h with data bit %0d flipped, iso_en rising %s", port_name(p), LATE_WORD,
                     ECC_BIT[p], close_name(cycle, point));
    value = $urandom();
    late_store(p, value, 32'd1 << ECC_BIT[p], what);
    reg_write(R_ECC_COUNT, 32'h0);
    reg_write(R_ECC_LOG, 32'h0);
    reg_write(R_IRQ_STATUS, 32'h3FF);
    at = edge_count + 4;
    list.push_back(make_transfer(1'b0, LATE_WORD, 3'd2, '0, at));
    list.push_back(make_transfer(1'b0, ALWAYS_ON_WORD, 3'd2, '0, at));
    late_run(p, list, at, at + cycle, point, status);
    status_check(status, at + cycle, point, what);
    late_read_check(list[0], at, status, at + cycle, point, value, 0, what);
    always_on_check(list[1], always_on_value, what);

    // read back through the register port, since the edge that logs the event is not fixed here
    edge_wait(4);
    reg_read(R_ECC_LOG, log);
    reg_read(R_ECC_COUNT, count);
    reg_read(R_IRQ_STATUS, irq);
    log_due = {1'b1, 8'b0, 1'b0, DATA_SYNDROME[ECC_BIT[p]], p == DMA, LATE_WORD};
    if (!list[0].timeout && !list[0].error)
      check(log === log_due && count === (p == CPU ? 32'h1 : 32'h1_0000) && irq[IRQ_ECC_CORRECTED] === 1'b1 &&
            irq[IRQ_ECC_UNCORRECTABLE] === 1'b0,
            $sformatf("%s: corrected read: ECC_LOG %08h, %08h due, ECC_COUNT %08h, one %s event due, IRQ_STATUS %03h",
                      what, log, log_due, count, port_name(p), irq[9:0]));
    else
      check(no_ecc_event(log, count, irq),
            $sformatf("%s: read refused: ECC_LOG %08h, ECC_COUNT %08h, IRQ_STATUS %03h, neither logged nor counted due",
                      what, log, count, irq[9:0]));
    late_exit(what);
  endtask

  task automatic late_setup(output logic [31:0] always_on_value);
    output_lead = LATE_OUTPUT_LEAD;
    if (codeword(32'h0) !== {7'h0F, 32'h0} || codeword(32'hFFFF_FFFF) !== {7'h0C, 32'hFFFF_FFFF})
      fail("the bench's encoder gives wrong check bits for all zeros or all ones");
    always_on_value = $urandom();
    write_word(CPU, ALWAYS_ON_WORD, 3'd2, always_on_value, "always-on word");
    edge_wait(12);
  endtask

  task automatic late_case(input int kind);
    logic [31:0] always_on_value;
    late_setup(always_on_value);
    for (int p = CPU; p <= DMA; p++)
      for (int cycle = 0; cycle < (kind == LATE_READ || kind == LATE_ECC ? READ_SWEEP : WRITE_SWEEP); cycle++)
        for (int point = 0; point < CLOSE_POINTS; point++)
          case (kind)
            LATE_READ: late_read_run(p, cycle, point, always_on_value);
            LATE_RMW:  late_write_run(p, cycle, point, 0);
            LATE_OWN:  late_write_run(p, cycle, point, 1);
            LATE_ECC:  late_ecc_run(p, cycle, point, always_on_value);
          endcase
  endtask

  //
  // Clamp skew across a switched read or read-modify-write
  //
  // The clamp enable reaches some clamps before others, which a zero-delay simulation cannot show, so
  // these runs force clamp outputs of the RTL ahead of iso_en. Set bits of the port's return word are
  // cleared from 0.2 ns before E3 with its live bit still 1, the alive flag is cleared in C4, and iso_en
  // rises 0.2 ns after E4. The alive sample thus sees the close at E4 and sw_open_q only at E5. The
  // forced nets are the RTL's, so a netlist run leaves these cases out.
`ifndef NETLIST
  localparam int TEAR_NONE = 0;
  localparam int TEAR_SINGLE = 1;
  localparam int TEAR_DOUBLE = 2;
  localparam string TEAR_NAMES [3] = '{"", " torn as a single error", " torn as uncorrectable"};
  localparam int SKEW_READ_EDGE = 1;
  localparam realtime SKEW_RELEASE = 0.1;

  // return words in the top level's vector of clamp outputs
  localparam int CLAMPED_CPU_DATA = 0;
  localparam int CLAMPED_DMA_DATA = 40;

  logic [38:0] tear = '0;

  function automatic logic [6:0] bit_column(int i);
    return i < 32 ? DATA_SYNDROME[i] : 7'd1 << (i - 32);
  endfunction

  // Bits of a codeword to clear, all set in it: three whose columns add up to that of another data bit,
  // so the word is miscorrected, or one data and one check bit, which is uncorrectable. Data bits in the
  // lanes of keep are left alone, and so is the miscorrected bit.
  function automatic logic [38:0] tear_mask(logic [38:0] word, int kind, logic [3:0] keep);
    logic [38:0] usable;
    for (int i = 0; i < 39; i++)
      usable[i] = word[i] === 1'b1 && !(i < 32 && keep[i / 8]);
    if (kind == TEAR_DOUBLE) begin
      for (int i = 0; i < 32; i++)
        for (int j = 32; j < 39; j++)
          if (usable[i] && usable[j])
            return (39'd1 << i) | (39'd1 << j);
    end else if (kind == TEAR_SINGLE) begin
      for (int i = 0; i < 39; i++)
        for (int j = i + 1; j < 39; j++)
          for (int k = j + 1; k < 39; k++)
            if (usable[i] && usable[j] && usable[k])
              for (int d = 0; d < 32; d++)
                if (!keep[d / 8] && DATA_SYNDROME[d] == (bit_column(i) ^ bit_column(j) ^ bit_column(k)))
                  return (39'd1 << i) | (39'd1 << j) | (39'd1 << k);
    end
    return '0;
  endfunction

  function automatic string tear_text(logic [38:0] mask);
    string text;
    logic [6:0] syndrome;
    text = "";
    syndrome = '0;
    for (int i = 0; i < 39; i++)
      if (mask[i]) begin
        text = {text, text == "" ? "" : ", ", i < 32 ? $sformatf("data %0d", i) : $sformatf("check %0d", i - 32)};
        syndrome ^= bit_column(i);
      end
    foreach (DATA_SYNDROME[d])
      if (DATA_SYNDROME[d] == syndrome)
        return $sformatf("bits %s cleared, syndrome %02h, which miscorrects data bit %0d", text, syndrome, d);
    return $sformatf("bits %s cleared, syndrome %02h, %s", text, syndrome,
                     $countones(syndrome) == 1 ? "a single error in a check bit" : "uncorrectable");
  endfunction

  function automatic string skew_time(longint k, longint e0);
    realtime offset;
    offset = $realtime - edge_time(k);
    return $sformatf("E%0d%s%.2f ns (%.3f ns)", k - e0, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                     $realtime);
  endfunction

  // Forces and iso_en for the transfer whose address phase ends at edge e0. The port's return word must
  // carry word in C3, and the alive flag is cleared at a close point of C4.
  task automatic clamp_skew(input int p, input longint e0, input logic [38:0] word, input logic [38:0] mask,
                            input int alive_point, input string what);
    logic [38:0] untorn;
    logic [38:0] torn;
    string net;

    net = p == CPU ? "clamped_cpu_data" : "clamped_dma_data";
    tear = mask;
    if (mask != 0) begin
      #(edge_time(e0 + 3) - CLOSE_MARGIN - $realtime);
      untorn = p == CPU ? dut.clamped_cpu_data : dut.clamped_dma_data;
      if (p == CPU)
        force dut.clamped_cpu_data = dut.clamped[CLAMPED_CPU_DATA +: 39] & ~tear;
      else
        force dut.clamped_dma_data = dut.clamped[CLAMPED_DMA_DATA +: 39] & ~tear;
      #0.001;
      torn = p == CPU ? dut.clamped_cpu_data : dut.clamped_dma_data;
      note($sformatf("%s: %s forced from %010h to %010h at %s, %s", what, net, untorn, torn,
                     skew_time(e0 + 3, e0), tear_text(mask)));
      check(untorn === word && torn === (word & ~mask),
            $sformatf("%s: %s carries the stored word %010h in C3 and the torn word %010h after the force", what,
                      net, word, word & ~mask));
    end
    #(edge_time(e0 + 3) + close_offset(alive_point) - $realtime);
    force dut.clamped_alive = 1'b0;
    note($sformatf("%s: clamped_alive forced to 0 at %s", what,
                   skew_time(alive_point == CLOSE_POINTS - 1 ? e0 + 4 : e0 + 3, e0)));
    #(edge_time(e0 + 4) + CLOSE_MARGIN - $realtime);
    iso_en = 1'b1;
    note($sformatf("%s: iso_en raised at %s", what, skew_time(e0 + 4, e0)));
    #(SKEW_RELEASE);
    if (mask != 0 && p == CPU)
      release dut.clamped_cpu_data;
    if (mask != 0 && p == DMA)
      release dut.clamped_dma_data;
    release dut.clamped_alive;
    note($sformatf("%s: forces released at %s", what, skew_time(e0 + 4, e0)));
  endtask

  task automatic ecc_clear();
    reg_write(R_ECC_COUNT, 32'h0);
    reg_write(R_ECC_LOG, 32'h0);
    reg_write(R_IRQ_STATUS, 32'h3FF);
  endtask

  task automatic no_event_check(input string what, output logic [31:0] irq);
    logic [31:0] log;
    logic [31:0] count;
    edge_wait(4);
    reg_read(R_ECC_LOG, log);
    reg_read(R_ECC_COUNT, count);
    reg_read(R_IRQ_STATUS, irq);
    check(no_ecc_event(log, count, irq),
          $sformatf("%s: ECC_LOG %08h, ECC_COUNT %08h, IRQ_STATUS %03h, unchanged from 0 and no ECC bit due", what, log,
                    count, irq[9:0]));
  endtask

  // the bank read that returns the word in C3, and no other operation on it
  function automatic void skew_read_check(longint e0, string what);
    check(operation_at(5, LATE_INDEX, e0 + SKEW_READ_EDGE) == 0 && word_history(5, LATE_INDEX, e0, e0) ==
          $sformatf(" R@%0d", SKEW_READ_EDGE),
          $sformatf("%s: the bank reads the word at E%0d and does nothing else with it (operations from E0:%s)", what,
                    SKEW_READ_EDGE, word_history(5, LATE_INDEX, e0, e0)));
  endfunction

  // Stores value in the word and runs the transfers of list, whose address phases may end from edge at
  // on, on port p, with a read of a register whose address phase ends read_after edges later. A word with
  // no torn pattern of the kind asked for is a failure.
  task automatic skew_run(input int p, input int kind, input logic [31:0] value, input logic [3:0] keep,
                          input int alive_point, ref transfer_t list [$], input logic [11:0] register,
                          input int read_after, input string what, output transfer_t read, output longint at,
                          output bit ran);
    transfer_t reads [$];
    logic [38:0] mask;

    mask = tear_mask(codeword(value), kind, keep);
    ran = kind == TEAR_NONE || mask != 0;
    if (!ran) begin
      fail($sformatf("%s: no torn pattern in %010h", what, codeword(value)));
      return;
    end
    late_store(p, value, '0, what);
    ecc_clear();
    at = edge_count + 4;
    foreach (list[i])
      list[i].at = at;
    reads.push_back(make_transfer(1'b0, {2'b00, register}, 3'd2, '0, at + read_after));
    fork
      clamp_skew(p, at, codeword(value), mask, alive_point, what);
      run_port(p, list);
      run_port(REG, reads);
    join
    read = reads[0];
    skew_read_check(at, what);
  endtask

  task automatic skew_read_run(input int p, input int kind, input int alive_point, input logic [31:0] always_on_value);
    transfer_t list [$];
    transfer_t status;
    logic [31:0] value;
    logic [31:0] irq;
    longint at;
    bit ran;
    string what;

    value = $urandom();
    what = $sformatf("%s word read of %04h%s, alive flag cleared %s", port_name(p), LATE_WORD, TEAR_NAMES[kind],
                     close_name(4, alive_point));
    list.push_back(make_transfer(1'b0, LATE_WORD, 3'd2, '0));
    list.push_back(make_transfer(1'b0, ALWAYS_ON_WORD, 3'd2, '0));
    skew_run(p, kind, value, 4'b0000, alive_point, list, R_STATUS, 4, what, status, at, ran);
    if (!ran)
      return;
    check(!status.timeout && !status.error && status.rdata[ST_SW_OPEN] === 1'b1,
          $sformatf("%s: STATUS read at E4 gives sw_open %b, 1 due", what, status.rdata[ST_SW_OPEN]));
    check(!list[0].timeout && list[0].e0 == at && list[0].error && list[0].error_form &&
          list[0].done == at + READ_CYCLES + 1,
          $sformatf("%s: %s with %08h, ERROR after %0d with its first cycle in C5 due", what, outcome(list[0]),
                    list[0].rdata, READ_CYCLES + 1));
    always_on_check(list[1], always_on_value, what);
    no_event_check(what, irq);
    late_exit(what);
  endtask

  // The IRQ_STATUS read that ends its address phase at E5 shows the drop of the merged write at E5.
  task automatic skew_write_run(input int p, input int kind, input int alive_point);
    transfer_t list [$];
    transfer_t irq_read;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] irq;
    logic [38:0] stored;
    logic [13:0] addr;
    longint at;
    bit ran;
    string what;

    addr = LATE_WORD | 14'd1;
    old = $urandom();
    data = ~old;
    what = $sformatf("%s byte write of %04h%s, alive flag cleared %s", port_name(p), addr, TEAR_NAMES[kind],
                     close_name(4, alive_point));
    list.push_back(make_transfer(1'b1, addr, 3'd0, data));
    skew_run(p, kind, old, 4'b0010, alive_point, list, R_IRQ_STATUS, 5, what, irq_read, at, ran);
    if (!ran)
      return;
    wait_until_edge(at + 12);
    check(!list[0].timeout && list[0].e0 == at && !list[0].error && list[0].done == at + 1,
          $sformatf("%s: %s, OKAY after 1 due", what, outcome(list[0])));
    check(!irq_read.timeout && !irq_read.error && irq_read.rdata[IRQ_WRITE_LOST] === 1'b1,
          $sformatf("%s: IRQ_STATUS read at E5 gives write_lost %b, 1 due", what, irq_read.rdata[IRQ_WRITE_LOST]));
    stored = stored_word(LATE_INDEX);
    check(stored === codeword(old),
          $sformatf("%s: merged write dropped: stored %010h, old word %010h due (merged %010h)", what, stored,
                    codeword(old), codeword(merge_lanes(old, data, addr, 3'd0))));
    no_event_check(what, irq);
    check(irq[IRQ_WRITE_LOST] === 1'b1, $sformatf("%s: IRQ_STATUS.write_lost %b, 1 due", what, irq[IRQ_WRITE_LOST]));
    late_exit(what);
  endtask

  localparam int SKEW_TORN_READ = 0;
  localparam int SKEW_TORN_MERGE = 1;
  localparam int SKEW_ALIVE = 2;

  task automatic skew_case(input int kind);
    logic [31:0] always_on_value;
    late_setup(always_on_value);
    for (int p = CPU; p <= DMA; p++)
      case (kind)
        SKEW_TORN_READ:
          for (int pattern = TEAR_SINGLE; pattern <= TEAR_DOUBLE; pattern++)
            skew_read_run(p, pattern, CLOSE_POINTS - 1, always_on_value);
        SKEW_TORN_MERGE:
          for (int pattern = TEAR_SINGLE; pattern <= TEAR_DOUBLE; pattern++)
            skew_write_run(p, pattern, CLOSE_POINTS - 1);
        SKEW_ALIVE:
          for (int point = 0; point < CLOSE_POINTS; point++) begin
            skew_read_run(p, TEAR_NONE, point, always_on_value);
            skew_write_run(p, TEAR_NONE, point);
          end
      endcase
  endtask

  //
  // hresetn across a switched read refused in C5
  //
  // The alive flag is forced low 0.2 ns after E3 and iso_en rises 0.2 ns after E4, as in alive_skew, so
  // E4 accepts the read and the port refuses it in C5. hresetn falls at a point of C4 or C5 and the bus
  // outputs of all three ports are watched from 1 ns after the fall until the release.
  localparam realtime RESET_HOLD_DELAY = 1.0;
  localparam int RESET_POINTS = 3;

  function automatic realtime reset_offset(int point);
    return point == 0 ? 0.5 : point == 1 ? HCLK_PERIOD / 2 : HCLK_PERIOD - CLOSE_MARGIN;
  endfunction

  function automatic string reset_point_name(int cycle, int point);
    return point == 0 ? $sformatf("in C%0d, 0.5 ns after E%0d", cycle, cycle - 1) :
           point == 1 ? $sformatf("in the middle of C%0d", cycle) :
           $sformatf("in C%0d, %.1f ns before E%0d", cycle, CLOSE_MARGIN, cycle);
  endfunction

  // the first level at any port that breaks the hold, from 1 ns after the fall until the release
  task automatic reset_hold_watch(output string broken, output realtime broken_at);
    broken = "";
    broken_at = -1;
    #(RESET_HOLD_DELAY);
    while (hresetn === 1'b0) begin
      for (int p = 0; p < 3; p++)
        if (broken == "" && (hreadyout[p] !== 1'b1 || hresp[p] !== 1'b0 || hrdata[p] !== '0)) begin
          broken = $sformatf("%s port hreadyout %b, hresp %b, hrdata %08h", port_name(p), hreadyout[p], hresp[p],
                             hrdata[p]);
          broken_at = $realtime;
        end
      if (broken == "" && reg_irq !== 1'b0) begin
        broken = $sformatf("reg_irq %b", reg_irq);
        broken_at = $realtime;
      end
      @(hresetn, hreadyout[CPU], hresp[CPU], hrdata[CPU], hreadyout[DMA], hresp[DMA], hrdata[DMA],
        hreadyout[REG], hresp[REG], hrdata[REG], reg_irq);
    end
  endtask

  task automatic reset_refusal_run(input int p, input int cycle, input int point, input logic [31:0] always_on_value);
    longint at;
    longint release_edge;
    longint fuse_end;
    logic [31:0] value;
    transfer_t list [$];
    transfer_t next;
    realtime fall_time;
    realtime broken_at;
    logic before_ready;
    logic before_resp;
    string broken;
    string what;

    value = $urandom();
    what = $sformatf("%s word read of %04h refused in C5, hresetn falling %s", port_name(p), LATE_WORD,
                     reset_point_name(cycle, point));
    late_store(p, value, '0, what);
    at = edge_count + 4;
    list.push_back(make_transfer(1'b0, LATE_WORD, 3'd2, '0, at));
    fork
      clamp_skew(p, at, codeword(value), '0, 0, what);
      run_port(p, list);
      begin
        #(edge_time(at + cycle - 1) + reset_offset(point) - $realtime);
        fall_time = $realtime;
        before_ready = hreadyout[p];
        before_resp = hresp[p];
        hold_reset(0);
        fork
          reset_hold_watch(broken, broken_at);
        join_none
        edge_wait(RESET_CYCLES);
        release_reset();
        release_edge = edge_count;
        wait fork;
      end
    join
    skew_read_check(at, what);
    check(before_ready === 1'b0 && before_resp === (cycle == 5),
          $sformatf("%s: hreadyout %b and hresp %b ahead of the fall, %s due", what, before_ready, before_resp,
                    cycle == 5 ? "the first cycle of ERROR" : "a wait state"));
    check(broken == "",
          $sformatf("%s: bus outputs of every port held from 1 ns after the fall at %.3f ns until the release%s", what,
                    fall_time, broken == "" ? "" : $sformatf(", but %s at %.3f ns", broken, broken_at)));

    // a read in the first cycle after the release is held until the fuse load ends
    fork
      transfer(p, 1'b0, ALWAYS_ON_WORD, 3'd2, '0, next);
      wait_fuse_end(400, fuse_end);
    join
    watching = 1;
    check(!next.timeout && next.e0 == release_edge + 1 && !next.error && next.rdata === always_on_value &&
          next.done == fuse_end + READ_CYCLES,
          $sformatf("%s: read of %04h with its address phase ending at R+%0d, %s with %08h, OKAY %08h due at R+1 and done %0d after the fuse load ends at R+%0d",
                    what, ALWAYS_ON_WORD, next.e0 - release_edge, outcome(next), next.rdata, always_on_value,
                    READ_CYCLES, fuse_end - release_edge));
    late_exit(what);
    read_expect(p, LATE_WORD, value, {what, ", word kept"});
  endtask

  task automatic late_refusal_reset_case();
    logic [31:0] always_on_value;
    late_setup(always_on_value);
    for (int p = CPU; p <= DMA; p++)
      for (int cycle = 4; cycle <= 5; cycle++)
        for (int point = 0; point < RESET_POINTS; point++)
          reset_refusal_run(p, cycle, point, always_on_value);
  endtask
`endif

  // run selection
  string cases [10] = '{"drain_chain", "drain_time", "drain_claim", "start_window", "pulse_one_edge",
                        "pulse_between_edges", "late_close_read", "late_close_rmw", "late_close_read_own_write",
                        "late_close_ecc"};
  string reference_cases [1] = '{"long_pulse"};
  string rtl_cases [4] = '{"torn_word", "torn_merge", "alive_skew", "late_refusal_reset"};

  task automatic run_case(input string name);
    case_name = name;
    case_checks = 0;
    case_failures = 0;
    output_lead = 1.0;
    operations.delete();
    start_up();
    case (name)
      "drain_chain":               case_drain_chain();
      "drain_time":                case_drain_time();
      "drain_claim":               case_drain_claim();
      "start_window":              case_start_window();
      "pulse_one_edge":            pulse_case(PULSE_ONE_EDGE);
      "pulse_between_edges":       pulse_case(PULSE_BETWEEN_EDGES);
      "long_pulse":                pulse_case(PULSE_LONG);
      "late_close_read":           late_case(LATE_READ);
      "late_close_rmw":            late_case(LATE_RMW);
      "late_close_read_own_write": late_case(LATE_OWN);
      "late_close_ecc":            late_case(LATE_ECC);
`ifndef NETLIST
      "torn_word":                 skew_case(SKEW_TORN_READ);
      "torn_merge":                skew_case(SKEW_TORN_MERGE);
      "alive_skew":                skew_case(SKEW_ALIVE);
      "late_refusal_reset":        late_refusal_reset_case();
`endif
    endcase
    edge_wait(8);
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
`ifdef NETLIST
    $display("NOT RUN: the switched reset's release edge, an internal net that only the RTL names");
    $display("NOT RUN: torn_word, torn_merge, alive_skew and late_refusal_reset, which force clamp outputs that ",
             "only the RTL names");
`endif
    if (failures == 0 && checks > 0)
      $display("RESET PULSE TESTS PASS: %0d checks", checks);
    else begin
      string names;
      names = "";
      foreach (failed_cases[i])
        names = {names, " ", failed_cases[i]};
      $display("RESET PULSE TESTS FAIL: %0d failures in %0d checks, cases:%s", failures, checks, names);
      $error("reset and pulse cases failed");
    end
    $finish;
  endfunction

  initial begin
    string selected;
    bit known;
    if (!$value$plusargs("case=%s", selected))
      selected = "all";
    known = selected == "all" || selected == reference_cases[0];
    foreach (cases[i])
      if (cases[i] == selected)
        known = 1;
    foreach (rtl_cases[i])
      if (rtl_cases[i] == selected)
`ifdef NETLIST
        $fatal(1, "case %s forces nets of the RTL and runs on the RTL only", selected);
`else
        known = 1;
`endif
    if (!known)
      $fatal(1, "unknown case %s", selected);
    fork
      begin
        #(2ms);
        fail("watchdog: the run did not end in 2 ms");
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
`ifndef NETLIST
    foreach (rtl_cases[i])
      if (selected == "all" || selected == rtl_cases[i])
        run_case(rtl_cases[i]);
`endif
    if (selected == "all" || selected == reference_cases[0])
      run_case(reference_cases[0]);
    finish_bench();
  end

endmodule

module macro_monitor (
  input        A_CLK,
  input        A_MEN,
  input        A_WEN,
  input        A_REN,
  input [7:0]  A_ADDR,
  input [47:0] A_DIN
);

  int bank;

  initial
    bank = reset_pulse_tb.bank_in_path($sformatf("%m"));

  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1))
      reset_pulse_tb.note_operation(bank, $realtime, A_WEN === 1'b1, A_ADDR, A_DIN);

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_monitor u_macro_monitor (.*);
