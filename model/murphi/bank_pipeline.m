-- Bank side of one slice, one rule firing per clock cycle

const
  -- carrier geometry
  B0 : 2;
  D0 : 1;
  B1 : 1;
  D1 : 1;
  S : 1;

  BANKS : 2;
  TOKENS : 2;

  -- 0 leaves out the liveness property, which costs most of the run time
  DRAIN_CHECK : 1;

  -- cycle from which a read's column free counts at the W3 interlock
  --   0 strobe at the port, 1 strobe register, 2 read address register,
  --   3 capture register (the cycle after the SRAM access, as specified)
  FREE_STAGE : 3;

  -- fault variants (0 for the design as specified)
  --   1: a read frees its column on the strobe at the port
  --   2: a completion token is released without waiting for its mask
  --   3: W3 checks the token queue without the token owed by the write in W4
  --   4: the token is queued when the last-row write enters W4, not when it leaves
  FAULT : 0;

  W0 : (B0 - 1) * D0 + 1 + S;
  W1 : (B1 - 1) * D1 + 1 + S;
  REGION0 : W0 * B0;
  REGION1 : W1 * B1;
  WORDS : REGION0 + REGION1;
  LINES : (WORDS + BANKS - 1) / BANKS;
  INDEXES : 2 * (REGION0 > REGION1 ? REGION0 : REGION1);
  COLUMNS : 2 * (W0 > W1 ? W0 : W1);
  BMAX : B0 > B1 ? B0 : B1;

type
  carrier_t : 0..1;
  input_t : 0..2;
  action_t : enum { IDLE, CLAIM, SKIP };
  op_t : enum { OP_IDLE, OP_READ, OP_DRAIN, OP_WRITE };
  bank_t : 0..BANKS - 1;
  line_t : 0..LINES - 1;
  column_t : 0..COLUMNS - 1;
  index_t : 0..INDEXES - 1;
  count_t : 0..INDEXES;
  row_t : 0..BMAX - 1;
  slack_t : 0..1 + S;

  write_t : record
    carrier : carrier_t;
    bank : bank_t;
    line : line_t;
    value : column_t;
    first : boolean;
    last : boolean;
  end;

  read_t : record
    valid : boolean;
    carrier : carrier_t;
    index : index_t;
  end;

  token_t : record
    carrier : carrier_t;
    mask : array [bank_t] of boolean;
  end;

var
  -- write pipeline
  w3_valid : boolean;
  w3_carrier : carrier_t;
  w3_word : index_t;
  w4_valid : boolean;
  w4 : write_t;
  next_word : array [carrier_t] of index_t;
  slack : array [carrier_t] of slack_t;

  -- bank collars and SRAMs
  hold_valid : array [bank_t] of boolean;
  hold : array [bank_t] of write_t;
  memory : array [bank_t] of array [line_t] of column_t;

  -- completion tokens
  tokens : array [0..TOKENS - 1] of token_t;
  token_count : 0..TOKENS;

  -- read side
  next_index : array [carrier_t] of index_t;
  avail : array [carrier_t] of count_t;
  ready : array [carrier_t] of count_t;
  warm : array [carrier_t] of count_t;
  r1 : read_t;
  r2 : read_t;
  capture : read_t;

  -- reference state
  completed : array [carrier_t] of column_t;
  partial : array [carrier_t] of count_t;

-- geometry

function branches(c : carrier_t) : row_t;
begin
  return c = 0 ? B0 : B1;
end;

function delay(c : carrier_t) : count_t;
begin
  return c = 0 ? D0 : D1;
end;

function window(c : carrier_t) : column_t;
begin
  return c = 0 ? W0 : W1;
end;

function modulus(c : carrier_t) : count_t;
begin
  return 2 * (c = 0 ? REGION0 : REGION1);
end;

function bitrev(c : carrier_t; j : row_t) : row_t;
var
  value : 0..BMAX;
  rest : 0..BMAX;
  width : 0..BMAX;
begin
  value := 0;
  rest := j;
  width := branches(c);
  while width > 1 do
    value := value * 2 + rest % 2;
    rest := rest / 2;
    width := width / 2;
  end;
  return value;
end;

-- word address from column and row
function address(c : carrier_t; x : column_t; j : row_t) : 0..WORDS - 1;
begin
  return (c = 0 ? 0 : REGION0) + (x % window(c)) * branches(c) + j;
end;

