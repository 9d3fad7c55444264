-- Bank pipeline cycle by cycle: C1 arbitration, write buffers, read-modify-write and the transparent test

const
  -- planted fault, 0 for none (make model-faults)
  FAULT: 0;

  -- cycles that contention may add to a read and to a write's acknowledgement
  -- on the tested bank, the same on a bank that the test never visits, cycles
  -- of the test's lock, cycles an access loses to the test
  READ_WAIT_LIMIT: 18;
  WRITE_WAIT_LIMIT: 36;
  OTHER_READ_WAIT_LIMIT: 13;
  OTHER_WRITE_WAIT_LIMIT: 16;
  LOCK_LIMIT: 6;
  TEST_LOSS_LIMIT: 6;

  -- cycles of the test's claim in which its first read can still be refused
  CLAIM_WAIT_LIMIT: 20;

  -- saturation of the wait counters
  COUNT_MAX: 47;

  -- cycles the test pauses after each restore
  TEST_PAUSE: 13;

  -- 0: the CPU writes whole words only; 1: both ports read and write bytes,
  -- and neither writes whole words (make model-full). All commands on both
  -- ports took half an hour.
  BYTE_WRITE_CASE: 0;

  -- 0: the test never starts, which stands for a bank without the test (make model)
  TEST_RUNS: 1;

  -- The word that the test visits, again and again. With both words one case
  -- took about 40 million states and ten minutes on four threads, so every
  -- case runs once per word (make model) and leaves out a test that moves from
  -- one word to the other.
  TESTED_WORD: 0;

type
  Port: 0 .. 1;
  Word: 0 .. 1;
  Value: 0 .. 3;
  Lane: 0 .. 1;
  Bit: 0 .. 1;
  Count: 0 .. COUNT_MAX;
  Losses: 0 .. 3;
  Stage: 0 .. 4;
  Pause: 1 .. 12;

  -- master commands: 0 idle, 1-2 read, 3-5 word write, 6-8 byte write.
  -- Only word 0 carries data. Word writes store 0 or 3 and byte writes set
  -- lane 0, so a lost lane or a stale base of a merge still shows.
  Command: 0 .. 8;

  -- test start: 0 none, 1 word 0, 2 word 1
  Start: 0 .. 2;

  Kind: enum { NONE, READ, WRITE_WORD, WRITE_BYTE };

  -- The transfer in its data phase. A read is in C1 at stage 0 and is sampled
  -- at the end of stage 4. A write with ready set has hreadyout high and is
  -- acknowledged at the next edge.
  Transfer: record
    kind: Kind;
    word: Word;
    value: Value;
    lane: Lane;
    bit: Bit;
    stage: Stage;
    ready: boolean;
    bypass: boolean;
    have: boolean;
    wait: Count;
    test_loss: Count;
    contended: boolean;
  end;

  -- B_WORD_ENCODE and B_MERGED are the encode cycles; B_READ1 to B_READ3 follow the read of a read-modify-write
  BufferState: enum { B_EMPTY, B_WORD_ENCODE, B_WORD, B_BYTE, B_READ1, B_READ2, B_READ3, B_MERGED, B_ENCODED };

  -- younger: the other port's buffer holds an older write of the word
  Buffer: record
    state: BufferState;
    word: Word;
    value: Value;
    lane: Lane;
    bit: Bit;
    younger: boolean;
    delayed: boolean;
    expect: Value;
  end;

  Line: enum { L_NONE, L_READ, L_RETIRE, L_RMW_READ, L_WRITE_BACK };
  Grant: enum { G_NONE, G_CPU, G_DMA, G_TEST };
  Destination: enum { D_NONE, D_CPU, D_DMA, D_CPU_RMW, D_DMA_RMW, D_TEST, D_TEST_BACK };

  ReadData: record
    destination: Destination;
    value: Value;
  end;

  -- T_RELEASE is the cycle after the restore, still locked, and the first of the pause
  TestState: enum { T_IDLE, T_FIRST, T_READ1, T_READ2, T_INVERT, T_BACK, T_RESTORE, T_RELEASE, T_PAUSE };
  TestOp: enum { TO_NONE, TO_FIRST, TO_INVERT, TO_BACK, TO_RESTORE };

  Test: record
    state: TestState;
    word: Word;
    saved: Value;
    held: Count;
    pause: Pause;
    claimed: Count;
  end;

  -- acknowledged writes of a word not yet in the array, oldest first
  AckQueue: record
    count: 0 .. 2;
    first: Port;
  end;

