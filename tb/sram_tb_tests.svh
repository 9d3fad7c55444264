// Test sequences

  logic [11:0] element_reset [6] = '{12'h021, 12'h0C5, 12'h095, 12'h0C7, 12'h097, 12'h001};
  logic [11:0] element_mask  [6] = '{12'h03F, 12'h0FF, 12'h0FF, 12'h0FF, 12'h0FF, 12'h03F};

  bit          traffic_stop = 0;
  int          hot_bank [8];
  int          hot_word [8];
  int          hot_percent = 0;

  // helpers

  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(negedge hclk);
      #0.1;
    end
  endtask

  function automatic logic [13:0] word_address(int bank, int index);
    return {bank[3:0], index[7:0], 2'b00};
  endfunction

  function automatic logic [15:0] all_banks();
    return 16'((32'd1 << num_banks) - 1);
  endfunction

  function automatic void bench_init();
    for (int p = 0; p < 3; p++) begin
      bus_hsel[p] = 0;
      bus_haddr[p] = '0;
      bus_htrans[p] = 2'b00;
      bus_hwrite[p] = 0;
      bus_hsize[p] = 3'd2;
      bus_hready[p] = 1;
      bus_hwdata[p] = '0;
      address_phase[p] = '{idle: 1, sel: 0, write: 0, seq: 0, addr: '0, size: 3'd2, wdata: '0, other_wait: 0, id: 0};
      data_phase[p] = address_phase[p];
      data_live[p] = 0;
      data_other[p] = 0;
      other_left[p] = 0;
      data_e0[p] = 0;
      data_expect[p] = EXPECT_NORMAL;
      data_reset[p] = 0;
      data_untimed[p] = 0;
      data_contended[p] = 0;
      load_next[p] = 1;
      error_first[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      applied_edge[p] = -1;
      applied_bank[p] = 0;
      applied_word[p] = 0;
      applied_prior[p] = word_unknown();
      for (int b = 0; b < 16; b++) begin
        active_count[p][b] = 0;
        busy_until[p][b] = -100;
      end
    end
    for (int b = 0; b < 16; b++) begin
      bank_mode[b] = BANK_OPEN;
      tbist_bank[b] = 0;
      for (int i = 0; i < 256; i++) begin
        memory_model[b][i] = word_unknown();
        last_ack_edge[b][i] = -1;
        last_ack_port[b][i] = 0;
        last_ack_prior[b][i] = word_unknown();
        last_ack_data[b][i] = '0;
        last_ack_lanes[b][i] = '0;
        directed_word[b][i] = 0;
      end
    end
    for (int i = 0; i < 32; i++)
      fuse_words[i] = '0;
    fuse_program(4, 8'hA5);
    fuse_absent = 0;
    fuse_stall_max = 0;
  endfunction

  function automatic int issue(int p, bit write, logic [13:0] addr, logic [2:0] size, logic [31:0] wdata);
    request_t r;
    r = '{idle: 0, sel: 1, write: write, seq: 0, addr: addr, size: size, wdata: wdata, other_wait: 0, id: next_id};
    next_id++;
    queue_push(p, r);
    return r.id;
  endfunction

  function automatic void issue_idle(int p, int cycles);
    request_t r;
    r = '{idle: 1, sel: 1, write: 0, seq: 0, addr: '0, size: 3'd2, wdata: '0, other_wait: 0, id: 0};
    for (int i = 0; i < cycles; i++) begin
      r.sel = $urandom_range(0, 1);
      r.addr = $urandom();
      queue_push(p, r);
    end
  endfunction

  // a transfer to another slave on the same bus, which holds hready low for its wait states
  function automatic void issue_other(int p, int wait_states);
    request_t r;
    r = '{idle: 0, sel: 0, write: $urandom_range(0, 1), seq: 0, addr: $urandom(), size: 3'd2,
          wdata: $urandom(), other_wait: wait_states, id: 0};
    queue_push(p, r);
  endfunction

  task automatic wait_result(input int id, output result_t res);
    int waited;
    waited = 0;
    while (!(results.exists(id) && edge_count >= results[id].done_edge)) begin
      tick();
      waited++;
      if (waited > 3000) begin
        fail($sformatf("transfer %0d never finished", id));
        res = '{error: 1, rdata: '0, e0: 0, done_edge: 0, latency: 0, timed: 0, contended: 0, in_reset: 1};
        return;
      end
    end
    res = results[id];
    results.delete(id);
  endtask

  task automatic access(input int p, input bit write, input logic [13:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output result_t res);
    int id;
    id = issue(p, write, addr, size, wdata);
    wait_result(id, res);
  endtask

  task automatic write_word(input int p, input logic [13:0] addr, input logic [31:0] data);
    result_t res;
    access(p, 1, addr, 3'd2, data, res);
  endtask

  task automatic read_word(input int p, input logic [13:0] addr, output logic [31:0] data);
    result_t res;
    access(p, 0, addr, 3'd2, '0, res);
    data = res.rdata;
  endtask

  task automatic wait_port_idle(input int p);
    int waited;
    waited = 0;
    while (queue_size(p) > 0 || data_live[p] || !address_phase[p].idle) begin
      tick();
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s port never went idle", port_name(p)));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    result_t res;
    access(REG, 1, {2'b00, addr}, 3'd2, data, res);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    result_t res;
    access(REG, 0, {2'b00, addr}, 3'd2, '0, res);
    data = res.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, value,
                     expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int max_cycles, output int cycles);
    logic [31:0] value;
    longint start;
    start = edge_count;
    cycles = -1;
    while (edge_count - start <= max_cycles) begin
      reg_read(R_STATUS, value);
      if (value[bit_index] === level) begin
        cycles = int'(edge_count - start);
        return;
      end
    end
    fail($sformatf("STATUS bit %0d not %0d after %0d cycles", bit_index, level, max_cycles));
  endtask

  task automatic wait_fuse_load(input int max_cycles);
    longint start;
    start = edge_count;
    while (fuse_loading) begin
      tick();
      if (edge_count - start > max_cycles) begin
        fail($sformatf("fuse load not finished %0d cycles after reset", max_cycles));
        return;
      end
    end
  endtask

  function automatic void all_unknown(int bank_low, int bank_high);
    for (int b = bank_low; b <= bank_high; b++)
      for (int i = 0; i < 256; i++)
        memory_model[b][i] = word_unknown();
  endfunction

  function automatic void set_modes(int bank_low, int bank_high, int mode);
    for (int b = bank_low; b <= bank_high; b++)
      bank_mode[b] = mode;
  endfunction

  // reset of the hclk side at its minimum length, released at a falling edge
  task automatic pulse_hresetn(input int cycles);
    traffic_stop = 1;
    hresetn = 0;
    tick(cycles);
    hresetn = 1;
    traffic_stop = 0;
  endtask

  task automatic start_up();
    fork
      begin
        repeat (2) @(posedge tck);
        #(tck_ns * 0.25);
        trstn = 1;
      end
      begin
        tick(16);
        hresetn = 1;
      end
    join
    wait_fuse_load(600);
    begin
      logic [31:0] id_value;
      reg_read(R_ID, id_value);
      if (id_value[31:16] !== 16'h4D42 || id_value[7:0] !== 8'h01)
        fail($sformatf("ID reads %08h", id_value));
      num_banks = int'(id_value[15:8]);
      if (num_banks < 10 || num_banks > 14) begin
        fail($sformatf("ID gives %0d banks", num_banks));
        num_banks = 12;
      end
    end
    begin
      int cycles;
      wait_status(ST_SW_OPEN, 1, 60, cycles);
    end
  endtask

  task automatic fill_words(input int bank, input int first, input int count);
    for (int i = 0; i < count; i++)
      void'(issue(i % 2, 1, word_address(bank, (first + i) % 256), 3'd2, $urandom()));
    wait_port_idle(CPU);
    wait_port_idle(DMA);
  endtask

  task automatic read_back(input int bank_low, input int bank_high, input int step);
    for (int b = bank_low; b <= bank_high; b++)
      for (int i = 0; i < 256; i += step)
        if (memory_model[b][i].known) begin
          void'(issue(CPU, 0, word_address(b, i), 3'd2, '0));
          void'(issue(DMA, 0, word_address(b, i), 3'd2, '0));
          while (queue_size(CPU) > 2)
            tick();
        end
    wait_port_idle(CPU);
    wait_port_idle(DMA);
  endtask

  // random traffic of one port
  task automatic random_traffic(input int p, input int count, input int bank_low, input int bank_high,
                                input int gap_max, input bit known_only);
    for (int n = 0; n < count && !traffic_stop; n++) begin
      int bank;
      int index;
      int choice;
      logic [13:0] addr;
      if (hot_percent > 0 && $urandom_range(0, 99) < hot_percent) begin
        int k;
        k = $urandom_range(0, 7);
        bank = hot_bank[k];
        index = hot_word[k];
      end else begin
        bank = $urandom_range(bank_low, bank_high);
        index = $urandom_range(0, 255);
      end
      addr = word_address(bank, index);
      choice = $urandom_range(0, 99);
      if (choice < 45 && (!known_only || memory_model[bank][index].known)) begin
        int size;
        size = $urandom_range(0, 2);
        if (size == 0)
          addr = addr | 14'($urandom_range(0, 3));
        else if (size == 1)
          addr = addr | 14'(2 * $urandom_range(0, 1));
        void'(issue(p, 0, addr, 3'(size), '0));
      end else if (choice < 80 || !memory_model[bank][index].known) begin
        void'(issue(p, 1, addr, 3'd2, $urandom()));
      end else if (choice < 88) begin
        void'(issue(p, 1, addr | 14'($urandom_range(0, 3)), 3'd0, $urandom()));
      end else if (choice < 96) begin
        void'(issue(p, 1, addr | 14'(2 * $urandom_range(0, 1)), 3'd1, $urandom()));
      end else if (choice < 98) begin
        issue_other(p, $urandom_range(0, 3));
      end else begin
        void'(issue(p, 0, addr | 14'd2, 3'd2, '0));
      end
      if (gap_max > 0 && $urandom_range(0, 3) == 0)
        issue_idle(p, $urandom_range(1, gap_max));
      while (queue_size(p) > 1 && !traffic_stop)
        tick();
    end
    if (!traffic_stop)
      wait_port_idle(p);
  endtask

  // parallel March through the register port; cycles from the command to reg_irq
  int march_operations = 2560;

  task automatic run_march(output int cycles);
    result_t res;
    longint start;
    reg_write(R_IRQ_STATUS, 32'h1FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    set_modes(0, 15, BANK_FUZZY);
    access(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'd1, res);
    start = res.done_edge;
    cycles = -1;
    while (reg_irq !== 1'b1) begin
      tick();
      if (edge_count - start > 4000) begin
        fail("March did not finish within 4,000 cycles");
        return;
      end
    end
    cycles = int'(edge_count - start);
    if (cycles > 2600)
      fail($sformatf("March took %0d cycles from the command to bist_done", cycles));
    if (cycles < march_operations)
      fail($sformatf("March ended %0d cycles after its command, its elements need %0d operations", cycles,
                     march_operations));
    reg_expect(R_STATUS, 32'h10, 32'h98, "STATUS after the March");
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_BIST_DONE);
    reg_write(R_IRQ_ENABLE, 32'd0);
    all_unknown(0, 15);
    set_modes(0, 15, BANK_OPEN);
  endtask

  task automatic check_march_clean(input string what);
    reg_expect(R_BIST_RESULT, {all_banks(), 16'h0000}, 32'hFFFF_FFFF, {what, ": BIST_RESULT"});
    reg_expect(R_BIST_REPAIRABLE, {16'h0000, all_banks()}, 32'hFFFF_FFFF, {what, ": BIST_REPAIRABLE"});
    for (int b = 0; b < num_banks; b++) begin
      reg_expect(R_FAIL + 12'(8 * b), 32'h0, 32'hFFFF_FFFF, $sformatf("%s: FAIL_LO %0d", what, b));
      reg_expect(R_FAIL + 12'(8 * b + 4), 32'h0, 32'h1FF, $sformatf("%s: FAIL_HI %0d", what, b));
      reg_expect(R_REPAIR + 12'(4 * b), 32'h0, 32'hFFFF_0000, $sformatf("%s: analyzer word %0d", what, b));
    end
  endtask

  task automatic check_elements_reset(input string what);
    for (int n = 0; n < 8; n++)
      if (n < 6)
        reg_expect(R_ELEMENT + 12'(4 * n), {20'd0, element_reset[n]}, {20'd0, element_mask[n]},
                   $sformatf("%s: ELEMENT %0d", what, n));
      else
        reg_expect(R_ELEMENT + 12'(4 * n), 32'h0, 32'h1, $sformatf("%s: ELEMENT %0d", what, n));
  endtask

  function automatic logic [15:0] repair_word(int column0, bit valid0, int column1, bit valid1);
    logic [7:0] low;
    logic [7:0] high;
    low[5:0] = valid0 ? 6'(column0) : 6'd0;
    low[6] = valid0;
    low[7] = ^low[6:0];
    high[5:0] = valid1 ? 6'(column1) : 6'd0;
    high[6] = valid1;
    high[7] = ^high[6:0];
    return {high, low};
  endfunction

  // 1. parallel March of every bank
  task automatic test_workload();
    int cycles;
    logic [31:0] value;
    check_elements_reset("after reset");
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);
    for (int background = 0; background < 4; background++) begin
      reg_write(R_BIST_CFG, background);
      run_march(cycles);
      if (background == 0)
        $display("FIGURE march_cycles %0d", cycles);
      else
        $display("March with background %0d: %0d cycles", background, cycles);
      check_march_clean($sformatf("March C-, background %0d", background));

      // words left by the March
      // March C- ends with the background in all 41 columns, so every word after the solid background
      // and the even words after row stripes are all zeros, which read as uncorrectable.
      if (background == 0 || background == 3)
        for (int n = 0; n < 8; n++) begin
          int b;
          int w;
          logic [6:0] syndrome;
          b = $urandom_range(0, num_banks - 1);
          w = 2 * $urandom_range(0, 127) + (background == 0 ? n % 2 : 0);
          memory_model[b][w].known = 1;
          memory_model[b][w].poisoned = 1;
          read_word(n % 2, word_address(b, w), value);
          check_log(word_address(b, w), n % 2, 1, 0, syndrome, "word left by the March");
          if (syndrome !== 7'b0001111)
            fail($sformatf("word %0d of bank %0d after the March, background %0d: syndrome %b", w, b, background,
                           syndrome));
        end
    end

    // own element store, then no element
    // The store is up (w1), down (r1, w0, r0, w1), up (r1). The second March has no valid element.
    reg_write(R_BIST_CFG, 0);
    for (int k = 0; k < 2; k++) begin
      if (k == 0) begin
        reg_write(R_ELEMENT + 12'h0, 32'h031);
        reg_write(R_ELEMENT + 12'h4, 32'hC9F);
        reg_write(R_ELEMENT + 12'h8, 32'h011);
        reg_write(R_ELEMENT + 12'hC, 32'h000);
        reg_expect(R_ELEMENT + 12'h4, 32'hC9F, 32'hFFF, "ELEMENT 1 written");
      end else begin
        reg_write(R_ELEMENT + 12'h0, 32'h030);
      end
      march_operations = k == 0 ? 1536 : 0;
      run_march(cycles);
      march_operations = 2560;
      $display("March of %0d operations a word: %0d cycles", 6 - 6 * k, cycles);
      if (cycles > 1800 - 1500 * k)
        fail($sformatf("March of %0d operations a word took %0d cycles", 6 - 6 * k, cycles));
      check_march_clean(k == 0 ? "own element store" : "March of no element");
    end
    for (int n = 0; n < 6; n++)
      reg_write(R_ELEMENT + 12'(4 * n), {20'd0, element_reset[n]});
    check_elements_reset("rewritten");

    // ports open again
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 2);
    read_back(0, num_banks - 1, 1);
  endtask

  // macro operations of single accesses
  // Every bank is accessed alone from an idle block. A read must cost its bank one macro operation,
  // a word write one and a byte or halfword write two, and no other macro may be enabled meanwhile.
  // An enable left on for an idle bank, or for one port's access only, shows here.
  task automatic check_macro_activity();
    result_t res;
    clear_macro_counts();
    tick(40);
    for (int c = 0; c < 16; c++)
      if (macro_enables[c] != 0)
        fail($sformatf("macro of bank %0d enabled at %0d edges of an idle block", c, macro_enables[c]));
    for (int b = 0; b < num_banks; b++)
      for (int kind = 0; kind < 8; kind++) begin
        int p;
        int expected;
        logic [13:0] addr;
        logic [2:0] size;
        string what;
        p = kind % 2;
        addr = word_address(b, $urandom_range(0, 255));
        size = kind < 4 ? 3'd2 : kind < 6 ? 3'd0 : 3'd1;
        if (size == 3'd0)
          addr = addr | 14'($urandom_range(0, 3));
        else if (size == 3'd1)
          addr = addr | 14'(2 * $urandom_range(0, 1));
        write_word(1 - p, {addr[13:2], 2'b00}, $urandom());
        wait_port_idle(CPU);
        wait_port_idle(DMA);
        tick(16);
        clear_macro_counts();
        access(p, kind >= 2, addr, size, $urandom(), res);
        tick(16);
        expected = kind < 4 ? 1 : 2;
        what = {size_name(size), " write"};
        if (kind < 2)
          what = "read";
        if (macro_operations[b] != expected || macro_enables[b] != expected)
          fail($sformatf("%s %s of %04h: %0d macro enables and %0d operations on bank %0d, expected %0d",
                         port_name(p), what, addr, macro_enables[b], macro_operations[b], b, expected));
        for (int c = 0; c < 16; c++)
          if (c != b && macro_enables[c] != 0)
            fail($sformatf("%s %s of %04h: macro of bank %0d enabled at %0d edges", port_name(p), what, addr, c,
                           macro_enables[c]));
      end
  endtask

  // 2. random CPU and DMA traffic with directed cases
  task automatic test_traffic();
    result_t res;
    result_t second;
    int id;
    int id2;
    logic [13:0] addr;
    logic [31:0] value;
    check_read_latency = 1;

    // isolated reads: 5 cycles
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++) begin
        int bank;
        bank = (k == 3) ? num_banks - 1 : $urandom_range(0, num_banks - 1);
        addr = word_address(bank, $urandom_range(0, 255));
        write_word(p, addr, $urandom());
        tick(12);
        access(p, 0, addr, 3'd2, '0, res);
        if (res.latency != 5)
          fail($sformatf("%s isolated read took %0d cycles", port_name(p), res.latency));
      end

    // read of the own buffered word
    for (int p = 0; p < 2; p++)
      for (int gap = 0; gap < 3; gap++) begin
        addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
        tick(10);
        id = issue(p, 1, addr, 3'd2, $urandom());
        issue_idle(p, gap);
        id2 = issue(p, 0, addr, 3'd2, '0);
        wait_result(id, res);
        wait_result(id2, second);
        if (second.latency != 5)
          fail($sformatf("%s read of its buffered word took %0d cycles", port_name(p), second.latency));
      end

    // byte and halfword write, then a read of the same word (R4)
    for (int p = 0; p < 2; p++)
      for (int lane = 0; lane < 6; lane++)
        for (int gap = 0; gap < 3; gap++) begin
          logic [2:0] size;
          logic [13:0] offset;
          size = lane < 4 ? 3'd0 : 3'd1;
          offset = lane < 4 ? 14'(lane) : 14'(2 * (lane - 4));
          addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
          write_word(1 - p, addr, $urandom());
          tick(10);
          id = issue(p, 1, addr | offset, size, $urandom());
          issue_idle(p, gap);
          id2 = issue(p, 0, addr, 3'd2, '0);
          wait_result(id, res);
          wait_result(id2, second);
          if (second.latency != 5)
            fail($sformatf("%s read after its own %s write took %0d cycles", port_name(p),
                           size == 0 ? "byte" : "halfword", second.latency));
        end

    // read-modify-write timing without contention
    // The old word is read in the data phase, so the merged word is written back at E6. The next write of
    // the same port is then acknowledged at E7, and a read of the word by the other port, which the bank
    // can take only after the write-back, is done at E11.
    for (int p = 0; p < 2; p++)
      for (int lane = 0; lane < 6; lane++)
        for (int gap = 0; gap < 8; gap++) begin
          logic [2:0] size;
          logic [13:0] offset;
          logic [13:0] elsewhere;
          longint due;
          bit same_port;
          int bank;
          size = lane < 4 ? 3'd0 : 3'd1;
          offset = lane < 4 ? 14'(lane) : 14'(2 * (lane - 4));
          same_port = gap % 2 == 0;
          bank = $urandom_range(0, num_banks - 1);
          addr = word_address(bank, $urandom_range(0, 255));
          elsewhere = word_address((bank + $urandom_range(1, num_banks - 1)) % num_banks, $urandom_range(0, 255));
          write_word(1 - p, addr, $urandom());
          write_word(p, elsewhere, $urandom());
          tick(12);
          id = issue(p, 1, addr | offset, size, $urandom());
          if (same_port) begin
            issue_idle(p, gap / 2 * 2);
            id2 = issue(p, 1, elsewhere, 3'd2, $urandom());
          end else begin
            issue_idle(1 - p, 1 + gap / 2 * 2);
            id2 = issue(1 - p, 0, addr, 3'd2, '0);
          end
          wait_result(id, res);
          wait_result(id2, second);
          if (res.error || res.latency != 1) begin
            fail($sformatf("%s %s write of %04h with a free buffer: %s after %0d cycles", port_name(p),
                           size_name(size), addr | offset, response_name(res.error), res.latency));
            continue;
          end
          if (same_port) begin
            due = res.e0 + 7 > second.e0 + 1 ? res.e0 + 7 : second.e0 + 1;
            if (second.done_edge != due)
              fail($sformatf("%s word write (E0 %0d) after its %s write of %04h (E0 %0d) acknowledged at edge %0d, due at %0d",
                             port_name(p), second.e0, size_name(size), addr | offset, res.e0, second.done_edge, due));
          end else begin
            due = res.e0 + 11 > second.e0 + 5 ? res.e0 + 11 : second.e0 + 5;
            if (second.done_edge != due)
              fail($sformatf("%s read of %04h (E0 %0d) after the %s %s write (E0 %0d) done at edge %0d, due at %0d",
                             port_name(1 - p), addr, second.e0, port_name(p), size_name(size), res.e0,
                             second.done_edge, due));
          end
        end

    // two sub-word writes of one port in a row, then a read
    for (int p = 0; p < 2; p++) begin
      addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      write_word(p, addr, $urandom());
      void'(issue(p, 1, addr | 14'd1, 3'd0, $urandom()));
      void'(issue(p, 1, addr | 14'd2, 3'd1, $urandom()));
      void'(issue(p, 1, addr | 14'd0, 3'd0, $urandom()));
      void'(issue(p, 0, addr, 3'd2, '0));
      wait_port_idle(p);
    end

    // CPU and DMA writing one word back to back, both orders (R5)
    for (int order = 0; order < 2; order++)
      for (int offset = 0; offset < 4; offset++)
        for (int sizes = 0; sizes < 4; sizes++) begin
          int first;
          logic [2:0] size_first;
          logic [2:0] size_second;
          first = order;
          size_first = sizes[0] ? 3'd0 : 3'd2;
          size_second = sizes[1] ? 3'd0 : 3'd2;
          addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
          write_word(CPU, addr, $urandom());
          tick(10);
          id = issue(first, 1, addr | (size_first == 0 ? 14'($urandom_range(0, 3)) : 14'd0), size_first, $urandom());
          issue_idle(1 - first, offset);
          id2 = issue(1 - first, 1, addr | (size_second == 0 ? 14'($urandom_range(0, 3)) : 14'd0), size_second,
                      $urandom());
          wait_result(id, res);
          wait_result(id2, second);
          if (res.done_edge == second.done_edge)
            $display("note: both writes of %04h acknowledged at edge %0d", addr, res.done_edge);
          void'(issue(CPU, 0, addr, 3'd2, '0));
          void'(issue(DMA, 0, addr, 3'd2, '0));
          wait_port_idle(CPU);
          wait_port_idle(DMA);
          tick(8);
          void'(issue(CPU, 0, addr, 3'd2, '0));
          void'(issue(DMA, 0, addr, 3'd2, '0));
          wait_port_idle(CPU);
          wait_port_idle(DMA);
        end

    // word write of one port and sub-word write of the other, acknowledged at one edge
    // The CPU's write takes effect first, so a CPU word ends merged under the DMA lanes, and a DMA word
    // remains whole. A read-modify-write that merges into the word read before the CPU's write retired
    // loses that write.
    for (int word_port = 0; word_port < 2; word_port++)
      for (int lane = 0; lane < 6; lane++) begin
        logic [2:0] size;
        logic [13:0] offset;
        logic [31:0] word_data;
        logic [31:0] part_data;
        logic [31:0] expected;
        logic [31:0] cpu_value;
        logic [31:0] dma_value;
        string kind;
        size = lane < 4 ? 3'd0 : 3'd1;
        kind = "halfword";
        if (lane < 4)
          kind = "byte";
        offset = lane < 4 ? 14'(lane) : 14'(2 * (lane - 4));
        addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
        word_data = $urandom();
        part_data = $urandom();
        write_word(1 - word_port, addr, ~word_data);
        tick(12);
        id = issue(word_port, 1, addr, 3'd2, word_data);
        id2 = issue(1 - word_port, 1, addr | offset, size, part_data);
        wait_result(id, res);
        wait_result(id2, second);
        if (res.e0 != second.e0 || res.done_edge != second.done_edge) begin
          fail($sformatf("writes of %04h not acknowledged together: E0 %0d and %0d, done %0d and %0d", addr,
                         res.e0, second.e0, res.done_edge, second.done_edge));
          continue;
        end
        expected = word_port == CPU ? merge_lanes(word_data, part_data, byte_lanes(addr | offset, size)) : word_data;
        read_word(CPU, addr, cpu_value);
        read_word(DMA, addr, dma_value);
        if (cpu_value !== expected || dma_value !== expected)
          fail($sformatf("%s word %08h and %s %s %08h at %04h on one edge: CPU reads %08h, DMA %08h, expected %08h",
                         port_name(word_port), word_data, port_name(1 - word_port), kind, part_data, addr | offset,
                         cpu_value, dma_value, expected));
      end

    // The other port waits for a buffered write, whose retire may then hold the owner's read of another bank
    // for two cycles.
    for (int owner = 0; owner < 2; owner++)
      for (int gap = 0; gap < 3; gap++)
        for (int other_gap = 0; other_gap < 2; other_gap++) begin
          logic [13:0] buffered;
          logic [13:0] elsewhere;
          int bank;
          bank = $urandom_range(0, num_banks - 1);
          buffered = word_address(bank, $urandom_range(0, 255));
          elsewhere = word_address((bank + $urandom_range(1, num_banks - 1)) % num_banks, $urandom_range(0, 255));
          write_word(owner, elsewhere, $urandom());
          tick(10);
          id = issue(owner, 1, buffered, 3'd2, $urandom());
          issue_idle(owner, gap);
          id2 = issue(owner, 0, elsewhere, 3'd2, '0);
          issue_idle(1 - owner, other_gap);
          void'(issue(1 - owner, 0, buffered, 3'd2, '0));
          wait_result(id, res);
          wait_result(id2, second);
          if (second.latency < 5 || second.latency > 7)
            fail($sformatf("%s read of bank %0d (E0 %0d) took %0d cycles while %s waited on its write to bank %0d (E0 %0d)",
                           port_name(owner), elsewhere[13:10], second.e0, second.latency, port_name(1 - owner), bank,
                           res.e0));
          wait_port_idle(1 - owner);
        end

    // DMA reads against a CPU write stream on one bank: the DMA loses two arbitration cycles at most
    begin
      int bank;
      int worst;
      bank = $urandom_range(0, num_banks - 1);
      for (int i = 0; i < 16; i++)
        write_word(DMA, word_address(bank, 128 + i), $urandom());
      worst = 0;
      traffic_stop = 0;
      fork
        begin
          for (int n = 0; n < 120; n++) begin
            void'(issue(CPU, 1, word_address(bank, $urandom_range(0, 127)), 3'd2, $urandom()));
            while (queue_size(CPU) > 1)
              tick();
          end
          wait_port_idle(CPU);
        end
        for (int n = 0; n < 30; n++) begin
          access(DMA, 0, word_address(bank, 128 + $urandom_range(0, 15)), 3'd2, '0, res);
          if (res.latency > worst)
            worst = res.latency;
        end
      join
      $display("DMA reads against a CPU write stream: longest %0d cycles", worst);
      if (worst > 7)
        fail($sformatf("DMA read took %0d cycles against a CPU write stream on its bank", worst));
    end

    // decode errors, and a refused write leaves the word alone
    for (int p = 0; p < 2; p++) begin
      addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      write_word(p, addr, $urandom());
      for (int bank = num_banks; bank < 16; bank++) begin
        void'(issue(p, 0, word_address(bank, $urandom_range(0, 255)), 3'd2, '0));
        void'(issue(p, 1, word_address(bank, $urandom_range(0, 255)), 3'd2, $urandom()));
      end
      void'(issue(p, 1, addr, 3'd3, $urandom()));
      void'(issue(p, 1, addr | 14'd2, 3'd2, $urandom()));
      void'(issue(p, 1, addr | 14'd1, 3'd1, $urandom()));
      void'(issue(p, 0, addr | 14'd3, 3'd1, '0));
      void'(issue(p, 0, addr, 3'd2, '0));
      wait_port_idle(p);
    end

    // address phases held by another slave, and a burst with SEQ
    for (int p = 0; p < 2; p++) begin
      addr = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 250));
      for (int k = 0; k < 4; k++) begin
        issue_other(p, k);
        void'(issue(p, 1, addr + 14'(4 * k), 3'd2, $urandom()));
      end
      for (int k = 0; k < 4; k++) begin
        request_t r;
        r = '{idle: 0, sel: 1, write: 0, seq: k > 0, addr: addr + 14'(4 * k), size: 3'd2, wdata: '0,
              other_wait: 0, id: next_id};
        next_id++;
        queue_push(p, r);
        issue_other(p, 2);
      end
      wait_port_idle(p);
    end

    // random traffic on a few hot words and everywhere
    for (int k = 0; k < 8; k++) begin
      hot_bank[k] = $urandom_range(0, num_banks - 1);
      hot_word[k] = $urandom_range(0, 255);
      write_word(k % 2, word_address(hot_bank[k], hot_word[k]), $urandom());
    end
    hot_percent = 30;
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 8);
    fork
      random_traffic(CPU, 1500, 0, num_banks - 1, 4, 0);
      random_traffic(DMA, 1500, 0, num_banks - 1, 4, 0);
    join
    hot_percent = 0;
    read_back(0, num_banks - 1, 1);

    // CPU and DMA reads in one cycle
    for (int k = 0; k < 6; k++) begin
      int bank;
      logic [13:0] other;
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 127));
      other = word_address(bank, $urandom_range(128, 255));
      write_word(CPU, addr, $urandom());
      write_word(DMA, other, $urandom());
      tick(12);
      id = issue(CPU, 0, addr, 3'd2, '0);
      id2 = issue(DMA, 0, other, 3'd2, '0);
      wait_result(id, res);
      wait_result(id2, second);
      if (res.e0 != second.e0 || res.latency != 5 || second.latency > 7)
        fail($sformatf("CPU and DMA reads of bank %0d at edges %0d and %0d took %0d and %0d cycles", bank, res.e0,
                       second.e0, res.latency, second.latency));
    end

    check_macro_activity();

    if (uncontended_reads < 50)
      fail($sformatf("only %0d reads without contention", uncontended_reads));
    $display("FIGURE uncontended_read_cycles %0d", uncontended_max);
    $display("reads without contention: %0d, from %0d to %0d cycles; simultaneous writes of one word: %0d",
             uncontended_reads, uncontended_min, uncontended_max, simultaneous_writes);
  endtask

  function automatic int ones(logic [6:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++)
      count += value[i];
    return count;
  endfunction

  // ECC_LOG fields: byte address, port, syndrome, uncorrectable, read-modify-write, valid
  task automatic check_log(input logic [13:0] addr, input int p, input bit uncorrectable, input bit rmw,
                           output logic [6:0] syndrome, input string what);
    logic [31:0] log_value;
    reg_read(R_ECC_LOG, log_value);
    syndrome = log_value[21:15];
    if (!log_value[31])
      fail($sformatf("%s: ECC_LOG not valid (%08h)", what, log_value));
    if (log_value[13:2] !== addr[13:2])
      fail($sformatf("%s: ECC_LOG address %04h, expected %04h", what, log_value[13:0], addr));
    if (!rmw && log_value[14] !== 1'(p))
      fail($sformatf("%s: ECC_LOG port %0d, expected %0d", what, log_value[14], p));
    // a read-modify-write over an uncorrectable word may also set the uncorrectable bit
    if (!rmw && log_value[22] !== uncorrectable)
      fail($sformatf("%s: ECC_LOG uncorrectable bit %0d", what, log_value[22]));
    if (log_value[23] !== rmw)
      fail($sformatf("%s: ECC_LOG read-modify-write bit %0d", what, log_value[23]));
  endtask

  task automatic check_irq(input logic [31:0] expected, input string what);
    reg_expect(R_IRQ_STATUS, expected, 32'h1FF, what);
    tick(2);
    if (reg_irq !== 1'b1 && expected != 0)
      fail($sformatf("%s: reg_irq low with IRQ_STATUS %03h enabled", what, expected));
    if (reg_irq !== 1'b0 && expected == 0)
      fail($sformatf("%s: reg_irq high with IRQ_STATUS clear", what));
    reg_write(R_IRQ_STATUS, expected);
  endtask

  // 3. error injection and correction
  task automatic test_ecc();
    logic [13:0] addr;
    logic [31:0] value;
    logic [31:0] count;
    logic [6:0] syndrome;
    logic [6:0] data_syndrome [32];
    bit seen [32];
    result_t res;
    int bank;
    int counted [2];

    reg_write(R_IRQ_ENABLE, 32'h1FF);
    reg_write(R_IRQ_STATUS, 32'h1FF);
    reg_write(R_ECC_COUNT, 32'h0);
    reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT cleared");
    tick(2);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with nothing pending");
    counted[0] = 0;
    counted[1] = 0;
    reg_write(R_INJ_DATA, 32'hA5A5_0F0F);
    reg_expect(R_INJ_DATA, 32'hA5A5_0F0F, 32'hFFFF_FFFF, "INJ_DATA");
    reg_write(R_INJ_DATA, 32'h0);

    // single data bits, written by one port and read by either
    for (int k = 0; k < 32; k++)
      seen[k] = 0;
    for (int n = 0; n < 10; n++) begin
      int position;
      int writer;
      int reader;
      position = (n < 3) ? n * 15 + 1 : $urandom_range(0, 31);
      if (n == 2)
        position = 31;
      writer = n % 2;
      reader = (n / 2) % 2;
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      reg_write(R_INJ_DATA, 32'd1 << position);
      reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
      write_word(writer, addr, $urandom());
      reg_expect(R_INJ_CTRL, 32'h0, 32'd1 << (8 + writer), "arm bit after its write");
      memory_model[bank][addr[9:2]].single = 1;
      read_word(reader, addr, value);
      counted[reader]++;
      reg_expect(R_ECC_COUNT, {16'(counted[1]), 16'(counted[0])}, 32'hFFFF_FFFF, "ECC_COUNT after a corrected read");
      check_log(addr, reader, 0, 0, syndrome, $sformatf("data bit %0d", position));
      if (ones(syndrome) % 2 != 1 || ones(syndrome) < 3)
        fail($sformatf("syndrome %b of data bit %0d is not an odd column of weight 3 or more", syndrome, position));
      for (int k = 0; k < 32; k++)
        if (seen[k] && k != position && data_syndrome[k] == syndrome)
          fail($sformatf("data bits %0d and %0d share syndrome %b", k, position, syndrome));
      if (seen[position] && data_syndrome[position] != syndrome)
        fail($sformatf("data bit %0d gave syndromes %b and %b", position, data_syndrome[position], syndrome));
      seen[position] = 1;
      data_syndrome[position] = syndrome;
      check_irq(32'd1 << IRQ_ECC_CORRECTED, "corrected read");
      write_word(writer, addr, $urandom());
      memory_model[bank][addr[9:2]].single = 0;
    end

    // single check bits
    reg_write(R_INJ_DATA, 32'h0);
    for (int k = 0; k < 7; k++) begin
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      reg_write(R_INJ_CTRL, (32'd1 << k) | (32'd1 << 9));
      write_word(DMA, addr, $urandom());
      read_word(DMA, addr, value);
      counted[1]++;
      reg_expect(R_ECC_COUNT, {16'(counted[1]), 16'(counted[0])}, 32'hFFFF_FFFF, "ECC_COUNT after a check bit");
      check_log(addr, DMA, 0, 0, syndrome, $sformatf("check bit %0d", k));
      if (syndrome !== 7'(1 << k))
        fail($sformatf("check bit %0d gave syndrome %b", k, syndrome));
      check_irq(32'd1 << IRQ_ECC_CORRECTED, "corrected check bit");
    end

    // an armed port waits for its own write
    reg_write(R_INJ_DATA, 32'h0000_0100);
    reg_write(R_INJ_CTRL, 32'd1 << 8);
    addr = word_address(0, $urandom_range(0, 255));
    write_word(DMA, addr, $urandom());
    read_word(DMA, addr, value);
    reg_expect(R_ECC_COUNT, {16'(counted[1]), 16'(counted[0])}, 32'hFFFF_FFFF, "ECC_COUNT after a clean write");
    reg_expect(R_INJ_CTRL, 32'd1 << 8, 32'h300, "CPU arm bit kept over a DMA write");
    write_word(CPU, addr, $urandom());
    memory_model[0][addr[9:2]].single = 1;
    read_word(CPU, addr, value);
    counted[0]++;
    reg_expect(R_ECC_COUNT, {16'(counted[1]), 16'(counted[0])}, 32'hFFFF_FFFF, "ECC_COUNT after the armed write");
    check_irq(32'd1 << IRQ_ECC_CORRECTED, "armed CPU write");

    // the counter clears on a write
    reg_write(R_ECC_COUNT, 32'h1234_5678);
    reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT write clears");
    counted[0] = 0;
    counted[1] = 0;

    // double errors: two data bits, and a data bit with a check bit
    for (int n = 0; n < 4; n++) begin
      int writer;
      int a;
      int b;
      writer = n % 2;
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      a = $urandom_range(0, 31);
      b = (a + $urandom_range(1, 31)) % 32;
      if (n < 2) begin
        reg_write(R_INJ_DATA, (32'd1 << a) | (32'd1 << b));
        reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
      end else begin
        reg_write(R_INJ_DATA, 32'd1 << a);
        reg_write(R_INJ_CTRL, (32'd1 << $urandom_range(0, 6)) | (32'd1 << (8 + writer)));
      end
      write_word(writer, addr, $urandom());
      memory_model[bank][addr[9:2]].poisoned = 1;
      access(1 - writer, 0, addr, 3'd2, '0, res);
      if (!res.error)
        fail("double error read answered OKAY");
      check_log(addr, 1 - writer, 1, 0, syndrome, "double error");
      if (syndrome == 0 || ones(syndrome) % 2 != 0)
        fail($sformatf("double error syndrome %b is not of even weight", syndrome));
      reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after an uncorrectable read");
      check_irq(32'd1 << IRQ_ECC_UNCORR, "uncorrectable read");
      write_word(writer, addr, $urandom());
      read_word(1 - writer, addr, value);
    end

    // sub-word write over a double error keeps the word uncorrectable (R6)
    reg_write(R_INJ_DATA, 32'h0);
    for (int n = 0; n < 4; n++) begin
      int writer;
      logic [2:0] size;
      writer = n % 2;
      size = n < 2 ? 3'd0 : 3'd1;
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      reg_write(R_INJ_DATA, 32'h0000_0011 << n);
      reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
      write_word(writer, addr, $urandom());
      memory_model[bank][addr[9:2]].poisoned = 1;
      access(writer, 1, addr | (size == 0 ? 14'($urandom_range(0, 3)) : 14'd2), size, $urandom(), res);
      tick(12);
      check_log(addr, writer, 0, 1, syndrome, "read-modify-write over a double error");
      check_irq(32'd1 << IRQ_RMW_POISONED, "poisoned read-modify-write");
      access(writer, 0, addr, 3'd2, '0, res);
      if (!res.error)
        fail("read after a poisoned read-modify-write answered OKAY");
      check_log(addr, writer, 1, 0, syndrome, "read of a poisoned word");
      access(1 - writer, 0, addr, 3'd2, '0, res);
      if (!res.error)
        fail("other port read a poisoned word with OKAY");
      check_irq(32'd1 << IRQ_ECC_UNCORR, "read of a poisoned word");
      write_word(1 - writer, addr, $urandom());
      read_word(writer, addr, value);
    end

    // buffered poisoned read-modify-write
    for (int n = 0; n < 4; n++) begin
      int writer;
      int id;
      int id2;
      result_t second;
      logic [2:0] size;
      writer = n % 2;
      size = n < 2 ? 3'd0 : 3'd1;
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      reg_write(R_INJ_DATA, 32'h0001_0001 << (3 * n));
      reg_write(R_INJ_CTRL, 32'd1 << (8 + writer));
      write_word(writer, addr, $urandom());
      reg_write(R_IRQ_STATUS, 32'h1FF);
      memory_model[bank][addr[9:2]].poisoned = 1;
      id = issue(writer, 1, addr | (size == 0 ? 14'($urandom_range(0, 3)) : 14'd2), size, $urandom());
      id2 = issue(writer, 0, addr, 3'd2, '0);
      wait_result(id, res);
      wait_result(id2, second);
      if (!second.error)
        fail($sformatf("%s read of its own poisoned read-modify-write answered OKAY", port_name(writer)));
      tick(12);
      reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_RMW_POISONED, 32'd1 << IRQ_RMW_POISONED,
                 "read-modify-write over a double error, read back from the buffer");
      reg_write(R_IRQ_STATUS, 32'h1FF);
      write_word(1 - writer, addr, $urandom());
      read_word(writer, addr, value);
    end
    reg_write(R_INJ_DATA, 32'h0);

    // sub-word write over a single error stores a clean word
    for (int n = 0; n < 2; n++) begin
      bank = $urandom_range(0, num_banks - 1);
      addr = word_address(bank, $urandom_range(0, 255));
      reg_write(R_INJ_DATA, 32'h0100_0000 << n);
      reg_write(R_INJ_CTRL, 32'd1 << (8 + n));
      write_word(n, addr, $urandom());
      memory_model[bank][addr[9:2]].single = 1;
      access(n, 1, addr | 14'd2, 3'd1, $urandom(), res);
      tick(12);
      reg_write(R_ECC_COUNT, 32'h0);
      reg_write(R_IRQ_STATUS, 32'h1FF);
      read_word(1 - n, addr, value);
      read_word(n, addr, value);
      reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "read after a read-modify-write over a single error");
    end

    // interrupt enable masks reg_irq
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_INJ_DATA, 32'h8000_0000);
    reg_write(R_INJ_CTRL, 32'd1 << 8);
    addr = word_address(1, 7);
    write_word(CPU, addr, $urandom());
    memory_model[1][7].single = 1;
    read_word(CPU, addr, value);
    tick(2);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with IRQ_ENABLE clear");
    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_ECC_CORRECTED, 32'h1FF, "IRQ_STATUS with the interrupt disabled");
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_ECC_CORRECTED);
    tick(2);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after IRQ_ENABLE set");
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_ECC_UNCORR);
    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_ECC_CORRECTED, 32'h1FF, "W1C of another bit");
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_ECC_CORRECTED);
    tick(2);
    if (reg_irq !== 1'b0)
      fail("reg_irq high after IRQ_STATUS cleared");

    // an all-zero word, as a clamp returns it, is uncorrectable
    bank = 2;
    addr = word_address(bank, 5);
    write_word(CPU, addr, 32'h0);
    tick(6);
    stuck_at_0[bank] = {7'd0, {41{1'b1}}};
    memory_model[bank][5] = word_unknown();
    access(CPU, 0, addr, 3'd2, '0, res);
    if (!res.error)
      fail($sformatf("all-zero stored word read with OKAY (%08h)", res.rdata));
    access(DMA, 0, addr | 14'd4, 3'd2, '0, res);
    if (!res.error)
      fail($sformatf("all-zero stored word read with OKAY (%08h)", res.rdata));
    clear_faults();
    write_word(CPU, addr, $urandom());
    read_word(DMA, addr, value);

    // register port errors and read-only registers
    begin
      logic [31:0] id_value;
      reg_read(R_ID, id_value);
      reg_write(R_ID, ~id_value);
      reg_expect(R_ID, id_value, 32'hFFFF_FFFF, "ID after a write");
      reg_write(R_BIST_RESULT, 32'hFFFF_FFFF);
      reg_write(R_FUSE_STATUS, 32'hFFFF_FFFF);
      access(REG, 0, 14'h024, 3'd2, '0, res);
      access(REG, 1, 14'h030, 3'd2, 32'h1, res);
      access(REG, 0, 14'h144, 3'd2, '0, res);
      access(REG, 0, 14'hFFC, 3'd2, '0, res);
      access(REG, 0, 14'h004, 3'd0, '0, res);
      access(REG, 1, 14'h004, 3'd1, 32'h3, res);
      access(REG, 0, 14'h006, 3'd2, '0, res);
      reg_expect(R_CTRL, 32'h0, 32'h3, "CTRL after refused writes");
      reg_write(R_CTRL, 32'h2);
      reg_expect(R_CTRL, 32'h2, 32'h3, "CTRL steer_en");
      reg_write(R_CTRL, 32'h0);
    end
  endtask

  // background CPU and DMA traffic on one bank under the transparent test
  task automatic transparent_traffic(input int bank, input int pass);
    int gap;
    gap = pass % 3;
    fork
      begin
        // CPU: bursts of writes to the hot words
        while (!traffic_stop) begin
          int k;
          k = $urandom_range(0, 3);
          for (int n = 0; n < 1 + $urandom_range(0, 2); n++) begin
            int choice;
            choice = $urandom_range(0, 9);
            if (choice < 6)
              void'(issue(CPU, 1, word_address(bank, hot_word[k]), 3'd2, $urandom()));
            else if (choice < 8)
              void'(issue(CPU, 1, word_address(bank, hot_word[k]) | 14'($urandom_range(0, 3)), 3'd0, $urandom()));
            else
              void'(issue(CPU, 0, word_address(bank, hot_word[k]), 3'd2, '0));
          end
          issue_idle(CPU, gap + $urandom_range(1, 3));
          while (queue_size(CPU) > 2 && !traffic_stop)
            tick();
        end
      end
      begin
        // DMA: reads and writes over the bank, often on the hot words
        while (!traffic_stop) begin
          int index;
          index = $urandom_range(0, 1) ? hot_word[$urandom_range(0, 3)] : $urandom_range(0, 255);
          if ($urandom_range(0, 2) == 0)
            void'(issue(DMA, 1, word_address(bank, index), 3'd2, $urandom()));
          else
            void'(issue(DMA, 0, word_address(bank, index), 3'd2, '0));
          issue_idle(DMA, $urandom_range(0, 2));
          while (queue_size(DMA) > 2 && !traffic_stop)
            tick();
        end
      end
    join
  endtask

  // cycles from one word of the transparent test to the next on an idle bank
  localparam int TBIST_WORD_CYCLES = 19;

  // Byte writes of one port to varied words of the tested bank, one every 5 or 6 cycles or back to back,
  // which keep that port's buffer busy. The other port reads the bank now and then.
  task automatic byte_write_stream(input int writer, input int bank, input bit back_to_back);
    fork
      while (!traffic_stop) begin
        void'(issue(writer, 1, lane_address(word_address(bank, $urandom_range(0, 255)), 3'd0), 3'd0, $urandom()));
        if (!back_to_back)
          issue_idle(writer, $urandom_range(4, 5));
        while (queue_size(writer) > 1 && !traffic_stop)
          tick();
      end
      while (!traffic_stop) begin
        issue_idle(1 - writer, $urandom_range(10, 40));
        void'(issue(1 - writer, 0, word_address(bank, $urandom_range(0, 255)), 3'd2, '0));
        while (queue_size(1 - writer) > 0 && !traffic_stop)
          tick();
      end
    join
  endtask

  // The test must finish its pass under the stream, because a word that waits too long for its first
  // read claims the bank and holds off the writes. The pass bound allows every word its full wait.
  task automatic transparent_under_stream(input int bank, input int writer, input bit back_to_back);
    longint start;
    int pass_bound;
    int cycles;
    string what;
    what = $sformatf("%s byte writes every 5 or 6 cycles on bank %0d", port_name(writer), bank);
    if (back_to_back)
      what = $sformatf("%s byte writes back to back on bank %0d", port_name(writer), bank);
    pass_bound = 256 * (TBIST_WORD_CYCLES + TBIST_FIRST_READ_BOUND) + 24;
    transparent_stopped();
    reg_write(R_BIST_CFG, bank << 4);
    fill_words(bank, 0, 256);
    reg_write(R_IRQ_STATUS, 32'h1FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_TBIST_DONE);
    tbist_bank[bank] = 1;
    traffic_stop = 0;
    fork
      byte_write_stream(writer, bank, back_to_back);
      begin
        tick(40);
        reg_write(R_BIST_CMD, 32'h2);
        start = edge_count;
        while (reg_irq !== 1'b1 && edge_count - start <= pass_bound)
          tick();
        cycles = int'(edge_count - start);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    if (reg_irq === 1'b1) begin
      $display("transparent pass under %s: %0d cycles, bound %0d", what, cycles, pass_bound);
    end else begin
      fail($sformatf("transparent pass under %s not done after %0d cycles", what, pass_bound));

      // how far the test got, from the time it needs for the rest of its pass on an idle bank
      start = edge_count;
      while (reg_irq !== 1'b1 && edge_count - start < 256 * TBIST_WORD_CYCLES + 24)
        tick();
      $display("transparent pass under %s: %0d cycles for the rest once the stream stopped, about %0d words done under the stream",
               what, edge_count - start, 256 - int'(edge_count - start) / TBIST_WORD_CYCLES);
    end
    tick(4);
    tbist_bank[bank] = 0;
    reg_expect(R_TBIST_RESULT, 32'h2000, 32'h3000, {"TBIST_RESULT after a pass under ", what});
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_TBIST_DONE);
    read_back(bank, bank, 1);
  endtask

  // 4. transparent test under traffic
  task automatic test_transparent();
    int bank;
    logic [31:0] value;
    longint start;
    bank = $urandom_range(0, 3);
    reg_write(R_BIST_CFG, bank << 4);
    reg_expect(R_BIST_CFG, bank << 4, 32'hF3, "BIST_CFG");
    fill_words(bank, 0, 256);
    reg_write(R_IRQ_STATUS, 32'h1FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_TBIST_DONE);

    for (int pass = 0; pass < 3; pass++) begin
      // each pass on the next bank
      if (pass > 0) begin
        bank = (bank + 1) % 4;
        reg_write(R_BIST_CFG, bank << 4);
        fill_words(bank, 0, 256);
      end
      for (int k = 0; k < 4; k++)
        hot_word[k] = (pass == 0 && k == 0) ? 0 : (pass == 1 && k == 0) ? 255 : $urandom_range(0, 255);
      tbist_bank[bank] = 1;
      reg_write(R_BIST_CMD, 32'h2);
      start = edge_count;
      traffic_stop = 0;
      fork
        transparent_traffic(bank, pass);
        begin
          if (pass == 0) begin
            reg_expect(R_STATUS, 32'h20, 32'h28, "STATUS during the transparent test");
            reg_write(R_BIST_CMD, 32'h1);
            reg_write(R_BIST_CMD, 32'h2);
            reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED, 32'd1 << IRQ_CMD_REFUSED, "start refused while busy");
            reg_expect(R_STATUS, 32'h20, 32'h28, "no March after a refused start");
            reg_write(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED);
          end
          while (reg_irq !== 1'b1 && edge_count - start < 20000)
            tick();
          if (reg_irq !== 1'b1)
            fail("transparent test not done after 20,000 cycles of traffic");
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      $display("transparent pass %0d on bank %0d: %0d cycles", pass, bank, edge_count - start);
      tick(4);
      tbist_bank[bank] = 0;
      reg_expect(R_TBIST_RESULT, 32'h2000, 32'h3000, "TBIST_RESULT after a clean pass");
      reg_expect(R_STATUS, 32'h40, 32'h60, "STATUS after the transparent test");
      reg_write(R_IRQ_STATUS, 32'd1 << IRQ_TBIST_DONE);
      read_back(bank, bank, 1);
    end
    $display("FIGURE transparent_read_max_cycles %0d", contended_read_max);

    // idle bank, words 19 cycles apart
    tbist_bank[bank] = 1;
    reg_write(R_BIST_CMD, 32'h2);
    start = edge_count;
    while (reg_irq !== 1'b1 && edge_count - start < 6000)
      tick();
    if (edge_count - start < 255 * TBIST_WORD_CYCLES || edge_count - start > 256 * TBIST_WORD_CYCLES + 24)
      fail($sformatf("transparent test of an idle bank took %0d cycles, due about %0d", edge_count - start,
                     256 * TBIST_WORD_CYCLES));
    $display("transparent test of idle bank %0d: %0d cycles", bank, edge_count - start);
    tick(4);
    tbist_bank[bank] = 0;
    reg_expect(R_TBIST_RESULT, 32'h2000, 32'h3000, "TBIST_RESULT after the idle pass");
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_TBIST_DONE);

    // byte-write streams that keep a buffer busy
    transparent_under_stream((bank + 2) % 4, CPU, 0);
    transparent_under_stream((bank + 3) % 4, DMA, 1);

    // stop command on the fourth bank
    bank = (bank + 1) % 4;
    reg_write(R_BIST_CFG, bank << 4);
    fill_words(bank, 0, 256);
    tbist_bank[bank] = 1;
    reg_write(R_BIST_CMD, 32'h2);
    for (int k = 0; k < 4; k++)
      hot_word[k] = $urandom_range(0, 255);
    traffic_stop = 0;
    fork
      transparent_traffic(bank, 1);
      begin
        tick(300);
        reg_write(R_BIST_CMD, 32'h8);
        begin
          int cycles;
          wait_status(ST_TBIST_BUSY, 0, 40, cycles);
        end
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(4);
    tbist_bank[bank] = 0;
    read_back(bank, bank, 1);

    // a stuck column is found
    reg_write(R_IRQ_STATUS, 32'h1FF);
    stuck_at_1[bank] = 48'd1 << 3;
    tbist_bank[bank] = 1;
    reg_write(R_BIST_CMD, 32'h2);
    start = edge_count;
    while (reg_irq !== 1'b1 && edge_count - start < 20000)
      tick();
    $display("transparent test with a stuck column: %0d cycles", edge_count - start);
    tbist_bank[bank] = 0;
    reg_expect(R_TBIST_RESULT, 32'h3000, 32'h3000, "TBIST_RESULT with a stuck column");
    clear_faults();
    read_back(bank, bank, 4);

    // first word of a pass
    // A stuck column makes the first word tested the first failure.
    begin
      logic [13:0] first;
      logic [13:0] other;
      int first_word;
      int read_latency [2];
      int write_latency [2];

      reg_write(R_IRQ_STATUS, 32'h1FF);
      stuck_at_1[bank] = 48'd1 << 9;
      tbist_bank[bank] = 1;
      reg_write(R_BIST_CMD, 32'h2);
      start = edge_count;
      do
        reg_read(R_TBIST_RESULT, value);
      while (!value[12] && edge_count - start < 200);
      stop_transparent();
      clear_faults();
      tbist_bank[bank] = 0;
      if (!value[12])
        fail("no failure within 200 cycles of a transparent start with a stuck column");
      first_word = int'(value[7:0]);
      fill_words(bank, first_word, 8);
      first = word_address(bank, first_word);
      other = word_address((bank + 1) % 4, $urandom_range(0, 255));

      // writes meeting the first word
      // In runs 0 to 35 a DMA write to the word is buffered before the start command. The test must
      // leave the word alone until the write retires, so the CPU read waiting on it and the next DMA
      // write take as long as without the test. Runs from 36 on start the test first and write the
      // word, or its index in the bank 4 higher, in each cycle from the command on.
      for (int run = 0; run < 180; run++) begin
        int with_test;
        int writer;
        int k;
        int size;
        int ids [5];
        result_t results_of_run [5];
        logic [13:0] target;
        logic [13:0] companion;
        with_test = run < 36 ? run % 2 : 1;
        writer = run < 36 ? DMA : run % 2;
        k = run < 36 ? run / 6 : (run - 36) / 8;
        size = run < 36 ? run / 2 % 3 : (run - 36) % 8 / 2 % 3;
        target = run < 36 || (run - 36) % 8 < 6 ? first : word_address(bank + 4, first_word);
        companion = run < 36 ? other : (run - 36) % 8 < 6 ? word_address(bank + 4, first_word) : first;
        for (int n = 0; n < 2; n++)
          write_word(DMA, n == 0 ? first : other, $urandom());
        tick(12);
        tbist_bank[bank] = with_test;
        ids[4] = 0;
        if (run >= 36) begin
          reg_write(R_IRQ_STATUS, 32'h1FF);
          ids[4] = issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2);
          tick(k);
        end
        ids[0] = issue(writer, 1, target | (size == 0 ? 14'($urandom_range(0, 3)) : size == 1 ? 14'd2 : 14'd0),
                       3'(size), $urandom());
        ids[1] = issue(writer, 1, companion, 3'd2, $urandom());
        while (address_phase[writer].id != ids[0])
          tick();
        ids[2] = issue(1 - writer, 0, target, 3'd2, '0);
        if (run < 36) begin
          tick(k);
          ids[3] = issue(REG, 1, {2'b00, with_test == 1 ? R_BIST_CMD : R_BIST_CFG}, 3'd2,
                         with_test == 1 ? 32'h2 : bank << 4);
        end else begin
          ids[3] = issue(writer, 0, target, 3'd2, '0);
        end
        for (int n = 0; n < 5; n++)
          if (ids[n] != 0)
            wait_result(ids[n], results_of_run[n]);
        read_latency[with_test] = results_of_run[2].latency;
        write_latency[with_test] = results_of_run[1].latency;
        if (with_test == 1) begin
          tick(24);
          stop_transparent();
          tbist_bank[bank] = 0;
          reg_expect(R_TBIST_RESULT, 32'h0, 32'h1000, $sformatf("writes to the first word, run %0d", run));
          read_word(1 - writer, target, value);
        end
        if (run < 36 && with_test == 1 &&
            (read_latency[1] != read_latency[0] || write_latency[1] != write_latency[0]))
          fail($sformatf("start %0d cycles after a buffered DMA write of size %0d: CPU read %0d cycles (%0d without the test), next DMA write %0d (%0d)",
                         k, size, read_latency[1], read_latency[0], write_latency[1], write_latency[0]));
      end
    end

    // sub-word writes against the word lock and the bank claim
    transparent_early_reads($urandom_range(0, 3));
  endtask

  // macro operations of one bank, by edge
  longint      bank_ops [$];
  bit          bank_watch = 0;

  // Runs at the falling edge ahead of the bench's own steps, so they see every operation up to the last
  // rising edge.
  task automatic watch_bank(input int bank);
    int seen;
    seen = macro_operations[bank];
    while (bank_watch) begin
      @(negedge hclk);
      if (macro_operations[bank] != seen) begin
        seen = macro_operations[bank];
        bank_ops.push_back(edge_count);
      end
    end
  endtask

  // Starts a pass on the quiet bank and waits for the restore of word 0, the last of three operations in
  // a row. The span is the number of cycles from the word's first read to its restore.
  task automatic word_zero_restore(input int bank, output longint restore, output int span);
    int n;
    longint start;
    tick(12);
    bank_ops.delete();
    reg_write(R_BIST_CMD, 32'h2);
    start = edge_count;
    restore = 0;
    span = 0;
    while (edge_count - start < 200) begin
      tick();
      n = bank_ops.size();
      if (n >= 4 && bank_ops[n - 1] == edge_count - 1 && bank_ops[n - 2] == edge_count - 2 &&
          bank_ops[n - 3] == edge_count - 3 && bank_ops[n - 4] < edge_count - 4) begin
        restore = bank_ops[n - 1];
        span = int'(bank_ops[n - 1] - bank_ops[n - 4]);
        if (n != 4)
          fail($sformatf("word 0 of bank %0d not alone on its bank: %0d operations up to its restore", bank, n));
        return;
      end
    end
    fail($sformatf("no restore of word 0 of bank %0d within 200 cycles of the start", bank));
  endtask

  function automatic string edge_list(longint edges [$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0d", edges[i])};
    return text;
  endfunction

  // operations of the bank after one edge and up to another
  function automatic string ops_between(longint after, longint last);
    longint edges [$];
    foreach (bank_ops[i])
      if (bank_ops[i] > after && bank_ops[i] <= last)
        edges.push_back(bank_ops[i]);
    return edge_list(edges);
  endfunction

  // Every trial starts the test on the quiet bank. Word 0 runs alone and shows where its restore falls,
  // and the first read of word 1 comes 14 cycles after that restore.
  task automatic transparent_early_reads(input int bank);
    longint restore;
    longint first_read;
    longint word_restore;
    longint due;
    longint expected [$];
    int span;
    int id;
    int id2;
    int lock_trials;
    int ids [5];
    result_t res;
    result_t second;
    result_t stream [5];
    logic [13:0] target;
    logic [13:0] elsewhere;
    logic [2:0] size;

    transparent_stopped();
    reg_write(R_BIST_CFG, bank << 4);
    fill_words(bank, 0, 8);
    fill_words(bank, 64, 8);
    tbist_bank[bank] = 1;
    bank_watch = 1;
    fork
      watch_bank(bank);
    join_none
    lock_trials = 0;

    // sub-word write of word 1 while the test holds its lock
    // The old word is read in the first cycle after the lock, which ends one cycle after the restore, and
    // is written back five cycles later. The port's next write is acknowledged in the cycle after that,
    // and a read of the word by the other port is sampled there and done four cycles on.
    for (int p = 0; p < 2; p++)
      for (int trial = 0; trial < 16; trial++) begin
        bit same_port;
        bit locked;
        longint rmw_read;
        int offset;
        same_port = trial % 2 == 0;
        offset = trial / 2;
        size = trial % 4 < 2 ? 3'd0 : 3'd1;
        target = word_address(bank, 1);
        elsewhere = word_address((bank + 1 + $urandom_range(0, num_banks - 2)) % num_banks, $urandom_range(0, 255));
        write_word(p, elsewhere, $urandom());
        word_zero_restore(bank, restore, span);
        first_read = restore + 14;
        while (edge_count < first_read + offset - 2)
          tick();
        id = issue(p, 1, lane_address(target, size), size, $urandom());
        if (same_port) begin
          id2 = issue(p, 1, elsewhere, 3'd2, $urandom());
        end else begin
          tick();
          id2 = issue(1 - p, 0, target, 3'd2, '0);
        end
        wait_result(id, res);
        wait_result(id2, second);
        tick(12);
        stop_transparent();

        if (ops_between(restore, first_read) != $sformatf(" %0d", first_read)) begin
          fail($sformatf("first read of word 1 of bank %0d due at edge %0d, 14 cycles after the restore of word 0; operations seen:%s",
                         bank, first_read, ops_between(restore, first_read + 1)));
          continue;
        end
        if (res.error || res.done_edge != res.e0 + 1) begin
          fail($sformatf("%s %s write of word 1 of bank %0d with a free buffer (E0 %0d): %s at edge %0d", port_name(p),
                         size_name(size), bank, res.e0, response_name(res.error), res.done_edge));
          continue;
        end
        word_restore = first_read + span;
        locked = res.done_edge > first_read && res.done_edge <= word_restore + 1;
        rmw_read = locked ? word_restore + 2 : res.done_edge;
        if (locked)
          lock_trials++;
        if (same_port)
          due = rmw_read + 6 > second.e0 + 1 ? rmw_read + 6 : second.e0 + 1;
        else
          due = rmw_read + 10 > second.e0 + 5 ? rmw_read + 10 : second.e0 + 5;
        if (second.done_edge != due && same_port)
          fail($sformatf("%s word write of %04h (E0 %0d) after its %s write of word 1 acknowledged at %0d (test word read at %0d, restored at %0d): done at edge %0d, due at %0d",
                         port_name(p), elsewhere, second.e0, size_name(size), res.done_edge, first_read, word_restore,
                         second.done_edge, due));
        else if (second.done_edge != due)
          fail($sformatf("%s read of %04h (E0 %0d) after the %s %s write acknowledged at %0d (test word read at %0d, restored at %0d): done at edge %0d, due at %0d",
                         port_name(1 - p), target, second.e0, port_name(p), size_name(size), res.done_edge, first_read,
                         word_restore, second.done_edge, due));
        expected.delete();
        expected.push_back(first_read);
        for (int k = 2; k >= 0; k--)
          expected.push_back(word_restore - k);
        expected.push_back(rmw_read);
        expected.push_back(rmw_read + 5);
        expected.sort();
        if (ops_between(restore, rmw_read + 5) != edge_list(expected))
          fail($sformatf("bank %0d operations after the restore of word 0 at %0d, with the %s %s write of word 1 acknowledged at %0d:%s, due at%s",
                         bank, restore, port_name(p), size_name(size), res.done_edge, ops_between(restore, rmw_read + 5),
                         edge_list(expected)));
      end
    $display("sub-word writes acknowledged under the test word lock of bank %0d: %0d of 32", bank, lock_trials);
    if (lock_trials < 16)
      fail($sformatf("only %0d sub-word writes met the lock of the test word", lock_trials));

    // sub-word write acknowledged in the first cycle of the claim
    // Four byte or halfword writes back to back keep the buffer busy from 12 cycles after the restore, so
    // the first read of word 1 is refused from its request 14 cycles after the restore on, and the claim
    // starts 16 cycles later. The fourth write is acknowledged in that cycle and must not read its old word
    // there, so the test takes the cycle for its first read of word 1. The buffer reads the old word in the
    // next cycle, and the write to another bank behind it waits one cycle more than without the claim.
    for (int p = 0; p < 2; p++)
      for (int trial = 0; trial < 2; trial++) begin
        longint claim_start;
        size = trial == 0 ? 3'd0 : 3'd1;
        elsewhere = word_address((bank + 1 + $urandom_range(0, num_banks - 2)) % num_banks, $urandom_range(0, 255));
        write_word(p, elsewhere, $urandom());
        word_zero_restore(bank, restore, span);
        claim_start = restore + 14 + 16;
        while (edge_count < restore + 9)
          tick();
        for (int n = 0; n < 4; n++)
          ids[n] = issue(p, 1, lane_address(word_address(bank, 64 + 2 * n + trial), size), size, $urandom());
        ids[4] = issue(p, 1, elsewhere, 3'd2, $urandom());
        for (int n = 0; n < 5; n++)
          wait_result(ids[n], stream[n]);
        tick(12);
        stop_transparent();

        for (int n = 0; n < 4; n++)
          if (stream[n].error || stream[n].done_edge != restore + 12 + 6 * n)
            fail($sformatf("%s %s write %0d of bank %0d after the restore of word 0 at %0d (E0 %0d): %s at edge %0d, due at %0d",
                           port_name(p), size_name(size), n, bank, restore, stream[n].e0,
                           response_name(stream[n].error), stream[n].done_edge, restore + 12 + 6 * n));
        if (stream[4].done_edge != claim_start + 7)
          fail($sformatf("%s word write of %04h (E0 %0d) behind a %s write acknowledged at %0d, the first cycle of the claim of bank %0d: done at edge %0d, due at %0d",
                         port_name(p), elsewhere, stream[4].e0, size_name(size), stream[3].done_edge, bank,
                         stream[4].done_edge, claim_start + 7));
        expected.delete();
        for (int n = 0; n < 3; n++) begin
          expected.push_back(restore + 12 + 6 * n);
          expected.push_back(restore + 17 + 6 * n);
        end
        expected.push_back(claim_start);
        expected.push_back(claim_start + 1);
        for (int k = 2; k >= 0; k--)
          expected.push_back(claim_start + span - k);
        expected.push_back(claim_start + 6);
        expected.sort();
        if (ops_between(restore, claim_start + 7) != edge_list(expected))
          fail($sformatf("bank %0d operations after the restore of word 0 at %0d, with the claim from %0d:%s, due at%s",
                         bank, restore, claim_start, ops_between(restore, claim_start + 7), edge_list(expected)));
      end

    bank_watch = 0;
    tick(2);
    tbist_bank[bank] = 0;
    reg_write(R_IRQ_STATUS, 32'h1FF);
    read_back(bank, bank, 1);
  endtask

  task automatic wait_sw_idle(input int max_cycles);
    longint start;
    start = edge_count;
    while (sw_idle !== 1'b1) begin
      tick();
      if (edge_count - start > max_cycles) begin
        fail($sformatf("sw_idle not high %0d cycles after close_sw", max_cycles));
        return;
      end
    end
  endtask

  task automatic standby_enter();
    reg_write(R_CTRL, 32'h1);
    wait_sw_idle(60);
    set_modes(4, 15, BANK_CLOSED);
    reg_expect(R_STATUS, 32'h3, 32'h3, "STATUS with the switched banks idle");
    iso_en = 1;
    tick(3);
    pwr_good_sw = 0;
    tick(6);
    all_unknown(4, 15);
    reg_expect(R_STATUS, 32'h0, 32'h2, "sw_open in standby");
  endtask

  task automatic standby_exit();
    int cycles;
    pwr_good_sw = 1;
    tick(4);
    iso_en = 0;
    wait_status(ST_SW_OPEN, 1, 40, cycles);
    if (cycles < 4 || cycles > 16)
      fail($sformatf("sw_open %0d cycles after iso_en fell", cycles));
    reg_write(R_CTRL, 32'h0);
    set_modes(4, 15, BANK_OPEN);
    tick(2);
    if (sw_idle !== 1'b0)
      fail("sw_idle high with close_sw clear");
  endtask

  task automatic switched_accesses(input bit expect_error);
    result_t res;
    for (int n = 0; n < 4; n++) begin
      logic [13:0] addr;
      addr = word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255));
      access(n % 2, n < 2, addr, 3'd2, $urandom(), res);
      if (res.error != expect_error)
        fail($sformatf("switched bank access %04h answered %s", addr, response_name(res.error)));
    end
  endtask

  // 5. standby entry and exit
  task automatic test_standby();
    int cycles;
    int lost;
    int okay_reads;
    logic [31:0] value;
    logic [13:0] addr;
    logic [13:0] other;
    result_t res;
    int id;
    int id2;
    for (int b = 0; b < num_banks; b++)
      fill_words(b, 0, 8);

    // close and reopen with the power kept: a buffered write finishes first
    addr = word_address($urandom_range(4, num_banks - 1), 3);
    traffic_stop = 0;
    fork
      random_traffic(DMA, 100000, 0, 3, 3, 1);
      begin
        id = issue(CPU, 1, addr, 3'd2, 32'hC0FF_EE01);
        reg_write(R_CTRL, 32'h1);
        wait_result(id, res);
        wait_sw_idle(60);
        set_modes(4, 15, BANK_CLOSED);
        reg_expect(R_STATUS, 32'h3, 32'h3, "STATUS closed with power on");
        switched_accesses(1);
        for (int n = 0; n < 4; n++)
          read_word(CPU, word_address($urandom_range(0, 3), $urandom_range(0, 7)), value);
        reg_write(R_CTRL, 32'h0);
        set_modes(4, 15, BANK_FUZZY);
        tick(4);
        set_modes(4, 15, BANK_OPEN);
        if (sw_idle !== 1'b0)
          fail("sw_idle high after close_sw cleared");
        read_word(CPU, addr, value);
        read_word(DMA, addr, value);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_port_idle(DMA);

    // standby, exit with power good first
    fork
      random_traffic(DMA, 100000, 0, 3, 3, 1);
      begin
        standby_enter();
        switched_accesses(1);
        standby_exit();
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_port_idle(DMA);
    for (int b = 4; b < num_banks; b++)
      fill_words(b, 16, 4);
    read_back(4, num_banks - 1, 1);

    // isolation released before power good: the banks stay closed (R8)
    standby_enter();
    iso_en = 0;
    reg_write(R_CTRL, 32'h0);
    for (int n = 0; n < 6; n++)
      reg_expect(R_STATUS, 32'h0, 32'h2, "sw_open with pwr_good_sw low");
    switched_accesses(1);
    pwr_good_sw = 1;
    wait_status(ST_SW_OPEN, 1, 40, cycles);
    if (cycles < 4 || cycles > 16)
      fail($sformatf("sw_open %0d cycles after pwr_good_sw rose", cycles));
    set_modes(4, 15, BANK_OPEN);
    for (int b = 4; b < num_banks; b++)
      fill_words(b, 40, 2);
    read_back(4, num_banks - 1, 1);

    // standby March: switched banks read as not tested (R7)
    standby_enter();
    run_march(cycles);
    set_modes(4, 15, BANK_CLOSED);
    reg_expect(R_BIST_RESULT, 32'h000F_0000, {all_banks(), 16'h000F}, "BIST_RESULT in standby");
    standby_exit();

    // isolation rising in the middle of a March
    fork
      run_march(cycles);
      begin
        tick(900);
        iso_en = 1;
      end
    join
    set_modes(4, 15, BANK_CLOSED);
    reg_expect(R_BIST_RESULT, 32'h000F_0000, {all_banks(), 16'h000F}, "BIST_RESULT with isolation mid-March");
    standby_exit();

    // bank closing during a read (R7)
    // Isolation rises, or from step 12 on pwr_good_sw falls, in each cycle C0 to C5. A read answers
    // ERROR when its bank closed before E4, and one that closed in C5 may keep its data.
    okay_reads = 0;
    for (int d = 0; d < 24; d++) begin
      int p;
      realtime delay;
      longint close_edge;
      p = d % 2;
      addr = word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255));
      other = word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255));
      write_word(p, addr, $urandom());
      write_word(1 - p, other, $urandom());
      read_word(p, addr, value);
      read_word(1 - p, other, value);
      tick(4);
      set_modes(4, 15, BANK_FUZZY);
      id = issue(p, 0, addr, 3'd2, '0);
      id2 = issue(1 - p, 0, other, 3'd2, '0);
      while (address_phase[p].id != id)
        tick();
      // now in C0, half a cycle before E0
      if (d % 12 / 2 > 0) begin
        delay = period_ns / 2.0 - 0.1 + (d % 12 / 2 - 1) * period_ns + period_ns * $urandom_range(5, 95) / 100.0;
        #(delay);
      end
      if (d < 12)
        iso_en = 1;
      else
        pwr_good_sw = 0;
      close_edge = edge_count;
      wait_result(id, res);
      if (!res.error) begin
        okay_reads++;
        if (close_edge < res.e0 + 4)
          fail($sformatf("read of %04h answered OKAY, its bank closed after edge %0d of the access", addr,
                         close_edge - res.e0));
      end
      wait_result(id2, res);
      tick(4);
      set_modes(4, 15, BANK_CLOSED);
      all_unknown(4, 15);
      access(p, 0, addr, 3'd2, '0, res);
      iso_en = 0;
      pwr_good_sw = 1;
      wait_status(ST_SW_OPEN, 1, 40, cycles);
      set_modes(4, 15, BANK_OPEN);
    end
    $display("isolation or power lost during a read: %0d of 24 reads answered OKAY with their data", okay_reads);

    // isolation over a pending write
    // From step 8 on the port also reads the word of its own read-modify-write.
    lost = 0;
    okay_reads = 0;
    for (int d = 0; d < 20; d++) begin
      int p;
      bit own_read;
      realtime delay;
      logic [13:0] kept;
      p = d % 2;
      own_read = d >= 8;
      addr = word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255));
      kept = word_address($urandom_range(0, 3), $urandom_range(0, 255));
      if (own_read)
        write_word(1 - p, addr, $urandom());
      reg_write(R_IRQ_STATUS, 32'h1FF);
      set_modes(4, 15, BANK_FUZZY);
      id = issue(p, 1, own_read ? addr | 14'($urandom_range(0, 3)) : addr, own_read ? 3'd0 : 3'd2, $urandom());
      id2 = issue(p, own_read ? 0 : 1, own_read ? addr : kept, 3'd2, $urandom());
      while (address_phase[p].id != id)
        tick();
      delay = period_ns / 2.0 - 0.1 + (own_read ? (d - 8) / 2 : d / 2) * period_ns
            + period_ns * $urandom_range(5, 95) / 100.0;
      #(delay);
      iso_en = 1;
      wait_result(id, res);
      wait_result(id2, res);
      if (own_read && !res.error)
        okay_reads++;
      tick(20);
      set_modes(4, 15, BANK_CLOSED);
      all_unknown(4, 15);
      reg_read(R_IRQ_STATUS, value);
      if (!own_read && value[IRQ_WRITE_LOST])
        lost++;
      read_word(1 - p, kept, value);
      read_word(p, kept, value);
      iso_en = 0;
      wait_status(ST_SW_OPEN, 1, 40, cycles);
      set_modes(4, 15, BANK_OPEN);
    end
    $display("isolation with a posted write: write_lost set %0d of 8 times", lost);
    $display("isolation during a read of the own read-modify-write: %0d of 12 answered OKAY", okay_reads);
    read_back(0, 3, 1);

    // power lost without isolation
    for (int b = 4; b < num_banks; b++)
      fill_words(b, 60, 2);
    reg_write(R_IRQ_STATUS, 32'h1FF);
    set_modes(4, 15, BANK_FUZZY);
    pwr_good_sw = 0;
    tick(2);
    set_modes(4, 15, BANK_CLOSED);
    all_unknown(4, 15);
    reg_expect(R_STATUS, 32'h0, 32'h2, "sw_open after pwr_good_sw fell with iso_en low");
    switched_accesses(1);
    tick(10);

    // power good again
    begin
      longint rise_edge;
      int status_id;
      result_t status_result;
      pwr_good_sw = 1;
      rise_edge = edge_count;
      status_id = issue(REG, 0, {2'b00, R_STATUS}, 3'd2, '0);
      id = issue(CPU, 0, word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255)), 3'd2, '0);
      id2 = issue(DMA, 1, word_address($urandom_range(4, num_banks - 1), $urandom_range(0, 255)), 3'd2, $urandom());
      wait_result(status_id, status_result);
      if (status_result.rdata[ST_SW_OPEN] !== 1'b0)
        fail($sformatf("sw_open read high at edge %0d after pwr_good_sw rose",
                       status_result.e0 + 1 - rise_edge));
      wait_result(id, res);
      wait_result(id2, res);
      wait_status(ST_SW_OPEN, 1, 40, cycles);
      cycles = int'(edge_count - rise_edge);
      if (cycles < 5 || cycles > 20)
        fail($sformatf("sw_open read high %0d cycles after pwr_good_sw rose", cycles));
    end
    set_modes(4, 15, BANK_OPEN);
    for (int b = 4; b < num_banks; b++)
      fill_words(b, 60, 2);
    read_back(4, num_banks - 1, 1);
  endtask

  // watch STATUS for a transparent test started by a command
  task automatic watch_transparent(input int polls, output bit started);
    logic [31:0] value;
    started = 0;
    for (int n = 0; n < polls; n++) begin
      reg_read(R_STATUS, value);
      if (value[ST_TBIST_BUSY])
        started = 1;
      if (value[ST_BIST_BUSY])
        fail("a March started from a TAP command crossing");
    end
  endtask

  task automatic stop_transparent();
    int cycles;
    reg_write(R_BIST_CMD, 32'h8);
    wait_status(ST_TBIST_BUSY, 0, 60, cycles);
  endtask

  task automatic check_idcode(input string what);
    logic [255:0] value;
    tap_shift_dr(32, '0, value);
    if (value[31:0] !== 32'h15A1_2001)
      fail($sformatf("%s: IDCODE reads %08h", what, value[31:0]));
  endtask

  // hresetn released at a falling edge with a transfer on every port in the first cycle
  task automatic reset_with_accesses(input int cycles, input int writer, input logic [13:0] write_addr,
                                     input logic [13:0] read_addr, output result_t write_result,
                                     output result_t read_result);
    int write_id;
    int read_id;
    int register_id;
    longint release_edge;
    result_t register_result;
    tick(cycles - 1);
    write_id = issue(writer, 1, write_addr, 3'd2, $urandom());
    read_id = issue(1 - writer, 0, read_addr, 3'd2, '0);
    register_id = issue(REG, 0, {2'b00, R_ID}, 3'd2, '0);
    tick();
    hresetn = 1;
    traffic_stop = 0;
    release_edge = edge_count;
    wait_result(register_id, register_result);
    if (register_result.rdata[31:16] !== 16'h4D42 || register_result.e0 != release_edge + 1)
      fail($sformatf("register read in the first cycle after hresetn: %08h at edge %0d",
                     register_result.rdata, register_result.e0 - release_edge));
    wait_result(write_id, write_result);
    wait_result(read_id, read_result);
    if (write_result.e0 != release_edge + 1 || read_result.e0 != release_edge + 1)
      fail("data port did not take its transfer in the first cycle after hresetn");
    if (write_result.error || read_result.error)
      fail("transfer in the first cycle after hresetn answered ERROR");
  endtask

  // stated reset values
  // March results read as cleared, since none has run. ECC_LOG is left out at power-up because its
  // flops take a gated clock, and with hresetn low from time zero the simulation gives them no edge.
  task automatic check_reset_values(input int fuse_count, input bit power_up, input string what);
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    addresses = '{R_CTRL, R_STATUS, R_IRQ_STATUS, R_IRQ_ENABLE, R_ECC_COUNT, R_ECC_LOG, R_INJ_CTRL, R_BIST_RESULT,
                  R_BIST_REPAIRABLE, R_TBIST_RESULT, R_FUSE_STATUS};
    expected = '{32'h0, 32'h06, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, {16'd0, 8'(fuse_count), 8'h01}};
    masks = '{32'h3, 32'hFF, 32'h1FF, 32'h1FF, 32'hFFFF_FFFF, 32'h8000_0000, 32'h300, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'h3000, 32'h0000_FF0F};
    for (int b = 0; b < num_banks; b++) begin
      addresses.push_back(R_FAIL + 12'(8 * b));
      expected.push_back(32'h0);
      masks.push_back(32'hFFFF_FFFF);
      addresses.push_back(R_FAIL + 12'(8 * b + 4));
      expected.push_back(32'h0);
      masks.push_back(32'h1FF);
      addresses.push_back(R_REPAIR + 12'(4 * b));
      expected.push_back({16'h0, repair_in_use[b]});
      masks.push_back(32'hFFFF_FFFF);
    end
    for (int n = 0; n < 8; n++) begin
      addresses.push_back(R_ELEMENT + 12'(4 * n));
      expected.push_back(n < 6 ? {20'd0, element_reset[n]} : 32'h0);
      masks.push_back(n < 6 ? {20'd0, element_mask[n]} : 32'h1);
    end
    if (power_up)
      masks[5] = 32'h0;
    for (int i = 0; i < addresses.size(); i++)
      reg_expect(addresses[i], expected[i], masks[i], what);
    tick(2);
    if (reg_irq !== 1'b0 || sw_idle !== 1'b0)
      fail($sformatf("%s: reg_irq %b, sw_idle %b", what, reg_irq, sw_idle));
  endtask

  // element store patterns
  task automatic check_element_store();
    logic [11:0] values [8];
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 8; n++) begin
        case (round)
          0: values[n] = 12'hFFF;
          1: values[n] = 12'h000;
          2: values[n] = 12'hA5A ^ 12'(n);
          3: values[n] = 12'h5A5 ^ 12'(n << 8);
          4: values[n] = 12'h001 << n;
          default: values[n] = 12'($urandom());
        endcase
        reg_write(R_ELEMENT + 12'(4 * n), {20'd0, values[n]});
      end
      for (int n = 0; n < 8; n++)
        reg_expect(R_ELEMENT + 12'(4 * n), {20'd0, values[n]}, 32'hFFF, $sformatf("ELEMENT %0d written", n));
    end
  endtask

  // 6. resets alone, together, mid-traffic and across a command crossing
  task automatic test_resets();
    result_t write_result;
    result_t read_result;
    logic [31:0] value;
    logic [3:0] captured;
    bit started;
    int cycles;
    int run_count;
    int drop_count;

    // reset values, power-up and hresetn
    for (int pass = 0; pass < 2; pass++) begin
      logic [13:0] addr;
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      check_reset_values(4, pass == 0, pass == 0 ? "after power-up" : "after hresetn");
      if (pass == 1)
        break;
      check_element_store();

      // one corrected read
      addr = word_address($urandom_range(0, 3), $urandom_range(0, 255));
      reg_write(R_INJ_DATA, 32'h0000_0400);
      reg_write(R_INJ_CTRL, 32'd1 << 8);
      write_word(CPU, addr, $urandom());
      memory_model[addr[13:10]][addr[9:2]].single = 1;
      read_word(DMA, addr, value);
      reg_expect(R_ECC_COUNT, 32'h0001_0000, 32'hFFFF_FFFF, "ECC_COUNT before hresetn");
      write_word(CPU, addr, $urandom());

      // Both ports are armed with a check-bit mask that no write uses before the reset.
      addresses = '{R_INJ_DATA, R_INJ_CTRL, R_BIST_CFG, R_IRQ_ENABLE, R_CTRL};
      values = '{32'h0, 32'h37F, 32'h31, 32'h1FF, 32'h3};
      for (int n = 0; n < 8; n++) begin
        addresses.push_back(R_ELEMENT + 12'(4 * n));
        values.push_back($urandom());
      end
      for (int i = 0; i < addresses.size(); i++)
        reg_write(addresses[i], values[i]);
      wait_sw_idle(60);
      set_modes(4, 15, BANK_CLOSED);
      tick(2);
      if (reg_irq !== 1'b1)
        fail("reg_irq low before hresetn with IRQ_STATUS set and enabled");
      pulse_hresetn(16);
      set_modes(4, 15, BANK_OPEN);
      wait_fuse_load(600);
      wait_status(ST_SW_OPEN, 1, 60, cycles);
    end

    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 6);

    // hresetn alone in mid-traffic, memory kept (R11)
    for (int n = 0; n < 5; n++) begin
      logic [13:0] ignored;
      logic [13:0] first_write;
      logic [13:0] first_read;
      int bank;
      reg_write(R_CTRL, 32'h2);
      reg_write(R_IRQ_ENABLE, 32'h1FF);
      traffic_stop = 0;
      fork
        random_traffic(CPU, 100000, 0, num_banks - 1, 3, 1);
        random_traffic(DMA, 100000, 0, num_banks - 1, 3, 1);
        begin
          tick($urandom_range(40, 160));
          #(period_ns * $urandom_range(0, 35) / 100.0);
          traffic_stop = 1;
          hresetn = 0;
        end
      join
      // transfers offered during the reset are not taken
      bank = $urandom_range(0, num_banks - 1);
      do
        ignored = word_address(bank, $urandom_range(0, 255));
      while (!memory_model[bank][ignored[9:2]].known);
      void'(issue(CPU, 1, ignored, 3'd2, $urandom()));
      void'(issue(DMA, 1, ignored, 3'd0, $urandom()));
      void'(issue(REG, 1, {2'b00, R_CTRL}, 3'd2, 32'h1));
      do
        first_read = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      while (!memory_model[first_read[13:10]][first_read[9:2]].known);
      first_write = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      reset_with_accesses(16 + (n > 2 ? $urandom_range(0, 8) : 0), n % 2, first_write, first_read, write_result,
                          read_result);
      if (write_result.done_edge < fuse_end_edge || read_result.done_edge < fuse_end_edge)
        fail("data transfer finished before the fuse load ended");
      wait_status(ST_SW_OPEN, 1, 60, cycles);
      reg_expect(R_CTRL, 32'h0, 32'h3, "CTRL after hresetn");
      reg_expect(R_IRQ_ENABLE, 32'h0, 32'h1FF, "IRQ_ENABLE after hresetn");
      reg_expect(R_IRQ_STATUS, 32'h0, 32'h1FF, "IRQ_STATUS after hresetn");
      read_word(CPU, ignored, value);
      read_word(DMA, first_write, value);
    end
    read_back(0, num_banks - 1, 1);

    // trstn alone after an odd number of TAP commands, with data traffic (R9)
    for (int n = 0; n < 2; n++) begin
      tap_shift_ir(IR_BIST_CMD, captured);
      reg_write(R_IRQ_STATUS, 32'h1FF);
      if (n == 1) begin
        tap_command(4'h8);
        tap_command(4'h8);
      end
      tap_command(4'h2);
      watch_transparent(30, started);
      if (!started)
        fail("transparent test not started from the TAP");
      stop_transparent();
      traffic_stop = 0;
      fork
        random_traffic(CPU, 100000, 0, num_banks - 1, 3, 1);
        random_traffic(DMA, 100000, 0, num_banks - 1, 3, 1);
        begin
          tick($urandom_range(10, 40));
          trstn = 0;
          #(2 * tck_ns);
          trstn = 1;
          watch_transparent(40, started);
          if (started)
            fail("transparent test started again after trstn");
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      reg_expect(R_IRQ_STATUS, 32'h0, 32'd1 << IRQ_CMD_REFUSED, "no command refused after trstn");
      check_idcode("after trstn");
    end

    // trstn with tck stopped
    tck_running = 0;
    #(3 * tck_ns);
    trstn = 0;
    #(5);
    trstn = 1;
    #(tck_ns);
    tck_running = 1;
    check_idcode("after trstn with tck stopped");

    // trstn in each cycle of a command crossing: run once or dropped and reported, never replayed
    run_count = 0;
    drop_count = 0;
    for (int step = 0; step < 34; step++) begin
      realtime offset;
      bit dropped;
      offset = 2.0 + step * period_ns * 0.8;
      tap_shift_ir(IR_BIST_CMD, captured);
      reg_write(R_IRQ_STATUS, 32'h1FF);
      tap_command(4'h2);
      #(offset);
      trstn = 0;
      #(2 * tck_ns);
      trstn = 1;
      watch_transparent(25, started);
      reg_read(R_IRQ_STATUS, value);
      dropped = value[IRQ_CMD_DROPPED];
      if (value[IRQ_CMD_REFUSED])
        fail($sformatf("command refused with trstn %0.1f ns after Update-DR", offset));
      if (!started && !dropped)
        fail($sformatf("command lost without cmd_dropped, trstn %0.1f ns after Update-DR", offset));
      if (started) begin
        run_count++;
        stop_transparent();
        watch_transparent(25, started);
        if (started)
          fail($sformatf("command replayed, trstn %0.1f ns after Update-DR", offset));
      end
      if (dropped)
        drop_count++;
    end
    $display("trstn across a crossing: %0d commands run, %0d reported dropped, of 34", run_count, drop_count);

    // hresetn in each cycle of a command crossing: never replayed, the next command runs
    tap_shift_ir(IR_BIST_CMD, captured);
    for (int step = 0; step < 24; step++) begin
      realtime offset;
      offset = 1.0 + step * period_ns * 1.1;
      tap_command(4'h2);
      #(offset);
      hresetn = 0;
      tick(16);
      hresetn = 1;
      wait_fuse_load(600);
      wait_status(ST_SW_OPEN, 1, 60, cycles);
      watch_transparent(25, started);
      if (started)
        fail($sformatf("command ran after hresetn %0.1f ns after Update-DR", offset));
      reg_write(R_IRQ_STATUS, 32'h1FF);
      tap_command(4'h2);
      watch_transparent(30, started);
      if (!started)
        fail($sformatf("TAP command after hresetn %0.1f ns after Update-DR did not run", offset));
      stop_transparent();
      reg_expect(R_IRQ_STATUS, 32'h0, 32'd1 << IRQ_CMD_REFUSED, "no command refused after hresetn");
    end

    // both resets together at their minimum lengths, in mid-traffic, after an odd number of commands
    for (int n = 0; n < 2; n++) begin
      logic [13:0] first_write;
      logic [13:0] first_read;
      tap_shift_ir(IR_BIST_CMD, captured);
      tap_command(4'h2);
      watch_transparent(30, started);
      stop_transparent();
      traffic_stop = 0;
      fork
        random_traffic(CPU, 100000, 0, num_banks - 1, 3, 1);
        random_traffic(DMA, 100000, 0, num_banks - 1, 3, 1);
        begin
          tick($urandom_range(30, 90));
          traffic_stop = 1;
          hresetn = 0;
          trstn = 0;
          fork
            begin
              #(2 * tck_ns);
              trstn = 1;
            end
          join_none
        end
      join
      do
        first_read = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      while (!memory_model[first_read[13:10]][first_read[9:2]].known);
      first_write = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      reset_with_accesses(16, 1 - n, first_write, first_read, write_result, read_result);
      wait_status(ST_SW_OPEN, 1, 60, cycles);
      watch_transparent(40, started);
      if (started)
        fail("transparent test started after both resets");
      check_idcode("after both resets");
    end
    read_back(0, num_banks - 1, 1);

    // scan test mode, scan_en low
    // The derived resets follow hresetn, so nothing drains. test_mode changes only while hresetn is
    // low, and the reset back to functional mode is a full one because the drain counter restarts.
    begin
      logic [13:0] kept;
      logic [31:0] old_value;
      int id;
      result_t res;
      kept = word_address($urandom_range(0, num_banks - 1), $urandom_range(0, 255));
      old_value = $urandom();
      write_word(CPU, kept, old_value);
      tick(12);
      for (int step = 0; step < 3; step++) begin
        case (step)
          0: begin
            hresetn = 0;
            tick(16);
            test_mode = 1;
            tick(2);
          end
          1: begin
            // hresetn half a cycle after a write is acknowledged, before it can retire
            id = issue(CPU, 1, kept, 3'd2, ~old_value);
            wait_result(id, res);
            hresetn = 0;
            tick(16);
            memory_model[kept[13:10]][kept[9:2]] = word_value(old_value);
          end
          default: begin
            hresetn = 0;
            tick(2);
            test_mode = 0;
            tick(16);
          end
        endcase
        fuse_program(3 + step, 8'hA5);
        hresetn = 1;
        wait_fuse_load(600);
        reg_expect(R_FUSE_STATUS, {16'd0, 8'(3 + step), 8'h01}, 32'h0000_FF0F,
                   $sformatf("fuse load after hresetn %0d around test mode", step));
        wait_status(ST_SW_OPEN, 1, 60, cycles);
        read_word(step % 2, kept, value);
      end
    end
  endtask

  // 7. TAP instructions and commands
  task automatic test_tap();
    logic [255:0] value;
    logic [3:0] captured;
    logic [31:0] status;
    logic [31:0] register_value;
    bit tap_won;
    int cycles;
    logic [3:0] bypass_codes [5] = '{4'hF, 4'h0, 4'h5, 4'h7, 4'hE};

    check_idcode("after trstn");
    for (int n = 0; n < 5; n++) begin
      logic [7:0] pattern;
      pattern = $urandom();
      tap_shift_ir(bypass_codes[n], captured);
      tap_shift_dr(9, {247'd0, 1'b0, pattern}, value);
      if (value[0] !== 1'b0 || value[8:1] !== pattern)
        fail($sformatf("BYPASS with code %h shifts %03h for %02h", bypass_codes[n], value[8:0], pattern));
    end
    tap_shift_ir(IR_IDCODE, captured);
    check_idcode("IDCODE instruction");

    // pause states and an empty update
    for (int n = 0; n < 3; n++) begin
      logic [3:0] codes [3] = '{IR_BYPASS, IR_IDCODE, IR_BIST_CMD};
      bit started;
      tap_shift_ir_paused(codes[n], captured);
      if (n == 2) begin
        tap_capture_update();
        tap_idle(4);
        reg_expect(R_STATUS, 32'h0, 32'h28, "no command from an Update-DR without a shift");
        reg_write(R_IRQ_STATUS, 32'h1FF);
      end
      tap_shift_dr_paused(n == 0 ? 9 : n == 1 ? 32 : 4, n == 0 ? 4 : n == 1 ? 11 : 2,
                          n == 0 ? 256'h1A5 : n == 1 ? 256'h0 : 256'h2, value);
      if (n == 0 && (value[0] !== 1'b0 || value[8:1] !== 8'hA5))
        fail($sformatf("BYPASS across Pause-DR shifts %03h for 1A5", value[8:0]));
      if (n == 1 && value[31:0] !== 32'h15A1_2001)
        fail($sformatf("IDCODE across Pause-DR reads %08h", value[31:0]));
      if (n == 2) begin
        watch_transparent(30, started);
        if (!started)
          fail("transparent test not started by a command shifted across Pause-DR");
        stop_transparent();
        reg_expect(R_IRQ_STATUS, 32'h0, 32'd1 << IRQ_CMD_REFUSED, "command across Pause-DR");
      end
    end
    tap_shift_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    check_idcode("after five tms cycles");
    tap_idle(3);
    #(1);
    if (tdo_en !== 1'b0)
      fail("tdo_en high in Run-Test/Idle");

    tap_status(status);
    if (status[4] !== 1'b1 || status[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS %08h after reset", status));

    // March from the TAP, refused while it runs
    reg_write(R_IRQ_STATUS, 32'h1FF);
    tap_shift_ir(IR_BIST_CMD, captured);
    set_modes(0, 15, BANK_FUZZY);
    tap_command(4'h1);
    wait_status(ST_BIST_BUSY, 1, 60, cycles);
    tap_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST_STATUS %08h during the March", status));
    tap_shift_ir(IR_BIST_CMD, captured);
    tap_command(4'h1);
    tick(10);
    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED, 32'd1 << IRQ_CMD_REFUSED, "TAP start during a March");
    tap_status(status);
    if (status[2] !== 1'b1)
      fail($sformatf("BIST_STATUS %08h after a refused command", status));
    reg_write(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED);
    reg_write(R_BIST_CMD, 32'h2);
    reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED, 32'd1 << IRQ_CMD_REFUSED, "register start during a March");
    reg_expect(R_STATUS, 32'h80, 32'hA0, "ports closed, no transparent test");
    set_modes(0, 15, BANK_CLOSED);
    switched_accesses(1);
    read_word(CPU, word_address(0, 1), register_value);
    wait_status(ST_BIST_DONE, 1, 3000, cycles);
    all_unknown(0, 15);
    set_modes(0, 15, BANK_OPEN);
    tap_status(status);
    if (status[1:0] !== 2'b10 || status[31:16] !== 16'h0 || status[4] !== 1'b1)
      fail($sformatf("BIST_STATUS %08h after the March", status));
    check_march_clean("March from the TAP");

    // analyzer words through the TAP
    tap_read(IR_REPAIR, 16 * num_banks, value);
    if (value !== '0)
      fail("REPAIR data register not zero after a clean March");

    // register port and TAP starting together: the register command runs
    reg_write(R_BIST_CFG, 32'h0);
    tap_shift_ir(IR_BIST_CMD, captured);
    tap_won = 0;
    for (int d = 0; d <= 12 && !tap_won; d++) begin
      int id;
      result_t res;
      logic [31:0] value32;
      reg_write(R_IRQ_STATUS, 32'h1FF);
      set_modes(0, 15, BANK_FUZZY);
      tap_command(4'h1);
      @(negedge hclk);
      #0.1;
      if (d > 0)
        tick(d);
      id = issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2);
      wait_result(id, res);
      tick(20);
      reg_read(R_STATUS, value32);
      if (value32[ST_BIST_BUSY] && value32[ST_TBIST_BUSY])
        fail("March and transparent test both running");
      if (!value32[ST_BIST_BUSY] && !value32[ST_TBIST_BUSY])
        fail($sformatf("neither start command ran (offset %0d)", d));
      reg_expect(R_IRQ_STATUS, 32'd1 << IRQ_CMD_REFUSED, 32'd1 << IRQ_CMD_REFUSED, "one of two starts refused");
      if (value32[ST_BIST_BUSY]) begin
        tap_won = 1;
        $display("register and TAP starts: the TAP command ran with the register write %0d cycles after Update-DR", d);
        wait_status(ST_BIST_DONE, 1, 3000, cycles);
        all_unknown(0, 15);
      end else begin
        stop_transparent();
      end
      set_modes(0, 15, BANK_OPEN);
    end
    if (!tap_won)
      fail("TAP start refused although the register start came 12 cycles after Update-DR");

    // BIST_STATUS during hresetn
    traffic_stop = 1;
    hresetn = 0;
    tap_status(status);
    if (status[4:0] !== 5'b0 || status[31:16] !== 16'h0)
      fail($sformatf("BIST_STATUS %08h while hresetn is low", status));
    @(negedge hclk);
    hresetn = 1;
    traffic_stop = 0;
    wait_fuse_load(600);
    wait_status(ST_SW_OPEN, 1, 60, cycles);

    // TAP idle with tck stopped low and high, trstn held low or high
    for (int n = 0; n < 4; n++)
      tck_stopped(n / 2, n % 2 == 0);
  endtask

  // One pass of normal use while tck stands still: traffic, a March, standby and a fuse load after
  // hresetn. The TAP must then answer as usual once tck runs again.
  task automatic tck_stopped(input bit level, input bit hold_reset);
    string what;
    int cycles;
    bit started;
    logic [3:0] captured;
    logic [31:0] status;
    logic [15:0] words [16];
    int loaded;
    what = level ? "tck stopped high" : "tck stopped low";
    if (hold_reset)
      what = {what, ", trstn low"};
    else
      what = {what, ", trstn high"};

    // park the TAP in Run-Test/Idle and stop tck
    tap_reset_by_tms();
    tck_stop_level = level;
    tck_running = 0;
    #(2 * tck_ns);
    if (hold_reset) begin
      tms = 1;
      trstn = 0;
    end
    #(tck_ns);
    if (tck !== level || tdo_en !== 1'b0)
      fail($sformatf("%s: tck %b, tdo_en %b", what, tck, tdo_en));
    reg_write(R_IRQ_STATUS, 32'h1FF);

    // traffic on both ports
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);
    traffic_stop = 0;
    fork
      random_traffic(CPU, 300, 0, num_banks - 1, 3, 0);
      random_traffic(DMA, 300, 0, num_banks - 1, 3, 0);
    join
    read_back(0, num_banks - 1, 3);

    // March from the register port
    reg_write(R_BIST_CFG, 32'h0);
    run_march(cycles);
    if (cycles != 2586)
      fail($sformatf("%s: March C- with idle ports took %0d cycles, 2,586 are due", what, cycles));
    check_march_clean(what);
    reg_expect(R_IRQ_STATUS, 32'h0, (32'd1 << IRQ_CMD_REFUSED) | (32'd1 << IRQ_CMD_DROPPED),
               {what, ": IRQ_STATUS after a register March"});

    // standby entry and exit
    standby_enter();
    switched_accesses(1);
    standby_exit();
    for (int b = 4; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);
    read_back(4, num_banks - 1, 1);

    // fuse load after hresetn
    loaded = $urandom_range(1, num_banks);
    fuse_program(loaded, 8'hA5);
    for (int b = 0; b < 16; b++) begin
      words[b] = b < loaded ? random_repair_word() : 16'h0;
      fuse_words[b + 1] = words[b];
    end
    fuse_load_check(words, loaded, 4'b0001, what);
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);
    read_back(0, num_banks - 1, 1);
    reg_expect(R_IRQ_STATUS, 32'h0, (32'd1 << IRQ_CMD_REFUSED) | (32'd1 << IRQ_CMD_DROPPED),
               {what, ": IRQ_STATUS at the end"});
    if (tdo_en !== 1'b0)
      fail($sformatf("%s: tdo_en high with tck stopped", what));

    // release trstn with tms high, then run tck again
    if (hold_reset)
      trstn = 1;
    #(tck_ns);
    tck_running = 1;
    tap_shift_ir(IR_IDCODE, captured);
    check_idcode(what);
    tap_status(status);
    if (status[4:0] !== 5'b10000)
      fail($sformatf("%s: BIST_STATUS %08h after the fuse load", what, status));
    tap_shift_ir(IR_BIST_CMD, captured);
    tap_command(4'h2);
    watch_transparent(30, started);
    if (!started)
      fail($sformatf("%s: TAP command not run once tck runs again", what));
    stop_transparent();
    reg_expect(R_IRQ_STATUS, 32'h0, (32'd1 << IRQ_CMD_REFUSED) | (32'd1 << IRQ_CMD_DROPPED),
               {what, ": IRQ_STATUS after a TAP command"});
  endtask

  // Columns move when a repair word changes, so the words stored before can no longer be judged.
  logic [15:0] repair_in_use [16] = '{default: '0};

  function automatic void repair_changed(int bank, logic [15:0] word);
    if (repair_in_use[bank] != word)
      all_unknown(bank, bank);
    repair_in_use[bank] = word;
  endfunction

  // fuse load after a reset, checked against the words expected in each bank
  task automatic fuse_load_check(input logic [15:0] expected [16], input int loaded, input logic [3:0] flags,
                                 input string what);
    logic [31:0] value;
    pulse_hresetn(16);
    wait_fuse_load(256 * (num_banks + 3));
    reg_expect(R_FUSE_STATUS, {16'd0, 8'(loaded), 4'd0, flags}, 32'h0000_FF0F, {what, ": FUSE_STATUS"});
    reg_expect(R_STATUS, 32'h4, 32'h4, {what, ": STATUS fuse_done"});
    reg_expect(R_IRQ_STATUS, flags[3:1] != 0 ? 32'd1 << IRQ_FUSE_ERROR : 32'd0, 32'd1 << IRQ_FUSE_ERROR,
               {what, ": fuse_error"});
    for (int b = 0; b < num_banks; b++) begin
      reg_expect(R_REPAIR + 12'(4 * b), {16'd0, b < loaded ? expected[b] : 16'h0}, 32'h0000_FFFF,
                 $sformatf("%s: REPAIR %0d", what, b));
      repair_changed(b, b < loaded ? expected[b] : 16'h0);
    end
    begin
      int cycles;
      wait_status(ST_SW_OPEN, 1, 60, cycles);
    end
  endtask

  function automatic logic [15:0] random_repair_word();
    int choice;
    choice = $urandom_range(0, 3);
    return repair_word($urandom_range(0, 38), choice[0], $urandom_range(0, 38), choice[1]);
  endfunction

  // 8. fuse link
  task automatic test_fuse();
    logic [15:0] words [16];
    logic [15:0] corrupt;
    result_t write_result;
    result_t read_result;
    longint release_edge;
    logic [13:0] addr;
    logic [31:0] value;
    int bad;
    int invalid_write;
    int invalid_read;

    for (int b = 0; b < 16; b++)
      words[b] = b < num_banks ? random_repair_word() : 16'h0;
    words[0] = repair_word(5, 1, 0, 0);
    words[1] = 16'h0;
    words[2] = repair_word(7, 1, 33, 1);
    words[3] = 16'h0;
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);

    // full stream, data ports held over the load
    fuse_program(num_banks, 8'hA5);
    for (int b = 0; b < num_banks; b++)
      fuse_words[1 + b] = words[b];
    fuse_initial_stall = 30;
    addr = word_address(3, 9);
    write_word(CPU, addr, 32'h0);
    hresetn = 0;
    traffic_stop = 1;
    reset_with_accesses(16, DMA, word_address(1, 1), addr, write_result, read_result);
    if (write_result.done_edge < fuse_end_edge || read_result.done_edge < fuse_end_edge)
      fail("data transfer finished before the fuse load ended");

    // invalid transfers held over the load
    // Both are taken while hreadyout is low, so the port judges them from its registered address.
    hresetn = 0;
    traffic_stop = 1;
    tick(15);
    invalid_write = issue(CPU, 1, word_address(num_banks, 6), 3'd2, $urandom());
    invalid_read = issue(DMA, 0, word_address(1, 1) | 14'h2, 3'd2, '0);
    tick();
    hresetn = 1;
    traffic_stop = 0;
    wait_result(invalid_write, write_result);
    wait_result(invalid_read, read_result);
    if (!write_result.error || !read_result.error)
      fail("invalid transfer held over the fuse load answered OKAY");
    if (write_result.done_edge - fuse_end_edge > 3 || read_result.done_edge - fuse_end_edge > 3)
      fail($sformatf("invalid transfers held over the fuse load ended %0d and %0d cycles after it",
                     write_result.done_edge - fuse_end_edge, read_result.done_edge - fuse_end_edge));
    $display("invalid transfers over the load: ERROR %0d and %0d cycles after its end",
             write_result.done_edge - fuse_end_edge, read_result.done_edge - fuse_end_edge);
    fuse_initial_stall = 0;
    fuse_load_check(words, num_banks, 4'b0001, "full stream");

    // repaired column stuck: traffic stays correct without corrections
    stuck_at_1[0] = 48'd1 << 5;
    stuck_at_0[2] = (48'd1 << 7) | (48'd1 << 33);
    reg_write(R_ECC_COUNT, 32'h0);
    for (int n = 0; n < 16; n++) begin
      write_word(n % 2, word_address(n % 4 == 0 ? 0 : 2, n), n % 3 == 0 ? 32'h0 : 32'hFFFF_FFFF);
      read_word(1 - n % 2, word_address(n % 4 == 0 ? 0 : 2, n), value);
    end
    reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "reads through repaired columns");
    clear_faults();

    // a short stream and stalls
    fuse_program(3, 8'hA5);
    fuse_load_check(words, 3, 4'b0001, "three bank words");
    fuse_program(num_banks, 8'hA5);
    fuse_stall_max = 40;
    fuse_long_stall_word = 4;
    fuse_long_stall_cycles = 230;
    fuse_load_check(words, num_banks, 4'b0001, "stalls");
    fuse_stall_max = 0;
    fuse_long_stall_word = -1;

    // fuse_valid tied low: time-out
    fuse_absent = 1;
    hresetn = 0;
    traffic_stop = 1;
    reset_with_accesses(16, CPU, word_address(4, 4), word_address(1, 1), write_result, read_result);
    release_edge = write_result.e0 - 1;
    if (fuse_end_edge - release_edge > 256 + 16)
      fail($sformatf("time-out took %0d cycles", fuse_end_edge - release_edge));
    if (read_result.done_edge < fuse_end_edge)
      fail("data transfer finished before the time-out");
    fuse_load_check(words, 0, 4'b0011, "fuse_valid low");
    fuse_absent = 0;

    // stream ending early: time-out after two bank words
    fuse_program(num_banks, 8'hA5);
    fuse_length = 3;
    fuse_load_check(words, 2, 4'b0011, "stream ends after two words");

    // bad headers and an empty stream
    for (int n = 0; n < 3; n++) begin
      fuse_program(n == 0 ? num_banks : n == 1 ? num_banks + 1 : 0, n == 0 ? 8'h5A : 8'hA5);
      fuse_load_check(words, 0, n < 2 ? 4'b0101 : 4'b0001,
                      n == 0 ? "bad signature" : n == 1 ? "more bank words than banks" : "no bank words");
    end

    // bad parity in either half of one bank word
    for (int n = 0; n < 2; n++) begin
      fuse_program(num_banks, 8'hA5);
      bad = $urandom_range(1, num_banks - 2);
      corrupt = words[bad] ^ (n == 0 ? 16'h0080 : 16'h8000);
      fuse_words[1 + bad] = corrupt;
      fuse_load_check(words, bad, 4'b1001, $sformatf("bad parity in bank word %0d", bad));
      fuse_words[1 + bad] = words[bad];
    end

    // hresetn at each word of the stream (R10)
    fuse_program(num_banks, 8'hA5);
    fuse_stall_max = 2;
    for (int k = 0; k <= num_banks + 1; k++) begin
      hresetn = 0;
      tick(16);
      hresetn = 1;
      while (fuse_taken < k && fuse_loading)
        tick();
      hresetn = 0;
      fuse_load_check(words, num_banks, 4'b0001, $sformatf("hresetn after word %0d", k));
    end
    fuse_stall_max = 0;
    read_back(0, num_banks - 1, 1);
    if (fuse_ready_gaps > 0)
      fail($sformatf("fuse_ready fell %0d times before its load ended", fuse_ready_gaps));
  endtask

  // failing columns of one bank as FAIL_HI and FAIL_LO
  task automatic check_fail_map(input int bank, input logic [40:0] expected, input string what);
    reg_expect(R_FAIL + 12'(8 * bank), expected[31:0], 32'hFFFF_FFFF, $sformatf("%s: FAIL_LO %0d", what, bank));
    reg_expect(R_FAIL + 12'(8 * bank + 4), {23'd0, expected[40:32]}, 32'h1FF, $sformatf("%s: FAIL_HI %0d", what, bank));
  endtask

  // A repair word must name exactly the expected columns on working spares, with good parity.
  function automatic bit repair_word_covers(logic [15:0] word, logic [40:0] columns, bit spare0_bad, bit spare1_bad);
    logic [40:0] covered;
    covered = '0;
    if (word[7] != ^word[6:0] || word[15] != ^word[14:8])
      return 0;
    if (word[6]) begin
      if (spare0_bad || word[5:0] > 38)
        return 0;
      covered[word[5:0]] = 1;
    end else if (word[7:0] != 0)
      return 0;
    if (word[14]) begin
      if (spare1_bad || word[13:8] > 38)
        return 0;
      if (covered[word[13:8]])
        return 0;
      covered[word[13:8]] = 1;
    end else if (word[15:8] != 0)
      return 0;
    return covered == columns;
  endfunction

  function automatic logic [40:0] bank_faults(int bank);
    return stuck_at_0[bank][40:0] | stuck_at_1[bank][40:0];
  endfunction

  function automatic int count_ones(logic [40:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 41; i++)
      count += value[i];
    return count;
  endfunction

  // columns the analyzer repairs
  function automatic logic [40:0] columns_repaired(logic [40:0] faults);
    logic [40:0] columns;
    int spares;
    spares = int'(!faults[39]) + int'(!faults[40]);
    columns = '0;
    for (int c = 0; c < 39; c++)
      if (faults[c] && spares > 0) begin
        columns[c] = 1;
        spares--;
      end
    return columns;
  endfunction

  // results of a faulty March
  task automatic check_march_faults(input string what, output logic [15:0] analyzer [16]);
    logic [15:0] failed;
    logic [15:0] repairable;
    logic [15:0] spare_failed;
    logic [31:0] value;
    failed = '0;
    repairable = '0;
    spare_failed = '0;
    for (int b = 0; b < 16; b++)
      analyzer[b] = '0;
    for (int b = 0; b < num_banks; b++) begin
      logic [40:0] faults;
      faults = bank_faults(b);
      failed[b] = |faults;
      repairable[b] = count_ones(faults) <= 2;
      spare_failed[b] = |faults[40:39];
      check_fail_map(b, faults, what);
      reg_read(R_REPAIR + 12'(4 * b), value);
      analyzer[b] = value[31:16];
      if (!repair_word_covers(analyzer[b], columns_repaired(faults), faults[39], faults[40]))
        fail($sformatf("%s: analyzer word %04h of bank %0d, failing columns %011h", what, analyzer[b], b, faults));
    end
    reg_expect(R_BIST_RESULT, {all_banks(), failed}, 32'hFFFF_FFFF, {what, ": BIST_RESULT"});
    reg_expect(R_BIST_REPAIRABLE, {spare_failed, repairable}, 32'hFFFF_FFFF, {what, ": BIST_REPAIRABLE"});
  endtask

  // results of a steered March
  // A repaired column is judged through its spare, a spare in use is left out, and a failed spare not
  // in use may be reported.
  task automatic check_steered_faults(input logic [15:0] words [16], input string what);
    logic [15:0] must_fail;
    logic [15:0] may_fail;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    must_fail = '0;
    may_fail = '0;
    for (int b = 0; b < num_banks; b++) begin
      logic [40:0] faults;
      logic [40:0] expected;
      logic [40:0] optional;
      logic [40:0] map;
      faults = bank_faults(b);
      expected = {2'b00, faults[38:0]};
      optional = '0;
      if (words[b][6])
        expected[words[b][5:0]] = faults[39];
      else
        optional[39] = faults[39];
      if (words[b][14])
        expected[words[b][13:8]] = faults[40];
      else
        optional[40] = faults[40];
      reg_read(R_FAIL + 12'(8 * b), low);
      reg_read(R_FAIL + 12'(8 * b + 4), high);
      map = {high[8:0], low};
      if ((map & ~optional) !== expected)
        fail($sformatf("%s: bank %0d fails columns %011h, expected %011h (repair word %04h)", what, b, map,
                       expected, words[b]));
      must_fail[b] = |expected;
      may_fail[b] = |optional;
    end
    reg_read(R_BIST_RESULT, value);
    if (value[31:16] !== all_banks() || (value[15:0] & ~may_fail) !== must_fail)
      fail($sformatf("%s: BIST_RESULT %08h, banks failing %04h, maybe %04h", what, value, must_fail, may_fail));
  endtask

  // traffic through the spares
  // The pattern sets both repaired columns and clears their neighbours at index distance 1 and 4, so a
  // spare that copies or steers the wrong column shows.
  task automatic spare_traffic(input int bank, input logic [15:0] word, input bit thorough);
    logic [31:0] pattern;
    logic [31:0] value;
    int steps;
    pattern = $urandom();
    for (int k = 0; k < 2; k++) begin
      int column;
      column = k == 0 ? int'(word[5:0]) : int'(word[13:8]);
      if (column < 32) begin
        pattern[column] = 1'b1;
        if ((column ^ 1) < 32)
          pattern[column ^ 1] = 1'b0;
        if ((column ^ 4) < 32)
          pattern[column ^ 4] = 1'b0;
      end
    end
    steps = thorough ? 12 : 4;
    for (int n = 0; n < steps; n++) begin
      logic [13:0] addr;
      logic [31:0] data;
      logic [2:0] size;
      int column;
      int writer;
      result_t res;
      writer = n % 2;
      column = n < 8 ? int'(n < 4 ? word[5:0] : word[13:8]) : 0;
      case (n)
        0, 1: data = n == 0 ? pattern : ~pattern;
        2, 3: data = n == 2 ? ~pattern : pattern;
        4, 6: data = column < 32 ? 32'd1 << column : $urandom();
        5, 7: data = column < 32 ? 32'd1 << (column ^ 1) : $urandom();
        default: data = $urandom();
      endcase
      size = n >= 10 ? 3'd0 : 3'd2;
      addr = word_address(bank, $urandom_range(0, 255));
      if (size == 3'd0)
        write_word(writer, addr, $urandom());
      access(writer, 1, addr | (size == 3'd0 ? 14'($urandom_range(0, 3)) : 14'd0), size, data, res);
      read_word(1 - writer, addr, value);
    end
  endtask

  // mostly repairable faults
  function automatic void repairable_faults();
    clear_faults();
    stuck_at_1[0] = 48'd1 << 4;
    stuck_at_0[1] = 48'd1 << 7;
    stuck_at_1[2] = 48'd1 << 13;
    stuck_at_0[2] = 48'd1 << 22;
    stuck_at_0[3] = 48'd1 << 33;
    stuck_at_1[3] = 48'd1 << 39;
    stuck_at_1[4] = 48'd1 << 38;
    stuck_at_1[5] = 48'd1 << 20;
    stuck_at_0[5] = 48'd1 << 35;
    stuck_at_1[6] = (48'd1 << 39) | (48'd1 << 11);
    stuck_at_0[7] = 48'd1 << 5;
    stuck_at_1[7] = 48'd1 << 40;
    stuck_at_0[8] = 48'd1 << 39;
    stuck_at_1[8] = 48'd1 << 40;
    stuck_at_1[9] = (48'd1 << 3) | (48'd1 << 17) | (48'd1 << 30);
    stuck_at_0[10] = 48'd1 << 6;
    stuck_at_1[10] = 48'd1 << 29;
    stuck_at_1[11] = 48'd1 << 12;
    stuck_at_0[12] = 48'd1 << 0;
    stuck_at_1[12] = 48'd1 << 1;
    stuck_at_0[13] = 48'd1 << 36;
    stuck_at_1[13] = 48'd1 << 15;
  endfunction

  // every column failing somewhere
  function automatic void every_column_faults();
    clear_faults();
    for (int c = 0; c < 41; c++)
      if (c % 2 == 1) begin
        stuck_at_1[c % 4][c] = 1'b1;
        stuck_at_0[4 + c % (num_banks - 4)][c] = 1'b1;
      end else begin
        stuck_at_0[c % 4][c] = 1'b1;
        stuck_at_1[4 + c % (num_banks - 4)][c] = 1'b1;
      end
  endfunction

  // spare column sets
  // Over the 39 sets every bank has each logical column on each spare once.
  function automatic void spare_set(int set, output logic [15:0] words [16]);
    clear_faults();
    for (int b = 0; b < 16; b++)
      words[b] = '0;
    for (int b = 0; b < num_banks; b++) begin
      int column0;
      int column1;
      column0 = (set + 3 * b) % 39;
      column1 = (column0 + 20) % 39;
      words[b] = repair_word(column0, 1, column1, 1);
      if ((b + set) % 2 == 1)
        stuck_at_1[b][column0] = 1'b1;
      else
        stuck_at_0[b][column0] = 1'b1;
      if ((b + set) % 3 == 0)
        stuck_at_0[b][column1] = 1'b1;
      else
        stuck_at_1[b][column1] = 1'b1;
    end
  endfunction

  // 9. column faults, repair words, fuse load and retest
  task automatic test_repair();
    logic [15:0] analyzer [16];
    logic [15:0] words [16];
    logic [31:0] value;
    logic [255:0] chain;
    int cycles;

    // two faulty Marches
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        every_column_faults();
        reg_write(R_BIST_CFG, $urandom_range(0, 3));
      end else begin
        repairable_faults();
        reg_write(R_BIST_CFG, 32'h0);

        // faults reach the data path as corrected errors before repair
        reg_write(R_ECC_COUNT, 32'h0);
        write_word(CPU, word_address(1, 3), 32'h0000_0080);
        read_word(DMA, word_address(1, 3), value);
        reg_expect(R_ECC_COUNT, 32'h0001_0000, 32'hFFFF_FFFF, "corrected read of a faulty column");
      end
      run_march(cycles);
      check_march_faults(pass == 0 ? "every column failing" : "repairable faults", analyzer);
    end
    tap_read(IR_REPAIR, 16 * num_banks, chain);
    for (int b = 0; b < num_banks; b++)
      if (chain[16 * b +: 16] !== analyzer[b])
        fail($sformatf("TAP REPAIR word %0d reads %04h, register %04h", b, chain[16 * b +: 16], analyzer[b]));

    // apply the analyzer's words, then data through the spares
    reg_write(R_BIST_CMD, 32'h4);
    tick(4);
    for (int b = 0; b < num_banks; b++) begin
      reg_expect(R_REPAIR + 12'(4 * b), {16'h0, analyzer[b]}, 32'h0000_FFFF, $sformatf("applied word %0d", b));
      repair_changed(b, analyzer[b]);
    end
    reg_write(R_ECC_COUNT, 32'h0);
    for (int b = 0; b < num_banks; b++)
      if (count_ones(bank_faults(b)) <= 2)
        spare_traffic(b, analyzer[b], 1);
    reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "reads through applied repair");

    // fuse loads
    // The analyzer's words come first, then the spare column sets.
    for (int set = -1; set < 39; set++) begin
      string what;
      what = set < 0 ? "analyzer words from the fuses" : $sformatf("spare columns, set %0d", set);
      if (set < 0)
        words = analyzer;
      else
        spare_set(set, words);
      fuse_program(num_banks, 8'hA5);
      for (int b = 0; b < num_banks; b++)
        fuse_words[1 + b] = words[b];
      fuse_load_check(words, num_banks, 4'b0001, what);

      // steered retests
      // The first has spare 0 of bank 9 failing in use, the second a checkerboard.
      if (set < 1) begin
        if (set < 0) begin
          reg_expect(R_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after hresetn");
          reg_expect(R_BIST_REPAIRABLE, 32'h0, 32'hFFFF_FFFF, "BIST_REPAIRABLE after hresetn");
          for (int b = 0; b < num_banks; b++) begin
            check_fail_map(b, '0, "after hresetn");
            reg_expect(R_REPAIR + 12'(4 * b), 32'h0, 32'hFFFF_0000, $sformatf("analyzer word %0d after hresetn", b));
          end
        end
        stuck_at_0[9][39] = set < 0;
        reg_write(R_CTRL, 32'h2);
        reg_write(R_BIST_CFG, set < 0 ? 32'h0 : 32'h1);
        run_march(cycles);
        check_steered_faults(words, set < 0 ? "retest" : "checkerboard March through the steering");
        stuck_at_0[9][39] = 1'b0;
        reg_write(R_BIST_CFG, 32'h0);
      end

      // traffic through the spares
      reg_write(R_ECC_COUNT, 32'h0);
      for (int b = 0; b < num_banks; b++)
        if (count_ones(bank_faults(b)) <= 2)
          spare_traffic(b, words[b], set < 3);
      reg_expect(R_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, {"reads through repaired columns: ", what});
      if (set < 0) begin
        for (int n = 0; n < 8; n++) begin
          logic [13:0] addr;
          addr = word_address(9, n);
          write_word(CPU, addr, 32'h0);
          read_word(DMA, addr, value);
        end
        reg_expect(R_ECC_COUNT, 32'h0008_0000, 32'hFFFF_FFFF, "corrected reads of the unrepaired column");
      end
    end
    clear_faults();
  endtask

  // 10. a March started while DMA streams
  task automatic test_march_close();
    longint start;
    logic [31:0] value;
    int cycles;
    bit closed_seen;
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 16);
    reg_write(R_IRQ_STATUS, 32'h1FF);
    reg_write(R_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    traffic_stop = 0;
    closed_seen = 0;
    fork
      random_traffic(DMA, 100000, 0, num_banks - 1, 0, 1);
      random_traffic(CPU, 100000, 0, num_banks - 1, 3, 1);
      begin
        tick(150);
        set_modes(0, 15, BANK_FUZZY);
        reg_write(R_BIST_CMD, 32'h1);
        start = edge_count;
        while (!closed_seen && edge_count - start < 200) begin
          reg_read(R_STATUS, value);
          closed_seen = value[ST_PORTS_CLOSED];
        end
        if (!closed_seen)
          fail("ports_closed not set after the March command");
        set_modes(0, 15, BANK_CLOSED);
        // the March needs 2,560 cycles at least, so the ports stay closed until then
        while (edge_count - start < 2500 && bank_mode[0] == BANK_CLOSED) begin
          reg_read(R_STATUS, value);
          if (!value[ST_BIST_BUSY]) begin
            set_modes(0, 15, BANK_FUZZY);
            fail($sformatf("March ended %0d cycles after its command", edge_count - start));
          end
        end
        set_modes(0, 15, BANK_FUZZY);
        while (reg_irq !== 1'b1 && edge_count - start < 4000)
          tick();
        if (reg_irq !== 1'b1)
          fail("March with traffic not done after 4,000 cycles");
        set_modes(0, 15, BANK_FUZZY);
        all_unknown(0, 15);
        tick(10);
        set_modes(0, 15, BANK_OPEN);
        reg_expect(R_STATUS, 32'h10, 32'h98, "STATUS after the March");
        tick(200);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    reg_expect(R_BIST_RESULT, {all_banks(), 16'h0}, 32'hFFFF_FFFF, "March under traffic");
    for (int b = 0; b < num_banks; b++)
      fill_words(b, $urandom_range(0, 255), 4);
    read_back(0, num_banks - 1, 1);
  endtask

  // 11. ordering on a busy bank, and the wait bound of the bank under transparent test

  typedef struct {
    logic [31:0] data;
    logic [3:0]  lanes;
    longint      edge_index;
  } posted_t;

  int ordering_misses = 0;

  function automatic void ordering_miss(string message);
    ordering_misses++;
    if (ordering_misses <= 4)
      fail(message);
  endfunction

  function automatic posted_t posted(result_t res, logic [13:0] addr, logic [2:0] size, logic [31:0] data);
    posted_t w;
    w.data = data;
    w.lanes = byte_lanes(addr, size);
    w.edge_index = res.done_edge;
    return w;
  endfunction

  // the word after the first `count` of two writes, in the order of acknowledgement and the CPU's first
  // at one edge
  function automatic logic [31:0] ordered_word(logic [31:0] prior, posted_t cpu_write, posted_t dma_write,
                                              int count);
    posted_t first;
    posted_t second;
    logic [31:0] value;
    first = cpu_write;
    second = dma_write;
    if (dma_write.edge_index < cpu_write.edge_index) begin
      first = dma_write;
      second = cpu_write;
    end
    value = prior;
    if (count > 0)
      value = merge_lanes(value, first.data, first.lanes);
    if (count > 1)
      value = merge_lanes(value, second.data, second.lanes);
    return value;
  endfunction

  // A read whose address phase ends at e0 sees every write acknowledged by then and may see later ones.
  function automatic bit read_fits(logic [31:0] value, logic [31:0] prior, posted_t cpu_write, posted_t dma_write,
                                   longint e0);
    int seen;
    seen = int'(cpu_write.edge_index <= e0) + int'(dma_write.edge_index <= e0);
    for (int count = seen; count <= 2; count++)
      if (ordered_word(prior, cpu_write, dma_write, count) == value)
        return 1;
    return 0;
  endfunction

  // a word whose value the bench knows exactly, written first if needed
  task automatic exact_word(input logic [13:0] addr, output logic [31:0] value);
    word_t w;
    w = memory_model[addr[13:10]][addr[9:2]];
    if (!w.known || w.poisoned || w.count != 1) begin
      write_word(CPU, addr, $urandom());
      tick(10);
      w = memory_model[addr[13:10]][addr[9:2]];
    end
    value = w.value[0];
  endtask

  // both ports read the word back once the writes have retired
  task automatic check_final_word(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] cpu_value;
    logic [31:0] dma_value;
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(10);
    read_word(CPU, addr, cpu_value);
    read_word(DMA, addr, dma_value);
    if (cpu_value !== expected || dma_value !== expected)
      ordering_miss($sformatf("%s: CPU reads %08h and DMA %08h, expected %08h", what, cpu_value, dma_value, expected));
    directed_word[addr[13:10]][addr[9:2]] = 0;
    memory_model[addr[13:10]][addr[9:2]] = (cpu_value === expected && dma_value === expected) ?
                                           word_value(expected) : word_unknown();
  endtask

  task automatic transparent_stopped();
    logic [31:0] value;
    int cycles;
    reg_read(R_STATUS, value);
    if (value[ST_TBIST_BUSY]) begin
      reg_write(R_BIST_CMD, 32'h8);
      wait_status(ST_TBIST_BUSY, 0, 60, cycles);
    end
  endtask

  task automatic transparent_running();
    logic [31:0] value;
    reg_read(R_STATUS, value);
    if (!value[ST_TBIST_BUSY])
      reg_write(R_BIST_CMD, 32'h2);
  endtask

  function automatic string size_name(logic [2:0] size);
    case (size)
      3'd0: return "byte";
      3'd1: return "halfword";
      default: return "word";
    endcase
  endfunction

  function automatic logic [13:0] lane_address(logic [13:0] addr, logic [2:0] size);
    if (size == 3'd0)
      return addr | 14'($urandom_range(0, 3));
    if (size == 3'd1)
      return addr | 14'(2 * $urandom_range(0, 1));
    return addr;
  endfunction

  // Same-edge writes on a busy bank, fault 16 of the pipeline model
  // A busy pattern of both ports on other words of the bank starts at one edge, and after `offset` idle
  // cycles one port writes the whole word X and the other a byte or halfword of it, again from one edge.
  // Pattern 4 is the model's trace: the test restarts on word 0, both ports write that word at one edge
  // `delay` cycles later, and the pair follows once the first writes are retiring.
  int same_edge_cases = 0;
  int same_edge_acks = 0;
  int same_edge_by_pattern [5] = '{default: 0};

  task automatic busy_same_edge(input int bank, input int pattern, input int offset, input int kind, input int delay);
    int word_port;
    int index;
    logic [13:0] x;
    logic [13:0] a;
    logic [13:0] b;
    logic [13:0] part_addr;
    logic [2:0] part_size;
    logic [31:0] prior;
    logic [31:0] word_data;
    logic [31:0] part_data;
    logic [31:0] expected;
    posted_t cpu_write;
    posted_t dma_write;
    posted_t first_cpu;
    posted_t first_dma;
    result_t res [2];
    result_t reads [2];
    int ids [2];
    int read_ids [2];
    string what;

    word_port = kind == 2 ? DMA : CPU;
    part_size = kind == 1 ? 3'd1 : kind == 0 ? 3'd0 : 3'($urandom_range(0, 1));
    index = pattern == 4 ? 0 : $urandom_range(1, 255);
    x = word_address(bank, index);
    a = word_address(bank, (index + $urandom_range(1, 127)) % 256);
    b = word_address(bank, (index + $urandom_range(128, 254)) % 256);
    if (pattern == 4)
      transparent_stopped();
    else
      transparent_running();
    exact_word(x, prior);
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(6);
    directed_word[bank][index] = 1;

    // busy pattern
    case (pattern)
      0: begin
        void'(issue(CPU, 1, a, 3'd2, $urandom()));
        void'(issue(DMA, 1, lane_address(b, 3'd0), 3'd0, $urandom()));
      end
      1: begin
        void'(issue(CPU, 1, lane_address(a, 3'd0), 3'd0, $urandom()));
        void'(issue(DMA, 1, b, 3'd2, $urandom()));
      end
      2: begin
        void'(issue(CPU, 1, lane_address(a, 3'd1), 3'd1, $urandom()));
        void'(issue(DMA, 1, lane_address(b, 3'd0), 3'd0, $urandom()));
      end
      3: begin
        void'(issue(CPU, 0, a, 3'd2, '0));
        void'(issue(DMA, 1, lane_address(b, 3'd0), 3'd0, $urandom()));
      end
      default: begin
        logic [31:0] cpu_first;
        logic [31:0] dma_first;
        result_t first_res [2];
        void'(issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2));
        tick(delay);
        cpu_first = $urandom();
        dma_first = $urandom();
        ids[CPU] = issue(CPU, 1, x, 3'd2, cpu_first);
        ids[DMA] = issue(DMA, 1, x, 3'd2, dma_first);
        wait_result(ids[CPU], first_res[CPU]);
        wait_result(ids[DMA], first_res[DMA]);
        first_cpu = posted(first_res[CPU], x, 3'd2, cpu_first);
        first_dma = posted(first_res[DMA], x, 3'd2, dma_first);
        prior = ordered_word(prior, first_cpu, first_dma, 2);
      end
    endcase
    wait_port_idle(CPU);
    wait_port_idle(DMA);

    // the pair, then a read of X by each port
    word_data = ~prior ^ ($urandom() & 32'h7F7F7F7F);
    part_data = $urandom();
    part_addr = lane_address(x, part_size);
    issue_idle(CPU, offset);
    issue_idle(DMA, offset);
    ids[word_port] = issue(word_port, 1, x, 3'd2, word_data);
    ids[1 - word_port] = issue(1 - word_port, 1, part_addr, part_size, part_data);
    read_ids[CPU] = issue(CPU, 0, x, 3'd2, '0);
    read_ids[DMA] = issue(DMA, 0, x, 3'd2, '0);
    for (int p = 0; p < 2; p++)
      wait_result(ids[p], res[p]);
    for (int p = 0; p < 2; p++)
      wait_result(read_ids[p], reads[p]);
    if (word_port == CPU) begin
      cpu_write = posted(res[CPU], x, 3'd2, word_data);
      dma_write = posted(res[DMA], part_addr, part_size, part_data);
    end else begin
      cpu_write = posted(res[CPU], part_addr, part_size, part_data);
      dma_write = posted(res[DMA], x, 3'd2, word_data);
    end
    same_edge_cases++;
    if (res[CPU].done_edge == res[DMA].done_edge) begin
      same_edge_acks++;
      same_edge_by_pattern[pattern]++;
    end

    // every readback
    what = $sformatf("bank %0d pattern %0d offset %0d delay %0d: %s word %08h and %s %s %08h at %04h, prior %08h, acknowledged at %0d (CPU) and %0d (DMA)",
                     bank, pattern, offset, delay, port_name(word_port), word_data, port_name(1 - word_port),
                     size_name(part_size), part_data, part_addr, prior, res[CPU].done_edge,
                     res[DMA].done_edge);
    for (int p = 0; p < 2; p++)
      if (reads[p].error || !read_fits(reads[p].rdata, prior, cpu_write, dma_write, reads[p].e0))
        ordering_miss($sformatf("%s: %s read from edge %0d returned %s %08h", what, port_name(p), reads[p].e0,
                                response_name(reads[p].error), reads[p].rdata));
    expected = ordered_word(prior, cpu_write, dma_write, 2);
    check_final_word(x, expected, what);
  endtask

  // Byte writes of both ports to word 0 of the bank under test, as the test restarts on that word
  // The variants set which port reads the word and how the writes are placed. Every read must end within
  // the bound of the tested bank, which the scoreboard checks, and return an ordered value.
  int tested_worst = 0;
  string tested_worst_case = "none";

  task automatic tested_word_case(input int bank, input int offset, input int variant);
    logic [13:0] x;
    logic [13:0] cpu_addr;
    logic [13:0] dma_addr;
    logic [2:0] cpu_size;
    logic [2:0] dma_size;
    logic [31:0] prior;
    logic [31:0] cpu_data;
    logic [31:0] dma_data;
    posted_t cpu_write;
    posted_t dma_write;
    int write_ids [2];
    int read_ids [4];
    int read_ports [4];
    int reads;
    result_t res;
    result_t write_res [2];
    string what;

    x = word_address(bank, 0);
    cpu_size = 3'((offset + variant) % 3 == 2);
    dma_size = 3'((offset + 2 * variant) % 3 == 2);
    cpu_addr = lane_address(x, cpu_size);
    dma_addr = lane_address(x, dma_size);
    // overlapping lanes in half the cases, so the order of the two writes shows in the word
    if (offset % 2 == 0)
      dma_addr = cpu_size == dma_size ? cpu_addr : {cpu_addr[13:1], dma_size == 3'd1 ? 1'b0 : dma_addr[0]};
    cpu_data = $urandom();
    dma_data = $urandom();
    transparent_stopped();
    exact_word(x, prior);
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(6);
    directed_word[bank][0] = 1;

    void'(issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2));
    tick(offset);
    reads = 0;
    if (variant == 4)
      issue_idle(CPU, 1);
    if (variant == 3)
      issue_idle(DMA, 1);
    if (variant == 5) begin
      read_ids[reads] = issue(CPU, 0, x, 3'd2, '0);
      read_ports[reads] = CPU;
      reads++;
    end
    write_ids[CPU] = issue(CPU, 1, cpu_addr, cpu_size, cpu_data);
    write_ids[DMA] = issue(DMA, 1, dma_addr, dma_size, dma_data);
    if (variant != 1 && variant != 4) begin
      read_ids[reads] = issue(CPU, 0, x, 3'd2, '0);
      read_ports[reads] = CPU;
      reads++;
    end
    if (variant == 1 || variant == 2 || variant == 4 || variant == 5) begin
      read_ids[reads] = issue(DMA, 0, x, 3'd2, '0);
      read_ports[reads] = DMA;
      reads++;
    end
    for (int p = 0; p < 2; p++)
      wait_result(write_ids[p], write_res[p]);
    cpu_write = posted(write_res[CPU], cpu_addr, cpu_size, cpu_data);
    dma_write = posted(write_res[DMA], dma_addr, dma_size, dma_data);
    what = $sformatf("bank %0d offset %0d variant %0d: CPU %s %08h at %04h acknowledged at %0d, DMA %s %08h at %04h at %0d, prior %08h",
                     bank, offset, variant, size_name(cpu_size), cpu_data, cpu_addr,
                     cpu_write.edge_index, size_name(dma_size), dma_data, dma_addr,
                     dma_write.edge_index, prior);
    for (int n = 0; n < reads; n++) begin
      wait_result(read_ids[n], res);
      if (!res.error && res.latency > tested_worst) begin
        tested_worst = res.latency;
        tested_worst_case = $sformatf("%s read from edge %0d to %0d, %s", port_name(read_ports[n]), res.e0,
                                      res.done_edge, what);
      end
      if (res.latency > READ_BOUND_TESTED)
        $display("note: %s read of the tested word took %0d cycles, from edge %0d to %0d; %s", port_name(read_ports[n]),
                 res.latency, res.e0, res.done_edge, what);
      if (res.error || !read_fits(res.rdata, prior, cpu_write, dma_write, res.e0))
        ordering_miss($sformatf("%s: %s read from edge %0d returned %s %08h", what, port_name(read_ports[n]), res.e0,
                                response_name(res.error), res.rdata));
    end
    check_final_word(x, ordered_word(prior, cpu_write, dma_write, 2), what);
  endtask

  // The full pipeline model's trace: a DMA byte write of the tested word and a CPU byte write behind
  // it, a DMA read of the word that waits for both, and CPU reads of another word of the bank that take
  // the free cycles, until the test reaches its next word and takes three more.
  task automatic tested_word_chain(input int bank, input int offset, input int cpu_delay, input int first_gap,
                                   input int second_gap);
    logic [13:0] x;
    logic [13:0] y;
    logic [13:0] cpu_addr;
    logic [13:0] dma_addr;
    logic [31:0] prior;
    logic [31:0] cpu_data;
    logic [31:0] dma_data;
    posted_t cpu_write;
    posted_t dma_write;
    int write_ids [2];
    int read_ids [2];
    result_t res;
    result_t write_res [2];
    string what;

    x = word_address(bank, 0);
    y = word_address(bank, $urandom_range(16, 255));
    cpu_addr = lane_address(x, 3'd0);
    dma_addr = cpu_addr;
    cpu_data = $urandom();
    dma_data = $urandom();
    transparent_stopped();
    exact_word(x, prior);
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(6);
    directed_word[bank][0] = 1;

    void'(issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2));
    tick(offset);
    write_ids[DMA] = issue(DMA, 1, dma_addr, 3'd0, dma_data);
    read_ids[DMA] = issue(DMA, 0, x, 3'd2, '0);
    issue_idle(CPU, cpu_delay);
    write_ids[CPU] = issue(CPU, 1, cpu_addr, 3'd0, cpu_data);
    issue_idle(CPU, first_gap);
    void'(issue(CPU, 0, y, 3'd2, '0));
    issue_idle(CPU, second_gap);
    void'(issue(CPU, 0, y, 3'd2, '0));
    read_ids[CPU] = issue(CPU, 0, x, 3'd2, '0);
    for (int p = 0; p < 2; p++)
      wait_result(write_ids[p], write_res[p]);
    cpu_write = posted(write_res[CPU], cpu_addr, 3'd0, cpu_data);
    dma_write = posted(write_res[DMA], dma_addr, 3'd0, dma_data);
    what = $sformatf("bank %0d offset %0d, CPU %0d later, gaps %0d and %0d: DMA byte %08h at %04h acknowledged at %0d, CPU byte %08h at %04h at %0d, prior %08h",
                     bank, offset, cpu_delay, first_gap, second_gap, dma_data, dma_addr, dma_write.edge_index,
                     cpu_data, cpu_addr, cpu_write.edge_index, prior);
    for (int p = 1; p >= 0; p--) begin
      wait_result(read_ids[p], res);
      if (!res.error && res.latency > tested_worst) begin
        tested_worst = res.latency;
        tested_worst_case = $sformatf("%s read from edge %0d to %0d, %s", port_name(p), res.e0, res.done_edge, what);
      end
      if (res.latency > READ_BOUND_TESTED)
        $display("note: %s read of the tested word took %0d cycles, from edge %0d to %0d; %s", port_name(p),
                 res.latency, res.e0, res.done_edge, what);
      if (res.error || !read_fits(res.rdata, prior, cpu_write, dma_write, res.e0))
        ordering_miss($sformatf("%s: %s read from edge %0d returned %s %08h", what, port_name(p), res.e0,
                                response_name(res.error), res.rdata));
    end
    check_final_word(x, ordered_word(prior, cpu_write, dma_write, 2), what);
  endtask

  // The chain of Worst read wait: the test reads word X, the DMA posts a byte write of X and reads it,
  // and the CPU posts a byte write of X behind the DMA's. A CPU read of another word Y, issued
  // `read_gap` cycles after the CPU write (none for a negative gap), meets the CPU's urgent buffer. The
  // tails add a word write and a read, or two reads, of other words after Y, `tail_gap` idle cycles on.
  int owner_chain_cases = 0;
  int owner_chain_worst = 0;
  string owner_chain_worst_case = "none";

  task automatic owner_read_chain(input int bank, input int offset, input int cpu_delay, input int read_gap,
                                  input int tail, input int tail_gap, output int latency, output bit y_just_ahead);
    logic [13:0] x;
    logic [13:0] y;
    logic [13:0] z;
    logic [13:0] cpu_addr;
    logic [13:0] dma_addr;
    logic [31:0] prior;
    logic [31:0] cpu_data;
    logic [31:0] dma_data;
    posted_t cpu_write;
    posted_t dma_write;
    int write_ids [2];
    int dma_read;
    int y_read;
    result_t res;
    result_t y_res;
    result_t write_res [2];
    string what;

    x = word_address(bank, 0);
    y = word_address(bank, $urandom_range(2, 15));
    z = word_address(bank, $urandom_range(128, 254));
    cpu_addr = lane_address(x, 3'd0);
    dma_addr = lane_address(x, 3'd0);
    cpu_data = $urandom();
    dma_data = $urandom();
    transparent_stopped();
    exact_word(x, prior);
    wait_port_idle(CPU);
    wait_port_idle(DMA);
    tick(6);
    directed_word[bank][0] = 1;

    void'(issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2));
    tick(offset);
    write_ids[DMA] = issue(DMA, 1, dma_addr, 3'd0, dma_data);
    issue_idle(DMA, 1);
    dma_read = issue(DMA, 0, x, 3'd2, '0);
    issue_idle(CPU, cpu_delay);
    write_ids[CPU] = issue(CPU, 1, cpu_addr, 3'd0, cpu_data);
    if (read_gap >= 0) begin
      issue_idle(CPU, read_gap);
      y_read = issue(CPU, 0, y, 3'd2, '0);
    end
    if (tail > 0) begin
      issue_idle(CPU, tail_gap);
      if (tail == 1)
        void'(issue(CPU, 1, z, 3'd2, $urandom()));
      else
        void'(issue(CPU, 0, z, 3'd2, '0));
      void'(issue(CPU, 0, z + 14'd4, 3'd2, '0));
    end
    for (int p = 0; p < 2; p++)
      wait_result(write_ids[p], write_res[p]);
    cpu_write = posted(write_res[CPU], cpu_addr, 3'd0, cpu_data);
    dma_write = posted(write_res[DMA], dma_addr, 3'd0, dma_data);
    wait_result(dma_read, res);
    latency = res.latency;
    y_just_ahead = 0;
    if (read_gap >= 0) begin
      wait_result(y_read, y_res);
      y_just_ahead = y_res.done_edge - longint'(y_res.error) == res.done_edge - longint'(res.error) - 1;
    end
    what = $sformatf("bank %0d offset %0d, CPU %0d later, no read of Y", bank, offset, cpu_delay);
    if (read_gap >= 0)
      what = $sformatf("bank %0d offset %0d, CPU %0d later, read of Y %0d after the CPU write, tail %0d after %0d", bank,
                       offset, cpu_delay, read_gap, tail, tail_gap);
    what = $sformatf("%s: DMA byte %08h at %04h acknowledged at %0d, CPU byte %08h at %04h at %0d, prior %08h", what,
                     dma_data, dma_addr, dma_write.edge_index, cpu_data, cpu_addr, cpu_write.edge_index, prior);
    owner_chain_cases++;
    if (!res.error && res.latency > owner_chain_worst) begin
      owner_chain_worst = res.latency;
      owner_chain_worst_case = $sformatf("DMA read from edge %0d to %0d, %s", res.e0, res.done_edge, what);
    end
    if (res.error || !read_fits(res.rdata, prior, cpu_write, dma_write, res.e0))
      ordering_miss($sformatf("%s: DMA read from edge %0d returned %s %08h", what, res.e0,
                              response_name(res.error), res.rdata));
    check_final_word(x, ordered_word(prior, cpu_write, dma_write, 2), what);
  endtask

  // While the CPU's buffer is urgent its request goes ahead of the CPU's own reads, so the read of Y
  // cannot delay the drain that the DMA read waits for. Y may still take the first cycle after the drain
  // by CPU priority, which costs the DMA read exactly one cycle. Each placement is run first without Y.
  task automatic owner_read_chains(input int bank, output int cases);
    cases = 0;
    for (int offset = 2; offset < 5; offset++)
      for (int cpu_delay = 0; cpu_delay < 3; cpu_delay++) begin
        int alone;
        int latency;
        bit y_just_ahead;
        owner_read_chain(bank, offset, cpu_delay, -1, 0, 0, alone, y_just_ahead);
        cases++;
        for (int read_gap = 8; read_gap < 13; read_gap++) begin
          owner_read_chain(bank, offset, cpu_delay, read_gap, 0, 0, latency, y_just_ahead);
          cases++;
          if (latency != alone && !(latency == alone + 1 && y_just_ahead))
            ordering_miss($sformatf("bank %0d offset %0d, CPU %0d later: the CPU read of another word %0d cycles after its byte write moved the DMA read of the word from %0d to %0d cycles",
                                    bank, offset, cpu_delay, read_gap, alone, latency));
          for (int tail = 1; tail < 3; tail++)
            for (int tail_gap = 0; tail_gap < 4; tail_gap++) begin
              owner_read_chain(bank, offset, cpu_delay, read_gap, tail, tail_gap, latency, y_just_ahead);
              cases++;
            end
        end
      end
  endtask

  // Random plans of both ports on the tested word, placed from the restart of the test
  // Each port gets two to eight transfers (byte, halfword and word writes of X, reads of X, and reads
  // and writes of another word Y, which is the test's next word in half of the plans). The word X is
  // the test's first word or its second, reached about 20 cycles after the restart. The scoreboard
  // judges every value and every wait bound.
  task automatic tested_word_plans(input int bank, input int count);
    for (int n = 0; n < count; n++) begin
      logic [13:0] x;
      logic [13:0] y;
      int offset;
      int x_reads [$];
      string plan;
      result_t res;
      x = word_address(bank, $urandom_range(0, 1));
      y = $urandom_range(0, 1) ? x + 14'd4 : word_address(bank, $urandom_range(16, 255));
      offset = x[2] ? $urandom_range(14, 34) : $urandom_range(0, 12);
      transparent_stopped();
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      tick(10);
      void'(issue(REG, 1, {2'b00, R_BIST_CMD}, 3'd2, 32'h2));
      tick(offset);
      plan = $sformatf("word %0d, other word %0d, %0d cycles after the start:", x[9:2], y[9:2], offset);
      for (int p = 0; p < 2; p++) begin
        int transfers;
        transfers = $urandom_range(2, 8);
        plan = {plan, " ", port_name(p)};
        for (int k = 0; k < transfers; k++) begin
          if ($urandom_range(0, 4) == 0) begin
            int gap;
            gap = $urandom_range(1, 4);
            issue_idle(p, gap);
            plan = {plan, $sformatf(" idle %0d", gap)};
          end
          case ($urandom_range(0, 7))
            0, 1: begin
              void'(issue(p, 1, x | 14'($urandom_range(0, 3)), 3'd0, $urandom()));
              plan = {plan, " byte X"};
            end
            2, 3: begin
              x_reads.push_back(issue(p, 0, x, 3'd2, '0));
              plan = {plan, " read X"};
            end
            4: begin
              void'(issue(p, 0, y, 3'd2, '0));
              plan = {plan, " read Y"};
            end
            5: begin
              void'(issue(p, 1, y, 3'd2, $urandom()));
              plan = {plan, " write Y"};
            end
            6: begin
              void'(issue(p, 1, x | 14'd2, 3'd1, $urandom()));
              plan = {plan, " halfword X"};
            end
            default: begin
              void'(issue(p, 1, x, 3'd2, $urandom()));
              plan = {plan, " word X"};
            end
          endcase
        end
      end
      foreach (x_reads[i]) begin
        wait_result(x_reads[i], res);
        if (!res.error && res.latency > tested_worst) begin
          tested_worst = res.latency;
          tested_worst_case = $sformatf("read from edge %0d to %0d, plan with %s", res.e0, res.done_edge, plan);
        end
      end
      wait_port_idle(CPU);
      wait_port_idle(DMA);
    end
  endtask

  task automatic test_ordering();
    int cases;

    // same-edge writes while the bank is busy
    for (int bank = 0; bank < 4; bank++) begin
      transparent_stopped();
      reg_write(R_BIST_CFG, bank << 4);
      fill_words(bank, 0, 256);
      tbist_bank[bank] = 1;
      for (int pattern = 0; pattern < 4; pattern++)
        for (int offset = 0; offset < 12; offset++)
          for (int kind = 0; kind < 3; kind++)
            busy_same_edge(bank, pattern, offset, kind, 0);
      for (int delay = 0; delay < 4; delay++)
        for (int offset = 0; offset < 24; offset++)
          busy_same_edge(bank, 4, offset, (delay + offset) % 3, delay);
      transparent_stopped();
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      tick(10);
      read_back(bank, bank, 1);
      tbist_bank[bank] = 0;
    end
    $display("same-edge writes on a busy bank: %0d cases, %0d pairs acknowledged at one edge (%0d, %0d, %0d, %0d and %0d by pattern), %0d misses",
             same_edge_cases, same_edge_acks, same_edge_by_pattern[0], same_edge_by_pattern[1],
             same_edge_by_pattern[2], same_edge_by_pattern[3], same_edge_by_pattern[4], ordering_misses);
    if (same_edge_acks < same_edge_cases / 4)
      fail($sformatf("only %0d of %0d write pairs were acknowledged at one edge", same_edge_acks, same_edge_cases));

    // byte writes of both ports to the tested word while a port reads it
    cases = 0;
    for (int bank = 0; bank < 4; bank++) begin
      transparent_stopped();
      reg_write(R_BIST_CFG, bank << 4);
      fill_words(bank, 0, 16);
      tbist_bank[bank] = 1;
      for (int offset = 0; offset < 12; offset++)
        for (int variant = 0; variant < 6; variant++) begin
          tested_word_case(bank, offset, variant);
          cases++;
        end
      transparent_stopped();
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      tick(10);
      tbist_bank[bank] = 0;
      read_back(bank, bank, 1);
    end
    begin
      int bank;
      bank = $urandom_range(0, 3);
      transparent_stopped();
      reg_write(R_BIST_CFG, bank << 4);
      fill_words(bank, 0, 16);
      tbist_bank[bank] = 1;
      for (int offset = 0; offset < 10; offset++)
        for (int cpu_delay = 0; cpu_delay < 2; cpu_delay++)
          for (int first_gap = 0; first_gap < 4; first_gap++)
            for (int second_gap = 0; second_gap < 3; second_gap++) begin
              tested_word_chain(bank, offset, cpu_delay, first_gap, second_gap);
              cases++;
            end
      begin
        int chains;
        owner_read_chains(bank, chains);
        cases += chains;
      end
      tested_word_plans(bank, 400);
      cases += 400;
      transparent_stopped();
      wait_port_idle(CPU);
      wait_port_idle(DMA);
      tick(10);
      tbist_bank[bank] = 0;
      read_back(bank, bank, 1);
    end
    $display("byte writes of both ports to the tested word: %0d cases, slowest read %0d cycles (%s)", cases,
             tested_worst, tested_worst_case);
    $display("owner's read against its urgent buffer: %0d cases, slowest DMA read %0d cycles (%s)", owner_chain_cases,
             owner_chain_worst, owner_chain_worst_case);
    $display("FIGURE tested_bank_read_max_cycles %0d", tested_read_max);
    if (ordering_misses > 4)
      fail($sformatf("%0d ordering misses in all", ordering_misses));
  endtask