function column_of(c : carrier_t; i : index_t) : column_t;
begin
  return i / branches(c);
end;

function row_of(c : carrier_t; i : index_t) : row_t;
begin
  return i % branches(c);
end;

function index_bank(c : carrier_t; i : index_t) : bank_t;
begin
  return address(c, column_of(c, i), row_of(c, i)) % BANKS;
end;

function index_line(c : carrier_t; i : index_t) : line_t;
begin
  return address(c, column_of(c, i), row_of(c, i)) / BANKS;
end;

function last_row(c : carrier_t; i : index_t) : boolean;
begin
  return row_of(c, i) = branches(c) - 1;
end;

-- the write that W3 makes of a stream word
function word_write(c : carrier_t; t : index_t) : write_t;
var
  w : write_t;
  j : row_t;
  x : column_t;
begin
  j := t % branches(c);
  x := (t / branches(c) + (branches(c) - 1 - bitrev(c, j)) * delay(c)) % (2 * window(c));
  w.carrier := c;
  w.bank := address(c, x, j) % BANKS;
  w.line := address(c, x, j) / BANKS;
  w.value := x;
  w.first := j = 0;
  w.last := j = branches(c) - 1;
  return w;
end;

function oldest_claimed(c : carrier_t) : index_t;
begin
  return (next_index[c] + modulus(c) - ready[c]) % modulus(c);
end;

-- bank arbitration: read, then held write, then new write

function bank_read(b : bank_t) : boolean;
begin
  return r2.valid & index_bank(r2.carrier, r2.index) = b;
end;

function w4_leaves() : boolean;
begin
  return w4_valid & !(bank_read(w4.bank) & hold_valid[w4.bank]);
end;

-- frees that reach the interlock this cycle
function free_now(c : carrier_t; strobe : input_t) : 0..1;
var
  stage : 0..3;
begin
  stage := FAULT = 1 ? 0 : FREE_STAGE;
  switch stage
  case 0:
    if strobe = c then
      return last_row(c, oldest_claimed(c)) ? 1 : 0;
    endif;
  case 1:
    if r1.valid & r1.carrier = c then
      return last_row(c, r1.index) ? 1 : 0;
    endif;
  case 2:
    if r2.valid & r2.carrier = c then
      return last_row(c, r2.index) ? 1 : 0;
    endif;
  case 3:
    if capture.valid & capture.carrier = c then
      return last_row(c, capture.index) ? 1 : 0;
    endif;
  endswitch;
  return 0;
end;

function w3_issues(strobe : input_t) : boolean;
var
  w : write_t;
  pending : 0..1;
begin
  if !w3_valid then
    return false;
  endif;
  w := word_write(w3_carrier, w3_word);

  -- write-side interlock
  if w.first & slack[w3_carrier] + free_now(w3_carrier, strobe) = 0 then
    return false;
  endif;

  -- token queue, counting the token still owed by the write in W4
  pending := (w4_valid & w4.last & FAULT != 3) ? 1 : 0;
  if w.last & token_count + pending >= TOKENS then
    return false;
  endif;

  return !w4_valid | w4_leaves();
end;

function action_ok(c : carrier_t; act : action_t) : boolean;
begin
  switch act
  case IDLE:
    return true;
  case CLAIM:
    return avail[c] > 0 & warm[c] = 0;
  case SKIP:
    -- column frees stay in order behind the claimed words
    return avail[c] > 0 & ready[c] = 0;
  endswitch;
  return false;
end;

procedure check_read(c : carrier_t; i : index_t; b : bank_t; l : line_t);
var
  expected : column_t;
begin
  expected := column_of(c, i);
  if !isundefined(memory[b][l]) then
    if memory[b][l] = expected then
      return;
    endif;
  endif;
  if hold_valid[b] then
    if hold[b].line = l & hold[b].value = expected then
      error "a read returned an old word while its new value was still held";
    endif;
  endif;
  if w4_valid then
    if w4.bank = b & w4.line = l & w4.value = expected then
      error "a read returned an old word while its new value was still in W4";
    endif;
  endif;
  if isundefined(memory[b][l]) then
    error "a read found no word: never written, or already read or skipped";
  endif;
  error "a read returned a word that a later write had overwritten";
end;

procedure sram_write(w : write_t);
begin
  if !isundefined(memory[w.bank][w.line]) then
    error "a write overwrote a word that was neither read nor skipped";
  endif;
  memory[w.bank][w.line] := w.value;
