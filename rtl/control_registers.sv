// The register file holds control, status, interrupt, ECC log and injection
// registers, the March element store and read-only views of the BIST and
// repair results. BIST commands from the register port and from the TAP are
// merged here. A start while a test runs is refused, and when both sides send
// in one cycle the register port's command runs and the TAP's is refused.
module control_registers #(
  parameter int NUM_BANKS = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // register access
  input  logic [9:0]              probe_word,
  output logic                    probe_valid,
  input  logic [9:0]              read_word,
  output logic [31:0]             read_data,
  input  logic                    write_en,
  input  logic [9:0]              write_word,
  input  logic [31:0]             write_data,
  output logic                    irq,

  // control
  output logic                    close_sw,
  output logic                    steer_en,
  output logic [1:0]              background,
  output logic [1:0]              tbank,
  output logic [8*12-1:0]         elements,
  output logic                    start_march,
  output logic                    start_transparent,
  output logic                    stop_transparent,
  output logic                    apply_repair,
  output logic [31:0]             inj_data,
  output logic [6:0]              inj_check,
  output logic                    inj_arm_cpu,
  output logic                    inj_arm_dma,
  input  logic                    inj_taken_cpu,
  input  logic                    inj_taken_dma,

  // TAP
  input  logic                    tap_cmd_valid,
  input  logic [3:0]              tap_cmd,
  input  logic                    tap_cmd_dropped,
  output logic [31:0]             tap_status,
  output logic                    results_stable,

  // status
  input  logic                    sw_idle,
  input  logic                    sw_open,
  input  logic                    ports_closed,
  input  logic                    fuse_done,
  input  logic                    fuse_timeout,
  input  logic                    fuse_header,
  input  logic                    fuse_parity,
  input  logic [7:0]              fuse_words,
  input  logic                    fuse_error,
  input  logic                    march_busy,
  input  logic                    analyzer_busy,
  input  logic                    analyzer_done,
  input  logic                    tbist_busy,
  input  logic                    tbist_done,
  input  logic                    tbist_fail,
  input  logic [7:0]              tbist_fail_addr,
  input  logic [NUM_BANKS-1:0]    bank_tested,
  input  logic [NUM_BANKS-1:0]    repairable,
  input  logic [NUM_BANKS-1:0]    spare_failed,
  input  logic [NUM_BANKS*41-1:0] fail_map,
  input  logic [NUM_BANKS*16-1:0] repair_in_use,
  input  logic [NUM_BANKS*16-1:0] repair_found,

  // port events
  input  logic                    cpu_ecc_event,
  input  logic                    cpu_ecc_uncorrectable,
  input  logic                    cpu_ecc_rmw,
  input  logic [11:0]             cpu_ecc_word,
  input  logic [6:0]              cpu_ecc_syndrome,
  input  logic                    cpu_write_lost,
  input  logic                    dma_ecc_event,
  input  logic                    dma_ecc_uncorrectable,
  input  logic                    dma_ecc_rmw,
  input  logic [11:0]             dma_ecc_word,
  input  logic [6:0]              dma_ecc_syndrome,
  input  logic                    dma_write_lost
);

  // Word offsets
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [9:0] ECC_COUNT_WORD = 10'h005;
  localparam logic [9:0] ECC_LOG_WORD = 10'h006;
  localparam logic [9:0] INJ_DATA_WORD = 10'h007;
  localparam logic [9:0] INJ_CTRL_WORD = 10'h008;
  localparam logic [9:0] BIST_CMD_WORD = 10'h010;
  localparam logic [9:0] BIST_CFG_WORD = 10'h011;
  localparam logic [9:0] BIST_RESULT_WORD = 10'h012;
  localparam logic [9:0] BIST_REPAIRABLE_WORD = 10'h013;
  localparam logic [9:0] TBIST_RESULT_WORD = 10'h014;
  localparam logic [9:0] ELEMENT_WORD = 10'h018;
  localparam logic [9:0] FAIL_WORD = 10'h020;
  localparam logic [9:0] REPAIR_WORD = 10'h040;
  localparam logic [9:0] FUSE_STATUS_WORD = 10'h050;

  // March C-: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
  localparam logic [7:0][11:0] MARCH_C_MINUS = {
    12'h000,
    12'h000,
    12'h001,
    12'h097,
    12'h0C7,
    12'h095,
    12'h0C5,
    12'h021
  };

  // IRQ_STATUS bits
  localparam int ECC_CORRECTED = 0;
  localparam int ECC_UNCORRECTABLE = 1;
  localparam int RMW_POISONED = 2;
  localparam int FUSE_ERROR = 3;
  localparam int BIST_DONE = 4;
  localparam int TBIST_DONE = 5;
  localparam int WRITE_LOST = 6;
  localparam int CMD_REFUSED = 7;
  localparam int CMD_DROPPED = 8;

  // Decode
  always_comb begin
    probe_valid = 1'b0;
    if (probe_word <= INJ_CTRL_WORD) begin
      probe_valid = 1'b1;
    end else if (probe_word >= BIST_CMD_WORD && probe_word <= TBIST_RESULT_WORD) begin
      probe_valid = 1'b1;
    end else if (probe_word >= ELEMENT_WORD && probe_word < ELEMENT_WORD + 10'd8) begin
      probe_valid = 1'b1;
    end else if (probe_word >= FAIL_WORD && probe_word < FAIL_WORD + 10'(2 * NUM_BANKS)) begin
      probe_valid = 1'b1;
    end else if (probe_word >= REPAIR_WORD && probe_word < REPAIR_WORD + 10'(NUM_BANKS)) begin
      probe_valid = 1'b1;
    end else if (probe_word == FUSE_STATUS_WORD) begin
      probe_valid = 1'b1;
    end
  end

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_ecc_count;
  logic write_inj_data;
  logic write_inj_ctrl;
  logic write_bist_cmd;
  logic write_bist_cfg;

  assign write_ctrl = write_en & (write_word == CTRL_WORD);
  assign write_irq_status = write_en & (write_word == IRQ_STATUS_WORD);
  assign write_irq_enable = write_en & (write_word == IRQ_ENABLE_WORD);
  assign write_ecc_count = write_en & (write_word == ECC_COUNT_WORD);
  assign write_inj_data = write_en & (write_word == INJ_DATA_WORD);
  assign write_inj_ctrl = write_en & (write_word == INJ_CTRL_WORD);
  assign write_bist_cmd = write_en & (write_word == BIST_CMD_WORD);
  assign write_bist_cfg = write_en & (write_word == BIST_CFG_WORD);

  // Commands
  // Commands are registered once before they are judged, to keep the
  // register port's write data out of the engine's start logic.
  logic [3:0] command;
  logic       tap_conflict;
  logic [1:0] started;
  logic       test_busy;
  logic       refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      tap_conflict <= 1'b0;
      started <= '0;
    end else begin
      if (write_bist_cmd) begin
        command <= write_data[3:0];
      end else if (tap_cmd_valid) begin
        command <= tap_cmd;
      end else begin
        command <= '0;
      end
      tap_conflict <= write_bist_cmd & tap_cmd_valid;
      started <= {started[0], start_march | start_transparent};
    end
  end

  assign test_busy = march_busy | analyzer_busy | tbist_busy | (|started);
  assign start_march = command[0] & ~test_busy;
  assign start_transparent = command[1] & ~command[0] & ~test_busy;
  assign apply_repair = command[2];
  assign stop_transparent = command[3];
  assign refused = tap_conflict | ((command[0] | command[1]) & test_busy) | (command[0] & command[1]);

  // Control and configuration
  logic [6:0] inj_check_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_sw <= 1'b0;
      steer_en <= 1'b0;
      background <= '0;
      tbank <= '0;
      inj_check_q <= '0;
      inj_arm_cpu <= 1'b0;
      inj_arm_dma <= 1'b0;
    end else begin
      if (write_ctrl) begin
        close_sw <= write_data[0];
        steer_en <= write_data[1];
      end
      if (write_bist_cfg) begin
        background <= write_data[1:0];
        tbank <= write_data[5:4];
      end
      if (write_inj_ctrl) begin
        inj_check_q <= write_data[6:0];
        inj_arm_cpu <= write_data[8];
        inj_arm_dma <= write_data[9];
      end else begin
        if (inj_taken_cpu) begin
          inj_arm_cpu <= 1'b0;
        end
        if (inj_taken_dma) begin
          inj_arm_dma <= 1'b0;
        end
      end
    end
  end

  assign inj_check = inj_check_q;

  logic inj_clk;

  clock_gate u_inj_gate (
    .clk         (clk),
    .enable      (write_inj_data),
    .test_enable (scan_en),
    .gclk        (inj_clk)
  );

  always_ff @(posedge inj_clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_data <= '0;
    end else begin
      inj_data <= write_data;
    end
  end

  // Element store
  // The store takes the free clock and a load enable rather than a clock gate.
  // When hresetn is low from time zero, a gated flop sees neither a reset edge
  // nor a clock edge in simulation and would keep its initial value instead of
  // March C-.
  for (genvar n = 0; n < 8; n++) begin : g_element
    logic        write_element;
    logic [11:0] element;

    assign write_element = write_en & (write_word == ELEMENT_WORD + 10'(n));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        element <= MARCH_C_MINUS[n];
      end else if (write_element) begin
        element <= write_data[11:0];
      end
    end

    assign elements[n*12 +: 12] = element;
  end

  // Done flags
  logic analyzer_done_seen;
  logic tbist_done_seen;
  logic analyzer_finished;
  logic tbist_finished;
  logic bist_done_flag;
  logic tbist_done_flag;

  assign analyzer_finished = analyzer_done & ~analyzer_done_seen;
  assign tbist_finished = tbist_done & ~tbist_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analyzer_done_seen <= 1'b0;
      tbist_done_seen <= 1'b0;
      bist_done_flag <= 1'b0;
      tbist_done_flag <= 1'b0;
    end else begin
      analyzer_done_seen <= analyzer_done;
      tbist_done_seen <= tbist_done;
      if (start_march) begin
        bist_done_flag <= 1'b0;
      end else if (analyzer_finished) begin
        bist_done_flag <= 1'b1;
      end
      if (start_transparent) begin
        tbist_done_flag <= 1'b0;
      end else if (tbist_finished) begin
        tbist_done_flag <= 1'b1;
      end
    end
  end

  // ECC events
  // When both ports log in one cycle, the log keeps an uncorrectable event
  // before a corrected one, and the CPU before the DMA.
  logic        cpu_corrected;
  logic        dma_corrected;
  logic        log_dma;
  logic        log_event;
  logic [31:0] log_entry;

  assign cpu_corrected = cpu_ecc_event & ~cpu_ecc_uncorrectable;
  assign dma_corrected = dma_ecc_event & ~dma_ecc_uncorrectable;
  assign log_dma = dma_ecc_event & (~cpu_ecc_event | (dma_ecc_uncorrectable & ~cpu_ecc_uncorrectable));
  assign log_event = cpu_ecc_event | dma_ecc_event;

  always_comb begin
    log_entry = '0;
    log_entry[31] = 1'b1;
    if (log_dma) begin
      log_entry[13:0] = {dma_ecc_word, 2'b00};
      log_entry[14] = 1'b1;
      log_entry[21:15] = dma_ecc_syndrome;
      log_entry[22] = dma_ecc_uncorrectable;
      log_entry[23] = dma_ecc_rmw;
    end else begin
      log_entry[13:0] = {cpu_ecc_word, 2'b00};
      log_entry[21:15] = cpu_ecc_syndrome;
      log_entry[22] = cpu_ecc_uncorrectable;
      log_entry[23] = cpu_ecc_rmw;
    end
  end

  logic        log_clk;
  logic [31:0] ecc_log;

  clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_event),
    .test_enable (scan_en),
    .gclk        (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_log <= '0;
    end else begin
      ecc_log <= log_entry;
    end
  end

  logic [15:0] cpu_count;
  logic [15:0] dma_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_count <= '0;
      dma_count <= '0;
    end else if (write_ecc_count) begin
      cpu_count <= '0;
      dma_count <= '0;
    end else begin
      if (cpu_corrected && cpu_count != 16'hFFFF) begin
        cpu_count <= cpu_count + 16'd1;
      end
      if (dma_corrected && dma_count != 16'hFFFF) begin
        dma_count <= dma_count + 16'd1;
      end
    end
  end

  // Interrupts
  logic [8:0] irq_set;
  logic [8:0] irq_status;
  logic [8:0] irq_enable;

  always_comb begin
    irq_set = '0;
    irq_set[ECC_CORRECTED] = cpu_corrected | dma_corrected;
    irq_set[ECC_UNCORRECTABLE] = (cpu_ecc_event & cpu_ecc_uncorrectable & ~cpu_ecc_rmw)
                               | (dma_ecc_event & dma_ecc_uncorrectable & ~dma_ecc_rmw);
    irq_set[RMW_POISONED] = (cpu_ecc_event & cpu_ecc_uncorrectable & cpu_ecc_rmw)
                          | (dma_ecc_event & dma_ecc_uncorrectable & dma_ecc_rmw);
    irq_set[FUSE_ERROR] = fuse_error;
    irq_set[BIST_DONE] = analyzer_finished;
    irq_set[TBIST_DONE] = tbist_finished;
    irq_set[WRITE_LOST] = cpu_write_lost | dma_write_lost;
    irq_set[CMD_REFUSED] = refused;
    irq_set[CMD_DROPPED] = tap_cmd_dropped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~write_data[8:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[8:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Result views
  logic [15:0] bank_failed;
  logic [15:0] bank_tested_view;
  logic [15:0] repairable_view;
  logic [15:0] spare_failed_view;
  logic        bist_busy;

  always_comb begin
    bank_failed = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_failed[b] = |fail_map[b*41 +: 41];
    end
  end

  assign bank_tested_view = 16'(bank_tested);
  assign repairable_view = 16'(repairable);
  assign spare_failed_view = 16'(spare_failed);
  assign bist_busy = march_busy | analyzer_busy;

  // Status seen from the TAP
  // Registered, because the TAP samples it on tck.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_status <= '0;
      results_stable <= 1'b0;
    end else begin
      tap_status <= {bank_failed, 11'b0, fuse_done, irq_status[CMD_DROPPED], irq_status[CMD_REFUSED], bist_done_flag, bist_busy};
      results_stable <= ~bist_busy;
    end
  end

  // Read data
  logic [9:0] bank_offset;

  assign bank_offset = read_word - FAIL_WORD;

  always_comb begin
    read_data = '0;
    case (read_word)
      ID_WORD: read_data = {16'h4D42, 8'(NUM_BANKS), 8'h01};
      CTRL_WORD: read_data = {30'b0, steer_en, close_sw};
      STATUS_WORD: read_data = {24'b0, ports_closed, tbist_done_flag, tbist_busy, bist_done_flag, bist_busy, fuse_done, sw_open, sw_idle};
      IRQ_STATUS_WORD: read_data = {23'b0, irq_status};
      IRQ_ENABLE_WORD: read_data = {23'b0, irq_enable};
      ECC_COUNT_WORD: read_data = {dma_count, cpu_count};
      ECC_LOG_WORD: read_data = ecc_log;
      INJ_DATA_WORD: read_data = inj_data;
      INJ_CTRL_WORD: read_data = {22'b0, inj_arm_dma, inj_arm_cpu, 1'b0, inj_check_q};
      BIST_CFG_WORD: read_data = {24'b0, 2'b0, tbank, 2'b0, background};
      BIST_RESULT_WORD: read_data = {bank_tested_view, bank_failed};
      BIST_REPAIRABLE_WORD: read_data = {spare_failed_view, repairable_view};
      TBIST_RESULT_WORD: read_data = {18'b0, tbist_done_flag, tbist_fail, 3'b0, 1'b0, tbist_fail_addr};
      FUSE_STATUS_WORD: read_data = {16'b0, fuse_words, 4'b0, fuse_parity, fuse_header, fuse_timeout, fuse_done};
      default: read_data = '0;
    endcase
    for (int n = 0; n < 8; n++) begin
      if (read_word == ELEMENT_WORD + 10'(n)) begin
        read_data = {20'b0, elements[n*12 +: 12]};
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_offset == 10'(2 * b)) begin
        read_data = fail_map[b*41 +: 32];
      end
      if (bank_offset == 10'(2 * b + 1)) begin
        read_data = {23'b0, fail_map[b*41+32 +: 9]};
      end
      if (read_word == REPAIR_WORD + 10'(b)) begin
        read_data = {repair_found[b*16 +: 16], repair_in_use[b*16 +: 16]};
      end
    end
  end

endmodule
