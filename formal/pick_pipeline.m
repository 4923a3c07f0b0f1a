-- Two-wide pick pipeline of the candidate window

const
  WINDOW_ENTRIES: 3;
  SOURCE_LIMIT: 2;
  HEADER_LIMIT: 4;
  DATA_LIMIT: 4;
  REPLAY_LIMIT: 8;

  -- Four maximum TLPs (one data unit, replay cost two) per headroom flag
  FAST_TLPS: 4;
  MAX_DATA: 1;
  MAX_REPLAY: 2;

  -- Rule switches. The run script flips each one to show the checker finding
  -- the fault that the rule prevents.
  BLOCK_AFTER_PICK: true;
  REPLAY_SINGLE_PICK: true;
  SLOT1_OTHER_CLASS: true;

type
  source_t: 0..1;
  class_t: enum { Posted, NonPosted };
  slot_t: 0..WINDOW_ENTRIES-1;
  length_t: 0..WINDOW_ENTRIES;
  header_count_t: 0..HEADER_LIMIT;
  data_count_t: 0..DATA_LIMIT;
  replay_count_t: 0..REPLAY_LIMIT;
  pick_t: -1..WINDOW_ENTRIES-1;

  -- offer 0 none, 1 posted, 2 non-posted (source 1 offers posted only and
  -- holds one entry, which keeps the window at three)
  offer_t: 0..2;
  -- return 0 none, 1 one unit, 2 everything outstanding
  amount_t: 0..2;

  entry_t: record
    source: source_t;
    class: class_t;
  end;

var
  -- window, oldest first (the array order is the age matrix)
  window: array[slot_t] of entry_t;
  window_length: length_t;

  -- credit tracker
  header_count: array[class_t] of header_count_t;
  data_count: data_count_t;
  replay_count: replay_count_t;
  return_valid: boolean;
  return_class: class_t;
  return_header: header_count_t;
  return_data: data_count_t;
  return_replay: replay_count_t;

  -- registered headroom flags and exact compares
  fast: array[class_t] of boolean;
  fits: array[class_t] of boolean;
  replay_fast: boolean;
  replay_fits: array[class_t] of boolean;

  -- blocks for the cycle after a pick
  class_blocked: array[class_t] of boolean;
  replay_blocked: boolean;

  -- cycles for which the oldest entry has fitted at the port
  spend_wait: 0..4;

-- Data credits are left out (posted data is one unit, so it follows the
-- posted header count). The replay cost keeps the data unit.
function data_cost(c: class_t): 0..MAX_DATA;
begin
  return 0;
end;

function replay_cost(c: class_t): 1..MAX_REPLAY;
begin
  return 1 + data_cost(c);
end;

-- Order rule: never pass an older posted entry or one of the same class
function order_allows(i: slot_t; passed: pick_t): boolean;
begin
  for j: slot_t do
    if j < i & j != passed & window[j].source = window[i].source
       & (window[j].class = Posted | window[j].class = window[i].class) then
      return false;
    end;
  end;
  return true;
end;

function credit_allows(c: class_t): boolean;
begin
  return fast[c] | (!class_blocked[c] & fits[c]);
end;

function replay_allows(c: class_t): boolean;
begin
  return replay_fast | (!replay_blocked & replay_fits[c]);
end;

function eligible(i: slot_t): boolean;
begin
  return i < window_length & order_allows(i, -1)
         & credit_allows(window[i].class) & replay_allows(window[i].class);
end;

function source_entries(s: source_t): length_t;
var n: length_t;
begin
  n := 0;
  for i: slot_t do
    if i < window_length & window[i].source = s then n := n + 1; end;
  end;
  return n;
end;

function outstanding_header(c: class_t): header_count_t;
begin
  if return_valid & return_class = c then
    return HEADER_LIMIT - header_count[c] - return_header;
  end;
  return HEADER_LIMIT - header_count[c];
end;

function outstanding_data(): data_count_t;
begin
  if return_valid & return_class = Posted then
    return DATA_LIMIT - data_count - return_data;
  end;
  return DATA_LIMIT - data_count;
end;

function pick_amount(a: amount_t; outstanding: 0..REPLAY_LIMIT): 0..REPLAY_LIMIT;
begin
  if a = 0 | outstanding = 0 then return 0; end;
  if a = 1 then return 1; end;
  return outstanding;
end;

procedure append(s: source_t; c: class_t);
begin
  window[window_length].source := s;
  window[window_length].class := c;
  window_length := window_length + 1;
end;

