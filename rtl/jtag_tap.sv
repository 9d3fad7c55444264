// IEEE 1149.1 TAP with a 4-bit instruction register and a single data shift register, whose
// length follows the instruction. BIST commands cross to hclk by a toggle with held data and an
// acknowledge toggle back, and status and repair words cross the other way as quasi-static bits.
// A trstn does not touch the toggles. Instead, the hclk side drops and reports every command
// that arrives while the synchronized trstn is low or within three cycles after its release.
module jtag_tap #(
  parameter int NUM_BANKS = 14,
  parameter logic [31:0] IDCODE = 32'h15A12001
) (
  input  logic tck,
  input  logic trstn,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  output logic cmd_valid,
  output logic [3:0] cmd,
  output logic cmd_dropped,
  input  logic [31:0] status,
  input  logic [NUM_BANKS*16-1:0] repair_word,
  input  logic results_stable
);

  localparam int DR_BITS = NUM_BANKS * 16;

  localparam logic [3:0] INSTR_IDCODE = 4'h1;
  localparam logic [3:0] INSTR_BIST_CMD = 4'h2;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'h3;
  localparam logic [3:0] INSTR_REPAIR = 4'h4;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;

  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [DR_BITS-1:0] data_shift;
  logic [DR_BITS-1:0] data_next;

  logic select_idcode;
  logic select_command;
  logic select_status;
  logic select_repair;
  logic select_bypass;

  logic [31:0] status_tck;
  logic results_stable_tck;
  logic refused;

  logic hresetn_tck;
  logic link_rstn;
  logic request_toggle;
  logic [3:0] command_hold;
  logic acknowledge_tck;
  logic link_free;
  logic command_update;

  logic request_hclk;
  logic request_seen;
  logic trstn_hclk;
  logic [1:0] flush_count;
  logic dropping;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trstn) begin
    if (!trstn) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trstn) begin
    if (!trstn) begin
      instruction <= INSTR_IDCODE;
      instruction_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  assign select_idcode = instruction == INSTR_IDCODE;
  assign select_command = instruction == INSTR_BIST_CMD;
  assign select_status = instruction == INSTR_BIST_STATUS;
  assign select_repair = instruction == INSTR_REPAIR;
  assign select_bypass = ~(select_idcode | select_command | select_status | select_repair);

  // status bits into tck
  for (genvar i = 0; i < 32; i++) begin : g_status
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trstn),
      .d     (status[i]),
      .q     (status_tck[i])
    );
  end

  sync_2ff u_results_sync (
    .clk   (tck),
    .rst_n (trstn),
    .d     (results_stable),
    .q     (results_stable_tck)
  );

  // data register
  // Every register shares one chain and tdi enters at the end of the selected length. The
  // repair words are sampled straight from hclk only while results_stable is seen high.
  always_comb begin
    data_next = {tdi, data_shift[DR_BITS-1:1]};
    if (select_bypass) begin
      data_next[0] = tdi;
    end
    if (select_command) begin
      data_next[3] = tdi;
    end
    if (select_idcode | select_status) begin
      data_next[31] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trstn) begin
    if (!trstn) begin
      data_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (select_idcode) begin
            data_shift[31:0] <= IDCODE;
          end else if (select_status) begin
            data_shift[31:0] <= {status_tck[31:3], status_tck[2] | refused, status_tck[1:0]};
          end else if (select_repair) begin
            data_shift <= results_stable_tck ? repair_word : '0;
          end else begin
            data_shift[3:0] <= 4'd0;
          end
        end
        SHIFT_DR: data_shift <= data_next;
        default: ;
      endcase
    end
  end

  // output on the falling edge
  always_ff @(negedge tck or negedge trstn) begin
    if (!trstn) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : (state == SHIFT_DR) & data_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

  // command link, tck side
  // Only hresetn clears the toggle pair, on both sides at once, so neither reset can make the
  // two sides disagree and invent or replay a command.
  sync_2ff u_hresetn_tck (
    .clk   (tck),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (hresetn_tck)
  );

  assign link_rstn = test_mode ? trstn : hresetn_tck;

  sync_2ff u_acknowledge_sync (
    .clk   (tck),
    .rst_n (link_rstn),
    .d     (request_seen),
    .q     (acknowledge_tck)
  );

  assign link_free = request_toggle == acknowledge_tck;
  assign command_update = (state == UPDATE_DR) & select_command & (data_shift[3:0] != 4'd0);

  // A command leaves on the falling edge in Update-DR, where IEEE 1149.1 places the update.
  always_ff @(negedge tck or negedge link_rstn) begin
    if (!link_rstn) begin
      request_toggle <= 1'b0;
      command_hold <= 4'd0;
    end else if (command_update & link_free) begin
      request_toggle <= ~request_toggle;
      command_hold <= data_shift[3:0];
    end
  end

  // refused while crossing, shown once in BIST_STATUS
  always_ff @(negedge tck or negedge trstn) begin
    if (!trstn) begin
      refused <= 1'b0;
    end else if (command_update & ~link_free) begin
      refused <= 1'b1;
    end else if (select_status & ((state == SHIFT_DR) | (state == EXIT1_DR))) begin
      refused <= 1'b0;
    end
  end

  // command link, hclk side
  sync_2ff u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request_toggle),
    .q     (request_hclk)
  );

  sync_2ff u_trstn_hclk (
    .clk   (hclk),
    .rst_n (trstn),
    .d     (1'b1),
    .q     (trstn_hclk)
  );

  // A toggle leaves the synchronizer at most three edges after it was sent, so three cycles of
  // flush after the synchronized release catch every command that was in flight at trstn.
  assign dropping = ~trstn_hclk | (flush_count != 2'd0);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_seen <= 1'b0;
      flush_count <= 2'd0;
      cmd_valid <= 1'b0;
      cmd_dropped <= 1'b0;
      cmd <= 4'd0;
    end else begin
      cmd_valid <= 1'b0;
      cmd_dropped <= 1'b0;
      if (!trstn_hclk) begin
        flush_count <= 2'd3;
      end else if (flush_count != 2'd0) begin
        flush_count <= flush_count - 2'd1;
      end
      if (request_hclk != request_seen) begin
        request_seen <= request_hclk;
        if (dropping) begin
          cmd_dropped <= 1'b1;
        end else begin
          cmd_valid <= 1'b1;
          cmd <= command_hold;
        end
      end
    end
  end

endmodule