var
  memory: array [Word] of Value;
  transfer: array [Port] of Transfer;
  buffer: array [Port] of Buffer;
  dma_losses: Losses;
  urgent_flag: array [Port] of boolean;
  test: Test;

  -- the test's claim of the bank, and at the address phases the claim of the
  -- cycle that has just ended
  claim: boolean;
  claim_before: boolean;

  -- macro output, valid in the cycle after a read, and the collar read register
  macro_out: ReadData;
  collar: ReadData;

  -- Each cycle is two steps: the edge, then the address phases taken at it
  -- and the test's start. taken marks a port whose data phase ended.
  edge_done: boolean;
  taken: array [Port] of boolean;

  -- ghost state of the checks
  acked: array [Word] of Value;
  pending: array [Word] of AckQueue;
  test_truth: Value;
  since_inversion: 0 .. 18;

-- helpers

function other(p: Port): Port;
begin
  return 1 - p;
end;

function merge(v: Value; l: Lane; b: Bit): Value;
begin
  if l = 0 then
    return (v / 2) * 2 + b;
  end;
  return b * 2 + v % 2;
end;

function complement(v: Value): Value;
begin
  return 3 - v;
end;

function read_destination(p: Port): Destination;
begin
  if p = 0 then
    return D_CPU;
  end;
  return D_DMA;
end;

function rmw_destination(p: Port): Destination;
begin
  if p = 0 then
    return D_CPU_RMW;
  end;
  return D_DMA_RMW;
end;

function port_grant(p: Port): Grant;
begin
  if p = 0 then
    return G_CPU;
  end;
  return G_DMA;
end;

function is_write(p: Port): boolean;
begin
  return transfer[p].kind = WRITE_WORD | transfer[p].kind = WRITE_BYTE;
end;

function buffer_holds(p: Port; w: Word): boolean;
begin
  return buffer[p].state != B_EMPTY & buffer[p].word = w;
end;

-- the test's lock, from the first read's grant to the cycle after the restore
function test_holds(w: Word): boolean;
begin
  switch test.state
  case T_IDLE, T_FIRST, T_PAUSE:
    return false;
  else
    return test.word = w;
  endswitch;
end;

function buffer_complete(p: Port): boolean;
begin
  return buffer[p].state = B_WORD_ENCODE | buffer[p].state = B_WORD
       | buffer[p].state = B_MERGED | buffer[p].state = B_ENCODED;
end;

-- an entry waits until the other port's older entry of its word has retired
function behind(p: Port): boolean;
begin
  return buffer[p].state != B_EMPTY & buffer[p].younger & FAULT != 2;
end;

function buffer_ready(p: Port): boolean;
begin
  if buffer[p].state != B_WORD & buffer[p].state != B_BYTE & buffer[p].state != B_ENCODED then
    return false;
  end;
  if behind(p) then
    return false;
  end;
  if buffer[p].state = B_BYTE then
    return !test_holds(buffer[p].word) | FAULT = 14;
  end;
  return !test_holds(buffer[p].word) | FAULT = 9;
end;

function buffer_line(p: Port): Line;
begin
  switch buffer[p].state
  case B_WORD:
    return L_RETIRE;
  case B_BYTE:
    return L_RMW_READ;
  else
    return L_WRITE_BACK;
  endswitch;
end;

-- reads in C1: answered by the own buffer, held, or sent to the array
function read_waiting(p: Port): boolean;
begin
  return transfer[p].kind = READ & transfer[p].stage = 0;
end;

function own_bypass(p: Port): boolean;
var w: Word;
begin
  if !read_waiting(p) then
    return false;
  end;
  w := transfer[p].word;
  if FAULT = 7 then
    -- no merged-word bypass: only a buffered word write is returned
    return buffer_holds(p, w) & !buffer_holds(other(p), w)
         & (buffer[p].state = B_WORD_ENCODE | buffer[p].state = B_WORD);
  end;
  return buffer_holds(p, w) & (!buffer_holds(other(p), w) | FAULT = 12);
end;

-- held by the test's lock or the other port's buffered write
function held_by_other(p: Port): boolean;
var w: Word;
begin
  w := transfer[p].word;
  if FAULT = 3 then
    return test_holds(w);
  end;
  return test_holds(w) | buffer_holds(other(p), w);
end;

function read_held(p: Port): boolean;
begin
  return held_by_other(p) | (FAULT = 7 & buffer_holds(p, transfer[p].word));
