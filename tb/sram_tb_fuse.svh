// Fuse bank: restarts at its first word on every hresetn

  logic [15:0] fuse_words [0:31];
  int          fuse_length = 0;
  bit          fuse_absent = 0;
  int          fuse_stall_max = 0;
  int          fuse_position = 0;
  int          fuse_taken = 0;
  int          fuse_stall = 0;
  bit          fuse_take = 0;
  int          fuse_initial_stall = 0;
  int          fuse_long_stall_word = -1;
  int          fuse_long_stall_cycles = 0;

  function automatic void fuse_program(int count, logic [15:0] header_signature);
    fuse_words[0] = {header_signature[7:0], 8'(count)};
    fuse_length = count + 1;
  endfunction

  always @(negedge hclk) begin
    if (!hresetn) begin
      fuse_position = 0;
      fuse_taken = 0;
      fuse_take = 0;
      fuse_stall = fuse_initial_stall;
      fuse_valid = 0;
      fuse_data = $urandom();
    end else begin
      if (fuse_take) begin
        fuse_take = 0;
        fuse_position++;
        fuse_taken++;
        fuse_stall = fuse_stall_max > 0 ? $urandom_range(0, fuse_stall_max) : 0;
        if (fuse_position == fuse_long_stall_word)
          fuse_stall = fuse_long_stall_cycles;
      end
      if (fuse_stall > 0) begin
        fuse_stall--;
        fuse_valid = 0;
        fuse_data = $urandom();
      end else if (!fuse_absent && fuse_position < fuse_length) begin
        fuse_valid = 1;
        fuse_data = fuse_words[fuse_position];
      end else begin
        fuse_valid = 0;
        fuse_data = $urandom();
      end
      #(period_ns * 0.3);
      if (hresetn && fuse_valid && fuse_ready === 1'b1)
        fuse_take = 1;
      if (trace_bus)
        $display("%0d fuse valid %b data %04h ready %b position %0d", edge_count + 1, fuse_valid, fuse_data, fuse_ready,
                 fuse_position);
    end
  end
