-- Bank ordering rules as messages between two ports, their write buffers and the transparent test

const
  -- planted fault, 0 for none (make model-faults)
  FAULT: 0;

type
  Port: 0 .. 1;
  Word: 0 .. 1;
  Value: 0 .. 3;
  Lane: 0 .. 1;
  Bit: 0 .. 1;

  Request: enum { NO_REQUEST, READ, POST, RETIRE, RMW_READ, WRITE_BACK };
  Response: enum { READ_DATA, OWN_DATA, POST_GRANT, RETIRED, RMW_DATA, WRITTEN };
  TestRequest: enum { NO_TEST_REQUEST, LOCK_READ, INVERT, READ_BACK, RESTORE, RELEASE };
  TestResponse: enum { TEST_DATA, TEST_DONE };

  Message: record
    kind: Request;
    word: Word;
    value: Value;
  end;

  TestMessage: record
    kind: TestRequest;
    word: Word;
    value: Value;
  end;

  FrontState: enum { F_IDLE, F_READ, F_MERGE_WAIT, F_WRITE_WAIT, F_POST };

  Front: record
    state: FrontState;
    word: Word;
    full: boolean;
    value: Value;
    lane: Lane;
    bit: Bit;
  end;

  BufferState: enum { B_EMPTY, B_FULL, B_RETIRING, B_PARTIAL, B_READING, B_MERGED, B_WRITING };

  Buffer: record
    state: BufferState;
    word: Word;
    value: Value;
    lane: Lane;
    bit: Bit;
    expect: Value;
  end;

  TestState: enum { T_IDLE, T_READ, T_INVERT, T_READ_BACK, T_RESTORE };

  Test: record
    state: TestState;
    word: Word;
    saved: Value;
    stop: boolean;
  end;

  -- acknowledged writes of a word not yet in the array, oldest first
  AckQueue: record
    count: 0 .. 2;
    first: Port;
  end;

var
  -- bank: array, the words that each port's buffer holds, whose entry is the
  -- older when both hold a word, and the test lock
  memory: array [Word] of Value;
  holds: array [Port] of array [Word] of boolean;
  older: array [Word] of Port;
  locked: array [Word] of boolean;

  -- ports and their requests waiting at the bank
  front: array [Port] of Front;
  buffer: array [Port] of Buffer;
  front_request: array [Port] of Message;
  buffer_request: array [Port] of Message;

  -- transparent test
  test: Test;
  test_request: TestMessage;

  -- ghost state of the checks
  acked: array [Word] of Value;
  pending: array [Word] of AckQueue;
  port_window: array [Port] of boolean;
  window_word: array [Port] of Word;
  test_window: boolean;
  test_truth: Value;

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

-- a read that the own buffer answers: the other port's buffer does not hold the word
function own_word(p: Port; w: Word): boolean;
begin
  return holds[p][w] & (!holds[other(p)][w] | FAULT = 12) & FAULT != 7;
end;

-- an entry behind the other port's older entry of the same word
function behind(p: Port; w: Word): boolean;
begin
  return holds[other(p)][w] & older[w] = other(p) & FAULT != 2;
end;

-- requests that the bank can serve now
function front_ready(p: Port): boolean;
var w: Word;
begin
  if front_request[p].kind = NO_REQUEST then
    return false;
  end;
  w := front_request[p].word;
  if front_request[p].kind = READ then
    return own_word(p, w) | (!locked[w] & !holds[other(p)][w]) | FAULT = 3;
  end;
  -- a write waits while the other port has a read of the word waiting
  return !(front_request[other(p)].kind = READ & front_request[other(p)].word = w);
end;

function buffer_ready(p: Port): boolean;
var w: Word;
begin
  if buffer_request[p].kind = NO_REQUEST then
    return false;
  end;
  w := buffer_request[p].word;
  if behind(p, w) then
    return false;
  end;
  if buffer_request[p].kind = RMW_READ then
    return !locked[w] | FAULT = 10;
  end;
  return !locked[w] | FAULT = 8;
end;

-- A request that waits on a lock or on the other port's buffer does not
-- count as wanting the bank.
function ports_want_bank(): boolean;
begin
  if FAULT = 5 then
    return exists p: Port do
      front_request[p].kind != NO_REQUEST | buffer_request[p].kind != NO_REQUEST
    endexists;
  end;
  return exists p: Port do front_ready(p) | buffer_ready(p) endexists;
end;

function test_urgent(): boolean;
begin
  return test_request.kind = READ_BACK | test_request.kind = RESTORE | test_request.kind = RELEASE;
end;