end;

function read_in_c1(p: Port): boolean;
begin
  return read_waiting(p) & !own_bypass(p) & (!read_held(p) | FAULT = 5);
end;

-- a read in C1 that the other port's buffer holds off
function read_held_by_buffer(p: Port): boolean;
begin
  return read_waiting(p) & buffer_holds(other(p), transfer[p].word);
end;

-- The urgent flag is a register, as in the port. It is set by the other
-- port's read waiting on this buffer, and by the own read waiting on the other
-- port's entry of a word that this buffer holds too, because that entry can
-- only retire after this one.
function urgent_next(p: Port): boolean;
begin
  if read_held_by_buffer(other(p)) then
    return true;
  end;
  return read_held_by_buffer(p) & buffer_holds(p, transfer[p].word) & FAULT != 20;
end;

function urgent(p: Port): boolean;
begin
  return buffer_ready(p) & urgent_flag[p];
end;

-- A write of word w is held while the other port has a read of w in C1, also
-- in the cycle of its grant or bypass.
function write_held(p: Port; w: Word): boolean;
begin
  if FAULT = 17 & is_write(other(p)) then
    -- a waiting write of the other port holds the write as well
    return transfer[other(p)].word = w;
  end;
  return read_waiting(other(p)) & transfer[other(p)].word = w & FAULT != 10;
end;

-- A byte write whose read-modify-write read goes in its own data phase, the
-- cycle with hreadyout high. The DMA's waits when the CPU writes the word at
-- the same edge, because the CPU's write is the older one.
function early_rmw(p: Port): boolean;
var w: Word;
begin
  if transfer[p].kind != WRITE_BYTE then
    return false;
  end;
  if !transfer[p].ready then
    return false;
  end;
  w := transfer[p].word;
  if p = 1 & is_write(0) & transfer[0].ready & transfer[0].word = w & FAULT != 16 then
    return false;
  end;
  return !buffer_holds(other(p), w) & !test_holds(w) & !claim;
end;

-- C1 request of a port: its own read goes ahead of its buffer, unless the
-- buffer is urgent. With a single bank the model leaves out the owner's read
-- of another bank that waits on its urgent buffer.
function line_of(p: Port): Line;
begin
  if buffer_ready(p) & urgent(p) & FAULT != 22 then
    return buffer_line(p);
  end;
  if read_in_c1(p) then
    return L_READ;
  end;
  if buffer_ready(p) then
    return buffer_line(p);
  end;
  if early_rmw(p) then
    return L_RMW_READ;
  end;
  return L_NONE;
end;

function line_word(p: Port): Word;
begin
  if line_of(p) = L_READ | buffer[p].state = B_EMPTY then
    return transfer[p].word;
  end;
  return buffer[p].word;
end;

function line_urgent(p: Port): boolean;
begin
  return line_of(p) != L_NONE & line_of(p) != L_READ & urgent(p);
end;

function test_op(): TestOp;
begin
  switch test.state
  case T_FIRST:
    return TO_FIRST;
  case T_INVERT:
    return TO_INVERT;
  case T_BACK:
    return TO_BACK;
  case T_RESTORE:
    return TO_RESTORE;
  else
    return TO_NONE;
  endswitch;
end;

-- the inversion, read-back and restore go ahead of both ports
function test_urgent(): boolean;
begin
  switch test_op()
  case TO_BACK:
    return true;
  case TO_RESTORE:
    return FAULT != 4;
  case TO_INVERT:
    -- faults 5 and 11 let the inversion take free cycles only
    return FAULT != 5 & FAULT != 11;
  else
    return false;
  endswitch;
end;

-- The first read waits while a buffered write or read-modify-write holds any
-- word of the bank, which in this model is any buffer entry.
function test_may_take_free_cycle(): boolean;
begin
  if test_op() = TO_NONE then
    return false;
  end;
  if test_op() = TO_FIRST & FAULT = 19 then
    -- only an entry of the tested word holds the first read off
    return !buffer_holds(0, test.word) & !buffer_holds(1, test.word);
  end;
  if test_op() = TO_FIRST & FAULT != 1 then
    return buffer[0].state = B_EMPTY & buffer[1].state = B_EMPTY;
  end;
  return true;
end;

