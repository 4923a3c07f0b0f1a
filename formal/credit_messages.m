-- Credit and resync messages between txsched and the link layer

const
  PROGRAM_LENGTH: 3;
  HEADER_LIMIT: 2;
  DATA_LIMIT: 3;
  REPLAY_LIMIT: 4;
  RESET_LIMIT: 2;

  -- Rule switches. The run script flips each one to show the checker finding
  -- the fault that the rule prevents.
  RESYNC_LOW_IN_RESET: true;
  DISCARD_FROM_FIRST_INCOMPLETE: true;
  CHECK_REPLAY_SPACE: true;
  LINK_SAMPLES_RESYNC_LATE: false;

type
  tlp_t: 0..PROGRAM_LENGTH-1;
  queue_length_t: 0..PROGRAM_LENGTH;
  class_t: enum { Posted, NonPosted };
  size_t: 0..2;
  header_count_t: 0..HEADER_LIMIT;
  data_count_t: 0..DATA_LIMIT;
  replay_count_t: 0..REPLAY_LIMIT;
  block_phase_t: enum { Running, InReset, Resyncing };
  link_phase_t: enum { Normal, Resending, WaitLow };

  held_t: record
    tlp: tlp_t;
    beats: size_t;
  end;

var
  -- source program, fixed at the start
  program_class: array[tlp_t] of class_t;
  program_size: array[tlp_t] of size_t;

  -- block
  block_phase: block_phase_t;
  resync_out: boolean;
  resets: 0..RESET_LIMIT;
  header_count: array[class_t] of header_count_t;
  data_count: data_count_t;
  replay_count: replay_count_t;
  picked: array[tlp_t] of boolean;
  header_queue: array[tlp_t] of tlp_t;
  header_queue_length: queue_length_t;
  beat_queue: array[tlp_t] of tlp_t;
  beat_queue_length: queue_length_t;
  head_beats: size_t;

  -- link layer and partner
  link_phase: link_phase_t;
  held: array[tlp_t] of held_t;
  held_length: queue_length_t;
  delivered: array[tlp_t] of boolean;
  partner_header: array[class_t] of header_count_t;
  partner_data: data_count_t;
  replay_used: replay_count_t;
  resend_header: array[class_t] of header_count_t;
  resend_data: data_count_t;
  resend_replay: replay_count_t;

function replay_cost(t: tlp_t): 1..3;
begin
  return 1 + program_size[t];
end;

function in_header_queue(t: tlp_t): boolean;
begin
  for k: tlp_t do
    if k < header_queue_length & header_queue[k] = t then
      return true;
    end;
  end;
  return false;
end;

function in_held(t: tlp_t): boolean;
begin
  for k: tlp_t do
    if k < held_length & held[k].tlp = t then
      return true;
    end;
  end;
  return false;
end;

-- Sum what the block has picked but the link layer has not delivered.
function pending_header(c: class_t): 0..PROGRAM_LENGTH*2;
var total: 0..PROGRAM_LENGTH*2;
begin
  total := 0;
  for k: tlp_t do
    if k < header_queue_length & program_class[header_queue[k]] = c then
      total := total + 1;
    end;
    if k < held_length & program_class[held[k].tlp] = c then
      total := total + 1;
    end;
  end;
  return total;
end;

function pending_data(): 0..PROGRAM_LENGTH*4;
var total: 0..PROGRAM_LENGTH*4;
begin
  total := 0;
  for k: tlp_t do
    if k < header_queue_length then
      total := total + program_size[header_queue[k]];
    end;
    if k < held_length then
      total := total + program_size[held[k].tlp];
    end;
  end;
  return total;
end;

function pending_replay(): 0..PROGRAM_LENGTH*6;
var total: 0..PROGRAM_LENGTH*6;
begin
  total := 0;
  for k: tlp_t do
    if k < header_queue_length then
      total := total + replay_cost(header_queue[k]);
    end;
    if k < held_length then
      total := total + replay_cost(held[k].tlp);
    end;
  end;
  return total;
