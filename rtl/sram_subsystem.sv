// The SRAM subsystem serves ECC-protected banks to a CPU and a DMA port and
// tests and repairs them with a March engine, spare columns and a TAP. Banks 0
// to 3 and all control are always on. Banks 4 and up sit below u_switched on
// the switched supply, and every signal out of it passes an iso_clamp.
module sram_subsystem #(
  parameter int NUM_BANKS = 14
) (
  input  logic        hclk,
  input  logic        hresetn,

  // CPU data port
  input  logic        cpu_hsel,
  input  logic [13:0] cpu_haddr,
  input  logic [1:0]  cpu_htrans,
  input  logic        cpu_hwrite,
  input  logic [2:0]  cpu_hsize,
  input  logic        cpu_hready,
  input  logic [31:0] cpu_hwdata,
  output logic [31:0] cpu_hrdata,
  output logic        cpu_hreadyout,
  output logic        cpu_hresp,

  // DMA data port
  input  logic        dma_hsel,
  input  logic [13:0] dma_haddr,
  input  logic [1:0]  dma_htrans,
  input  logic        dma_hwrite,
  input  logic [2:0]  dma_hsize,
  input  logic        dma_hready,
  input  logic [31:0] dma_hwdata,
  output logic [31:0] dma_hrdata,
  output logic        dma_hreadyout,
  output logic        dma_hresp,

  // register port
  input  logic        reg_hsel,
  input  logic [11:0] reg_haddr,
  input  logic [1:0]  reg_htrans,
  input  logic        reg_hwrite,
  input  logic [2:0]  reg_hsize,
  input  logic        reg_hready,
  input  logic [31:0] reg_hwdata,
  output logic [31:0] reg_hrdata,
  output logic        reg_hreadyout,
  output logic        reg_hresp,
  output logic        reg_irq,

  // fuse link
  input  logic [15:0] fuse_data,
  input  logic        fuse_valid,
  output logic        fuse_ready,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trstn,
  output logic        tdo,
  output logic        tdo_en,

  // power control
  input  logic        iso_en,
  input  logic        pwr_good_sw,
  output logic        sw_idle,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_AON = 4;
  localparam int NUM_SW = NUM_BANKS - NUM_AON;

  // Scan chains are stitched in the layout. The switched chains leave
  // through clamps like every other signal of that region.
  logic [2:0] sw_scan_tail;
  logic [2:0] clamped_scan_tail;

  assign scan_out = {1'b0, clamped_scan_tail, 4'b0000};

  // Resets and power
  logic drain_rstn;
  logic sw_rstn;
  logic sw_open;
  logic sw_quiet;
  logic close_sw;
  logic clamp_enable;

  reset_control u_reset_control (
    .clk         (hclk),
    .hresetn     (hresetn),
    .iso_en      (iso_en),
    .pwr_good_sw (pwr_good_sw),
    .test_mode   (test_mode),
    .close_sw    (close_sw),
    .sw_quiet    (sw_quiet),
    .drain_rstn  (drain_rstn),
    .sw_rstn     (sw_rstn),
    .sw_open     (sw_open),
    .sw_idle     (sw_idle),
    .iso_sync    ()
  );

  assign clamp_enable = ~iso_en & (sw_open | test_mode);

  // Drain window
  // Like the drain counter, the chain is cleared while hresetn is high and
  // fills with ones while it is low, so hresetn is never sampled as data.
  logic drain_clear_n;
  logic draining;

  assign drain_clear_n = test_mode ? hresetn : ~hresetn;

  sync_2ff u_drain_sync (
    .clk   (hclk),
    .rst_n (drain_clear_n),
    .d     (1'b1),
    .q     (draining)
  );

  // Fuse load and repair state
  logic                    fuse_we;
  logic [3:0]              fuse_bank;
  logic [15:0]             fuse_word;
  logic                    load_done;
  logic                    fuse_timeout;
  logic                    fuse_header;
  logic                    fuse_parity;
  logic [7:0]              fuse_words;
  logic                    fuse_error;
  logic                    apply_repair;
  logic [NUM_BANKS*16-1:0] repair_word;
  logic [NUM_BANKS*16-1:0] analyzer_word;

  fuse_loader #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fuse_loader (
    .clk          (hclk),
    .rst_n        (drain_rstn),
    .fuse_data    (fuse_data),
    .fuse_valid   (fuse_valid),
    .fuse_ready   (fuse_ready),
    .fuse_we      (fuse_we),
    .fuse_bank    (fuse_bank),
    .fuse_word    (fuse_word),
    .load_done    (load_done),
    .err_timeout  (fuse_timeout),
    .err_header   (fuse_header),
    .err_parity   (fuse_parity),
    .words_loaded (fuse_words),
    .error_pulse  (fuse_error)
  );

  repair_registers #(
    .NUM_BANKS (NUM_BANKS)
  ) u_repair_registers (
    .clk           (hclk),
    .rst_n         (drain_rstn),
    .fuse_we       (fuse_we),
    .fuse_bank     (fuse_bank),
    .fuse_word     (fuse_word),
    .apply         (apply_repair),
    .analyzer_word (analyzer_word),
    .repair_word   (repair_word)
  );

  // March engine
  logic                    start_march;
  logic                    start_transparent;
  logic                    stop_transparent;
  logic [1:0]              background;
  logic [1:0]              tbank;
  logic [8*12-1:0]         elements;
  logic                    close_ports;
  logic                    ports_drained;
  logic                    bist_active;
  logic                    op_valid;
  logic                    op_write;
  logic [7:0]              op_addr;
  logic [40:0]             op_data;
  logic                    cmp_valid;
  logic [40:0]             cmp_data;
  logic                    clear_fail;
  logic                    march_busy;
  logic                    march_done;
  logic [NUM_BANKS-1:0]    bank_tested;
  logic                    tt_req;
  logic                    tt_write;
  logic [1:0]              tt_bank;
  logic [7:0]              tt_addr;
  logic [40:0]             tt_wdata;
  logic                    tt_urgent;
  logic                    tt_lock;
  logic                    tt_grant;
  logic [40:0]             tt_rdata;
  logic                    tbist_busy;
  logic                    tbist_done;
  logic                    tbist_fail;
  logic [7:0]              tbist_fail_addr;

  march_engine #(
    .NUM_BANKS (NUM_BANKS)
  ) u_march_engine (
    .clk               (hclk),
    .rst_n             (drain_rstn),
    .start_march       (start_march),
    .start_transparent (start_transparent),
    .stop_transparent  (stop_transparent),
    .background        (background),
    .tbank             (tbank),
    .elements          (elements),
    .bank_open         ({{NUM_SW{sw_open}}, {NUM_AON{1'b1}}}),
    .close_ports       (close_ports),
    .ports_drained     (ports_drained),
    .bist_active       (bist_active),
    .op_valid          (op_valid),
    .op_write          (op_write),
    .op_addr           (op_addr),
    .op_data           (op_data),
    .cmp_valid         (cmp_valid),
    .cmp_data          (cmp_data),
    .clear_fail        (clear_fail),
    .march_busy        (march_busy),
    .march_done        (march_done),
    .bank_tested       (bank_tested),
    .tt_req            (tt_req),
    .tt_write          (tt_write),
    .tt_bank           (tt_bank),
    .tt_addr           (tt_addr),
    .tt_wdata          (tt_wdata),
    .tt_urgent         (tt_urgent),
    .tt_lock           (tt_lock),
    .tt_grant          (tt_grant),
    .tt_rdata          (tt_rdata),
    .tbist_busy        (tbist_busy),
    .tbist_done        (tbist_done),
    .tbist_fail        (tbist_fail),
    .tbist_fail_addr   (tbist_fail_addr)
  );

  // Redundancy analysis
  logic [3:0]              fail_sel;
  logic [3:0]              fail_select;
  logic [40:0]             fail_row;
  logic [NUM_BANKS*41-1:0] fail_map;
  logic [NUM_BANKS-1:0]    repairable;
  logic [NUM_BANKS-1:0]    spare_failed;
  logic                    analyzer_busy;
  logic                    march_running;

  // The analyzer's busy rises one edge after march_done, so the done cycle
  // itself counts as busy. Otherwise a start in that cycle would clear the
  // fail maps while the analyzer reads them.
  assign march_running = march_busy | march_done;
  logic                    analyzer_done;

  redundancy_analyzer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_redundancy_analyzer (
    .clk          (hclk),
    .rst_n        (drain_rstn),
    .start        (march_done),
    .fail_sel     (fail_sel),
    .fail_row     (fail_row),
    .fail_map     (fail_map),
    .repair_word  (analyzer_word),
    .repairable   (repairable),
    .spare_failed (spare_failed),
    .busy         (analyzer_busy),
    .done         (analyzer_done)
  );

  // Arbitration
  logic [NUM_BANKS-1:0] cpu_req;
  logic                 cpu_urgent;
  logic [7:0]           cpu_addr;
  logic                 cpu_write;
  logic [40:0]          cpu_wdata;
  logic                 cpu_grant;
  logic [NUM_BANKS-1:0] dma_req;
  logic                 dma_urgent;
  logic [7:0]           dma_addr;
  logic                 dma_write;
  logic [40:0]          dma_wdata;
  logic                 dma_grant;
  logic [NUM_BANKS-1:0] sel_cpu;
  logic [NUM_BANKS-1:0] sel_dma;
  logic [3:0]           sel_tt;
  logic                 lock_valid;
  logic [3:0]           lock_bank;
  logic [7:0]           lock_word;
  logic                 claim_valid;
  logic [3:0]           claim_bank;

  logic                 cpu_buffer_valid;
  logic [3:0]           cpu_buffer_bank;
  logic [7:0]           cpu_buffer_word;
  logic                 cpu_alloc;
  logic [3:0]           cpu_alloc_bank;
  logic [7:0]           cpu_alloc_word;
  logic                 cpu_release;
  logic                 cpu_waiting;
  logic                 cpu_read_pending;
  logic                 dma_buffer_valid;
  logic [3:0]           dma_buffer_bank;
  logic [7:0]           dma_buffer_word;
  logic                 dma_alloc;
  logic [3:0]           dma_alloc_bank;
  logic [7:0]           dma_alloc_word;
  logic                 dma_release;
  logic                 dma_waiting;
  logic                 dma_read_pending;

  bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_arbiter (
    .clk              (hclk),
    .rst_n            (drain_rstn),
    .cpu_req          (cpu_req),
    .cpu_urgent       (cpu_urgent),
    .dma_req          (dma_req),
    .dma_urgent       (dma_urgent),
    .tt_req           (tt_req),
    .tt_bank          (tt_bank),
    .tt_addr          (tt_addr),
    .tt_urgent        (tt_urgent),
    .tt_lock          (tt_lock),
    .draining         (draining),
    .cpu_buffer_valid (cpu_buffer_valid),
    .cpu_buffer_bank  (cpu_buffer_bank),
    .cpu_buffer_word  (cpu_buffer_word),
    .dma_buffer_valid (dma_buffer_valid),
    .dma_buffer_bank  (dma_buffer_bank),
    .dma_buffer_word  (dma_buffer_word),
    .sel_cpu          (sel_cpu),
    .sel_dma          (sel_dma),
    .sel_tt           (sel_tt),
    .cpu_grant        (cpu_grant),
    .dma_grant        (dma_grant),
    .tt_grant         (tt_grant),
    .lock_valid       (lock_valid),
    .lock_bank        (lock_bank),
    .lock_word        (lock_word),
    .claim_valid      (claim_valid),
    .claim_bank       (claim_bank)
  );

  // Bank state seen by the ports
  logic [NUM_BANKS-1:0] bank_closed;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_closed
    if (b < NUM_AON) begin : g_aon
      assign bank_closed[b] = close_ports;
    end else begin : g_sw
      assign bank_closed[b] = close_ports | close_sw | ~sw_open;
    end
  end

  // Read return, always-on banks
  logic [NUM_AON*39-1:0] aon_read_data;
  logic [NUM_AON-1:0]    aon_read_live;
  logic [NUM_AON*41-1:0] aon_fail_map;
  logic [NUM_AON*41-1:0] aon_read_raw;
  logic [3:0]            cpu_return_bank;
  logic [3:0]            dma_return_bank;
  logic [38:0]           aon_cpu_data;
  logic                  aon_cpu_live;
  logic [38:0]           aon_dma_data;
  logic                  aon_dma_live;
  logic [40:0]           aon_fail_row;

  return_mux #(
    .FIRST (0),
    .COUNT (NUM_AON)
  ) u_return_aon (
    .read_data (aon_read_data),
    .read_live (aon_read_live),
    .fail_map  (aon_fail_map),
    .cpu_bank  (cpu_return_bank),
    .dma_bank  (dma_return_bank),
    .fail_sel  (fail_select),
    .cpu_data  (aon_cpu_data),
    .cpu_live  (aon_cpu_live),
    .dma_data  (aon_dma_data),
    .dma_live  (aon_dma_live),
    .fail_row  (aon_fail_row)
  );

  // Switched region and its clamps
  logic [38:0] sw_cpu_data;
  logic        sw_cpu_live;
  logic [38:0] sw_dma_data;
  logic        sw_dma_live;
  logic [40:0] sw_fail_row;
  logic        sw_alive;
  logic [38:0] clamped_cpu_data;
  logic        clamped_cpu_live;
  logic [38:0] clamped_dma_data;
  logic        clamped_dma_live;
  logic [40:0] clamped_fail_row;
  logic        clamped_alive;

  logic [NUM_SW*16-1:0] sw_repair_word;
  logic                 pipe_steer_en;
  logic                 steer_en;

  assign sw_repair_word = repair_word[NUM_BANKS*16-1:NUM_AON*16];

  switched_region #(
    .NUM_BANKS (NUM_BANKS)
  ) u_switched (
    .clk         (hclk),
    .rst_n       (sw_rstn),
    .scan_en     (scan_en),
    .sw_open     (sw_open),
    .sel_cpu     (sel_cpu[NUM_BANKS-1:NUM_AON]),
    .sel_dma     (sel_dma[NUM_BANKS-1:NUM_AON]),
    .cpu_addr    (cpu_addr),
    .cpu_write   (cpu_write),
    .cpu_wdata   (cpu_wdata),
    .dma_addr    (dma_addr),
    .dma_write   (dma_write),
    .dma_wdata   (dma_wdata),
    .bist_active (bist_active),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .cmp_valid   (cmp_valid),
    .cmp_data    (cmp_data),
    .clear_fail  (clear_fail),
    .steer_en    (steer_en),
    .repair_word (sw_repair_word),
    .cpu_bank    (cpu_return_bank),
    .dma_bank    (dma_return_bank),
    .fail_sel    (fail_select),
    .cpu_data    (sw_cpu_data),
    .cpu_live    (sw_cpu_live),
    .dma_data    (sw_dma_data),
    .dma_live    (sw_dma_live),
    .fail_row    (sw_fail_row),
    .sw_alive    (sw_alive),
    .scan_tail   (sw_scan_tail)
  );

  localparam int CROSSING = 39 + 1 + 39 + 1 + 41 + 1 + 3;

  logic [CROSSING-1:0] crossing;
  logic [CROSSING-1:0] clamped;

  assign crossing = {sw_scan_tail, sw_alive, sw_fail_row, sw_dma_live, sw_dma_data, sw_cpu_live, sw_cpu_data};

  for (genvar i = 0; i < CROSSING; i++) begin : g_clamp
    iso_clamp u_clamp (
      .d      (crossing[i]),
      .enable (clamp_enable),
      .q      (clamped[i])
    );
  end

  assign {clamped_scan_tail, clamped_alive, clamped_fail_row, clamped_dma_live, clamped_dma_data, clamped_cpu_live, clamped_cpu_data} = clamped;

  // Always-on banks
  logic                 aon_bist_active;
  logic                 aon_op_valid;
  logic                 aon_op_write;
  logic [7:0]           aon_op_addr;
  logic [40:0]          aon_op_data;
  logic                 aon_cmp_valid;
  logic [40:0]          aon_cmp_data;
  logic                 aon_clear_fail;

  bist_pipe u_bist_pipe (
    .clk             (hclk),
    .rst_n           (drain_rstn),
    .bist_active_in  (bist_active),
    .op_valid_in     (op_valid),
    .op_write_in     (op_write),
    .op_addr_in      (op_addr),
    .op_data_in      (op_data),
    .cmp_valid_in    (cmp_valid),
    .cmp_data_in     (cmp_data),
    .clear_fail_in   (clear_fail),
    .steer_en_in     (steer_en),
    .bist_active_out (aon_bist_active),
    .op_valid_out    (aon_op_valid),
    .op_write_out    (aon_op_write),
    .op_addr_out     (aon_op_addr),
    .op_data_out     (aon_op_data),
    .cmp_valid_out   (aon_cmp_valid),
    .cmp_data_out    (aon_cmp_data),
    .clear_fail_out  (aon_clear_fail),
    .steer_en_out    (pipe_steer_en)
  );

  for (genvar b = 0; b < NUM_AON; b++) begin : g_bank
    bank_collar u_collar (
      .clk         (hclk),
      .rst_n       (drain_rstn),
      .scan_en     (scan_en),
      .sel_cpu     (sel_cpu[b]),
      .sel_dma     (sel_dma[b]),
      .sel_tt      (sel_tt[b]),
      .cpu_addr    (cpu_addr),
      .cpu_write   (cpu_write),
      .cpu_wdata   (cpu_wdata),
      .dma_addr    (dma_addr),
      .dma_write   (dma_write),
      .dma_wdata   (dma_wdata),
      .tt_addr     (tt_addr),
      .tt_write    (tt_write),
      .tt_wdata    (tt_wdata),
      .bist_active (aon_bist_active),
      .op_valid    (aon_op_valid),
      .op_write    (aon_op_write),
      .op_addr     (aon_op_addr),
      .op_data     (aon_op_data),
      .cmp_valid   (aon_cmp_valid),
      .cmp_data    (aon_cmp_data),
      .clear_fail  (aon_clear_fail),
      .steer_en    (pipe_steer_en),
      .repair_word (repair_word[b*16 +: 16]),
      .read_raw    (aon_read_raw[b*41 +: 41]),
      .read_data   (aon_read_data[b*39 +: 39]),
      .read_live   (aon_read_live[b]),
      .fail_map    (aon_fail_map[b*41 +: 41])
    );
  end

  // Transparent test read data
  always_comb begin
    tt_rdata = '0;
    for (int b = 0; b < NUM_AON; b++) begin
      if (tt_bank == 2'(b)) begin
        tt_rdata = aon_read_raw[b*41 +: 41];
      end
    end
  end

  // Fail-map row for the analyzer
  // The select is registered here and the row once more, so that the path
  // through the switched return multiplexer and the clamps has a whole cycle.
  always_ff @(posedge hclk or negedge drain_rstn) begin
    if (!drain_rstn) begin
      fail_select <= '0;
      fail_row <= '0;
    end else begin
      fail_select <= fail_sel;
      fail_row <= (fail_select < 4'(NUM_AON)) ? aon_fail_row : clamped_fail_row;
    end
  end

  // Data ports
  logic [31:0] inj_data;
  logic [6:0]  inj_check;
  logic        inj_arm_cpu;
  logic        inj_arm_dma;
  logic        inj_taken_cpu;
  logic        inj_taken_dma;

  logic        cpu_ecc_event;
  logic        cpu_ecc_uncorrectable;
  logic        cpu_ecc_rmw;
  logic [11:0] cpu_ecc_word;
  logic [6:0]  cpu_ecc_syndrome;
  logic        cpu_write_lost;
  logic        cpu_busy;
  logic        cpu_busy_switched;
  logic        dma_ecc_event;
  logic        dma_ecc_uncorrectable;
  logic        dma_ecc_rmw;
  logic [11:0] dma_ecc_word;
  logic [6:0]  dma_ecc_syndrome;
  logic        dma_write_lost;
  logic        dma_busy;
  logic        dma_busy_switched;

  ahb_port #(
    .NUM_BANKS (NUM_BANKS),
    .PORT_ID   (1'b0)
  ) u_cpu_port (
    .clk                (hclk),
    .rst_n              (hresetn),
    .drain_rstn         (drain_rstn),
    .scan_en            (scan_en),
    .hsel               (cpu_hsel),
    .haddr              (cpu_haddr),
    .htrans             (cpu_htrans),
    .hwrite             (cpu_hwrite),
    .hsize              (cpu_hsize),
    .hready             (cpu_hready),
    .hwdata             (cpu_hwdata),
    .hrdata             (cpu_hrdata),
    .hreadyout          (cpu_hreadyout),
    .hresp              (cpu_hresp),
    .load_done          (load_done),
    .bank_closed        (bank_closed),
    .sw_open            (sw_open),
    .repair_word        (repair_word),
    .req                (cpu_req),
    .req_urgent         (cpu_urgent),
    .req_addr           (cpu_addr),
    .req_write          (cpu_write),
    .req_wdata          (cpu_wdata),
    .grant              (cpu_grant),
    .return_bank        (cpu_return_bank),
    .aon_data           (aon_cpu_data),
    .aon_live           (aon_cpu_live),
    .sw_data            (clamped_cpu_data),
    .sw_live            (clamped_cpu_live),
    .sw_alive           (clamped_alive),
    .lock_valid         (lock_valid),
    .lock_bank          (lock_bank),
    .lock_word          (lock_word),
    .claim_valid        (claim_valid),
    .claim_bank         (claim_bank),
    .buffer_valid       (cpu_buffer_valid),
    .buffer_bank        (cpu_buffer_bank),
    .buffer_word        (cpu_buffer_word),
    .buffer_alloc       (cpu_alloc),
    .alloc_bank         (cpu_alloc_bank),
    .alloc_word         (cpu_alloc_word),
    .buffer_release     (cpu_release),
    .waiting            (cpu_waiting),
    .read_pending       (cpu_read_pending),
    .other_buffer_valid (dma_buffer_valid),
    .other_buffer_bank  (dma_buffer_bank),
    .other_buffer_word  (dma_buffer_word),
    .other_alloc        (dma_alloc),
    .other_alloc_bank   (dma_alloc_bank),
    .other_alloc_word   (dma_alloc_word),
    .other_release      (dma_release),
    .other_waiting      (dma_waiting),
    .other_read_pending (dma_read_pending),
    .inj_data           (inj_data),
    .inj_check          (inj_check),
    .inj_arm            (inj_arm_cpu),
    .inj_taken          (inj_taken_cpu),
    .ecc_event          (cpu_ecc_event),
    .ecc_uncorrectable  (cpu_ecc_uncorrectable),
    .ecc_rmw            (cpu_ecc_rmw),
    .ecc_word           (cpu_ecc_word),
    .ecc_syndrome       (cpu_ecc_syndrome),
    .write_lost         (cpu_write_lost),
    .busy               (cpu_busy),
    .busy_switched      (cpu_busy_switched)
  );

  ahb_port #(
    .NUM_BANKS (NUM_BANKS),
    .PORT_ID   (1'b1)
  ) u_dma_port (
    .clk                (hclk),
    .rst_n              (hresetn),
    .drain_rstn         (drain_rstn),
    .scan_en            (scan_en),
    .hsel               (dma_hsel),
    .haddr              (dma_haddr),
    .htrans             (dma_htrans),
    .hwrite             (dma_hwrite),
    .hsize              (dma_hsize),
    .hready             (dma_hready),
    .hwdata             (dma_hwdata),
    .hrdata             (dma_hrdata),
    .hreadyout          (dma_hreadyout),
    .hresp              (dma_hresp),
    .load_done          (load_done),
    .bank_closed        (bank_closed),
    .sw_open            (sw_open),
    .repair_word        (repair_word),
    .req                (dma_req),
    .req_urgent         (dma_urgent),
    .req_addr           (dma_addr),
    .req_write          (dma_write),
    .req_wdata          (dma_wdata),
    .grant              (dma_grant),
    .return_bank        (dma_return_bank),
    .aon_data           (aon_dma_data),
    .aon_live           (aon_dma_live),
    .sw_data            (clamped_dma_data),
    .sw_live            (clamped_dma_live),
    .sw_alive           (clamped_alive),
    .lock_valid         (lock_valid),
    .lock_bank          (lock_bank),
    .lock_word          (lock_word),
    .claim_valid        (claim_valid),
    .claim_bank         (claim_bank),
    .buffer_valid       (dma_buffer_valid),
    .buffer_bank        (dma_buffer_bank),
    .buffer_word        (dma_buffer_word),
    .buffer_alloc       (dma_alloc),
    .alloc_bank         (dma_alloc_bank),
    .alloc_word         (dma_alloc_word),
    .buffer_release     (dma_release),
    .waiting            (dma_waiting),
    .read_pending       (dma_read_pending),
    .other_buffer_valid (cpu_buffer_valid),
    .other_buffer_bank  (cpu_buffer_bank),
    .other_buffer_word  (cpu_buffer_word),
    .other_alloc        (cpu_alloc),
    .other_alloc_bank   (cpu_alloc_bank),
    .other_alloc_word   (cpu_alloc_word),
    .other_release      (cpu_release),
    .other_waiting      (cpu_waiting),
    .other_read_pending (cpu_read_pending),
    .inj_data           (inj_data),
    .inj_check          (inj_check),
    .inj_arm            (inj_arm_dma),
    .inj_taken          (inj_taken_dma),
    .ecc_event          (dma_ecc_event),
    .ecc_uncorrectable  (dma_ecc_uncorrectable),
    .ecc_rmw            (dma_ecc_rmw),
    .ecc_word           (dma_ecc_word),
    .ecc_syndrome       (dma_ecc_syndrome),
    .write_lost         (dma_write_lost),
    .busy               (dma_busy),
    .busy_switched      (dma_busy_switched)
  );

  assign ports_drained = ~cpu_busy & ~dma_busy;
  assign sw_quiet = ~cpu_busy_switched & ~dma_busy_switched & ~march_busy;

  // Register port
  logic [9:0]  probe_word;
  logic        probe_valid;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        write_en;
  logic [9:0]  write_word;
  logic [31:0] write_data;

  reg_port u_reg_port (
    .clk         (hclk),
    .rst_n       (hresetn),
    .scan_en     (scan_en),
    .hsel        (reg_hsel),
    .haddr       (reg_haddr),
    .htrans      (reg_htrans),
    .hwrite      (reg_hwrite),
    .hsize       (reg_hsize),
    .hready      (reg_hready),
    .hwdata      (reg_hwdata),
    .hrdata      (reg_hrdata),
    .hreadyout   (reg_hreadyout),
    .hresp       (reg_hresp),
    .probe_word  (probe_word),
    .probe_valid (probe_valid),
    .read_word   (read_word),
    .read_data   (read_data),
    .write_en    (write_en),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  logic        tap_cmd_valid;
  logic [3:0]  tap_cmd;
  logic        tap_cmd_dropped;
  logic [31:0] tap_status;
  logic        results_stable;

  control_registers #(
    .NUM_BANKS (NUM_BANKS)
  ) u_control_registers (
    .clk                   (hclk),
    .rst_n                 (hresetn),
    .scan_en               (scan_en),
    .probe_word            (probe_word),
    .probe_valid           (probe_valid),
    .read_word             (read_word),
    .read_data             (read_data),
    .write_en              (write_en),
    .write_word            (write_word),
    .write_data            (write_data),
    .irq                   (reg_irq),
    .close_sw              (close_sw),
    .steer_en              (steer_en),
    .background            (background),
    .tbank                 (tbank),
    .elements              (elements),
    .start_march           (start_march),
    .start_transparent     (start_transparent),
    .stop_transparent      (stop_transparent),
    .apply_repair          (apply_repair),
    .inj_data              (inj_data),
    .inj_check             (inj_check),
    .inj_arm_cpu           (inj_arm_cpu),
    .inj_arm_dma           (inj_arm_dma),
    .inj_taken_cpu         (inj_taken_cpu),
    .inj_taken_dma         (inj_taken_dma),
    .tap_cmd_valid         (tap_cmd_valid),
    .tap_cmd               (tap_cmd),
    .tap_cmd_dropped       (tap_cmd_dropped),
    .tap_status            (tap_status),
    .results_stable        (results_stable),
    .sw_idle               (sw_idle),
    .sw_open               (sw_open),
    .ports_closed          (close_ports),
    .fuse_done             (load_done),
    .fuse_timeout          (fuse_timeout),
    .fuse_header           (fuse_header),
    .fuse_parity           (fuse_parity),
    .fuse_words            (fuse_words),
    .fuse_error            (fuse_error),
    .march_busy            (march_running),
    .analyzer_busy         (analyzer_busy),
    .analyzer_done         (analyzer_done),
    .tbist_busy            (tbist_busy),
    .tbist_done            (tbist_done),
    .tbist_fail            (tbist_fail),
    .tbist_fail_addr       (tbist_fail_addr),
    .bank_tested           (bank_tested),
    .repairable            (repairable),
    .spare_failed          (spare_failed),
    .fail_map              (fail_map),
    .repair_in_use         (repair_word),
    .repair_found          (analyzer_word),
    .cpu_ecc_event         (cpu_ecc_event),
    .cpu_ecc_uncorrectable (cpu_ecc_uncorrectable),
    .cpu_ecc_rmw           (cpu_ecc_rmw),
    .cpu_ecc_word          (cpu_ecc_word),
    .cpu_ecc_syndrome      (cpu_ecc_syndrome),
    .cpu_write_lost        (cpu_write_lost),
    .dma_ecc_event         (dma_ecc_event),
    .dma_ecc_uncorrectable (dma_ecc_uncorrectable),
    .dma_ecc_rmw           (dma_ecc_rmw),
    .dma_ecc_word          (dma_ecc_word),
    .dma_ecc_syndrome      (dma_ecc_syndrome),
    .dma_write_lost        (dma_write_lost)
  );

  // TAP
  jtag_tap #(
    .NUM_BANKS (NUM_BANKS)
  ) u_jtag_tap (
    .tck            (tck),
    .trstn          (trstn),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .cmd_valid      (tap_cmd_valid),
    .cmd            (tap_cmd),
    .cmd_dropped    (tap_cmd_dropped),
    .status         (tap_status),
    .repair_word    (analyzer_word),
    .results_stable (results_stable)
  );

endmodule