-- C1 arbitration of the bank
function arbitrate(): Grant;
begin
  if test_urgent() then
    return G_TEST;
  end;
  if line_urgent(0) then
    return G_CPU;
  end;
  if line_urgent(1) then
    return G_DMA;
  end;
  if claim & test_op() = TO_FIRST & test_may_take_free_cycle() & FAULT = 23 then
    -- the claimed first read takes the cycle of a port's read
    return G_TEST;
  end;
  if line_of(1) != L_NONE & dma_losses >= 2 & FAULT != 6 then
    return G_DMA;
  end;
  if line_of(0) != L_NONE then
    return G_CPU;
  end;
  if line_of(1) != L_NONE then
    return G_DMA;
  end;
  if test_may_take_free_cycle() then
    return G_TEST;
  end;
  return G_NONE;
end;

function buffer_leaves(p: Port; g: Grant): boolean;
begin
  return g = port_grant(p) & (line_of(p) = L_RETIRE | line_of(p) = L_WRITE_BACK);
end;

function read_issued(p: Port; g: Grant): boolean;
begin
  return g = port_grant(p) & line_of(p) = L_READ & !read_held(p);
end;

-- A port judges a write in the address phase and then in every wait state.
-- It raises hreadyout for the next cycle when its buffer is free or leaves in
-- this one, no read of the other port holds the word and the bank is not
-- claimed. The write is acknowledged at the end of that next cycle.
function write_free(p: Port; w: Word; g: Grant): boolean;
begin
  if buffer[p].state != B_EMPTY & !buffer_leaves(p, g) then
    return false;
  end;
  if claim & FAULT != 21 then
    return false;
  end;
  return !write_held(p, w);
end;

function write_acked(p: Port): boolean;
begin
  return is_write(p) & transfer[p].ready;
end;

function completes(p: Port): boolean;
begin
  switch transfer[p].kind
  case NONE:
    return true;
  case READ:
    return transfer[p].stage = 4;
  else
    return write_acked(p);
  endswitch;
end;

procedure clear_transfer(p: Port);
begin
  transfer[p].kind := NONE;
  undefine transfer[p].word;
  undefine transfer[p].value;
  undefine transfer[p].lane;
  undefine transfer[p].bit;
  undefine transfer[p].stage;
  undefine transfer[p].ready;
  undefine transfer[p].bypass;
  undefine transfer[p].have;
  undefine transfer[p].wait;
  undefine transfer[p].test_loss;
  undefine transfer[p].contended;
end;

procedure clear_buffer(p: Port);
begin
  buffer[p].state := B_EMPTY;
  undefine buffer[p].word;
  undefine buffer[p].value;
  undefine buffer[p].lane;
  undefine buffer[p].bit;
  undefine buffer[p].younger;
  undefine buffer[p].delayed;
  undefine buffer[p].expect;
end;

procedure new_transfer(p: Port; c: Command);
begin
  clear_transfer(p);
  if c = 0 then
    return;
  end;
  transfer[p].wait := 0;
  transfer[p].test_loss := 0;
  transfer[p].contended := false;
  if c <= 2 then
    transfer[p].kind := READ;
    transfer[p].word := c - 1;
    transfer[p].stage := 0;
    transfer[p].bypass := false;
  elsif c <= 5 then
    transfer[p].kind := WRITE_WORD;
    if c = 5 then
      transfer[p].word := 1;
      transfer[p].value := 0;
    else
      transfer[p].word := 0;
      transfer[p].value := (c - 3) * 3;
    end;
  else
    transfer[p].kind := WRITE_BYTE;
    transfer[p].lane := 0;
    if c = 8 then
      transfer[p].word := 1;
      transfer[p].bit := 0;
    else
      transfer[p].word := 0;
      transfer[p].bit := c - 6;
    end;
  end;
end;

procedure acknowledge(p: Port; w: Word; v: Value);
begin
  acked[w] := v;
  if pending[w].count = 0 then
    pending[w].first := p;
  end;
  pending[w].count := pending[w].count + 1;
end;

-- order: the write that reaches the array is the oldest acknowledged one
procedure order_check(p: Port; w: Word);
begin
  assert pending[w].count > 0 & pending[w].first = p
    "order: a write reached the array ahead of an earlier acknowledged write";
  pending[w].count := pending[w].count - 1;
  if pending[w].count = 0 then
    undefine pending[w].first;
  else
    pending[w].first := other(p);
  end;
end;

function rmw_window(p: Port; w: Word): boolean;
begin
  return (buffer[p].state = B_READ1 | buffer[p].state = B_READ2 | buffer[p].state = B_READ3
          | buffer[p].state = B_MERGED | buffer[p].state = B_ENCODED)
    & buffer[p].word = w;