end;

-- Apply one return at the ll_cr port. The core clock is stopped in reset, so
-- the port samples nothing then.
procedure receive_return(c: class_t; headers: header_count_t; data: data_count_t; replay: replay_count_t);
begin
  if block_phase = InReset then
    return;
  end;
  assert header_count[c] + headers <= HEADER_LIMIT "header credits returned twice";
  assert data_count + data <= DATA_LIMIT "data credits returned twice";
  assert replay_count + replay <= REPLAY_LIMIT "replay space returned twice";
  header_count[c] := header_count[c] + headers;
  data_count := data_count + data;
  replay_count := replay_count + replay;
end;

-- Drop the incomplete TLPs at the link layer, and with the proposed rule
-- every header after the first of them.
procedure discard_incomplete();
var kept: queue_length_t;
var cut: boolean;
begin
  kept := 0;
  cut := false;
  for k: tlp_t do
    if k < held_length then
      if held[k].beats < program_size[held[k].tlp] then
        cut := true;
      end;
      if !cut | (!DISCARD_FROM_FIRST_INCOMPLETE & held[k].beats = program_size[held[k].tlp]) then
        held[kept] := held[k];
        kept := kept + 1;
      else
        picked[held[k].tlp] := false;
      end;
      if !DISCARD_FROM_FIRST_INCOMPLETE then
        cut := false;
      end;
    end;
  end;
  for k: tlp_t do
    if k >= kept then
      undefine held[k];
    end;
  end;
  held_length := kept;
end;

-- Take the link layer's view at the rise of ll_cr_resync: drop incomplete
-- TLPs and re-send whatever the partner and the remaining TLPs do not hold.
procedure link_snapshot();
begin
  discard_incomplete();
  for c: class_t do
    resend_header[c] := HEADER_LIMIT - partner_header[c] - pending_header(c);
  end;
  resend_data := DATA_LIMIT - partner_data - pending_data();
  resend_replay := REPLAY_LIMIT - replay_used - pending_replay();
  link_phase := Resending;
end;

-- Follow a change of ll_cr_resync in the cycle it is seen at the port
procedure link_follows_resync();
begin
  if LINK_SAMPLES_RESYNC_LATE then
    return;
  end;
  if resync_out & link_phase = Normal then
    link_snapshot();
  elsif !resync_out & link_phase != Normal then
    undefine resend_header;
    undefine resend_data;
    undefine resend_replay;
    link_phase := Normal;
  end;
end;

procedure receive_resync_done();
begin
  if block_phase = InReset then
    return;
  end;
  if block_phase = Running then
    error "ll_cr_resync_done while not in resync";
  end;
  block_phase := Running;
  resync_out := false;
  link_follows_resync();
end;

ruleset k0: size_t; k1: size_t; k2: size_t do
startstate "program"
begin
  -- kind 0 is a header-only non-posted request, 1 and 2 are posted writes
  for t: tlp_t do
    program_class[t] := NonPosted;
    program_size[t] := 0;
  end;
  if k0 > 0 then program_class[0] := Posted; program_size[0] := k0; end;
  if k1 > 0 then program_class[1] := Posted; program_size[1] := k1; end;
  if k2 > 0 then program_class[2] := Posted; program_size[2] := k2; end;

  block_phase := Running;
  resync_out := false;
  resets := 0;
  for c: class_t do
    header_count[c] := HEADER_LIMIT;
    partner_header[c] := 0;
  end;
  data_count := DATA_LIMIT;
  replay_count := REPLAY_LIMIT;
  for t: tlp_t do
    picked[t] := false;
    delivered[t] := false;
  end;
  undefine header_queue;
  header_queue_length := 0;
  undefine beat_queue;
  beat_queue_length := 0;
  head_beats := 0;

  link_phase := Normal;
  undefine held;
  held_length := 0;
  partner_data := 0;
  replay_used := 0;
  undefine resend_header;
  undefine resend_data;
  undefine resend_replay;