end;

procedure check_column(c : carrier_t; x : column_t);
var
  a : 0..WORDS - 1;
begin
  for j : row_t do
    if j < branches(c) then
      a := address(c, x, j);
      if isundefined(memory[a % BANKS][a / BANKS]) then
        error "a column completed with a word not yet in its bank";
      endif;
      assert memory[a % BANKS][a / BANKS] = x "a column completed with an old word in its bank";
    endif;
  end;
end;

startstate
begin
  w3_valid := false;
  undefine w3_carrier;
  undefine w3_word;
  w4_valid := false;
  undefine w4;
  for b : bank_t do
    hold_valid[b] := false;
  end;
  undefine hold;
  undefine memory;
  undefine tokens;
  token_count := 0;
  for c : carrier_t do
    next_word[c] := 0;
    slack[c] := 1 + S;
    next_index[c] := 0;
    avail[c] := 0;
    ready[c] := 0;
    warm[c] := (branches(c) - 1) * delay(c) * branches(c);
    completed[c] := 0;
    partial[c] := (branches(c) - 1) * delay(c);
  end;
  r1.valid := false;
  undefine r1.carrier;
  undefine r1.index;
  r2 := r1;
  capture := r1;
end;

-- one clock cycle: a word offered to W3, a strobe, and a claim or skip per carrier

