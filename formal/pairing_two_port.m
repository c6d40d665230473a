-- ============================================================================
-- pairing_two_port.m : pairing pipeline over a two-port line buffer
-- ============================================================================

const
  STAGING:          3;              -- staging registers
  SLOTS:            STAGING + 2;    -- line buffer slots, the fewest at which reads meet writes
  LINES:            2 * SLOTS;      -- line numbers kept modulo LINES
  CAP:              2;              -- credits unused at the L1
  QUEUE:            STAGING + 1;    -- match queue entries
  SEQS:             QUEUE + 2;      -- ray numbers kept modulo SEQS
  FORGET:           1;              -- empty cycles before the forget
  STALL:            3;              -- cycles a loadable pair may wait with its line in the fetcher
  PREV_VALID:       1;              -- valid bit beside the previous address
  FORGET_CLEARS:    1;              -- the forget clears that valid bit
  BYPASS:           0;              -- capture to staging for the next line to stage
  READ_AFTER_WRITE: 1;              -- a slot is read no earlier than the cycle after its write

type
  line_t:  0..LINES-1;
  seq_t:   0..SEQS-1;
  stage_t: 0..STAGING-1;
  address_t: 0..1;
  slot_state_t: enum { FREE, RESERVED, WRITTEN, HELD };
  slot_t: record
    state: slot_state_t;
    line:  line_t;
  end;
  held_t: record
    valid: boolean;
    line:  line_t;
  end;
  entry_t: record
    seq:      seq_t;
    address:  address_t;
    new_line: boolean;
    line:     line_t;
  end;
  pair_t: record
    valid:    boolean;
    seq:      seq_t;
    line:     line_t;
    expected: line_t;
  end;

var
  -- node requester
  previous_valid:   boolean;
  previous_address: address_t;
  requested:        line_t;

  -- credits and L1
  granted:   line_t;
  arrived:   line_t;
  unused:    0..CAP;

  -- line path
  capture:    held_t;
  slot:       array [0..SLOTS-1] of slot_t;
  read_data:  held_t;
  staging:    array [stage_t] of held_t;
  stage_head: stage_t;
  next_stage: line_t;

  -- match queue and pairing
  queue:         array [0..QUEUE-1] of entry_t;
  queue_count:   0..QUEUE;
  pair:          pair_t;
  current:       line_t;
  current_valid: boolean;
  empty_cycles:  0..FORGET;

  -- checks
  in_seq:       seq_t;
  out_seq:      seq_t;
  stall:        0..STALL;
  await_active: boolean;
  await_age:    0..7;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function next_line(line: line_t): line_t;
begin
  return (line + 1) % LINES;
end;

function staged_count(): 0..STAGING;
var total: 0..STAGING;
begin
  total := 0;
  for s: stage_t do
    if staging[s].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function staged(line: line_t): boolean;
begin
  for s: stage_t do
    if staging[s].valid & staging[s].line = line then
      return true;
    end;
  end;
  return false;
end;

function holds(line: line_t): boolean;
begin
  return (slot[line % SLOTS].state = WRITTEN | slot[line % SLOTS].state = HELD)
       & slot[line % SLOTS].line = line;
end;

function present(line: line_t): boolean;
begin
  return staged(line)
       | (read_data.valid & read_data.line = line)
       | (capture.valid & capture.line = line)
       | holds(line);
end;

procedure free_slot(line: line_t);
begin
  slot[line % SLOTS].state := FREE;
  undefine slot[line % SLOTS].line;
end;