end;

function merged_ready(p: Port; w: Word): boolean;
begin
  return (buffer[p].state = B_MERGED | buffer[p].state = B_ENCODED) & buffer[p].word = w;
end;

-- ownership: the test is not inside a read-modify-write of the word. A
-- second port writing it out of turn breaks the order check first.
procedure writer_check(p: Port; w: Word);
begin
  assert !test_holds(w) "ownership: a port wrote a word inside the transparent test's window";
end;

-- A stalled cycle is lost to the test when the test takes a cycle that a
-- port wanted, or when the test's lock holds the read.
procedure count_wait(p: Port; contended: boolean; to_test: boolean);
begin
  if transfer[p].wait < COUNT_MAX then
    transfer[p].wait := transfer[p].wait + 1;
  end;
  if to_test & transfer[p].test_loss < COUNT_MAX then
    transfer[p].test_loss := transfer[p].test_loss + 1;
  end;
  if contended then
    transfer[p].contended := true;
  end;
end;

startstate
begin
  for w: Word do
    memory[w] := 0;
    acked[w] := 0;
    pending[w].count := 0;
    undefine pending[w].first;
  end;
  for p: Port do
    clear_transfer(p);
    clear_buffer(p);
    taken[p] := false;
    urgent_flag[p] := false;
  end;
  dma_losses := 0;
  test.state := T_IDLE;
  undefine test.word;
  undefine test.saved;
  undefine test.held;
  undefine test.pause;
  undefine test.claimed;
  claim := false;
  claim_before := false;
  macro_out.destination := D_NONE;
  undefine macro_out.value;
  collar.destination := D_NONE;
  undefine collar.value;
  undefine test_truth;
  undefine since_inversion;
  edge_done := false;
end;

rule "clock edge"
  !edge_done
==>
var
  g: Grant;
  line: array [Port] of Line;
  word: array [Port] of Word;
  urgent_line: array [Port] of boolean;
  ack: array [Port] of boolean;
  free: array [Port] of boolean;
  next_urgent: array [Port] of boolean;
  leaves: array [Port] of boolean;
  done: array [Port] of boolean;
  bypass: array [Port] of boolean;
  issued: array [Port] of boolean;
  held: array [Port] of boolean;
  in_c1: array [Port] of boolean;
  holds_before: array [Port] of boolean;
  taken_by_test: boolean;
  op: TestOp;
  read_out: ReadData;
  old_collar: ReadData;
  old_acked: array [Word] of Value;
  w: Word;
  q: Port;
