-- Descriptor, completion, claim and strobe messages between a slice and the top

const
  -- carrier geometry
  CARRIERS : 1;
  B : 1;
  D : 1;
  S : 2;

  -- frame lengths in words
  SHORT : 1;
  LONG : 3;

  -- queue depths
  RING : 2;
  REQUESTS : 3;
  TOKENS : 2;
  CREDITS : 2;
  RESTARTS : 1;

  -- 0 leaves out the liveness property, which costs most of the run time
  DRAIN_CHECK : 1;

  -- fault variants (0 for the design as specified)
  --   1: an empty pop reply clears every completed word, whenever the pop was issued
  --   2: a running frame claims words with no head descriptor and no empty reply
  --   3: a restart leaves the pop in flight to be answered as a new one
  --   4: a restart leaves the carrier's completion tokens queued
  --   5: the sof push may leave the slice after the completion event of its word
  FAULT : 0;

  WINDOW : (B - 1) * D + 1 + S;
  DELAY : (B - 1) * D * B;
  REGION : WINDOW * B;
  INDEXES : 2 * REGION;

type
  carrier_t : 0..CARRIERS - 1;
  index_t : 0..INDEXES - 1;
  count_t : 0..INDEXES;
  slot_t : 0..REGION - 1;
  row_t : 0..B - 1;
  slack_t : 0..1 + S;
  length_t : 1..LONG;
  epoch_t : 0..1;
  label_t : enum { L_MID, L_SOF, L_EOF, L_SOFEOF };
  op_t : enum { PUSH, POP, PURGE };
  pop_t : enum { POP_IDLE, POP_BUSY, POP_STALE };
  decision_t : enum { WAIT, START, CLAIM, SKIP };

  descriptor_t : record
    start : index_t;
    length : length_t;
  end;

  request_t : record
    op : op_t;
    carrier : carrier_t;
    desc : descriptor_t;
    epoch : epoch_t;
  end;

  reply_t : record
    carrier : carrier_t;
    empty : boolean;
    desc : descriptor_t;
  end;

  token_t : record
    carrier : carrier_t;
    epoch : epoch_t;
  end;

  strobe_t : record
    carrier : carrier_t;
    epoch : epoch_t;
  end;

  tag_t : record
    sof : boolean;
    eof : boolean;
  end;

var
  -- write side
  word : array [carrier_t] of index_t;
  slack : array [carrier_t] of slack_t;
  tokens : array [0..TOKENS - 1] of token_t;
  token_count : 0..TOKENS;

  -- request path and the top's rings
  requests : array [0..REQUESTS - 1] of request_t;
  request_count : 0..REQUESTS;
  ring : array [carrier_t] of array [0..RING - 1] of descriptor_t;
  ring_count : array [carrier_t] of 0..RING;
  replies : array [0..CARRIERS - 1] of reply_t;
  reply_count : 0..CARRIERS;

  -- claim state
  next_index : array [carrier_t] of index_t;
  avail : array [carrier_t] of count_t;
  ready : array [carrier_t] of count_t;
  claimed : array [carrier_t] of array [0..REGION - 1] of tag_t;
  running : array [carrier_t] of boolean;
  remaining : array [carrier_t] of length_t;
  head_valid : array [carrier_t] of boolean;
  head : array [carrier_t] of descriptor_t;
  pop : array [carrier_t] of pop_t;
  pop_cover : array [carrier_t] of count_t;
  clear_words : array [carrier_t] of count_t;

  -- strobes, beats and the top's view of rd_avail
  seen : array [carrier_t] of count_t;
  seen_epoch : array [carrier_t] of epoch_t;
  unreflected : array [carrier_t] of count_t;
  strobes : array [0..CREDITS - 1] of strobe_t;
  strobe_count : 0..CREDITS;
  beats : 0..CREDITS;
  credits : 0..CREDITS;

  -- push held back (fault 5 only)
  late_valid : array [carrier_t] of boolean;
  late : array [carrier_t] of descriptor_t;

  -- reference state
  region : array [carrier_t] of array [slot_t] of index_t;
  labels : array [carrier_t] of array [index_t] of label_t;
  epoch : array [carrier_t] of epoch_t;
  restarts_left : 0..RESTARTS;