procedure reset_all();
begin
  previous_valid := false;
  previous_address := 0;
  requested := 0;
  granted := 0;
  arrived := 0;
  unused := 0;
  capture.valid := false;
  undefine capture.line;
  for s: 0..SLOTS-1 do
    slot[s].state := FREE;
    undefine slot[s].line;
  end;
  read_data.valid := false;
  undefine read_data.line;
  for s: stage_t do
    staging[s].valid := false;
    undefine staging[s].line;
  end;
  stage_head := 0;
  next_stage := 0;
  undefine queue;
  queue_count := 0;
  pair.valid := false;
  undefine pair.seq;
  undefine pair.line;
  undefine pair.expected;
  current := LINES - 1;
  current_valid := false;
  empty_cycles := 0;
  in_seq := 0;
  out_seq := 0;
  stall := 0;
  await_active := false;
  await_age := 0;
end;

startstate "reset"
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset ray_valid: boolean; ray_address: address_t; line_valid: boolean;
        pair_ready: boolean; reset: boolean do

rule "clock"
  (!ray_valid -> ray_address = 0)
  & (!line_valid | (arrived != requested & arrived != granted))
  & (!reset | (!ray_valid & !line_valid & !pair_ready & ray_address = 0))
==>
var
  fire:         boolean;
  can_load:     boolean;
  loaded:       boolean;
  head:         entry_t;
  wanted:       line_t;
  count:        0..STAGING+1;
  tail:         stage_t;
  tail_free:    boolean;
  old_read:     held_t;
  bypass:       held_t;
  readable:     boolean;
  inside:       boolean;
  new_line:     boolean;
  entry:        entry_t;
  grant_slot:   0..SLOTS-1;
  waiting:      boolean;
  line_ready:   boolean;