procedure remove(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < window_length then
      window[j] := window[j + 1];
    end;
  end;
  window_length := window_length - 1;
  undefine window[window_length];
end;

startstate
begin
  undefine window;
  window_length := 0;
  for c: class_t do
    header_count[c] := HEADER_LIMIT;
    fast[c] := true;
    fits[c] := true;
    replay_fits[c] := true;
    class_blocked[c] := false;
  end;
  data_count := DATA_LIMIT;
  replay_count := REPLAY_LIMIT;
  return_valid := false;
  undefine return_class;
  undefine return_header;
  undefine return_data;
  undefine return_replay;
  replay_fast := true;
  replay_blocked := false;
  spend_wait := 0;
end;

-- One core clock cycle. The parameters are the sources' offers and the
-- returns at the ll_cr port in this cycle.
-- Return kinds: 0 none, 1 one posted header, 2 every posted header, 3 every
-- non-posted header.
ruleset offer0: offer_t; offer1: 0..1; return_kind: 0..3; replay_kind: amount_t do
rule "cycle"
  (return_kind = 0 | outstanding_header(return_kind = 3 ? NonPosted : Posted) > 0)
  & (replay_kind = 0 | REPLAY_LIMIT - replay_count - (return_valid ? return_replay : 0) > 0)
==>
var slot0: pick_t;
var slot1: pick_t;
var class0: class_t;
var class1: class_t;
var port_class: class_t;
var port_header: header_count_t;
var port_data: data_count_t;
var port_replay: replay_count_t;
var oldest_fits: boolean;
var next_header: array[class_t] of 0..HEADER_LIMIT*2;
var next_data: 0..DATA_LIMIT*2;
var next_replay: 0..REPLAY_LIMIT*2;
begin
  -- returns at the port this cycle
  port_class := return_kind = 3 ? NonPosted : Posted;
  port_header := 0;
  port_data := 0;
  if return_kind > 0 then
    port_header := pick_amount(return_kind = 1 ? 1 : 2, outstanding_header(port_class));
  end;
  port_replay := pick_amount(replay_kind, REPLAY_LIMIT - replay_count - (return_valid ? return_replay : 0));

  -- note whether the oldest entry fits in what has reached the port
  oldest_fits := false;
  if window_length > 0 then
    class0 := window[0].class;
    oldest_fits := header_count[class0] + (return_valid & return_class = class0 ? return_header : 0)
                     + (port_class = class0 ? port_header : 0) >= 1
                   & data_count + (return_valid & return_class = Posted ? return_data : 0)
                     + (port_class = Posted ? port_data : 0) >= data_cost(class0)
                   & replay_count + (return_valid ? return_replay : 0) + port_replay >= replay_cost(class0);
  end;

  -- slot 0 takes the oldest eligible entry
  slot0 := -1;
  for i: slot_t do
    if slot0 = -1 & eligible(i) then slot0 := i; end;
  end;

  -- slot 1 takes the oldest other eligible entry that still fits
  slot1 := -1;
  if slot0 != -1 & (replay_fast | !REPLAY_SINGLE_PICK) then
    class0 := window[slot0].class;
    for i: slot_t do
      if slot1 = -1 & i != slot0 & eligible(i) then
        if fast[window[i].class] | window[i].class != class0 | !SLOT1_OTHER_CLASS then
          slot1 := i;
        end;
      end;
    end;
  end;

  -- check the order of what leaves, slot 0 first
  if slot0 != -1 then
    assert order_allows(slot0, -1) "slot 0 passed an entry it may not pass";
  end;
  if slot1 != -1 then
    assert order_allows(slot1, slot0) "slot 1 passed an entry it may not pass";
  end;

  -- update the counts from this cycle's picks and the input register
  for c: class_t do
    next_header[c] := header_count[c];
  end;
  next_data := data_count;
  next_replay := replay_count;
  for k: 0..1 do
    if (k = 0 & slot0 != -1) | (k = 1 & slot1 != -1) then
      class1 := window[k = 0 ? slot0 : slot1].class;
      assert next_header[class1] >= 1 "header credits overspent";
      assert next_data >= data_cost(class1) "data credits overspent";
      assert next_replay >= replay_cost(class1) "replay space overspent";
      next_header[class1] := next_header[class1] - 1;
      next_data := next_data - data_cost(class1);
      next_replay := next_replay - replay_cost(class1);
    end;
  end;
  if return_valid then
    next_header[return_class] := next_header[return_class] + return_header;
    next_data := next_data + return_data;
    next_replay := next_replay + return_replay;
  end;
  assert forall c: class_t do next_header[c] <= HEADER_LIMIT end "header credits created";
  assert next_data <= DATA_LIMIT "data credits created";
  assert next_replay <= REPLAY_LIMIT "replay space created";

  -- register flags and exact compares from the counts of this cycle
  for c: class_t do
    fast[c] := header_count[c] >= FAST_TLPS & (c = NonPosted | data_count >= FAST_TLPS * MAX_DATA);
    fits[c] := header_count[c] >= 1 & data_count >= data_cost(c);
    replay_fits[c] := replay_count >= replay_cost(c);
  end;
  replay_fast := replay_count >= FAST_TLPS * MAX_REPLAY;

  -- block each class picked this cycle, and the replay compare after any pick
  for c: class_t do
    class_blocked[c] := BLOCK_AFTER_PICK &
      ((slot0 != -1 & window[slot0].class = c) | (slot1 != -1 & window[slot1].class = c));
  end;
  replay_blocked := REPLAY_SINGLE_PICK & slot0 != -1;

  for c: class_t do
    header_count[c] := next_header[c];
  end;
  data_count := next_data;
  replay_count := next_replay;

  -- capture the port in the input register
  return_valid := port_header > 0 | port_data > 0 | port_replay > 0;
  if return_valid then
    return_class := port_class;
    return_header := port_header;
    return_data := port_data;
    return_replay := port_replay;
  else
    undefine return_class;
    undefine return_header;
    undefine return_data;
    undefine return_replay;
  end;

  -- count how long the oldest entry has fitted without any pick
  if slot0 != -1 | !oldest_fits then
    spend_wait := 0;
  else
    assert spend_wait < 3 "return not spent within 4 cycles";
    spend_wait := spend_wait + 1;
  end;

  -- retire picks, youngest first, then insert offers
  if slot1 > slot0 then
    remove(slot1);
    remove(slot0);
  elsif slot0 != -1 then
    if slot1 != -1 then remove(slot0); remove(slot1); else remove(slot0); end;
  end;
  if offer0 > 0 & source_entries(0) < SOURCE_LIMIT then
    append(0, offer0 = 1 ? Posted : NonPosted);
  end;
  if offer1 > 0 & source_entries(1) < 1 & window_length < WINDOW_ENTRIES then
    append(1, Posted);
  end;
end;
end;

liveness "window drains"
  window_length = 0;