-- index arithmetic

function bitrev(j : row_t) : row_t;
var
  value : 0..B;
  rest : 0..B;
  width : 0..B;
begin
  value := 0;
  rest := j;
  width := B;
  while width > 1 do
    value := value * 2 + rest % 2;
    rest := rest / 2;
    width := width / 2;
  end;
  return value;
end;

function plus(a : index_t; n : count_t) : index_t;
begin
  return (a + n) % INDEXES;
end;

function distance(a : index_t; b : index_t) : count_t;
begin
  return (b + INDEXES - a) % INDEXES;
end;

function slot(i : index_t) : slot_t;
begin
  return ((i / B) % WINDOW) * B + i % B;
end;

function lesser(a : count_t; b : count_t) : count_t;
begin
  return a < b ? a : b;
end;

function greater(a : count_t; b : count_t) : count_t;
begin
  return a > b ? a : b;
end;

function decided(c : carrier_t; i : index_t) : boolean;
begin
  -- words behind the claim pointer, within a region of it
  return distance(i, next_index[c]) > 0 & distance(i, next_index[c]) <= REGION;
end;

-- queues

procedure send(op : op_t; c : carrier_t; start : index_t; length : length_t);
begin
  requests[request_count].op := op;
  requests[request_count].carrier := c;
  requests[request_count].epoch := epoch[c];
  if op = PUSH then
    requests[request_count].desc.start := start;
    requests[request_count].desc.length := length;
  endif;
  request_count := request_count + 1;
end;

procedure drop_request();
begin
  for k : 0..REQUESTS - 1 do
    if k < REQUESTS - 1 then
      requests[k] := requests[k + 1];
    endif;
  end;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;
end;

procedure drop_reply();
begin
  for k : 0..CARRIERS - 1 do
    if k < CARRIERS - 1 then
      replies[k] := replies[k + 1];
    endif;
  end;
  undefine replies[CARRIERS - 1];
  reply_count := reply_count - 1;
end;

procedure drop_token();
begin
  for k : 0..TOKENS - 1 do
    if k < TOKENS - 1 then
      tokens[k] := tokens[k + 1];
    endif;
  end;
  undefine tokens[TOKENS - 1];
  token_count := token_count - 1;
end;

procedure drop_strobe();
begin
  for k : 0..CREDITS - 1 do
    if k < CREDITS - 1 then
      strobes[k] := strobes[k + 1];
    endif;
  end;
  undefine strobes[CREDITS - 1];
  strobe_count := strobe_count - 1;
end;