end;
end;

-- Pick in program order per class. A posted write may pass a non-posted
-- request, and nothing passes a posted write.
ruleset t: tlp_t do
rule "pick"
  block_phase = Running & !picked[t]
  & (forall u: tlp_t do u < t & (program_class[u] = program_class[t] | program_class[u] = Posted) -> picked[u] end)
  & header_count[program_class[t]] >= 1
  & data_count >= program_size[t]
  & (!CHECK_REPLAY_SPACE | replay_count >= replay_cost(t))
==>
begin
  assert replay_count >= replay_cost(t) "replay space overspent";
  header_count[program_class[t]] := header_count[program_class[t]] - 1;
  data_count := data_count - program_size[t];
  replay_count := replay_count - replay_cost(t);
  picked[t] := true;
  header_queue[header_queue_length] := t;
  header_queue_length := header_queue_length + 1;
  if program_size[t] > 0 then
    beat_queue[beat_queue_length] := t;
    beat_queue_length := beat_queue_length + 1;
  end;
end;
end;

rule "transfer header"
  block_phase = Running & header_queue_length > 0
==>
begin
  if link_phase = Resending then
    error "header transferred during resync";
  end;
  held[held_length].tlp := header_queue[0];
  held[held_length].beats := 0;
  held_length := held_length + 1;
  for k: tlp_t do
    if k + 1 < header_queue_length then
      header_queue[k] := header_queue[k + 1];
    end;
  end;
  header_queue_length := header_queue_length - 1;
  undefine header_queue[header_queue_length];
end;

-- Send a beat of the oldest payload TLP once its header is out. The link
-- layer pairs it with its first payload header that still lacks beats.
rule "transfer beat"
  block_phase = Running & beat_queue_length > 0 & !in_header_queue(beat_queue[0])
==>
var k: queue_length_t;
begin
  k := 0;
  while k < held_length & (held[k].beats = program_size[held[k].tlp]) do
    k := k + 1;
  end;
  if k = held_length then
    error "beat without a header";
  end;
  if held[k].tlp != beat_queue[0] then
    error "beat paired with the wrong header";
  end;
  held[k].beats := held[k].beats + 1;
  head_beats := head_beats + 1;
  if head_beats = program_size[beat_queue[0]] then
    for j: tlp_t do
      if j + 1 < beat_queue_length then
        beat_queue[j] := beat_queue[j + 1];
      end;
    end;
    beat_queue_length := beat_queue_length - 1;
    undefine beat_queue[beat_queue_length];
    head_beats := 0;
  end;
end;

-- Forward complete TLPs in order, and check order and exactly-once there.
rule "deliver"
  held_length > 0 & held[0].beats = program_size[held[0].tlp]
==>
var t: tlp_t;
begin
  t := held[0].tlp;
  assert !delivered[t] "TLP delivered twice";
  assert forall u: tlp_t do u < t & program_class[u] = program_class[t] -> delivered[u] end "stream order broken";
  assert forall u: tlp_t do u < t & program_class[u] = Posted -> delivered[u] end | program_class[t] = Posted "request passed a posted write";
  delivered[t] := true;
  assert partner_header[program_class[t]] < HEADER_LIMIT "header credits overspent";
  assert partner_data + program_size[t] <= DATA_LIMIT "data credits overspent";
  assert replay_used + replay_cost(t) <= REPLAY_LIMIT "replay space overspent";
  partner_header[program_class[t]] := partner_header[program_class[t]] + 1;
  partner_data := partner_data + program_size[t];
  replay_used := replay_used + replay_cost(t);
  for k: tlp_t do
    if k + 1 < held_length then
      held[k] := held[k + 1];
    end;
  end;
  held_length := held_length - 1;
  undefine held[held_length];
end;

-- Partner frees buffers and the link layer returns the credits
ruleset c: class_t; headers: header_count_t; data: data_count_t do
rule "credit return"
  (headers > 0 | data > 0)
  & headers <= partner_header[c]
  & (c = Posted -> data <= partner_data) & (c = NonPosted -> data = 0)