procedure clear_front_request(p: Port);
begin
  front_request[p].kind := NO_REQUEST;
  undefine front_request[p].word;
  undefine front_request[p].value;
end;

procedure clear_buffer_request(p: Port);
begin
  buffer_request[p].kind := NO_REQUEST;
  undefine buffer_request[p].word;
  undefine buffer_request[p].value;
end;

procedure clear_test_request();
begin
  test_request.kind := NO_TEST_REQUEST;
  undefine test_request.word;
  undefine test_request.value;
end;

procedure send_buffer(p: Port; k: Request);
begin
  buffer_request[p].kind := k;
  buffer_request[p].word := buffer[p].word;
  if k = RMW_READ then
    undefine buffer_request[p].value;
  else
    buffer_request[p].value := buffer[p].value;
  end;
end;

procedure send_test(k: TestRequest; v: Value);
begin
  test_request.kind := k;
  test_request.word := test.word;
  if k = INVERT | k = RESTORE then
    test_request.value := v;
  else
    undefine test_request.value;
  end;
end;

procedure front_done(p: Port);
begin
  front[p].state := F_IDLE;
  undefine front[p].word;
  undefine front[p].full;
  undefine front[p].value;
  undefine front[p].lane;
  undefine front[p].bit;
end;

procedure buffer_done(p: Port);
begin
  buffer[p].state := B_EMPTY;
  undefine buffer[p].word;
  undefine buffer[p].value;
  undefine buffer[p].lane;
  undefine buffer[p].bit;
  undefine buffer[p].expect;
end;

procedure send_read(p: Port);
begin
  front[p].state := F_READ;
  front_request[p].kind := READ;
  front_request[p].word := front[p].word;
  undefine front_request[p].value;
end;

procedure send_post(p: Port);
begin
  front[p].state := F_POST;
  front_request[p].kind := POST;
  front_request[p].word := front[p].word;
  undefine front_request[p].value;
end;

-- ghost record of an acknowledged write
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

-- ownership: the test is not inside a read-modify-write of the word. A
-- second port writing it would first break the order check.
procedure writer_check(p: Port; w: Word);
begin
  assert !(test_window & test.word = w)
    "ownership: a port wrote a word inside the transparent test's window";
end;

-- replies, taken by the requester in the cycle of the grant

procedure front_receives(p: Port; k: Response; v: Value);
var w: Word;
begin
  switch k
  case READ_DATA:
    if front[p].state != F_READ then
      error "unexpected message: read data at a front that did not read";
    end;
    front_done(p);
  case OWN_DATA:
    if front[p].state != F_READ | buffer[p].state = B_EMPTY then
      error "unexpected message: bypass grant without a buffered word";
    end;
    w := front[p].word;
    switch buffer[p].state
    case B_FULL, B_RETIRING, B_MERGED, B_WRITING:
      assert buffer[p].value = acked[w] "data: bypass from the own buffer returned a stale word";
      front_done(p);
    else
      front[p].state := F_MERGE_WAIT;
    endswitch;
  case POST_GRANT:
    if front[p].state != F_POST | buffer[p].state != B_EMPTY then
      error "unexpected message: post grant without a waiting write";
    end;
    w := front[p].word;
    buffer[p].word := w;
    if holds[other(p)][w] then
      older[w] := other(p);
    end;
    if front[p].full then
      buffer[p].state := B_FULL;
      buffer[p].value := front[p].value;
      acknowledge(p, w, front[p].value);
    else
      buffer[p].state := B_PARTIAL;
      buffer[p].lane := front[p].lane;
      buffer[p].bit := front[p].bit;
      acknowledge(p, w, merge(acked[w], front[p].lane, front[p].bit));
      buffer[p].expect := acked[w];
    end;
    front_done(p);
  else
    error "unexpected message at a front";
  endswitch;
end;

procedure buffer_receives(p: Port; k: Response; v: Value);
var w: Word;
begin
  switch k
  case RETIRED:
    if buffer[p].state != B_RETIRING then
      error "unexpected message: retire done at a buffer that did not retire";
    end;
    buffer_done(p);
  case RMW_DATA:
    if buffer[p].state != B_READING then
      error "unexpected message: read-modify-write data at a buffer that did not read";
    end;
    w := buffer[p].word;
    if FAULT = 9 then
      -- byte placed in the other lane
      buffer[p].value := merge(v, 1 - buffer[p].lane, buffer[p].bit);
    else
      buffer[p].value := merge(v, buffer[p].lane, buffer[p].bit);
    end;
    undefine buffer[p].lane;
    undefine buffer[p].bit;
    buffer[p].state := B_MERGED;
    -- the merged word is the word as it was right after this write
    assert buffer[p].value = buffer[p].expect "data: merged word differs from the acknowledged write";
    undefine buffer[p].expect;
    if front[p].state = F_MERGE_WAIT then
      front_done(p);
    end;
  case WRITTEN:
    if buffer[p].state != B_WRITING then
      error "unexpected message: write-back done at a buffer that did not write back";
    end;
    buffer_done(p);
  else
    error "unexpected message at a buffer";
  endswitch;