begin
  -- edges since the last inversion, until the test is idle
  if !isundefined(since_inversion) then
    if since_inversion = 18 then
      undefine since_inversion;
    else
      since_inversion := since_inversion + 1;
    end;
  end;

  -- C1: requests and arbitration, from the state before the edge
  g := arbitrate();
  op := test_op();
  for p: Port do
    line[p] := line_of(p);
    if line[p] != L_NONE then
      word[p] := line_word(p);
    end;
    urgent_line[p] := line_urgent(p);
    leaves[p] := buffer_leaves(p, g);
    bypass[p] := own_bypass(p);
    in_c1[p] := read_in_c1(p);
    held[p] := read_waiting(p) & held_by_other(p);
    issued[p] := read_issued(p, g);
    next_urgent[p] := urgent_next(p);
  end;
  for p: Port do
    ack[p] := write_acked(p);
    done[p] := completes(p);
    if is_write(p) then
      holds_before[p] := buffer_holds(other(p), transfer[p].word) & !leaves[other(p)];
      if !ack[p] then
        free[p] := write_free(p, transfer[p].word, g);
      end;
    end;
  end;
  taken_by_test := g = G_TEST & (line[0] != L_NONE | line[1] != L_NONE);
  old_collar := collar;
  old_acked := acked;
  read_out.destination := D_NONE;
  undefine read_out.value;

  -- DMA bound: losses to ordinary CPU requests in a row
  if line[1] = L_NONE | g = G_DMA then
    dma_losses := 0;
  elsif g = G_CPU & !urgent_line[0] & dma_losses < 3 then
    dma_losses := dma_losses + 1;
  end;

  -- bank operation at the edge
  if g = G_CPU | g = G_DMA then
    if g = G_CPU then
      q := 0;
    else
      q := 1;
    end;
    w := word[q];
    switch line[q]
    case L_NONE:
    case L_READ:
      if issued[q] then
        assert memory[w] = acked[w] "data: a read returned a word other than the last acknowledged write";
        read_out.destination := read_destination(q);
        read_out.value := memory[w];
      end;
    case L_RMW_READ:
      assert !test_holds(w) "ownership: a read-modify-write opened inside the transparent test's window";
      read_out.destination := rmw_destination(q);
      read_out.value := memory[w];
    case L_RETIRE, L_WRITE_BACK:
      writer_check(q, w);
      order_check(q, w);
      memory[w] := buffer[q].value;
    endswitch;
  elsif g = G_TEST then
    w := test.word;
    switch op
    case TO_FIRST:
      assert !read_held_by_buffer(0) & !read_held_by_buffer(1)
        "order: the test started a word while a read waited on a buffered word";
      test_truth := memory[w];
      read_out.destination := D_TEST;
      read_out.value := memory[w];
    case TO_INVERT:
      assert isundefined(since_inversion) "bounded wait: the inversions of two words are less than 19 cycles apart";
      since_inversion := 0;
      if FAULT = 15 then
        -- writes the word back unchanged
        memory[w] := test.saved;
      else
        memory[w] := complement(test.saved);
      end;
    case TO_BACK:
      assert memory[w] = complement(test.saved) "data: read-back is not the complement";
      read_out.destination := D_TEST_BACK;
      read_out.value := memory[w];
    case TO_RESTORE:
      memory[w] := test.saved;
    endswitch;
  end;

  -- data phases and read pipelines
  for p: Port do
    if transfer[p].kind != NONE then
      w := transfer[p].word;
    end;
    switch transfer[p].kind
    case READ:
      switch transfer[p].stage
      case 0:
        if bypass[p] then
          -- complete data now, or the merged word on its way to hrdata
          transfer[p].bypass := true;
          transfer[p].have := buffer_complete(p);
          if buffer_complete(p) then
            assert buffer[p].value = old_acked[w] "data: a read returned a word other than the last acknowledged write";
          elsif buffer[p].delayed then
            transfer[p].contended := true;
          end;
          transfer[p].stage := 1;
        elsif issued[p] then
          transfer[p].stage := 1;
        else
          count_wait(p, in_c1[p] | held[p], taken_by_test | (held[p] & test_holds(w)));
        end;
      case 1, 2:
        if transfer[p].stage = 2 & !transfer[p].bypass then
          assert old_collar.destination = read_destination(p) "unexpected data: read data not in the collar register";
        elsif transfer[p].bypass & merged_ready(p, w) then
          transfer[p].have := true;
        end;
        transfer[p].stage := transfer[p].stage + 1;
      case 3:
        if !transfer[p].bypass | transfer[p].have then
          transfer[p].stage := 4;
        elsif merged_ready(p, w) then
          -- merged word straight into hrdata
          transfer[p].have := true;
          transfer[p].stage := 4;
        else
          count_wait(p, false, taken_by_test);
        end;
      case 4:
      endswitch;
    case WRITE_WORD, WRITE_BYTE:
      if !ack[p] then
        count_wait(p, true, taken_by_test);
        transfer[p].ready := free[p];
      end;
    endswitch;
  end;

  -- write buffers
  for p: Port do
    switch buffer[p].state
    case B_WORD_ENCODE:
      buffer[p].state := B_WORD;
    case B_BYTE:
      if g = port_grant(p) & line[p] = L_RMW_READ then
        buffer[p].state := B_READ1;
      end;
    case B_READ1:
      buffer[p].state := B_READ2;
    case B_READ2:
      assert old_collar.destination = rmw_destination(p)
        "unexpected data: read-modify-write data not in the collar register";
      if FAULT = 13 then
        -- byte placed in the other lane
        buffer[p].value := merge(old_collar.value, 1 - buffer[p].lane, buffer[p].bit);
      else
        buffer[p].value := merge(old_collar.value, buffer[p].lane, buffer[p].bit);
      end;
      undefine buffer[p].lane;
      undefine buffer[p].bit;
      buffer[p].state := B_READ3;
    case B_READ3:
      -- the merged word is the word as it was right after this write
      assert buffer[p].value = buffer[p].expect "data: merged word differs from the acknowledged write";
      undefine buffer[p].expect;
      buffer[p].state := B_MERGED;
    case B_MERGED:
      buffer[p].state := B_ENCODED;
    endswitch;
  end;
  for p: Port do
    if leaves[p] then
      clear_buffer(p);
      if buffer[other(p)].state != B_EMPTY then
        buffer[other(p)].younger := false;
      end;
    end;
  end;

  -- Bank claim. It ends with the grant and starts in the address phases.
  claim_before := claim;
  if test.state = T_FIRST & g != G_TEST then
    if claim & test.claimed < COUNT_MAX then
      test.claimed := test.claimed + 1;
    end;
  else
    claim := false;
  end;

  -- test engine
  switch test.state
  case T_FIRST:
    if g = G_TEST then
      test.state := T_READ1;
      test.held := 0;
      undefine test.claimed;
    end;
  case T_READ1:
    if FAULT = 8 then
      -- takes the first read's data one cycle early
      assert old_collar.destination = D_TEST "unexpected data: first read not in the collar register";
      test.saved := old_collar.value;
    end;
    test.state := T_READ2;
  case T_READ2:
    if FAULT != 8 then
      assert old_collar.destination = D_TEST "unexpected data: first read not in the collar register";
      test.saved := old_collar.value;
    end;
    test.state := T_INVERT;
  case T_INVERT:
    if g = G_TEST then
      test.state := T_BACK;
    end;
  case T_BACK:
    if g = G_TEST then
      test.state := T_RESTORE;
    end;
  case T_RESTORE:
    -- the restore of fault 4 is issued without its grant and lost when a port takes the cycle
    if g = G_TEST | FAULT = 4 then
      assert memory[test.word] = test_truth "restore: the tested word does not hold its value from before the test";
      test.state := T_RELEASE;
      undefine test.saved;
      undefine test_truth;
    end;
  case T_RELEASE:
    undefine test.word;
    undefine test.held;
    if FAULT = 18 then
      -- no pause: the next word may start at once
      test.state := T_IDLE;
    else
      test.state := T_PAUSE;
      test.pause := TEST_PAUSE - 1;
    end;
  case T_PAUSE:
    if test.pause = 1 then
      test.state := T_IDLE;
      undefine test.pause;
    else
      test.pause := test.pause - 1;
    end;
  endswitch;
  -- We stop the count when the test is idle, so an idle test carries none. The
  -- first read, its data and the inversion take at least four more edges, so
  -- 15 edges here give the 19 cycles.
  if test.state = T_IDLE & !isundefined(since_inversion) then
    assert since_inversion >= 15 "bounded wait: the inversions of two words are less than 19 cycles apart";
    undefine since_inversion;
  end;
  if test_holds(0) | test_holds(1) then
    if test.held < COUNT_MAX then
      test.held := test.held + 1;
    end;
  end;

  -- Acknowledged writes enter their buffer. At one edge the CPU's counts as
  -- the earlier, and a later entry of a word waits behind the older one.
  for p: Port do
    if ack[p] then
      w := transfer[p].word;
      buffer[p].word := w;
      buffer[p].younger := holds_before[p] | (p = 1 & ack[0] & transfer[0].word = w);
      buffer[p].delayed := false;
      if transfer[p].kind = WRITE_WORD then
        buffer[p].state := B_WORD_ENCODE;
        buffer[p].value := transfer[p].value;
        undefine buffer[p].delayed;
        acknowledge(p, w, transfer[p].value);
      else
        buffer[p].lane := transfer[p].lane;
        buffer[p].bit := transfer[p].bit;
        if g = port_grant(p) & line[p] = L_RMW_READ then
          buffer[p].state := B_READ1;
        else
          buffer[p].state := B_BYTE;
          buffer[p].delayed := true;
        end;
        acknowledge(p, w, merge(acked[w], transfer[p].lane, transfer[p].bit));
        buffer[p].expect := acked[w];
      end;
    end;
  end;

  -- macro output and collar read register
  collar := macro_out;
  macro_out := read_out;
  urgent_flag := next_urgent;
  for p: Port do
    if buffer[p].state = B_EMPTY then
      urgent_flag[p] := false;
    end;
  end;

  for p: Port do
    taken[p] := done[p];
    if done[p] then
      clear_transfer(p);
    end;
  end;
  edge_done := true;