ruleset offer : input_t; strobe : input_t; act0 : action_t; act1 : action_t do
  rule "cycle"
    (strobe = 2 ? true : ready[strobe] > 0)
    & (offer = 2 | !w3_valid | w3_issues(strobe))
    & action_ok(0, act0)
    & action_ok(1, act1)
  ==>
  var
    op : array [bank_t] of op_t;
    drained : array [bank_t] of boolean;
    leaves : boolean;
    issues : boolean;
    issued : write_t;
    freed : array [carrier_t] of 0..2;
    used : array [carrier_t] of 0..1;
    released : boolean;
    released_carrier : carrier_t;
    act : action_t;
    i : index_t;
    next_r1 : read_t;
    next_r2 : read_t;
    next_capture : read_t;
    token : token_t;
  begin
    -- decisions from the registers of this cycle
    for b : bank_t do
      if bank_read(b) then
        op[b] := OP_READ;
      elsif hold_valid[b] then
        op[b] := OP_DRAIN;
      elsif w4_valid & w4.bank = b then
        op[b] := OP_WRITE;
      else
        op[b] := OP_IDLE;
      endif;
      drained[b] := op[b] = OP_DRAIN;
    end;
    leaves := w4_leaves();
    issues := w3_issues(strobe);
    if issues then
      issued := word_write(w3_carrier, w3_word);
    endif;
    for c : carrier_t do
      freed[c] := free_now(c, strobe);
      used[c] := 0;
    end;
    if issues & issued.first then
      used[w3_carrier] := 1;
    endif;

    if w3_valid & !issues then
      issued := word_write(w3_carrier, w3_word);
      cover "W3 stalls at the interlock" issued.first & slack[w3_carrier] + freed[w3_carrier] = 0;
      cover "W3 stalls behind a full holding register" w4_valid & !leaves;
      cover "W3 stalls on a full token queue" issued.last & token_count + ((w4_valid & w4.last) ? 1 : 0) >= TOKENS;
      undefine issued;
    endif;
    cover "a column free lets a waiting write through the interlock"
      issues & issued.first & slack[w3_carrier] = 0;
    cover "a completion token waits for a holding register"
      token_count > 0 & exists b : bank_t do tokens[0].mask[b] end;

    -- token release at the head
    released := false;
    if token_count > 0 then
      released := FAULT = 2 | forall b : bank_t do !tokens[0].mask[b] end;
      if released then
        released_carrier := tokens[0].carrier;
        for k : 0..TOKENS - 1 do
          if k < TOKENS - 1 then
            tokens[k] := tokens[k + 1];
          endif;
        end;
        undefine tokens[TOKENS - 1];
        token_count := token_count - 1;
      endif;
    endif;

    -- SRAM accesses at the end of the cycle
    next_capture.valid := false;
    for b : bank_t do
      switch op[b]
      case OP_READ:
        check_read(r2.carrier, r2.index, b, index_line(r2.carrier, r2.index));
        undefine memory[b][index_line(r2.carrier, r2.index)];
        next_capture := r2;
      case OP_DRAIN:
        sram_write(hold[b]);
        hold_valid[b] := false;
        undefine hold[b];
      case OP_WRITE:
        sram_write(w4);
      case OP_IDLE:
      endswitch;
    end;

    -- W4 into the holding register: empty, or drained this cycle
    cover "a write waits in the holding register of a bank being read" leaves & op[w4.bank] = OP_READ;
    cover "a holding register drains and refills in one cycle" leaves & op[w4.bank] = OP_DRAIN;
    if leaves & op[w4.bank] != OP_WRITE then
      assert !hold_valid[w4.bank] "a held write was lost";
      hold_valid[w4.bank] := true;
      hold[w4.bank] := w4;
    endif;

    -- tokens: drained holding registers clear their bit, a last-row write queues one
    for k : 0..TOKENS - 1 do
      if k < token_count then
        for b : bank_t do
          if drained[b] then
            tokens[k].mask[b] := false;
          endif;
        end;
      endif;
    end;
    if FAULT = 4 ? (issues & issued.last) : (leaves & w4.last) then
      assert token_count < TOKENS "completion token queue overflow";
      token.carrier := FAULT = 4 ? issued.carrier : w4.carrier;
      for b : bank_t do
        token.mask[b] := hold_valid[b];
      end;
      tokens[token_count] := token;
      token_count := token_count + 1;
    endif;

    -- W4 and W3 registers
    if leaves then
      w4_valid := false;
      undefine w4;
    endif;
    if issues then
      w4_valid := true;
      w4 := issued;
    endif;
    if !w3_valid | issues then
      if offer = 2 then
        w3_valid := false;
        undefine w3_carrier;
        undefine w3_word;
      else
        w3_valid := true;
        w3_carrier := offer;
        w3_word := next_word[offer];
        next_word[offer] := (next_word[offer] + 1) % modulus(offer);
      endif;
    endif;

    -- read pipeline: strobe register, read address, capture
    next_r2 := r1;
    next_r1.valid := false;
    if strobe != 2 then
      next_r1.valid := true;
      next_r1.carrier := strobe;
      next_r1.index := oldest_claimed(strobe);
      ready[strobe] := ready[strobe] - 1;
    else
      undefine next_r1.carrier;
      undefine next_r1.index;
    endif;
    if !next_capture.valid then
      undefine next_capture.carrier;
      undefine next_capture.index;
    endif;
    capture := next_capture;
    r2 := next_r2;
    r1 := next_r1;

    -- claim or skip at each carrier's claim pointer
    for c : carrier_t do
      act := c = 0 ? act0 : act1;
      i := next_index[c];
      if act != IDLE then
        if act = CLAIM then
          ready[c] := ready[c] + 1;
        else
          if warm[c] = 0 then
            if isundefined(memory[index_bank(c, i)][index_line(c, i)]) then
              error "a skipped word was not in its bank";
            endif;
          endif;
          undefine memory[index_bank(c, i)][index_line(c, i)];
          if last_row(c, i) then
            freed[c] := freed[c] + 1;
          endif;
        endif;
        if warm[c] > 0 then
          warm[c] := warm[c] - 1;
        endif;
        next_index[c] := (i + 1) % modulus(c);
        avail[c] := avail[c] - 1;
      endif;
    end;

    -- column complete
    if released then
      if partial[released_carrier] = 0 then
        check_column(released_carrier, completed[released_carrier]);
      else
        partial[released_carrier] := partial[released_carrier] - 1;
      endif;
      completed[released_carrier] := (completed[released_carrier] + 1) % (2 * window(released_carrier));
      avail[released_carrier] := avail[released_carrier] + branches(released_carrier);
    endif;

    -- slack counters
    for c : carrier_t do
      assert slack[c] + freed[c] - used[c] <= 1 + S "more columns freed than written";
      slack[c] := slack[c] + freed[c] - used[c];
    end;
  end;
end;

invariant "claimed and completed words within the region"
  forall c : carrier_t do
    ready[c] + avail[c] <= (c = 0 ? REGION0 : REGION1)
  end;

liveness "the pipeline can always empty"
  DRAIN_CHECK = 0
  | !w3_valid & !w4_valid & token_count = 0 & !r1.valid & !r2.valid
  & forall b : bank_t do !hold_valid[b] end
  & forall c : carrier_t do avail[c] = 0 & ready[c] = 0 end;
