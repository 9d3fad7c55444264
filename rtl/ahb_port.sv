// One AHB-Lite data port, used for the CPU and for the DMA. A read goes to the
// bank arbiter and comes back through the bank's read register, with its
// syndrome taken before the return register and its correction before hrdata.
// Writes are posted into a one-entry buffer, which also reads, merges and
// writes back the word of a byte or halfword write. The buffer and the read
// pipeline run on drain_rstn, so they finish their work while hresetn holds the
// bus side in reset.
module ahb_port #(
  parameter int NUM_BANKS = 14,
  parameter bit PORT_ID = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    drain_rstn,
  input  logic                    scan_en,

  // AHB-Lite slave
  input  logic                    hsel,
  input  logic [13:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic                    hready,
  input  logic [31:0]             hwdata,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // bank state
  input  logic                    load_done,
  input  logic [NUM_BANKS-1:0]    bank_closed,
  input  logic                    sw_open,
  input  logic [NUM_BANKS*16-1:0] repair_word,

  // bank request
  output logic [NUM_BANKS-1:0]    req,
  output logic                    req_urgent,
  output logic [7:0]              req_addr,
  output logic                    req_write,
  output logic [40:0]             req_wdata,
  input  logic                    grant,

  // read return
  output logic [3:0]              return_bank,
  input  logic [38:0]             aon_data,
  input  logic                    aon_live,
  input  logic [38:0]             sw_data,
  input  logic                    sw_live,
  input  logic                    sw_alive,

  // transparent test lock
  input  logic                    lock_valid,
  input  logic [3:0]              lock_bank,
  input  logic [7:0]              lock_word,
  input  logic                    claim_valid,
  input  logic [3:0]              claim_bank,

  // write buffers of both ports
  output logic                    buffer_valid,
  output logic [3:0]              buffer_bank,
  output logic [7:0]              buffer_word,
  output logic                    buffer_alloc,
  output logic [3:0]              alloc_bank,
  output logic [7:0]              alloc_word,
  output logic                    buffer_release,
  output logic                    waiting,
  output logic                    read_pending,
  input  logic                    other_buffer_valid,
  input  logic [3:0]              other_buffer_bank,
  input  logic [7:0]              other_buffer_word,
  input  logic                    other_alloc,
  input  logic [3:0]              other_alloc_bank,
  input  logic [7:0]              other_alloc_word,
  input  logic                    other_release,
  input  logic                    other_waiting,
  input  logic                    other_read_pending,

  // error injection
  input  logic [31:0]             inj_data,
  input  logic [6:0]              inj_check,
  input  logic                    inj_arm,
  output logic                    inj_taken,

  // events
  output logic                    ecc_event,
  output logic                    ecc_uncorrectable,
  output logic                    ecc_rmw,
  output logic [11:0]             ecc_word,
  output logic [6:0]              ecc_syndrome,
  output logic                    write_lost,

  output logic                    busy,
  output logic                    busy_switched
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_WAIT,
    ERROR_FIRST,
    WRITE_WAIT,
    WRITE_DATA,
    READ_REQUEST,
    READ_FLIGHT,
    READ_HIT
  } state_t;

  // Poisoned check bits give a syndrome of weight two.
  localparam logic [6:0] POISON = 7'b0000011;

  function automatic logic [NUM_BANKS-1:0] bank_onehot(input logic [3:0] bank);
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_onehot[b] = bank == 4'(b);
    end
  endfunction

  state_t      state;
  state_t      state_next;
  logic        ready_next;
  logic        resp_next;
  logic        judge;

  logic [3:0]  addr_bank;
  logic [7:0]  addr_word;
  logic [1:0]  addr_low;
  logic [1:0]  addr_size;
  logic        addr_write;
  logic        addr_invalid;
  logic [1:0]  hit_wait;

  logic [3:0]  buffer_lanes;
  logic [31:0] buffer_data;
  logic        buffer_complete;
  logic        buffer_poison;
  logic        buffer_after_other;
  logic        buffer_read_sent;
  logic        buffer_encoded;
  logic [40:0] codeword;
  logic        urgent;

  logic        s2_valid;
  logic        s2_rmw;
  logic [3:0]  s2_bank;
  logic        s3_valid;
  logic        s3_rmw;
  logic [3:0]  s3_bank;
  logic        s4_valid;
  logic        s4_rmw;
  logic        s4_switched;

  logic [31:0] return_data;
  logic [6:0]  return_syndrome;
  logic        return_live;
  logic        return_alive;

  // Address phase
  logic        take;
  logic        new_invalid;
  logic [15:0] closed_map;
  logic        judge_write;
  logic        judge_invalid;
  logic        judge_closed;
  logic [11:0] judge_word;

  assign take = hsel & hready & htrans[1];
  assign new_invalid = (int'(haddr[13:10]) >= NUM_BANKS)
                     | (hsize > 3'd2)
                     | ((hsize == 3'd1) & haddr[0])
                     | ((hsize == 3'd2) & (|haddr[1:0]));
  assign closed_map = {{(16 - NUM_BANKS){1'b1}}, bank_closed};
  assign judge_write = hreadyout ? hwrite : addr_write;
  assign judge_invalid = hreadyout ? new_invalid : addr_invalid;
  assign judge_closed = hreadyout ? closed_map[haddr[13:10]] : closed_map[addr_bank];
  assign judge_word = hreadyout ? haddr[13:2] : {addr_bank, addr_word};

  // Word matches
  logic own_hit;
  logic other_holds;
  logic read_locked;
  logic buffer_locked;
  logic buffer_switched;

  assign own_hit = buffer_valid & (buffer_bank == addr_bank) & (buffer_word == addr_word);
  assign other_holds = other_buffer_valid & (other_buffer_bank == addr_bank) & (other_buffer_word == addr_word);
  assign read_locked = lock_valid & (lock_bank == addr_bank) & (lock_word == addr_word);
  assign buffer_locked = lock_valid & (lock_bank == buffer_bank) & (lock_word == buffer_word);
  assign buffer_switched = buffer_bank >= 4'd4;

  // Request selection
  // The port's own read goes ahead of the buffer's read-modify-write read or
  // retire, unless the buffer is urgent because the other port waits on it.
  // The buffer is urgent too while the own read waits on the other port's
  // later write of the same word, because that write can only go after this
  // one. A byte or halfword write reads its old word already in its data
  // phase, before the buffer takes it. The DMA port must not do so while the
  // CPU acknowledges a write to the same word at that edge, because that write
  // comes first. Neither port does so on a bank that the transparent test has
  // claimed.
  logic buffer_usable;
  logic read_candidate;
  logic early_candidate;
  logic rmw_candidate;
  logic retire_candidate;
  logic choose_buffer;
  logic choose_read;
  logic read_granted;
  logic early_granted;
  logic rmw_granted;
  logic retire_granted;
  logic other_writes_same;
  logic addr_switched;
  logic addr_claimed;

  assign buffer_usable = buffer_valid & ~buffer_after_other & ~buffer_locked & ~(buffer_switched & ~sw_open);
  assign read_candidate = (state == READ_REQUEST) & ~other_holds & ~own_hit & ~read_locked;
  assign other_writes_same = other_alloc & (other_alloc_bank == addr_bank) & (other_alloc_word == addr_word);
  assign addr_switched = addr_bank >= 4'd4;
  assign addr_claimed = claim_valid & (claim_bank == addr_bank);
  assign early_candidate = (state == WRITE_DATA) & (addr_size != 2'd2) & ~other_holds & ~read_locked
                         & ~(PORT_ID & other_writes_same) & ~(addr_switched & ~sw_open) & ~addr_claimed;
  assign rmw_candidate = buffer_usable & ~buffer_complete & ~buffer_read_sent;
  assign retire_candidate = buffer_usable & buffer_encoded;
  assign choose_buffer = (rmw_candidate | retire_candidate) & (urgent | ~read_candidate);
  assign choose_read = read_candidate & ~choose_buffer;

  always_comb begin
    req = '0;
    if (choose_buffer) begin
      req = bank_onehot(buffer_bank);
    end else if (choose_read || early_candidate) begin
      req = bank_onehot(addr_bank);
    end
  end

  assign req_urgent = choose_buffer & urgent;
  assign req_addr = choose_buffer ? buffer_word : addr_word;
  assign req_write = choose_buffer & retire_candidate;
  assign req_wdata = codeword;

  assign read_granted = choose_read & grant;
  assign early_granted = early_candidate & grant;
  assign rmw_granted = choose_buffer & rmw_candidate & grant;
  assign retire_granted = choose_buffer & retire_candidate & grant;

  assign waiting = (state == READ_REQUEST) & other_holds;
  assign read_pending = state == READ_REQUEST;

  // Read pipeline tags
  logic kill_rmw;

  always_ff @(posedge clk or negedge drain_rstn) begin
    if (!drain_rstn) begin
      s2_valid <= 1'b0;
      s2_rmw <= 1'b0;
      s2_bank <= '0;
      s3_valid <= 1'b0;
      s3_rmw <= 1'b0;
      s3_bank <= '0;
      s4_valid <= 1'b0;
      s4_rmw <= 1'b0;
      s4_switched <= 1'b0;
    end else begin
      s2_valid <= read_granted | early_granted | rmw_granted;
      s2_rmw <= early_granted | rmw_granted;
      s2_bank <= choose_buffer ? buffer_bank : addr_bank;
      s3_valid <= s2_valid & ~(s2_rmw & kill_rmw);
      s3_rmw <= s2_rmw;
      s3_bank <= s2_bank;
      s4_valid <= s3_valid & ~(s3_rmw & kill_rmw);
      s4_rmw <= s3_rmw;
      s4_switched <= s3_bank >= 4'd4;
    end
  end

  assign return_bank = s3_bank;

  // Bank select and syndrome
  logic        s3_switched;
  logic [38:0] select_data;
  logic        select_live;
  logic [6:0]  select_check;
  logic        return_clk;

  assign s3_switched = s3_bank >= 4'd4;
  assign select_data = s3_switched ? sw_data : aon_data;
  assign select_live = s3_switched ? sw_live : aon_live;

  ecc_encode u_syndrome (
    .data  (select_data[31:0]),
    .check (select_check)
  );

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= select_data[31:0];
    return_syndrome <= select_check ^ select_data[38:32];
    return_live <= select_live;
    return_alive <= sw_alive;
  end

  // Correction
  // A switched bank is trusted only if its live bit and the alive signal were
  // high at E3 and alive is still high now, so an early iso_en that tears a
  // word in C3 is caught here.
  logic [31:0] corrected;
  logic        correctable;
  logic        uncorrectable;
  logic        live_ok;
  logic        current_return;
  logic        rmw_return;
  logic        merge_now;
  logic        rmw_lost;
  logic [31:0] merged_data;

  ecc_decode u_decode (
    .data          (return_data),
    .syndrome      (return_syndrome),
    .corrected     (corrected),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

  assign live_ok = s4_switched ? (return_live & return_alive & sw_alive) : return_live;
  assign current_return = s4_valid & ~s4_rmw & (state == READ_FLIGHT);
  assign rmw_return = s4_valid & s4_rmw & buffer_valid & buffer_read_sent & ~buffer_complete;
  assign merge_now = rmw_return & live_ok;
  assign rmw_lost = rmw_return & ~live_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_data[i*8 +: 8] = buffer_lanes[i] ? buffer_data[i*8 +: 8] : corrected[i*8 +: 8];
    end
  end

  // Read response
  logic        hit_ready;
  logic        respond_ok;
  logic        respond_error;
  logic [31:0] respond_data;

  assign hit_ready = (state == READ_HIT) & (hit_wait == 2'd2);

  always_comb begin
    respond_ok = 1'b0;
    respond_error = 1'b0;
    respond_data = corrected;
    if (current_return) begin
      respond_ok = live_ok & ~uncorrectable;
      respond_error = ~(live_ok & ~uncorrectable);
    end else if (hit_ready) begin
      if (buffer_complete) begin
        respond_ok = ~buffer_poison;
        respond_error = buffer_poison;
        respond_data = buffer_data;
      end else if (merge_now) begin
        respond_ok = ~uncorrectable;
        respond_error = uncorrectable;
        respond_data = merged_data;
      end else if (!buffer_valid) begin
        respond_error = 1'b1;
      end
    end
  end

  // Buffer state
  logic        alloc_now;
  logic        switched_lost;
  logic        buffer_leaving;
  logic        buffer_free;
  logic [3:0]  alloc_lanes;
  logic        alloc_after_other;
  logic        encode_now;

  assign alloc_now = state == WRITE_DATA;
  assign switched_lost = buffer_valid & buffer_switched & ~sw_open;
  assign buffer_leaving = retire_granted | rmw_lost | switched_lost;
  assign buffer_free = (~buffer_valid | buffer_leaving) & ~alloc_now;
  assign kill_rmw = rmw_lost | switched_lost;
  assign encode_now = buffer_valid & buffer_complete & ~buffer_encoded;

  always_comb begin
    case (addr_size)
      2'd0: alloc_lanes = 4'b0001 << addr_low;
      2'd1: alloc_lanes = addr_low[1] ? 4'b1100 : 4'b0011;
      default: alloc_lanes = 4'b1111;
    endcase
  end

  // Writes acknowledged at one edge on one word retire CPU first.
  assign alloc_after_other = (other_holds & ~other_release) | (PORT_ID & other_writes_same);

  // Write held behind the other port's read
  // A write to a word that the other port has a read pending on waits until
  // that read is issued. Otherwise a stream of writes to one word could keep
  // the word in this buffer and starve the read. The other port's address
  // register arrives as its alloc address.
  logic write_held;

  assign write_held = other_read_pending & (judge_word == {other_alloc_bank, other_alloc_word});

  // Write held by the test claim
  logic write_claimed;
  logic write_free;

  assign write_claimed = claim_valid & (judge_word[11:8] == claim_bank);
  assign write_free = buffer_free & ~write_held & ~write_claimed;

  // Front end
  always_comb begin
    state_next = state;
    ready_next = hreadyout;
    resp_next = hresp;
    judge = 1'b0;
    if (hreadyout) begin
      state_next = IDLE;
      ready_next = 1'b1;
      resp_next = 1'b0;
      judge = take;
    end else begin
      case (state)
        LOAD_WAIT: begin
          judge = load_done;
        end
        ERROR_FIRST: begin
          state_next = IDLE;
          ready_next = 1'b1;
        end
        WRITE_WAIT: begin
          if (write_free) begin
            state_next = WRITE_DATA;
            ready_next = 1'b1;
          end
        end
        READ_REQUEST: begin
          if (!other_holds && own_hit) begin
            state_next = READ_HIT;
          end else if (read_granted) begin
            state_next = READ_FLIGHT;
          end
        end
        READ_FLIGHT, READ_HIT: begin
          if (respond_ok) begin
            state_next = IDLE;
            ready_next = 1'b1;
          end else if (respond_error) begin
            state_next = ERROR_FIRST;
            resp_next = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (judge) begin
      if (!load_done) begin
        state_next = LOAD_WAIT;
        ready_next = 1'b0;
        resp_next = 1'b0;
      end else if (judge_invalid || judge_closed) begin
        state_next = ERROR_FIRST;
        ready_next = 1'b0;
        resp_next = 1'b1;
      end else if (judge_write && write_free) begin
        state_next = WRITE_DATA;
        ready_next = 1'b1;
        resp_next = 1'b0;
      end else if (judge_write) begin
        state_next = WRITE_WAIT;
        ready_next = 1'b0;
        resp_next = 1'b0;
      end else begin
        state_next = READ_REQUEST;
        ready_next = 1'b0;
        resp_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hit_wait <= '0;
    end else begin
      state <= state_next;
      hreadyout <= ready_next;
      hresp <= resp_next;
      if (state != READ_HIT) begin
        hit_wait <= '0;
      end else if (hit_wait != 2'd2) begin
        hit_wait <= hit_wait + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_bank <= '0;
      addr_word <= '0;
      addr_low <= '0;
      addr_size <= '0;
      addr_write <= 1'b0;
      addr_invalid <= 1'b0;
    end else if (hreadyout && take) begin
      addr_bank <= haddr[13:10];
      addr_word <= haddr[9:2];
      addr_low <= haddr[1:0];
      addr_size <= hsize[1:0];
      addr_write <= hwrite;
      addr_invalid <= new_invalid;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (respond_ok),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= respond_data;
    end
  end

  // Write buffer
  always_ff @(posedge clk or negedge drain_rstn) begin
    if (!drain_rstn) begin
      buffer_valid <= 1'b0;
      buffer_bank <= '0;
      buffer_word <= '0;
      buffer_lanes <= '0;
      buffer_complete <= 1'b0;
      buffer_poison <= 1'b0;
      buffer_after_other <= 1'b0;
      buffer_read_sent <= 1'b0;
      buffer_encoded <= 1'b0;
      urgent <= 1'b0;
    end else begin
      urgent <= other_waiting | (waiting & own_hit);
      if (alloc_now) begin
        buffer_valid <= 1'b1;
        buffer_bank <= addr_bank;
        buffer_word <= addr_word;
        buffer_lanes <= alloc_lanes;
        buffer_complete <= &alloc_lanes;
        buffer_poison <= 1'b0;
        buffer_after_other <= alloc_after_other;
        buffer_read_sent <= early_granted;
        buffer_encoded <= 1'b0;
      end else begin
        if (buffer_leaving) begin
          buffer_valid <= 1'b0;
        end
        if (other_release) begin
          buffer_after_other <= 1'b0;
        end
        if (rmw_granted) begin
          buffer_read_sent <= 1'b1;
        end
        if (merge_now) begin
          buffer_complete <= 1'b1;
          buffer_poison <= uncorrectable;
        end
        if (encode_now) begin
          buffer_encoded <= 1'b1;
        end
      end
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (alloc_now | merge_now),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    buffer_data <= alloc_now ? hwdata : merged_data;
  end

  assign buffer_alloc = alloc_now;
  assign alloc_bank = addr_bank;
  assign alloc_word = addr_word;
  assign buffer_release = buffer_leaving;
  assign write_lost = rmw_lost | switched_lost;

  // Encode, the cycle before the retire
  // Spare columns in use carry a copy of their logical column, taken from the
  // repair word of the buffered bank.
  logic [15:0] bank_repair;
  logic [6:0]  clean_check;
  logic [38:0] stored;
  logic [38:0] spare0_hit;
  logic [38:0] spare1_hit;
  logic        code_clk;

  always_comb begin
    bank_repair = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (buffer_bank == 4'(b)) begin
        bank_repair = repair_word[b*16 +: 16];
      end
    end
  end

  ecc_encode u_encode (
    .data  (buffer_data),
    .check (clean_check)
  );

  assign stored[31:0] = buffer_data ^ (inj_arm ? inj_data : 32'b0);
  assign stored[38:32] = clean_check ^ (inj_arm ? inj_check : 7'b0) ^ (buffer_poison ? POISON : 7'b0);

  always_comb begin
    for (int c = 0; c < 39; c++) begin
      spare0_hit[c] = bank_repair[6] & (bank_repair[5:0] == 6'(c));
      spare1_hit[c] = bank_repair[14] & (bank_repair[13:8] == 6'(c));
    end
  end

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (encode_now),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  always_ff @(posedge code_clk) begin
    codeword <= {|(spare1_hit & stored), |(spare0_hit & stored), stored};
  end

  assign inj_taken = encode_now & inj_arm;

  // Events
  assign ecc_event = (current_return | rmw_return) & live_ok & (correctable | uncorrectable);
  assign ecc_uncorrectable = uncorrectable;
  assign ecc_rmw = s4_rmw;
  assign ecc_word = s4_rmw ? {buffer_bank, buffer_word} : {addr_bank, addr_word};
  assign ecc_syndrome = return_syndrome;

  // Drain status
  logic front_busy;

  assign front_busy = (state != IDLE) & (state != ERROR_FIRST);
  assign busy = front_busy | buffer_valid | s2_valid | s3_valid | s4_valid;
  assign busy_switched = (front_busy & addr_switched)
                       | (buffer_valid & buffer_switched)
                       | (s2_valid & (s2_bank >= 4'd4))
                       | (s3_valid & s3_switched)
                       | (s4_valid & s4_switched);

endmodule