begin
  if reset then
    reset_all();
  else
    -- last cycle's write is readable from now on
    for s: 0..SLOTS-1 do
      if slot[s].state = WRITTEN then
        slot[s].state := HELD;
      end;
    end;

    -- state at the start of the cycle
    count := staged_count() + (read_data.valid ? 1 : 0);
    tail := (stage_head + staged_count()) % STAGING;
    tail_free := !staging[tail].valid;
    inside := queue_count > 0 | pair.valid;
    wanted := next_line(current);
    grant_slot := granted % SLOTS;

    -- pair output
    fire := pair.valid & pair_ready;
    if fire then
      if pair.line != pair.expected then
        error "ray leaves with another ray's line";
      end;
      if pair.seq != out_seq then
        error "ray leaves out of order";
      end;
      out_seq := (out_seq + 1) % SEQS;
      pair.valid := false;
      undefine pair.seq;
      undefine pair.line;
      undefine pair.expected;
    end;

    -- pair register load from the head of the staging ring
    can_load := !pair.valid;
    loaded := false;
    line_ready := false;
    if can_load & queue_count > 0 then
      head := queue[0];
      line_ready := !head.new_line | present(wanted);
      if head.new_line then
        if staging[stage_head].valid then
          if current_valid then
            if !holds(current) then
              error "slot freed that the pairing unit does not hold";
            end;
            free_slot(current);
          end;
          current := staging[stage_head].line;
          current_valid := true;
          staging[stage_head].valid := false;
          undefine staging[stage_head].line;
          stage_head := (stage_head + 1) % STAGING;
          loaded := true;
          if await_active & await_age > 4 then
            error "line to pair over five cycles without contention";
          end;
          await_active := false;
          await_age := 0;
        end;
      else
        if !current_valid then
          error "ray without a new-line flag while no line is held";
        end;
        loaded := true;
      end;
      if loaded then
        pair.valid := true;
        pair.seq := head.seq;
        pair.line := current;
        pair.expected := head.line;
        for i: 0..QUEUE-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- progress and latency
    waiting := can_load & queue_count > 0 & !loaded;
    if waiting & line_ready & !await_active then
      if stall = STALL then
        error "pairing stalls with its ray and line in the fetcher";
      end;
      stall := stall + 1;
    else
      stall := 0;
    end;
    if await_active & await_age < 7 then
      await_age := await_age + 1;
    end;
    if waiting & !line_ready & line_valid & arrived = wanted then
      await_active := true;
      await_age := 1;
    end;

    -- write port
    if capture.valid then
      if slot[capture.line % SLOTS].state != RESERVED then
        error "line written into a slot without a credit";
      end;
      slot[capture.line % SLOTS].state := WRITTEN;
      slot[capture.line % SLOTS].line := capture.line;
    end;

    -- read port and bypass
    -- The bypass and the read data share the staging input, so a line that
    -- arrives while read data lands waits for the read port instead.
    old_read := read_data;
    read_data.valid := false;
    undefine read_data.line;
    bypass.valid := false;
    undefine bypass.line;
    readable := next_stage != arrived
              & (READ_AFTER_WRITE = 0 | !(capture.valid & capture.line = next_stage));
    if BYPASS = 1 & capture.valid & capture.line = next_stage & count < STAGING
       & !old_read.valid then
      bypass := capture;
      next_stage := next_line(next_stage);
    elsif readable & count < STAGING then
      if slot[next_stage % SLOTS].state = FREE | slot[next_stage % SLOTS].state = RESERVED then
        error "line read from a slot that holds none";
      end;
      read_data.valid := true;
      read_data.line := slot[next_stage % SLOTS].line;
      next_stage := next_line(next_stage);
    end;

    -- staging load at the tail, into a register free at the start of the cycle
    if old_read.valid | bypass.valid then
      if !tail_free then
        error "no staging register for the line";
      end;
      if old_read.valid then
        staging[tail] := old_read;
      else
        staging[tail] := bypass;
      end;
    end;

    -- line return into the capture register
    if line_valid then
      capture.valid := true;
      capture.line := arrived;
      arrived := next_line(arrived);
      unused := unused - 1;
    else
      capture.valid := false;
      undefine capture.line;
    end;

    -- credit for the next slot
    if unused < CAP & slot[grant_slot].state = FREE then
      slot[grant_slot].state := RESERVED;
      granted := next_line(granted);
      unused := unused + 1;
    end;

    -- node requester
    if ray_valid & queue_count < QUEUE then
      if PREV_VALID = 1 then
        new_line := !previous_valid | ray_address != previous_address;
      else
        new_line := ray_address != previous_address;
      end;
      entry.seq := in_seq;
      entry.address := ray_address;
      entry.new_line := new_line;
      if new_line then
        entry.line := requested;
        requested := next_line(requested);
      else
        entry.line := (requested + LINES - 1) % LINES;
      end;
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
      in_seq := (in_seq + 1) % SEQS;
      previous_valid := true;
      previous_address := ray_address;
    end;

    -- forget after an empty period with no ray passing the requester
    if inside | ray_valid then
      empty_cycles := 0;
    elsif empty_cycles < FORGET then
      empty_cycles := empty_cycles + 1;
      if empty_cycles = FORGET then
        if FORGET_CLEARS = 1 then
          previous_valid := false;
        end;
        if current_valid then
          if !holds(current) then
            error "forget frees a slot that the pairing unit does not hold";
          end;
          free_slot(current);
        end;
        current_valid := false;
      end;
    end;
  end;
end;

end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "slot holds a line of its own index"
  forall s: 0..SLOTS-1 do
    (slot[s].state = WRITTEN | slot[s].state = HELD) -> slot[s].line % SLOTS = s
  end;

invariant "captured line has its credit"
  capture.valid -> slot[capture.line % SLOTS].state = RESERVED;

invariant "line keeps its slot until the pairing unit moves on"
  (read_data.valid -> holds(read_data.line))
  & (current_valid -> holds(current))
  & forall s: stage_t do
      staging[s].valid -> holds(staging[s].line)
    end;

-- ----------------------------------------------------------------------------
-- Ports
-- ----------------------------------------------------------------------------

-- The register files return unknown data for a read of a slot in its write
-- cycle.
invariant "read meets write in one slot"
  forall s: 0..SLOTS-1 do
    !(slot[s].state = WRITTEN & read_data.valid & read_data.line % SLOTS = s)
  end;