end;

procedure test_receives(k: TestResponse; v: Value);
begin
  switch test.state
  case T_READ:
    if k != TEST_DATA then
      error "unexpected message: test expected read data";
    end;
    test.saved := v;
    test.state := T_INVERT;
    if FAULT = 11 then
      -- writes the word back unchanged
      send_test(INVERT, v);
    else
      send_test(INVERT, complement(v));
    end;
  case T_INVERT:
    if k != TEST_DONE then
      error "unexpected message: test expected the inversion done";
    end;
    test.state := T_READ_BACK;
    send_test(READ_BACK, 0);
  case T_READ_BACK:
    if k != TEST_DATA then
      error "unexpected message: test expected read-back data";
    end;
    assert v = complement(test.saved) "data: read-back is not the complement";
    test.state := T_RESTORE;
    if FAULT = 4 & test.stop then
      -- stop leaves the word at once
      send_test(RELEASE, 0);
    else
      send_test(RESTORE, test.saved);
    end;
  case T_RESTORE:
    if k != TEST_DONE then
      error "unexpected message: test expected the restore done";
    end;
    test.state := T_IDLE;
    undefine test.word;
    undefine test.saved;
  else
    error "unexpected message: test is idle";
  endswitch;
end;

startstate
begin
  for w: Word do
    memory[w] := 0;
    acked[w] := 0;
    locked[w] := false;
    pending[w].count := 0;
    undefine pending[w].first;
    undefine older[w];
    for p: Port do
      holds[p][w] := false;
    end;
  end;
  for p: Port do
    front_done(p);
    buffer_done(p);
    clear_front_request(p);
    clear_buffer_request(p);
    port_window[p] := false;
    undefine window_word[p];
  end;
  test.state := T_IDLE;
  undefine test.word;
  undefine test.saved;
  test.stop := false;
  clear_test_request();
  test_window := false;
  undefine test_truth;
end;

-- masters
-- Only word 0 carries data. Word 1 holds 0 and gives the second address on
-- which requests collide, so its data cases repeat those of word 0.

ruleset p: Port; w: Word do

  rule "master reads"
    front[p].state = F_IDLE
  ==>
  begin
    front[p].word := w;
    send_read(p);
  end;

  ruleset v: Value do
    rule "master writes a word"
      front[p].state = F_IDLE & (w = 0 | v = 0)
    ==>
    begin
      front[p].word := w;
      front[p].full := true;
      front[p].value := v;
      if buffer[p].state != B_EMPTY then
        front[p].state := F_WRITE_WAIT;
      else
        send_post(p);
      end;
    end;
  end;

  ruleset l: Lane; b: Bit do
    rule "master writes a byte"
      front[p].state = F_IDLE & (w = 0 | (l = 0 & b = 0))
    ==>
    begin
      front[p].word := w;
      front[p].full := false;
      front[p].lane := l;
      front[p].bit := b;
      if buffer[p].state != B_EMPTY then
        front[p].state := F_WRITE_WAIT;
      else
        send_post(p);
      end;
    end;
  end;

end;

-- ports

ruleset p: Port do

  rule "port posts a waiting write once its buffer is free"
    front[p].state = F_WRITE_WAIT & buffer[p].state = B_EMPTY
  ==>
  begin
    send_post(p);
  end;

  rule "buffer sends a retire"
    buffer[p].state = B_FULL & buffer_request[p].kind = NO_REQUEST
  ==>
  begin
    send_buffer(p, RETIRE);
    buffer[p].state := B_RETIRING;
  end;

  rule "buffer sends the read of its read-modify-write"
    buffer[p].state = B_PARTIAL & buffer_request[p].kind = NO_REQUEST
  ==>
  begin
    send_buffer(p, RMW_READ);
    buffer[p].state := B_READING;
  end;

  rule "buffer sends the write-back"
    buffer[p].state = B_MERGED & buffer_request[p].kind = NO_REQUEST
  ==>
  begin
    send_buffer(p, WRITE_BACK);
    buffer[p].state := B_WRITING;
  end;


end;

-- bank