function strobes_for(c : carrier_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for k : 0..CREDITS - 1 do
    if k < strobe_count then
      if strobes[k].carrier = c then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- frame labels of the reference

procedure label_frame(c : carrier_t; d : descriptor_t);
var
  i : index_t;
begin
  -- a later frame cuts an earlier one at its start
  for k : 0..LONG - 1 do
    undefine labels[c][plus(d.start, k)];
  end;

  for k : 0..LONG - 1 do
    if k < d.length then
      i := plus(d.start, k);
      if d.length = 1 then
        labels[c][i] := L_SOFEOF;
      elsif k = 0 then
        labels[c][i] := L_SOF;
      elsif k = d.length - 1 then
        labels[c][i] := L_EOF;
      else
        labels[c][i] := L_MID;
      endif;
    endif;
  end;
end;

procedure check_read(c : carrier_t; i : index_t; sof : boolean; eof : boolean);
var
  expected_sof : boolean;
  expected_eof : boolean;
begin
  if isundefined(labels[c][i]) then
    error "a word that no frame claims was read";
  endif;
  expected_sof := labels[c][i] = L_SOF | labels[c][i] = L_SOFEOF;
  expected_eof := labels[c][i] = L_EOF | labels[c][i] = L_SOFEOF;
  assert sof = expected_sof "sof on the wrong word";
  assert eof = expected_eof "eof on the wrong word";
  if isundefined(region[c][slot(i)]) then
    error "a word was read that is not in the region";
  endif;
  assert region[c][slot(i)] = i "a word was read after its slot was overwritten";
end;

-- claim decision for the word at the claim pointer

function decision(c : carrier_t) : decision_t;
var
  known : boolean;
begin
  if avail[c] = 0 then
    return WAIT;
  endif;

  -- no descriptor can start at this word
  known := head_valid[c] | clear_words[c] > 0;

  if head_valid[c] then
    if head[c].start = next_index[c] then
      return START;
    endif;
  endif;

  if running[c] then
    return (known | FAULT = 2) ? CLAIM : WAIT;
  endif;

  -- skips keep the column frees in order behind the claimed words
  return (known & ready[c] = 0) ? SKIP : WAIT;
end;

-- restart of a carrier

procedure reset_carrier(c : carrier_t);
begin
  word[c] := 0;
  slack[c] := 1 + S;
  undefine region[c];
  undefine labels[c];

  next_index[c] := 0;
  avail[c] := 0;
  ready[c] := 0;
  undefine claimed[c];
  running[c] := false;
  undefine remaining[c];
  head_valid[c] := false;
  undefine head[c];
  clear_words[c] := 0;
  undefine pop_cover[c];
  late_valid[c] := false;
  undefine late[c];
end;

procedure restart(c : carrier_t);
begin
  epoch[c] := 1 - epoch[c];
  reset_carrier(c);
  if pop[c] = POP_BUSY then
    pop[c] := FAULT = 3 ? POP_IDLE : POP_STALE;
  endif;
  send(PURGE, c, 0, 1);
end;

procedure reset_all(restarts : count_t);
begin
  for c : carrier_t do
    epoch[c] := 0;
    reset_carrier(c);
    pop[c] := POP_IDLE;
    ring_count[c] := 0;
    seen[c] := 0;
    seen_epoch[c] := 0;
    unreflected[c] := 0;
  end;
  undefine requests;
  request_count := 0;
  undefine ring;
  undefine replies;
  reply_count := 0;
  undefine tokens;
  token_count := 0;
  undefine strobes;
  strobe_count := 0;
  beats := 0;
  credits := CREDITS;
  restarts_left := restarts;
end;

-- with no restart left the deadlock check covers every state
startstate "no restart"
begin
  reset_all(0);
end;

startstate "one restart"
begin
  reset_all(RESTARTS);
end;

-- write side: one word through W3 and W4

ruleset c : carrier_t; sof : boolean; long : boolean do
  rule "write word"
    (sof | !long)
    & (word[c] % B != 0 | slack[c] > 0)
    & (!sof | (FAULT = 5 ? !late_valid[c] : request_count < REQUESTS))
    & (word[c] % B != B - 1 | token_count < TOKENS)
  ==>
  var
    j : row_t;
    i : index_t;
  begin
    j := word[c] % B;
    i := plus(word[c], (B - 1 - bitrev(j)) * D * B);

    if !isundefined(region[c][slot(i)]) then
      error "a write overwrites a word that was neither read nor skipped";
    endif;
    region[c][slot(i)] := i;
    if j = 0 then
      slack[c] := slack[c] - 1;
    endif;

    -- the push leaves before the completion event of any column of the word
    if sof & FAULT = 5 then
      late_valid[c] := true;
      late[c].start := plus(word[c], DELAY);
      late[c].length := long ? LONG : SHORT;
    elsif sof then
      send(PUSH, c, plus(word[c], DELAY), long ? LONG : SHORT);
    endif;

    if j = B - 1 then
      tokens[token_count].carrier := c;
      tokens[token_count].epoch := epoch[c];
      token_count := token_count + 1;
    endif;

    word[c] := plus(word[c], 1);
  end;
end;

ruleset c : carrier_t do
  rule "late push"
    late_valid[c] & request_count < REQUESTS
  ==>
  begin
    send(PUSH, c, late[c].start, late[c].length);
    late_valid[c] := false;
    undefine late[c];
  end;
end;

-- completion token reaches the read side

rule "column complete"
  token_count > 0
==>
var
  c : carrier_t;
begin
  c := tokens[0].carrier;
  if tokens[0].epoch = epoch[c] | FAULT = 4 then
    avail[c] := avail[c] + B;
  endif;
  drop_token();
end;

-- claim or skip the word at the claim pointer

ruleset c : carrier_t do
  rule "decide"
    decision(c) != WAIT
  ==>
  var
    i : index_t;
  begin
    i := next_index[c];
    switch decision(c)
    case START:
      cover "a frame is cut by the next frame's first word" running[c];
      assert clear_words[c] = 0 "a descriptor starts inside a range that a pop cleared";
      claimed[c][ready[c]].sof := true;
      claimed[c][ready[c]].eof := head[c].length = 1;
      ready[c] := ready[c] + 1;
      running[c] := head[c].length > 1;
      if running[c] then
        remaining[c] := head[c].length - 1;
      else
        undefine remaining[c];
      endif;
      head_valid[c] := false;
      undefine head[c];
    case CLAIM:
      claimed[c][ready[c]].sof := false;
      claimed[c][ready[c]].eof := remaining[c] = 1;
      ready[c] := ready[c] + 1;
      running[c] := remaining[c] > 1;
      if running[c] then
        remaining[c] := remaining[c] - 1;
      else
        undefine remaining[c];
      endif;
    case SKIP:
      cover "a word is skipped after an empty pop reply" !head_valid[c];
      cover "a word is skipped ahead of the head descriptor" head_valid[c];
      if !isundefined(labels[c][i]) then
        error "a claimed word was skipped";
      endif;
      undefine region[c][slot(i)];
      if i % B = B - 1 then
        assert slack[c] < 1 + S "a column was freed that was never written";
        slack[c] := slack[c] + 1;
      endif;
    endswitch;

    next_index[c] := plus(i, 1);
    avail[c] := avail[c] - 1;
    if clear_words[c] > 0 then
      clear_words[c] := clear_words[c] - 1;
    endif;
    if pop[c] = POP_BUSY & pop_cover[c] > 0 then
      pop_cover[c] := pop_cover[c] - 1;
    endif;
  end;
end;

-- pop the next descriptor while completed words wait for it

ruleset c : carrier_t do
  rule "pop request"
    !head_valid[c]
    & pop[c] = POP_IDLE
    & avail[c] > clear_words[c]
    & request_count < REQUESTS
  ==>
  begin
    send(POP, c, 0, 1);
    pop[c] := POP_BUSY;
    pop_cover[c] := avail[c];
  end;
end;

-- the top serves one request of the slice, in arrival order

rule "serve request"
  request_count > 0
  & (requests[0].op != POP | reply_count < CARRIERS)
==>
var
  c : carrier_t;
begin
  c := requests[0].carrier;
  switch requests[0].op
  case PUSH:
    cover "a push is dropped with the ring full" ring_count[c] = RING;
    if ring_count[c] < RING then
      ring[c][ring_count[c]] := requests[0].desc;
      ring_count[c] := ring_count[c] + 1;
      if requests[0].epoch = epoch[c] then
        assert !decided(c, requests[0].desc.start) "a descriptor became visible after its first word was decided";
        cover "a descriptor reaches its ring after its first word's column completed"
          distance(next_index[c], requests[0].desc.start) < avail[c];
        label_frame(c, requests[0].desc);
      endif;
    endif;
  case POP:
    replies[reply_count].carrier := c;
    replies[reply_count].empty := ring_count[c] = 0;
    if ring_count[c] > 0 then
      replies[reply_count].desc := ring[c][0];
      for k : 0..RING - 1 do
        if k < RING - 1 then
          ring[c][k] := ring[c][k + 1];
        endif;
      end;
      undefine ring[c][RING - 1];
      ring_count[c] := ring_count[c] - 1;
    endif;
    reply_count := reply_count + 1;
  case PURGE:
    undefine ring[c];
    ring_count[c] := 0;
  endswitch;
  drop_request();
end;

-- pop reply at the slice

rule "pop reply"
  reply_count > 0
==>
var
  c : carrier_t;
begin
  c := replies[0].carrier;
  switch pop[c]
  case POP_IDLE:
    error "a pop reply arrived with no pop outstanding";
  case POP_STALE:
    cover "a pop reply from before a restart is discarded" true;
    pop[c] := POP_IDLE;
  case POP_BUSY:
    if replies[0].empty then
      clear_words[c] := greater(clear_words[c], FAULT = 1 ? avail[c] : pop_cover[c]);
    else
      head_valid[c] := true;
      head[c] := replies[0].desc;
      assert !decided(c, head[c].start) "the head descriptor starts on a word already decided";
    endif;
    pop[c] := POP_IDLE;
    undefine pop_cover[c];
  endswitch;
  drop_reply();
end;

-- the top's port arbiter: rd_avail report and strobes

ruleset c : carrier_t do
  rule "rd_avail report"
    seen[c] != ready[c] | seen_epoch[c] != epoch[c] | unreflected[c] != strobes_for(c)
  ==>
  begin
    seen[c] := ready[c];
    seen_epoch[c] := epoch[c];
    unreflected[c] := strobes_for(c);
  end;

  rule "strobe"
    seen[c] > unreflected[c] & credits > 0
  ==>
  begin
    strobes[strobe_count].carrier := c;
    strobes[strobe_count].epoch := seen_epoch[c];
    strobe_count := strobe_count + 1;
    unreflected[c] := unreflected[c] + 1;
    credits := credits - 1;
  end;
end;

-- the slice reads the oldest claimed word, or returns a drop beat

rule "read"
  strobe_count > 0
==>
var
  c : carrier_t;
  i : index_t;
begin
  c := strobes[0].carrier;
  if ready[c] > 0 then
    i := plus(next_index[c], INDEXES - ready[c]);
    check_read(c, i, claimed[c][0].sof, claimed[c][0].eof);
    cover "a frame's first word is read" claimed[c][0].sof;
    cover "a frame's last word is read" claimed[c][0].eof;
    cover "a frame starts while the previous one waits for strobes" claimed[c][0].eof & ready[c] > 1;
    cover "a strobe from before a restart reads a word after it" strobes[0].epoch != epoch[c];
    undefine region[c][slot(i)];
    undefine labels[c][i];
    if i % B = B - 1 then
      assert slack[c] < 1 + S "a column was freed that was never written";
      slack[c] := slack[c] + 1;
    endif;
    for k : 0..REGION - 1 do
      if k < REGION - 1 then
        claimed[c][k] := claimed[c][k + 1];
      endif;
    end;
    undefine claimed[c][REGION - 1];
    ready[c] := ready[c] - 1;
  else
    assert strobes[0].epoch != epoch[c] "a strobe of the running epoch found no claimed word";
    cover "a strobe from before a restart returns a drop beat" true;
  endif;
  beats := beats + 1;
  drop_strobe();
end;

rule "egress beat"
  beats > 0
==>
begin
  beats := beats - 1;
  credits := credits + 1;
end;

-- restart: enable, disable or misplaced mark

ruleset c : carrier_t do
  rule "restart"
    restarts_left > 0 & request_count < REQUESTS
  ==>
  begin
    restarts_left := restarts_left - 1;
    restart(c);
  end;
end;

-- properties

invariant "head descriptor ahead of the claim pointer"
  forall c : carrier_t do
    head_valid[c] -> !decided(c, head[c].start)
  end;

invariant "claimed words within the completed words"
  forall c : carrier_t do
    ready[c] <= REGION & avail[c] <= REGION
  end;

invariant "slack within its range"
  forall c : carrier_t do
    slack[c] <= 1 + S
  end;

liveness "the read side can always drain"
  DRAIN_CHECK = 0 | forall c : carrier_t do
    avail[c] = 0 & ready[c] = 0
  end;
