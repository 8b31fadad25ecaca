-- Engine pipeline of one core, cycle by cycle, with its state memory and weight bank

const
  NEURONS: 2;
  WEIGHTS: 2;
  VALUES: 2;       -- currents and weights modulo 2

type
  Neuron: 0..NEURONS - 1;
  WeightIndex: 0..WEIGHTS - 1;
  Value: 0..VALUES - 1;
  Kind: enum { LOCAL, RECEIVED, PARTNER, STATE_WRITE, WEIGHT_WRITE, STATE_READ, SWEEP };
  Item: record
    valid: boolean;
    kind: Kind;
    neuron: Neuron;
    index: WeightIndex;
    value: Value;      -- weight, received current, or data written
    operand: Value;    -- state word after the read stage
    expect: Value;     -- model-only, the word a read or sweep must see
  end;
  Mode: enum { INTEGRATE, SWEEPING };

var
  read_stage: Item;
  accumulate_stage: Item;
  write_stage: Item;
  head: Item;                  -- packet at the fan-in, held while a received word goes first
  mode: Mode;
  sweep_next: Neuron;
  state: array [Neuron] of Value;
  weight: array [WeightIndex] of Value;
  sent: Value;                 -- sum of the weights sent to the partner

  -- reference, applied in issue order
  reference_state: array [Neuron] of Value;
  reference_weight: array [WeightIndex] of Value;
  reference_sent: Value;

-- functions

function writes_state(item: Item): boolean;
begin
  return item.valid & (item.kind = LOCAL | item.kind = RECEIVED | item.kind = STATE_WRITE | item.kind = SWEEP);
end;

function uses_state(item: Item): boolean;
begin
  return item.valid & (item.kind = LOCAL | item.kind = RECEIVED | item.kind = STATE_READ | item.kind = SWEEP);
end;

function result(item: Item): Value;
begin
  switch item.kind
  case LOCAL, RECEIVED:
    return (item.operand + item.value) % VALUES;
  case STATE_WRITE:
    return item.value;
  case SWEEP:
    return 0;
  else
    return item.value;
  end;
end;

function in_flight(n: Neuron): boolean;
begin
  return (writes_state(read_stage) & read_stage.neuron = n)
    | (writes_state(accumulate_stage) & accumulate_stage.neuron = n)
    | (writes_state(write_stage) & write_stage.neuron = n);
end;

function partner_in_flight(): boolean;
begin
  return (read_stage.valid & read_stage.kind = PARTNER)
    | (accumulate_stage.valid & accumulate_stage.kind = PARTNER)
    | (write_stage.valid & write_stage.kind = PARTNER);
end;

function drained(): boolean;
begin
  return !read_stage.valid & !accumulate_stage.valid & !write_stage.valid;
end;

procedure empty(var item: Item);
begin
  undefine item;
  item.valid := false;
end;

-- packet choices at the fan-in: 0 none, 1-4 local item, 5-6 partner-bound item,
-- 7-10 state write, 11-14 weight write, 15-16 state read
procedure make_packet(choice: 1..16; var item: Item);
begin
  undefine item;
  item.valid := true;
  if choice <= 4 then
    item.kind := LOCAL;
    item.neuron := (choice - 1) / 2;
    item.index := (choice - 1) % 2;
  elsif choice <= 6 then
    item.kind := PARTNER;
    item.index := choice - 5;
  elsif choice <= 10 then
    item.kind := STATE_WRITE;
    item.neuron := (choice - 7) / 2;
    item.value := (choice - 7) % 2;
  elsif choice <= 14 then
    item.kind := WEIGHT_WRITE;
    item.index := (choice - 11) / 2;
    item.value := (choice - 11) % 2;
  else
    item.kind := STATE_READ;
    item.neuron := choice - 15;
  end;
end;

-- reference at issue
procedure issue(var item: Item);
begin
  switch item.kind
  case LOCAL:
    reference_state[item.neuron] := (reference_state[item.neuron] + reference_weight[item.index]) % VALUES;
  case RECEIVED:
    reference_state[item.neuron] := (reference_state[item.neuron] + item.value) % VALUES;
  case PARTNER:
    reference_sent := (reference_sent + reference_weight[item.index]) % VALUES;
  case STATE_WRITE:
    reference_state[item.neuron] := item.value;
  case WEIGHT_WRITE:
    reference_weight[item.index] := item.value;
  case STATE_READ:
    item.expect := reference_state[item.neuron];
  case SWEEP:
    item.expect := reference_state[item.neuron];
    reference_state[item.neuron] := 0;
  end;
