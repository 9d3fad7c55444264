// AHB-Lite masters of the CPU, DMA and register ports, with the memory scoreboard

  localparam int CPU = 0;
  localparam int DMA = 1;
  localparam int REG = 2;

  // expected outcome of a data-port transfer
  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  // bank modes set by the tests
  localparam int BANK_OPEN   = 0;
  localparam int BANK_CLOSED = 1;
  localparam int BANK_FUZZY  = 2;

  typedef struct {
    bit          idle;
    bit          sel;
    bit          write;
    bit          seq;
    logic [13:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_wait;
    int          id;
  } request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    longint      e0;
    longint      done_edge;
    int          latency;
    bit          timed;
    bit          contended;
    bit          in_reset;
  } result_t;

  typedef struct {
    bit          known;
    bit          poisoned;
    bit          single;
    int          count;
    logic [31:0] value [4];
  } word_t;

  // port signals, indexed CPU, DMA, REG
  logic        bus_hsel   [3];
  logic [13:0] bus_haddr  [3];
  logic [1:0]  bus_htrans [3];
  logic        bus_hwrite [3];
  logic [2:0]  bus_hsize  [3];
  logic        bus_hready [3];
  logic [31:0] bus_hwdata [3];
  wire  [31:0] bus_hrdata [3];
  wire         bus_hreadyout [3];
  wire         bus_hresp  [3];

  // master state
  // one queue a port, since an array of queues loses pushes in this simulator
  request_t cpu_requests [$];
  request_t dma_requests [$];
  request_t reg_requests [$];
  request_t address_phase [3];
  request_t data_phase    [3];
  bit       data_live     [3];
  bit       data_other    [3];
  int       other_left    [3];
  longint   data_e0       [3];
  int       data_expect   [3];
  bit       data_reset    [3];
  bit       data_untimed  [3];
  bit       data_contended[3];
  bit       load_next     [3];
  bit       error_first   [3];
  bit       idle_phase    [3];
  result_t  results [int];
  int       next_id = 1;

  // scoreboard
  word_t    memory_model [16][256];
  int       bank_mode [16];
  word_t    cpu_read_states [$];
  word_t    dma_read_states [$];
  longint   last_ack_edge  [16][256];
  word_t    last_ack_prior [16][256];
  logic [31:0] last_ack_data [16][256];
  logic [3:0]  last_ack_lanes [16][256];
  int       last_ack_port [16][256];

  // writes applied for an edge that a reset may still cancel
  longint   applied_edge  [2];
  int       applied_bank  [2];
  int       applied_word  [2];
  word_t    applied_prior [2];

  // contention bookkeeping
  int       active_count [2][16];
  longint   busy_until   [2][16];
  bit       tbist_bank   [16];

  // words whose values a directed case judges itself, so the scoreboard checks only their timing
  bit       directed_word [16][256];

  // statistics
  int       uncontended_max = 0;
  int       uncontended_min = 1000;
  int       uncontended_reads = 0;
  int       contended_read_max = 0;
  int       tested_read_max = 0;
  int       bound_misses = 0;
  int       write_max = 0;
  bit       check_read_latency = 0;

  // Wait bounds in cycles from E0, as the interface specification states them under Bounds with
  // contention and Transparent test. A read that answers ERROR may take one cycle more.
  localparam int READ_BOUND            = 18;
  localparam int READ_BOUND_TESTED     = 23;
  localparam int WRITE_BOUND           = 17;
  localparam int WRITE_BOUND_TESTED    = 37;
  localparam int TBIST_FIRST_READ_BOUND = 37;

  // fuse load in progress: transfers are held and not timed
  bit       fuse_loading = 1;
  bit       fuse_ready_seen = 0;
  longint   fuse_end_edge = 0;
  longint   reset_edge = 0;
  realtime  reset_time = 0;

  function automatic int queue_size(int p);
    case (p)
      CPU: return cpu_requests.size();
      DMA: return dma_requests.size();
      default: return reg_requests.size();
    endcase
  endfunction

  function automatic void queue_push(int p, request_t r);
    case (p)
      CPU: cpu_requests.push_back(r);
      DMA: dma_requests.push_back(r);
      default: reg_requests.push_back(r);
    endcase
  endfunction

  function automatic request_t queue_take(int p);
    request_t r;
    case (p)
      CPU: begin
        r = cpu_requests[0];
        cpu_requests.delete(0);
      end
      DMA: begin
        r = dma_requests[0];
        dma_requests.delete(0);
      end
      default: begin
        r = reg_requests[0];
        reg_requests.delete(0);
      end
    endcase
    return r;
  endfunction

  function automatic int states_count(int p);
    return p == CPU ? cpu_read_states.size() : dma_read_states.size();
  endfunction

  function automatic word_t states_get(int p, int i);
    return p == CPU ? cpu_read_states[i] : dma_read_states[i];
  endfunction

  function automatic void states_push(int p, word_t w);
    if (p == CPU)
      cpu_read_states.push_back(w);
    else
      dma_read_states.push_back(w);
  endfunction

  function automatic void states_clear(int p);
    if (p == CPU)
      cpu_read_states.delete();
    else
      dma_read_states.delete();
  endfunction

  function automatic word_t word_unknown();
    word_t w;
    w.known = 0;
    w.poisoned = 0;
    w.single = 0;
    w.count = 0;
    for (int i = 0; i < 4; i++)
      w.value[i] = '0;
    return w;
  endfunction

  function automatic word_t word_value(logic [31:0] value);
    word_t w;
    w = word_unknown();
    w.known = 1;
    w.count = 1;
    w.value[0] = value;
    return w;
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

  function automatic word_t word_union(word_t a, word_t b);
    word_t w;
    if (!a.known || !b.known)
      return word_unknown();
    w = a;
    w.poisoned = a.poisoned | b.poisoned;
    w.single = a.single | b.single;
    for (int i = 0; i < b.count; i++) begin
      bit found = 0;
      for (int j = 0; j < w.count; j++)
        if (w.value[j] == b.value[i])
          found = 1;
      if (!found) begin
        if (w.count == 4)
          return word_unknown();
        w.value[w.count] = b.value[i];
        w.count++;
      end
    end
    // a mix of poisoned and clean candidates can only be judged loosely
    if (a.poisoned != b.poisoned)
      return word_unknown();
    return w;
  endfunction

  function automatic word_t word_write(word_t w, logic [31:0] data, logic [3:0] lanes);
    word_t n;
    if (lanes == 4'b1111)
      return word_value(data);
    if (!w.known)
      return word_unknown();
    n = w;
    n.single = 0;
    for (int i = 0; i < w.count; i++)
      n.value[i] = merge_lanes(w.value[i], data, lanes);
    return n;
  endfunction

  function automatic bit word_accepts(word_t w, bit error, logic [31:0] data);
    if (!w.known)
      return 1;
    if (w.poisoned)
      return error;
    if (error)
      return 0;
    for (int i = 0; i < w.count; i++)
      if (w.value[i] == data)
        return 1;
    return 0;
  endfunction

  function automatic string word_text(word_t w);
    string s;
    if (!w.known)
      return "unknown";
    s = w.poisoned ? "uncorrectable" : "";
    for (int i = 0; i < w.count; i++)
      s = {s, $sformatf(" %08h", w.value[i])};
    return s;
  endfunction

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic bit decode_error(logic [13:0] addr, logic [2:0] size);
    if (size > 3'd2)
      return 1;
    if (size == 3'd1 && addr[0])
      return 1;
    if (size == 3'd2 && addr[1:0] != 2'b00)
      return 1;
    return int'(addr[13:10]) >= num_banks;
  endfunction

  // register port: 0 OKAY, 1 ERROR, 2 not judged
  function automatic int register_expect(logic [11:0] addr, logic [2:0] size, bit write);
    if (size != 3'd2)
      return 1;
    if (addr[1:0] != 2'b00)
      return 1;
    if ((addr >= 12'h024 && addr <= 12'h03C) || (addr >= 12'h054 && addr <= 12'h05C) || addr >= 12'h144)
      return 1;
    if (!write && addr == R_BIST_CMD)
      return 2;
    if (addr <= 12'h020 || (addr >= 12'h040 && addr <= 12'h050) || (addr >= 12'h060 && addr <= 12'h07C))
      return 0;
    if (addr >= 12'h080 && addr < 12'h080 + 8 * num_banks)
      return 0;
    if (addr >= 12'h100 && addr < 12'h100 + 4 * num_banks)
      return 0;
    if (addr == R_FUSE_STATUS)
      return 0;
    return 2;
  endfunction

  function automatic int data_expect_of(request_t r);
    int bank;
    if (decode_error(r.addr, r.size))
      return EXPECT_ERROR;
    bank = int'(r.addr[13:10]);
    case (bank_mode[bank])
      BANK_CLOSED: return EXPECT_ERROR;
      BANK_FUZZY: return EXPECT_EITHER;
      default: return EXPECT_NORMAL;
    endcase
  endfunction

  // drive the address phase of the next request and the write data of the one just taken
  function automatic void drive_next(int p);
    request_t r;
    if (data_live[p] && data_phase[p].write)
      bus_hwdata[p] = data_phase[p].wdata;
    else
      bus_hwdata[p] = $urandom();
    if (queue_size(p) > 0) begin
      r = queue_take(p);
    end else begin
      r.idle = 1;
      r.sel = $urandom_range(0, 1);
      r.write = $urandom_range(0, 1);
      r.seq = 0;
      r.addr = $urandom();
      r.size = 3'd2;
      r.wdata = '0;
      r.other_wait = 0;
      r.id = 0;
    end
    address_phase[p] = r;
    bus_hsel[p] = r.sel;
    bus_haddr[p] = r.addr;
    bus_htrans[p] = r.idle ? 2'b00 : (r.seq ? 2'b11 : 2'b10);
    bus_hwrite[p] = r.write;
    bus_hsize[p] = r.size;
  endfunction

  function automatic void note_result(int p, bit error, logic [31:0] rdata, longint edge_index);
    result_t res;
    res.error = error;
    res.rdata = rdata;
    res.e0 = data_e0[p];
    res.done_edge = edge_index;
    res.latency = int'(edge_index - data_e0[p]);
    res.timed = !data_untimed[p] && !data_reset[p];
    res.contended = data_contended[p];
    res.in_reset = data_reset[p];
    results[data_phase[p].id] = res;
  endfunction

  function automatic int read_bound_of(int bank);
    return tbist_bank[bank] ? READ_BOUND_TESTED : READ_BOUND;
  endfunction

  // a read of a data port has finished
  function automatic void check_read(int p, bit error, logic [31:0] rdata, longint edge_index);
    request_t r;
    int latency;
    bit accepted;
    int bank;
    r = data_phase[p];
    latency = int'(edge_index - data_e0[p]);
    bank = int'(r.addr[13:10]);
    if (data_reset[p])
      return;
    case (data_expect[p])
      EXPECT_ERROR: begin
        if (!error)
          fail($sformatf("%s read %04h answered OKAY where ERROR is due", port_name(p), r.addr));
        else if (!data_untimed[p] && latency != 2)
          fail($sformatf("%s read %04h ERROR after %0d cycles, due after 2", port_name(p), r.addr, latency));
      end
      EXPECT_EITHER: begin
        if (!error) begin
          accepted = 0;
          for (int i = 0; i < states_count(p); i++)
            if (word_accepts(states_get(p, i), 0, rdata))
              accepted = 1;
          if (!accepted && !directed_word[bank][r.addr[9:2]])
            fail($sformatf("%s read %04h OKAY with %08h, expected%s", port_name(p), r.addr, rdata,
                           word_text(states_get(p, 0))));
        end
      end
      default: begin
        accepted = 0;
        for (int i = 0; i < states_count(p); i++)
          if (word_accepts(states_get(p, i), error, rdata))
            accepted = 1;
        if (!accepted && !directed_word[bank][r.addr[9:2]]) begin
          if (error)
            fail($sformatf("%s read %04h answered ERROR, expected%s", port_name(p), r.addr,
                           word_text(states_get(p, 0))));
          else
            fail($sformatf("%s read %04h returned %08h, expected%s", port_name(p), r.addr, rdata,
                           word_text(states_get(p, states_count(p) - 1))));
        end
        if (!data_untimed[p]) begin
          if (!error && !data_contended[p] && !tbist_bank[bank]) begin
            uncontended_reads++;
            if (latency > uncontended_max)
              uncontended_max = latency;
            if (latency < uncontended_min)
              uncontended_min = latency;
            if (check_read_latency && latency > 5)
              fail($sformatf("%s read %04h took %0d cycles without contention", port_name(p), r.addr, latency));
          end else if (!error) begin
            if (latency > contended_read_max)
              contended_read_max = latency;
          end
          if (!error && tbist_bank[bank] && latency > tested_read_max)
            tested_read_max = latency;
          if (latency > read_bound_of(bank) + int'(error)) begin
            string where;
            where = "";
            if (tbist_bank[bank])
              where = " on the bank under transparent test";
            bound_miss($sformatf("%s read %04h %s after %0d cycles (E0 at edge %0d, done at %0d)%s", port_name(p),
                                 r.addr, response_name(error), latency, data_e0[p], edge_index, where));
          end
          if (error && !data_contended[p] && !tbist_bank[bank] && latency != 6)
            fail($sformatf("%s read %04h of an uncorrectable word ended after %0d cycles, due at E6",
                           port_name(p), r.addr, latency));
        end
      end
    endcase
  endfunction

  // Only the first few misses of a wait bound are printed, so that one slow case cannot use up the error
  // count of the run. The rest are counted and reported together at the end.
  function automatic void bound_miss(string message);
    bound_misses++;
    if (bound_misses <= 4)
      fail(message);
  endfunction

  function automatic void report_bound_misses();
    if (bound_misses > 4)
      fail($sformatf("%0d transfers in all missed their wait bound", bound_misses));
  endfunction

  // a write of a data port was acknowledged
  function automatic void apply_write(int p, bit error, longint edge_index);
    request_t r;
    int bank;
    int index;
    word_t prior;
    word_t updated;
    logic [3:0] lanes;
    int latency;
    r = data_phase[p];
    latency = int'(edge_index - data_e0[p]);
    if (data_reset[p])
      return;
    if (!data_untimed[p] && latency > write_max)
      write_max = latency;
    if (data_expect[p] == EXPECT_ERROR) begin
      if (!error)
        fail($sformatf("%s write %04h answered OKAY where ERROR is due", port_name(p), r.addr));
      else if (!data_untimed[p] && latency != 2)
        fail($sformatf("%s write %04h ERROR after %0d cycles, due after 2", port_name(p), r.addr, latency));
      return;
    end
    if (data_expect[p] == EXPECT_NORMAL && error) begin
      fail($sformatf("%s write %04h answered ERROR", port_name(p), r.addr));
      return;
    end
    if (!data_untimed[p] && latency > (tbist_bank[int'(r.addr[13:10])] ? WRITE_BOUND_TESTED : WRITE_BOUND))
      bound_miss($sformatf("%s write %04h acknowledged after %0d cycles (E0 at edge %0d)", port_name(p), r.addr,
                           latency, data_e0[p]));
    if (error)
      return;
    bank = int'(r.addr[13:10]);
    index = int'(r.addr[9:2]);
    lanes = byte_lanes(r.addr, r.size);
    prior = memory_model[bank][index];
    if (last_ack_edge[bank][index] == edge_index && last_ack_port[bank][index] != p) begin
      // both ports acknowledged this word at one edge, so either order may stand
      word_t first_order;
      word_t second_order;
      first_order = word_write(prior, r.wdata, lanes);
      second_order = word_write(word_write(last_ack_prior[bank][index], r.wdata, lanes),
                                last_ack_data[bank][index], last_ack_lanes[bank][index]);
      updated = word_union(first_order, second_order);
      simultaneous_writes++;
    end else begin
      updated = word_write(prior, r.wdata, lanes);
      last_ack_prior[bank][index] = prior;
      last_ack_data[bank][index] = r.wdata;
      last_ack_lanes[bank][index] = lanes;
    end
    if (data_expect[p] == EXPECT_EITHER)
      updated = word_union(prior, updated);
    last_ack_edge[bank][index] = edge_index;
    last_ack_port[bank][index] = p;
    memory_model[bank][index] = updated;
    applied_edge[p] = edge_index;
    applied_bank[p] = bank;
    applied_word[p] = index;
    applied_prior[p] = prior;
    for (int q = 0; q < 2; q++)
      if (data_live[q] && !data_phase[q].write && !data_phase[q].idle && data_e0[q] < edge_index &&
          data_phase[q].addr[13:2] == r.addr[13:2])
        states_push(q, updated);
  endfunction

  // bookkeeping of the other port's use of a bank
  function automatic void note_contention(int p, int bank, longint e0);
    int q;
    q = 1 - p;
    if (active_count[q][bank] > 0 || busy_until[q][bank] >= e0 - 1)
      data_contended[p] = 1;
    // a read of the other port whose C1 window meets this access
    if (data_live[q] && !data_phase[q].idle && int'(data_phase[q].addr[13:10]) == bank &&
        (e0 == data_e0[q] || e0 == data_e0[q] + 1))
      data_contended[q] = 1;
    active_count[p][bank]++;
  endfunction

  function automatic void end_contention(int p, int bank, longint edge_index, bit write);
    longint free_edge;
    if (active_count[p][bank] > 0)
      active_count[p][bank]--;
    free_edge = edge_index + (write ? 8 : 2);
    if (free_edge > busy_until[p][bank])
      busy_until[p][bank] = free_edge;
  endfunction

  // decision for the coming edge, taken while the outputs are stable
  function automatic void decide_edge();
    longint edge_index;
    bit done [3];
    bit taken [3];
    bit in_reset;
    edge_index = edge_count + 1;
    in_reset = !hresetn;

    // A read may wait behind its own port's buffered write while the other port's read waits on that
    // write. A write counts as buffered for WRITE_BOUND cycles after its acknowledgement, which covers the
    // longest chain of two read-modify-writes.
    for (int p = 0; p < 2; p++) begin
      int q;
      int bank;
      int index;
      q = 1 - p;
      if (!data_live[p] || data_phase[p].write || !data_live[q] || data_phase[q].write ||
          decode_error(data_phase[q].addr, data_phase[q].size))
        continue;
      bank = int'(data_phase[q].addr[13:10]);
      index = int'(data_phase[q].addr[9:2]);
      if (last_ack_port[bank][index] == p && last_ack_edge[bank][index] >= 0 &&
          edge_index - last_ack_edge[bank][index] <= WRITE_BOUND)
        data_contended[p] = 1;
    end

    // ready for the coming edge
    for (int p = 0; p < 3; p++) begin
      if (data_other[p])
        done[p] = (other_left[p] == 0);
      else
        done[p] = bus_hreadyout[p];
      bus_hready[p] = done[p];
      if (data_other[p] && other_left[p] > 0)
        other_left[p]--;
      taken[p] = done[p];
    end

    // response shape
    for (int p = 0; p < 3; p++) begin
      if (in_reset) begin
        if ($realtime - reset_time > period_ns && (bus_hreadyout[p] !== 1'b1 || bus_hresp[p] !== 1'b0))
          fail($sformatf("%s port not OKAY and ready while hresetn is low", port_name(p)));
        error_first[p] = 0;
        continue;
      end
      if (data_other[p])
        continue;
      if (bus_hresp[p] === 1'b1 && bus_hreadyout[p] === 1'b0) begin
        if (error_first[p])
          fail($sformatf("%s port ERROR response longer than two cycles", port_name(p)));
        error_first[p] = 1;
      end else if (bus_hresp[p] === 1'b1) begin
        if (!error_first[p])
          fail($sformatf("%s port ERROR response without its first cycle", port_name(p)));
        error_first[p] = 0;
      end else begin
        if (error_first[p])
          fail($sformatf("%s port ERROR response cut after its first cycle", port_name(p)));
        error_first[p] = 0;
      end
      if (!data_live[p] && (bus_hreadyout[p] !== 1'b1 || bus_hresp[p] !== 1'b0))
        fail($sformatf("%s port not OKAY and ready in the data phase of an IDLE transfer", port_name(p)));
    end

    // transfers that end at the coming edge: reads first
    for (int p = 0; p < 3; p++)
      if (done[p] && data_live[p] && !data_phase[p].write) begin
        note_result(p, bus_hresp[p], bus_hrdata[p], edge_index);
        if (p == REG)
          check_register(bus_hresp[p], edge_index);
        else begin
          check_read(p, bus_hresp[p], bus_hrdata[p], edge_index);
          if (!decode_error(data_phase[p].addr, data_phase[p].size))
            end_contention(p, int'(data_phase[p].addr[13:10]), edge_index, 0);
        end
      end
    for (int p = 0; p < 3; p++)
      if (done[p] && data_live[p] && data_phase[p].write) begin
        note_result(p, bus_hresp[p], '0, edge_index);
        if (p == REG)
          check_register(bus_hresp[p], edge_index);
        else begin
          apply_write(p, bus_hresp[p], edge_index);
          if (!decode_error(data_phase[p].addr, data_phase[p].size))
            end_contention(p, int'(data_phase[p].addr[13:10]), edge_index, 1);
        end
      end

    // address phases taken at the coming edge
    for (int p = 0; p < 3; p++) begin
      if (!done[p])
        continue;
      data_live[p] = 0;
      data_other[p] = 0;
      if (p < 2)
        states_clear(p);
      if (!address_phase[p].idle && !address_phase[p].sel) begin
        data_other[p] = 1;
        other_left[p] = address_phase[p].other_wait;
      end else if (!address_phase[p].idle && address_phase[p].sel) begin
        data_live[p] = 1;
        data_phase[p] = address_phase[p];
        data_e0[p] = edge_index;
        data_reset[p] = in_reset;
        data_untimed[p] = in_reset || (p < 2 && fuse_loading);
        data_contended[p] = 0;
        if (p < 2) begin
          data_expect[p] = data_expect_of(data_phase[p]);
          if (!decode_error(data_phase[p].addr, data_phase[p].size)) begin
            note_contention(p, int'(data_phase[p].addr[13:10]), edge_index);
            if (!data_phase[p].write)
              states_push(p, memory_model[data_phase[p].addr[13:10]][data_phase[p].addr[9:2]]);
          end
        end
      end
      load_next[p] = 1;
    end

    // a held transfer is not timed across a fuse load
    for (int p = 0; p < 2; p++)
      if (data_live[p] && fuse_loading)
        data_untimed[p] = 1;
  endfunction

  function automatic void check_register(bit error, longint edge_index);
    request_t r;
    int expect_code;
    int latency;
    r = data_phase[REG];
    if (data_reset[REG])
      return;
    latency = int'(edge_index - data_e0[REG]);
    expect_code = register_expect(r.addr[11:0], r.size, r.write);
    if (expect_code == 0 && error)
      fail($sformatf("register %s %03h answered ERROR", r.write ? "write" : "read", r.addr[11:0]));
    if (expect_code == 1 && !error)
      fail($sformatf("register %s %03h answered OKAY where ERROR is due", r.write ? "write" : "read", r.addr[11:0]));
    if (error && latency != 2)
      fail($sformatf("register ERROR after %0d cycles", latency));
    if (!error && r.write && latency != 1)
      fail($sformatf("register write %03h took %0d cycles, due in 1", r.addr[11:0], latency));
    if (!error && !r.write && latency != 2)
      fail($sformatf("register read %03h took %0d cycles, due in 2", r.addr[11:0], latency));
  endfunction

  bit trace_bus = 0;
  initial trace_bus = $test$plusargs("trace");

  // drive at the falling edge, decide before the rising edge
  always @(negedge hclk) begin
    for (int p = 0; p < 3; p++)
      if (load_next[p]) begin
        load_next[p] = 0;
        drive_next(p);
      end
    #(period_ns * 0.3);
    fuse_watch();
    decide_edge();
    if (trace_bus)
      for (int p = 0; p < 3; p++)
        $display("%0d %s sel %b trans %b addr %04h write %b size %0d ready %b | readyout %b resp %b rdata %08h live %b",
                 edge_count + 1, port_name(p), bus_hsel[p], bus_htrans[p], bus_haddr[p], bus_hwrite[p], bus_hsize[p],
                 bus_hready[p], bus_hreadyout[p], bus_hresp[p], bus_hrdata[p], data_live[p]);
  end

  // tracks the end of each fuse load
  // The load counts as ended after two cycles with fuse_ready low, and a shorter gap is counted.
  int       fuse_ready_low = 0;
  int       fuse_ready_gaps = 0;

  function automatic void fuse_watch();
    if (!hresetn) begin
      fuse_loading = 1;
      fuse_ready_seen = 0;
      fuse_ready_low = 0;
    end else if (fuse_ready === 1'b1) begin
      if (fuse_ready_seen && fuse_ready_low > 0)
        fuse_ready_gaps++;
      fuse_ready_seen = 1;
      fuse_ready_low = 0;
    end else if (fuse_ready_seen && fuse_loading) begin
      fuse_ready_low++;
      if (fuse_ready_low == 2) begin
        fuse_loading = 0;
        fuse_end_edge = edge_count - 1;
      end
    end
  endfunction

  // An asynchronous reset cancels what was decided for the coming edge and cuts the data phases.
  always @(negedge hresetn) begin
    reset_time = $realtime;
    reset_edge = edge_count;
    for (int p = 0; p < 2; p++) begin
      if (applied_edge[p] > edge_count)
        memory_model[applied_bank[p]][applied_word[p]] =
          word_union(memory_model[applied_bank[p]][applied_word[p]], applied_prior[p]);
      if (data_live[p] && data_phase[p].write && !data_reset[p] && !decode_error(data_phase[p].addr, data_phase[p].size)) begin
        int bank;
        int index;
        bank = int'(data_phase[p].addr[13:10]);
        index = int'(data_phase[p].addr[9:2]);
        memory_model[bank][index] = word_union(memory_model[bank][index],
          word_write(memory_model[bank][index], data_phase[p].wdata, byte_lanes(data_phase[p].addr, data_phase[p].size)));
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (data_live[p])
        data_reset[p] = 1;
      while (queue_size(p) > 0) begin
        result_t dropped;
        request_t r;
        r = queue_take(p);
        dropped = '{error: 0, rdata: '0, e0: edge_count, done_edge: edge_count, latency: 0,
                    timed: 0, contended: 0, in_reset: 1};
        results[r.id] = dropped;
      end
      error_first[p] = 0;
    end
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < 16; b++)
        active_count[p][b] = 0;
  end