ruleset p: Port do

  rule "bank serves a front request"
    front_ready(p) & !test_urgent()
  ==>
  var w: Word;
  begin
    w := front_request[p].word;
    switch front_request[p].kind
    case READ:
      clear_front_request(p);
      if own_word(p, w) then
        front_receives(p, OWN_DATA, 0);
      else
        assert memory[w] = acked[w] "data: a read returned a word other than the last acknowledged write";
        front_receives(p, READ_DATA, memory[w]);
      end;
    case POST:
      holds[p][w] := true;
      if FAULT != 6 then
        clear_front_request(p);
      end;
      -- fault 6 leaves the granted request standing, so it is granted again
      front_receives(p, POST_GRANT, 0);
    else
      error "unexpected message: buffer request on a front channel";
    endswitch;
  end;

  rule "bank serves a buffer request"
    buffer_ready(p) & !test_urgent()
  ==>
  var w: Word;
  begin
    w := buffer_request[p].word;
    if !holds[p][w] then
      error "unexpected message: buffer request for a word the port does not hold";
    end;
    switch buffer_request[p].kind
    case RETIRE:
      writer_check(p, w);
      order_check(p, w);
      memory[w] := buffer_request[p].value;
      holds[p][w] := false;
      undefine older[w];
      clear_buffer_request(p);
      buffer_receives(p, RETIRED, 0);
    case RMW_READ:
      assert !(test_window & test.word = w)
        "ownership: a read-modify-write opened inside the transparent test's window";
      port_window[p] := true;
      window_word[p] := w;
      clear_buffer_request(p);
      buffer_receives(p, RMW_DATA, memory[w]);
    case WRITE_BACK:
      writer_check(p, w);
      order_check(p, w);
      memory[w] := buffer_request[p].value;
      holds[p][w] := false;
      undefine older[w];
      port_window[p] := false;
      undefine window_word[p];
      clear_buffer_request(p);
      buffer_receives(p, WRITTEN, 0);
    else
      error "unexpected message: front request on a buffer channel";
    endswitch;
  end;

end;

rule "bank serves the test"
  test_request.kind != NO_TEST_REQUEST
  -- the first read and the inversion take only what no port wants
  & (test_urgent() | !ports_want_bank())
  -- the test takes a word only when no buffered write or read-modify-write covers it
  & (test_request.kind != LOCK_READ | FAULT = 1
     | !exists p: Port do holds[p][test_request.word] endexists)
==>
var w: Word;
var k: TestRequest;
var v: Value;
begin
  w := test_request.word;
  k := test_request.kind;
  if k = INVERT | k = RESTORE then
    v := test_request.value;
  end;
  clear_test_request();
  switch k
  case LOCK_READ:
    if locked[w] then
      error "unexpected message: lock of a locked word";
    end;
    locked[w] := true;
    test_window := true;
    test_truth := memory[w];
    test_receives(TEST_DATA, memory[w]);
  case INVERT:
    if !locked[w] then
      error "unexpected message: inversion of an unlocked word";
    end;
    memory[w] := v;
    test_receives(TEST_DONE, 0);
  case READ_BACK:
    if !locked[w] then
      error "unexpected message: read-back of an unlocked word";
    end;
    test_receives(TEST_DATA, memory[w]);
  case RESTORE, RELEASE:
    if !locked[w] then
      error "unexpected message: restore of an unlocked word";
    end;
    if k = RESTORE then
      memory[w] := v;
    end;
    assert memory[w] = test_truth "restore: the tested word does not hold its value from before the test";
    locked[w] := false;
    test_window := false;
    undefine test_truth;
    test_receives(TEST_DONE, 0);
  else
    error "unexpected message at the bank from the test";
  endswitch;
end;

-- transparent test

-- The test runs on word 0, which carries the data; on word 1 it would
-- repeat those cases without data.
rule "test starts a word"
  test.state = T_IDLE & !test.stop
==>
begin
  test.state := T_READ;
  test.word := 0;
  send_test(LOCK_READ, 0);
end;

-- Stop is only modelled for the fault that acts on it. Without it, stopping
-- between words is the same as the test not starting the next word.
rule "software stops the test"
  FAULT = 4 & test.state != T_IDLE & !test.stop
==>
begin
  test.stop := true;
end;

rule "software restarts the test"
  test.state = T_IDLE & test.stop
==>
begin
  test.stop := false;
end;

-- checks

invariant "ownership: one read-modify-write window per word"
  forall w: Word do
    (test_window & test.word = w) -> !exists p: Port do port_window[p] & window_word[p] = w endexists
  endforall
  & !(port_window[0] & port_window[1] & window_word[0] = window_word[1]);

liveness "every access and test step completes"
  forall p: Port do
    front[p].state = F_IDLE & buffer[p].state = B_EMPTY
  endforall
  & test.state = T_IDLE;