==>
begin
  partner_header[c] := partner_header[c] - headers;
  partner_data := partner_data - data;
  receive_return(c, headers, data, 0);
end;
end;

ruleset replay: replay_count_t do
rule "replay return"
  replay > 0 & replay <= replay_used
==>
begin
  replay_used := replay_used - replay;
  receive_return(Posted, 0, 0, replay);
end;
end;

-- Core reset of the block alone
rule "core reset"
  block_phase != InReset & resets < RESET_LIMIT
  & (LINK_SAMPLES_RESYNC_LATE & RESYNC_LOW_IN_RESET -> link_phase != WaitLow)
==>
begin
  block_phase := InReset;
  resync_out := !RESYNC_LOW_IN_RESET;
  link_follows_resync();
  resets := resets + 1;
  for c: class_t do
    header_count[c] := 0;
  end;
  data_count := 0;
  replay_count := 0;
  for t: tlp_t do
    picked[t] := delivered[t] | in_held(t);
  end;
  undefine header_queue;
  header_queue_length := 0;
  undefine beat_queue;
  beat_queue_length := 0;
  head_beats := 0;
end;

-- A late-sampling link layer needs the reset to last until it has seen
-- ll_cr_resync low.
rule "reset release"
  block_phase = InReset
  & (LINK_SAMPLES_RESYNC_LATE & RESYNC_LOW_IN_RESET -> link_phase = Normal)
==>
begin
  block_phase := Resyncing;
  resync_out := true;
  link_follows_resync();
end;

rule "link samples resync rise"
  LINK_SAMPLES_RESYNC_LATE & link_phase = Normal & resync_out
==>
begin
  link_snapshot();
end;

ruleset c: class_t do
rule "resend credits"
  link_phase = Resending & (resend_header[c] > 0 | (c = Posted & resend_data > 0))
==>
begin
  if c = Posted then
    receive_return(c, resend_header[c], resend_data, 0);
    resend_data := 0;
  else
    receive_return(c, resend_header[c], 0, 0);
  end;
  resend_header[c] := 0;
end;
end;

rule "resend replay space"
  link_phase = Resending & resend_replay > 0
==>
begin
  receive_return(Posted, 0, 0, resend_replay);
  resend_replay := 0;
end;

rule "send resync done"
  link_phase = Resending
  & (forall c: class_t do resend_header[c] = 0 end) & resend_data = 0 & resend_replay = 0
==>
begin
  undefine resend_header;
  undefine resend_data;
  undefine resend_replay;
  link_phase := WaitLow;
  receive_resync_done();
end;

rule "link samples resync low"
  LINK_SAMPLES_RESYNC_LATE & link_phase != Normal & !resync_out
==>
begin
  undefine resend_header;
  undefine resend_data;
  undefine resend_replay;
  link_phase := Normal;
end;

rule "quiet"
  block_phase = Running & link_phase = Normal
  & (forall t: tlp_t do delivered[t] end)
  & (forall c: class_t do partner_header[c] = 0 end) & partner_data = 0 & replay_used = 0
==>
begin
end;

-- Credits are conserved whenever the block runs.
invariant "header credits conserved"
  block_phase = Running ->
  forall c: class_t do header_count[c] + pending_header(c) + partner_header[c] = HEADER_LIMIT end;

invariant "data credits conserved"
  block_phase = Running -> data_count + pending_data() + partner_data = DATA_LIMIT;

invariant "replay space conserved"
  block_phase = Running -> replay_count + pending_replay() + replay_used = REPLAY_LIMIT;

invariant "no pick before resync done"
  block_phase != Running -> header_queue_length = 0 & beat_queue_length = 0;

liveness "every TLP delivered and every credit back"
  block_phase = Running & link_phase = Normal
  & (forall t: tlp_t do delivered[t] end)
  & (forall c: class_t do partner_header[c] = 0 end) & partner_data = 0 & replay_used = 0;