end;

-- The RTL claims the bank after 16 refused first reads. The model lets the
-- claim start after any number of them, which covers 16. The bound on the
-- claim's own wait holds for every start. A stop of the test and the drain at
-- hresetn, which also end the claim, are left out.
ruleset start: Start; cpu: Command; dma: Command; claim_start: boolean do
  rule "address phases"
    edge_done
    & (start = 0 | (test.state = T_IDLE & TEST_RUNS = 1 & start = TESTED_WORD + 1))
    & (!claim_start | (test.state = T_FIRST & !claim))
    & (cpu = 0 | taken[0])
    & (dma = 0 | taken[1])
    & (BYTE_WRITE_CASE = 1 | cpu <= 5)
    & (BYTE_WRITE_CASE = 0 | ((cpu <= 2 | cpu >= 6) & (dma <= 2 | dma >= 6)))
  ==>
  var
    free: array [Port] of array [Word] of boolean;
  begin
    -- A new write is judged against the cycle that has just ended. Its buffer
    -- is free now only if it was free or left then and took no write, and a
    -- read of the other port that was in C1 then is now at stage 0 or 1.
    for p: Port do
      for w: Word do
        free[p][w] := buffer[p].state = B_EMPTY & (!claim_before | FAULT = 21);
        if FAULT = 17 & is_write(other(p)) then
          free[p][w] := free[p][w] & transfer[other(p)].word != w;
        elsif transfer[other(p)].kind = READ & FAULT != 10 then
          free[p][w] := free[p][w] & (transfer[other(p)].stage > 1 | transfer[other(p)].word != w);
        end;
      end;
    end;
    claim_before := false;

    -- Counters of an access that can no longer wait were checked in the state
    -- after the edge. Clearing them here keeps the state space small.
    for p: Port do
      if (transfer[p].kind = READ & transfer[p].stage >= 1 & (!transfer[p].bypass | transfer[p].have))
         | (is_write(p) & transfer[p].ready) then
        transfer[p].wait := 0;
        transfer[p].test_loss := 0;
        transfer[p].contended := false;
      end;
    end;

    if claim_start then
      claim := true;
      test.claimed := 0;
    end;
    if taken[0] then
      new_transfer(0, cpu);
    end;
    if taken[1] then
      new_transfer(1, dma);
    end;
    for p: Port do
      if taken[p] & is_write(p) then
        transfer[p].ready := free[p][transfer[p].word];
      end;
    end;
    if start != 0 then
      test.state := T_FIRST;
      test.word := start - 1;
    end;
    for p: Port do
      taken[p] := false;
    end;
    edge_done := false;
  end;