end;

-- start

startstate
begin
  empty(read_stage);
  empty(accumulate_stage);
  empty(write_stage);
  empty(head);
  mode := INTEGRATE;
  undefine sweep_next;
  for n: Neuron do
    state[n] := 0;
    reference_state[n] := 0;
  end;
  for k: WeightIndex do
    weight[k] := 0;
    reference_weight[k] := 0;
  end;
  sent := 0;
  reference_sent := 0;
end;

-- one clock cycle

ruleset choice: 0..16; word: 0..NEURONS * VALUES; start_sweep: boolean do
  rule "clock"
    (choice = 0 | !head.valid)
    & (word = 0 | mode = INTEGRATE)
    & (!start_sweep | (mode = INTEGRATE & word = 0 & !head.valid & choice = 0 & drained()))
  ==>
  var
    old_state: array [Neuron] of Value;
    next_write: Item;
    next_accumulate: Item;
    next_read: Item;
  begin
    old_state := state;

    -- state write
    if writes_state(write_stage) then
      state[write_stage.neuron] := write_stage.value;
    end;
    if write_stage.valid & write_stage.kind = PARTNER then
      sent := (sent + write_stage.value) % VALUES;
    end;

    -- accumulate
    next_write := accumulate_stage;
    if accumulate_stage.valid then
      if accumulate_stage.kind = STATE_READ & accumulate_stage.operand != accumulate_stage.expect then
        error "table read misses an accumulate ahead of it";
      end;
      if accumulate_stage.kind = SWEEP & accumulate_stage.operand != accumulate_stage.expect then
        error "sweep misses an accumulate ahead of it";
      end;
      if accumulate_stage.kind = STATE_READ | accumulate_stage.kind = WEIGHT_WRITE then
        empty(next_write);
      else
        next_write.value := result(accumulate_stage);
      end;
    end;

    -- read with forwarding from the accumulate and state-write stages, younger first.
    -- The memory returns the old word when the write stage writes the same address.
    next_accumulate := read_stage;
    if uses_state(read_stage) then
      if writes_state(accumulate_stage) & accumulate_stage.neuron = read_stage.neuron then
        next_accumulate.operand := next_write.value;
      elsif writes_state(write_stage) & write_stage.neuron = read_stage.neuron then
        next_accumulate.operand := write_stage.value;
      else
        next_accumulate.operand := old_state[read_stage.neuron];
      end;
    end;
    if read_stage.valid & (read_stage.kind = LOCAL | read_stage.kind = PARTNER) then
      next_accumulate.value := weight[read_stage.index];
    end;
    if read_stage.valid & read_stage.kind = WEIGHT_WRITE then
      weight[read_stage.index] := read_stage.value;
    end;

    -- issue: sweep, then received word, then the fan-in
    empty(next_read);
    if choice > 0 then
      make_packet(choice, head);
    end;
    if start_sweep then
      mode := SWEEPING;
      sweep_next := 0;
    end;
    if mode = SWEEPING & !start_sweep then
      undefine next_read;
      next_read.valid := true;
      next_read.kind := SWEEP;
      next_read.neuron := sweep_next;
      issue(next_read);
      if sweep_next = NEURONS - 1 then
        mode := INTEGRATE;
        undefine sweep_next;
      else
        sweep_next := sweep_next + 1;
      end;
    elsif word > 0 then
      undefine next_read;
      next_read.valid := true;
      next_read.kind := RECEIVED;
      next_read.neuron := (word - 1) / VALUES;
      next_read.value := (word - 1) % VALUES;
      issue(next_read);
    elsif head.valid & mode = INTEGRATE then
      next_read := head;
      issue(next_read);
      empty(head);
    end;

    write_stage := next_write;
    accumulate_stage := next_accumulate;
    read_stage := next_read;
  end;
end;

-- checks

invariant "state word equals every item applied in order"
  forall n: Neuron do
    !in_flight(n) -> state[n] = reference_state[n]
  end;

invariant "weights sent to the partner follow the table writes"
  !partner_in_flight() -> sent = reference_sent;

invariant "weight bank follows the table writes"
  !(read_stage.valid & read_stage.kind = WEIGHT_WRITE) -> weight = reference_weight;

liveness "pipeline can always drain"
  drained() & !head.valid & mode = INTEGRATE;
