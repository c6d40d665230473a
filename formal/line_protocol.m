-- ============================================================================
-- line_protocol.m : request, line and credit protocol with core reset
-- ============================================================================

const
  SLOTS:       2;    -- line buffer slots
  CAP:         2;    -- credits unused at the L1
  OUTSTANDING: 3;    -- requests accepted and not returned
  IDS:         4;    -- request numbers, wider than OUTSTANDING
  RESETS:      2;    -- core resets explored
  CANCEL:      1;    -- rst_n cancels the requests the L1 has accepted

type
  id_t:    0..IDS-1;
  epoch_t: 0..RESETS;
  count_t: 0..OUTSTANDING;
  credit_t: 0..CAP;
  slot_t:  0..SLOTS-1;
  slot_state_t: enum { FREE, CREDITED, FULL };
  request_t: record
    id:    id_t;
    epoch: epoch_t;
  end;
  queue_t: record
    entry: array [0..OUTSTANDING-1] of request_t;
    count: count_t;
  end;

var
  in_reset:     boolean;
  resets:       0..RESETS;
  epoch:        epoch_t;

  -- fetcher
  request:      request_t;
  request_valid: boolean;
  next_id:      id_t;
  expected:     queue_t;
  slot:         array [slot_t] of slot_state_t;
  grant_slot:   slot_t;
  fill_slot:    slot_t;
  free_slot:    slot_t;
  unused:       credit_t;

  -- wires and L1
  credit_wire:  credit_t;
  l1_credits:   credit_t;
  l1_queue:     queue_t;
  line_wire:    array [0..CAP-1] of request_t;
  line_count:   0..CAP;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push(var queue: queue_t; item: request_t);
begin
  assert queue.count < OUTSTANDING "queue overflow";
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..OUTSTANDING-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty(var queue: queue_t);
begin
  undefine queue.entry;
  queue.count := 0;
end;

procedure clear_line_wire();
begin
  undefine line_wire;
  line_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_fetcher();
begin
  request_valid := false;
  undefine request;
  next_id := 0;
  empty(expected);
  for s: slot_t do
    slot[s] := FREE;
  end;
  grant_slot := 0;
  fill_slot := 0;
  free_slot := 0;
  unused := 0;
end;

procedure reset_return_side();
begin
  credit_wire := 0;
  l1_credits := 0;
  clear_line_wire();
  if CANCEL = 1 then
    empty(l1_queue);
  end;
end;

startstate "power on"
begin
  in_reset := false;
  resets := 0;
  epoch := 0;
  reset_fetcher();
  reset_return_side();
  empty(l1_queue);
end;

rule "rst_n asserted"
  !in_reset & resets < RESETS
==>
begin
  in_reset := true;
  resets := resets + 1;
  epoch := epoch + 1;
  reset_fetcher();
  reset_return_side();
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Fetcher
-- ----------------------------------------------------------------------------

rule "fetcher raises req_valid"
  !in_reset & !request_valid & expected.count < OUTSTANDING
==>
var item: request_t;
begin
  item.id := next_id;
  item.epoch := epoch;
  request := item;
  request_valid := true;
  push(expected, item);
  next_id := (next_id + 1) % IDS;
end;

rule "fetcher pulses line_credit"
  !in_reset & unused < CAP & slot[grant_slot] = FREE
==>
begin
  slot[grant_slot] := CREDITED;
  grant_slot := (grant_slot + 1) % SLOTS;
  unused := unused + 1;
  credit_wire := credit_wire + 1;
end;

rule "line_valid at the fetcher"
  line_count > 0
==>
var line: request_t;
begin
  line := line_wire[0];
  for i: 0..CAP-2 do
    if i + 1 < line_count then
      line_wire[i] := line_wire[i + 1];
    end;
  end;
  line_count := line_count - 1;
  undefine line_wire[line_count];

  if in_reset then
    error "line_valid while rst_n is asserted";
  end;
  if slot[fill_slot] != CREDITED then
    error "line_valid without a credit";
  end;
  if expected.count = 0 then
    error "line_valid without an outstanding request";
  end;
  if line.epoch != expected.entry[0].epoch then
    error "line of a request accepted before reset paired with a new request";
  end;
  if line.id != expected.entry[0].id then
    error "line returned out of request order";
  end;

  slot[fill_slot] := FULL;
  fill_slot := (fill_slot + 1) % SLOTS;
  unused := unused - 1;
  pop(expected);
end;

rule "pairing frees the oldest slot"
  !in_reset & slot[free_slot] = FULL
==>
begin
  slot[free_slot] := FREE;
  free_slot := (free_slot + 1) % SLOTS;
end;

-- ----------------------------------------------------------------------------
-- L1
-- ----------------------------------------------------------------------------

rule "L1 asserts req_ready"
  !in_reset & request_valid & l1_queue.count < OUTSTANDING
==>
begin
  push(l1_queue, request);
  request_valid := false;
  undefine request;
end;

rule "credit reaches the L1"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  l1_credits := l1_credits + 1;
end;

rule "L1 returns the oldest line"
  !in_reset & l1_credits > 0 & l1_queue.count > 0 & line_count < CAP
==>
begin
  line_wire[line_count] := l1_queue.entry[0];
  line_count := line_count + 1;
  l1_credits := l1_credits - 1;
  pop(l1_queue);
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function credited_slots(): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for s: slot_t do
    if slot[s] = CREDITED then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "every credit belongs to exactly one credited slot"
  credited_slots() = unused & unused = credit_wire + l1_credits + line_count;

invariant "credits unused at the L1 within the cap"
  l1_credits + credit_wire <= CAP;

invariant "requests in flight are the fetcher's own"
  CANCEL = 0 | l1_queue.count + line_count + (request_valid ? 1 : 0) = expected.count;
