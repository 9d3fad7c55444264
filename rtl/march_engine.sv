// The engine runs a March from the element store on every bank at once, or a transparent test of
// one always-on bank between port accesses. In a parallel March the sequencer steps through
// elements, operations and addresses and issues one operation a cycle, with no gap at element
// boundaries, and each read's expected data follows it two cycles later on the compare bus. The
// transparent test is a requester of the bank arbiter and moves on only when it is granted.
module march_engine #(
  parameter int NUM_BANKS = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start_march,
  input  logic start_transparent,
  input  logic stop_transparent,
  input  logic [1:0] background,
  input  logic [1:0] tbank,
  input  logic [8*12-1:0] elements,
  input  logic [NUM_BANKS-1:0] bank_open,
  output logic close_ports,
  input  logic ports_drained,
  output logic bist_active,
  output logic op_valid,
  output logic op_write,
  output logic [7:0] op_addr,
  output logic [40:0] op_data,
  output logic cmp_valid,
  output logic [40:0] cmp_data,
  output logic clear_fail,
  output logic march_busy,
  output logic march_done,
  output logic [NUM_BANKS-1:0] bank_tested,
  output logic tt_req,
  output logic tt_write,
  output logic [1:0] tt_bank,
  output logic [7:0] tt_addr,
  output logic [40:0] tt_wdata,
  output logic tt_urgent,
  output logic tt_lock,
  input  logic tt_grant,
  input  logic [40:0] tt_rdata,
  output logic tbist_busy,
  output logic tbist_done,
  output logic tbist_fail,
  output logic [7:0] tbist_fail_addr
);

  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_DRAIN,
    MARCH_RUN,
    MARCH_FLUSH
  } march_state_t;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_READ,
    TEST_HOLD,
    TEST_INVERT,
    TEST_BACK,
    TEST_RESTORE,
    TEST_PAUSE,
    TEST_FINISH
  } test_state_t;

  localparam int PAUSE_CYCLES = 13;

  march_state_t march_state;
  test_state_t test_state;

  logic drain_seen;
  logic issue;
  logic [1:0] pattern;
  logic [2:0] element_index;
  logic [11:0] element_word;
  logic [1:0] op_index;
  logic [7:0] address;
  logic [1:0] flush_count;

  logic [1:0] operation;
  logic last_op;
  logic last_address;
  logic [2:0] next_index;
  logic [11:0] next_word;
  logic last_element;
  logic column_term;
  logic row_term;
  logic even_bit;
  logic odd_bit;

  logic data_even;
  logic data_odd;
  logic read_delayed;
  logic expect_even_delayed;
  logic expect_odd_delayed;
  logic expect_even;
  logic expect_odd;

  logic march_accept;
  logic test_accept;
  logic stop_pending;
  logic [3:0] pause_count;
  logic [40:0] word_value;
  logic [7:0] back_address;
  logic [1:0] read_pending;
  logic [1:0] read_is_back;
  logic read_granted;
  logic mismatch;

  // commands
  // A start while either test runs is ignored here, and the March wins when both arrive together.
  assign march_accept = start_march & ~march_busy & ~tbist_busy;
  assign test_accept = start_transparent & ~start_march & ~march_busy & ~tbist_busy;

  // element decode
  assign operation = element_word[4 + 2 * op_index +: 2];
  assign last_op = op_index == element_word[3:2];
  assign last_address = element_word[1] ? (address == 8'd0) : (address == 8'd255);
  assign next_index = element_index + 3'd1;
  assign next_word = elements[next_index * 12 +: 12];
  assign last_element = (element_index == 3'd7) | ~next_word[0];

  // data background
  // Rows are word addresses and columns are bit positions, so a background needs only the
  // address parity and the column parity, and the buses carry one value per column parity.
  assign column_term = (pattern == 2'd1) | (pattern == 2'd2);
  assign row_term = (pattern == 2'd1) | (pattern == 2'd3);
  assign even_bit = operation[0] ^ (row_term & address[0]);
  assign odd_bit = even_bit ^ column_term;

  always_comb begin
    for (int c = 0; c < 41; c++) begin
      op_data[c] = c[0] ? data_odd : data_even;
      cmp_data[c] = c[0] ? expect_odd : expect_even;
    end
  end

  assign close_ports = march_busy;
  assign issue = (march_state == MARCH_RUN) | ((march_state == MARCH_DRAIN) & drain_seen & ports_drained & element_word[0]);

  // parallel March sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_state <= MARCH_IDLE;
      march_busy <= 1'b0;
      march_done <= 1'b0;
      clear_fail <= 1'b0;
      bist_active <= 1'b0;
      drain_seen <= 1'b0;
      pattern <= 2'd0;
      element_index <= 3'd0;
      element_word <= 12'd0;
      op_index <= 2'd0;
      address <= 8'd0;
      flush_count <= 2'd0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_addr <= 8'd0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      march_done <= 1'b0;
      clear_fail <= 1'b0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      case (march_state)
        MARCH_IDLE: begin
          if (march_accept) begin
            march_state <= MARCH_DRAIN;
            march_busy <= 1'b1;
            clear_fail <= 1'b1;
            drain_seen <= 1'b0;
            pattern <= background;
            element_index <= 3'd0;
            element_word <= elements[11:0];
            op_index <= 2'd0;
            address <= {8{elements[1]}};
          end
        end

        // ports_drained is trusted only after close_ports has been seen for a full cycle,
        // because a transfer taken at the start edge is not yet in the ports' drain status.
        MARCH_DRAIN: begin
          drain_seen <= 1'b1;
          if (drain_seen & ports_drained) begin
            flush_count <= 2'd0;
            if (element_word[0]) begin
              march_state <= MARCH_RUN;
              bist_active <= 1'b1;
            end else begin
              march_state <= MARCH_FLUSH;
            end
          end
        end

        MARCH_RUN: begin
          if (last_op & last_address & last_element) begin
            march_state <= MARCH_FLUSH;
          end
        end

        // The last compare is captured four edges after its operation. Done is raised one edge
        // earlier because nothing reads the fail maps before the edge after done.
        MARCH_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            march_state <= MARCH_IDLE;
            march_busy <= 1'b0;
            march_done <= 1'b1;
            bist_active <= 1'b0;
          end
        end

        default: begin
          march_state <= MARCH_IDLE;
        end
      endcase

      // issue one operation and step to the next
      if (issue) begin
        op_valid <= 1'b1;
        op_write <= operation[1];
        op_addr <= address;
        data_even <= even_bit;
        data_odd <= odd_bit;
        if (!last_op) begin
          op_index <= op_index + 2'd1;
        end else begin
          op_index <= 2'd0;
          if (!last_address) begin
            address <= element_word[1] ? address - 8'd1 : address + 8'd1;
          end else if (!last_element) begin
            element_index <= next_index;
            element_word <= next_word;
            address <= {8{next_word[1]}};
          end
        end
      end

      // the transparent test walks the same address register upward
      if (test_accept) begin
        address <= 8'd0;
      end else if ((test_state == TEST_RESTORE) & tt_grant) begin
        address <= address + 8'd1;
      end
    end
  end

  // compare bus, two cycles behind the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      expect_even_delayed <= 1'b0;
      expect_odd_delayed <= 1'b0;
      cmp_valid <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      read_delayed <= op_valid & ~op_write;
      expect_even_delayed <= data_even;
      expect_odd_delayed <= data_odd;
      cmp_valid <= read_delayed;
      expect_even <= expect_even_delayed;
      expect_odd <= expect_odd_delayed;
    end
  end

  // banks open for the whole March
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_tested <= '0;
    end else if (march_accept) begin
      bank_tested <= bank_open;
    end else if (march_busy) begin
      bank_tested <= bank_tested & bank_open;
    end
  end

  // transparent requests
  // Everything after the first read of a word goes ahead of the ports. A port that wants the
  // locked word does not compete for the bank, so a non-urgent inversion could wait behind the
  // other port's traffic for as long as it lasts while the locked port waits too.
  assign tt_req = ((test_state == TEST_READ) & ~stop_pending) | (test_state == TEST_INVERT) | (test_state == TEST_BACK) | (test_state == TEST_RESTORE);
  assign tt_write = (test_state == TEST_INVERT) | (test_state == TEST_RESTORE);
  assign tt_urgent = (test_state == TEST_INVERT) | (test_state == TEST_BACK) | (test_state == TEST_RESTORE);
  assign tt_lock = tt_req | (test_state == TEST_HOLD);
  assign tt_addr = address;
  assign tt_wdata = (test_state == TEST_INVERT) ? ~word_value : word_value;
  assign read_granted = tt_req & tt_grant & ~tt_write;
  assign mismatch = |(tt_rdata ^ ~word_value);

  // transparent sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_state <= TEST_IDLE;
      tbist_busy <= 1'b0;
      tbist_done <= 1'b0;
      tt_bank <= 2'd0;
      stop_pending <= 1'b0;
      pause_count <= 4'd0;
    end else begin
      tbist_done <= 1'b0;
      if (stop_transparent & tbist_busy) begin
        stop_pending <= 1'b1;
      end
      case (test_state)
        TEST_IDLE: begin
          if (test_accept) begin
            test_state <= TEST_READ;
            tbist_busy <= 1'b1;
            tt_bank <= tbank;
            stop_pending <= 1'b0;
          end
        end

        TEST_READ: begin
          if (stop_pending) begin
            test_state <= TEST_FINISH;
          end else if (tt_grant) begin
            test_state <= TEST_HOLD;
          end
        end

        // the stored value arrives two edges after the granted read
        TEST_HOLD: begin
          if (read_pending[1]) begin
            test_state <= TEST_INVERT;
          end
        end

        TEST_INVERT: begin
          if (tt_grant) begin
            test_state <= TEST_BACK;
          end
        end

        TEST_BACK: begin
          if (tt_grant) begin
            test_state <= TEST_RESTORE;
          end
        end

        TEST_RESTORE: begin
          if (tt_grant) begin
            if ((address == 8'd255) | stop_pending) begin
              test_state <= TEST_FINISH;
            end else begin
              test_state <= TEST_PAUSE;
              pause_count <= 4'd0;
            end
          end
        end

        // Words are spaced so that the urgent groups of two words start at least 19 cycles
        // apart. A port access, which takes at most 17 cycles under port contention, then
        // meets at most two groups and loses at most 6 cycles to the test.
        TEST_PAUSE: begin
          pause_count <= pause_count + 4'd1;
          if (pause_count == 4'(PAUSE_CYCLES - 1)) begin
            test_state <= TEST_READ;
          end
        end

        // wait for the last read-back compare
        TEST_FINISH: begin
          if (read_pending == 2'b00) begin
            test_state <= TEST_IDLE;
            tbist_busy <= 1'b0;
            tbist_done <= ~stop_pending;
          end
        end

        default: begin
          test_state <= TEST_IDLE;
        end
      endcase
    end
  end

  // read captures and read-back compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      read_is_back <= 2'b00;
      word_value <= '0;
      back_address <= 8'd0;
      tbist_fail <= 1'b0;
      tbist_fail_addr <= 8'd0;
    end else begin
      read_pending <= {read_pending[0], read_granted};
      read_is_back <= {read_is_back[0], test_state == TEST_BACK};
      if (read_granted & (test_state == TEST_BACK)) begin
        back_address <= address;
      end
      if (read_pending[1] & ~read_is_back[1]) begin
        word_value <= tt_rdata;
      end
      if (read_pending[1] & read_is_back[1] & mismatch & ~tbist_fail) begin
        tbist_fail <= 1'b1;
        tbist_fail_addr <= back_address;
      end
      if (test_accept) begin
        tbist_fail <= 1'b0;
        tbist_fail_addr <= 8'd0;
      end
    end
  end

endmodule