end;

-- checks

invariant "ownership: one read-modify-write window per word"
  forall w: Word do
    !(test_holds(w) & (rmw_window(0, w) | rmw_window(1, w)))
    & !(rmw_window(0, w) & rmw_window(1, w))
  endforall;

invariant "bounded wait: a read is done within READ_WAIT_LIMIT cycles of its 5"
  forall p: Port do
    transfer[p].kind != READ | transfer[p].wait <= READ_WAIT_LIMIT
  endforall;

invariant "bounded wait: a write is acknowledged within WRITE_WAIT_LIMIT cycles of its first"
  forall p: Port do
    !is_write(p) | transfer[p].wait <= WRITE_WAIT_LIMIT
  endforall;

invariant "bounded wait: without the test, a read is done within OTHER_READ_WAIT_LIMIT cycles of its 5"
  TEST_RUNS = 1 | forall p: Port do
    transfer[p].kind != READ | transfer[p].wait <= OTHER_READ_WAIT_LIMIT
  endforall;

invariant "bounded wait: without the test, a write is acknowledged within OTHER_WRITE_WAIT_LIMIT cycles of its first"
  TEST_RUNS = 1 | forall p: Port do
    !is_write(p) | transfer[p].wait <= OTHER_WRITE_WAIT_LIMIT
  endforall;

invariant "bounded wait: the test's first read is refused at most CLAIM_WAIT_LIMIT cycles of its claim"
  !claim | test.claimed <= CLAIM_WAIT_LIMIT;

invariant "bounded wait: the test locks its word at most LOCK_LIMIT cycles"
  !(test_holds(0) | test_holds(1)) | test.held <= LOCK_LIMIT;

invariant "bounded wait: an access loses at most TEST_LOSS_LIMIT cycles to the test"
  forall p: Port do
    transfer[p].kind = NONE | transfer[p].test_loss <= TEST_LOSS_LIMIT
  endforall;

invariant "bounded wait: the DMA port loses at most two cycles in a row to the CPU"
  dma_losses <= 2;

invariant "latency: a read without contention returns in 5 cycles"
  forall p: Port do
    transfer[p].kind != READ | transfer[p].contended | transfer[p].wait = 0
  endforall;
