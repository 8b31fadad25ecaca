-- Step protocol of two mirror partners, with their distributor path and mirror link

const
  QUEUE_DEPTH: 2;       -- input register and queue, 5 in the core
  MIRROR_CREDITS: 2;    -- receive queue and credits, 8 in the core
  PIPE_DEPTH: 1;
  SPIKE_ITEMS: 2;
  WALK_PACKETS: 1;
  EARLY_TICK: false;        -- true lets the host send one tick too early
  TICK_EACH_CORE: false;    -- true lets the host tick a core before its partner has every spike

type
  Core: 0..1;
  Phase: 0..3;
  PacketKind: enum { SPIKE, TICK, TABLE };
  Packet: record
    kind: PacketKind;
    phase: Phase;
  end;
  Mask: array [Core] of boolean;
  WordKind: enum { CURRENT, MARKER };
  Word: record
    kind: WordKind;
    phase: Phase;       -- a current's step is model-only, the marker carries it
  end;
  ItemKind: enum { LOCAL, RECEIVED, PARTNER };
  Mode: enum { INTEGRATE, DRAIN, WAIT };

var
  host: record
    contract_kept: boolean;    -- no spike may be lost until an early tick is sent
    spikes_left: array [Core] of 0..1;
    table_left: 0..1;
    ticked: Mask;
  end;

  centre: record
    full: boolean;
    packet: Packet;
    dest: Mask;
  end;

  input: array [Core] of record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of Packet;
  end;

  core: array [Core] of record
    mode: Mode;
    step: Phase;
    marker_taken: boolean;
    items_left: 0..SPIKE_ITEMS;
    pipe_count: 0..PIPE_DEPTH;
    pipe: array [0..PIPE_DEPTH - 1] of ItemKind;
    reserved: 0..MIRROR_CREDITS;
    outstanding: 0..MIRROR_CREDITS;
    walk_left: 0..WALK_PACKETS;
    out_full: boolean;
    out_phase: Phase;
    out_to: Mask;
  end;

  -- words travelling towards core c
  link: array [Core] of record
    count: 0..MIRROR_CREDITS;
    entry: array [0..MIRROR_CREDITS - 1] of Word;
    returning: 0..MIRROR_CREDITS;     -- taken, not yet seen by the sender
  end;

-- functions

function partner(c: Core): Core;
begin
  return 1 - c;
end;

function distance(phase: Phase; step: Phase): Phase;
begin
  return (phase + 4 - step) % 4;
end;

function credit_free(c: Core): boolean;
begin
  return core[c].outstanding + core[c].reserved < MIRROR_CREDITS;
end;

function pipe_has_partner(c: Core): boolean;
begin
  for i: 0..PIPE_DEPTH - 1 do
    if i < core[c].pipe_count & core[c].pipe[i] = PARTNER then
      return true;
    end;
  end;
  return false;
end;

function queue_has_step_spike(c: Core): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < input[c].count then
      if input[c].entry[i].kind = SPIKE & input[c].entry[i].phase = core[c].step then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a current word to core c could still be made in step p
function current_pending(c: Core; p: Phase): boolean;
begin
  if core[partner(c)].step = p & core[partner(c)].mode != WAIT then
    return true;
  end;
  for i: 0..MIRROR_CREDITS - 1 do
    if i < link[c].count then
      if link[c].entry[i].kind = CURRENT & link[c].entry[i].phase = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a spike of step p for core c is still outside its fan-in
function spike_pending(c: Core; p: Phase): boolean;
begin
  if p = 0 & host.spikes_left[c] > 0 then
    return true;
  end;
  if centre.full then
    if centre.packet.kind = SPIKE & centre.packet.phase = p & centre.dest[c] then
      return true;
    end;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < input[c].count then
      if input[c].entry[i].kind = SPIKE & input[c].entry[i].phase = p then
        return true;
      end;
    end;
  end;
  for k: Core do
    if core[k].out_full then
      if core[k].out_phase = p & core[k].out_to[c] then
        return true;
      end;
    end;
    if core[k].walk_left > 0 & core[k].step = p then
      return true;
    end;
  end;
  return false;
end;

-- every spike of the host's step has reached the cores it goes to
function accepted(c: Core): boolean;
begin
  if host.spikes_left[c] > 0 then
    return false;
  end;
  for k: Core do
    if core[k].step = 3 then
      return false;
    end;
    if core[k].step = 0 & core[k].walk_left > 0 then
      return false;
    end;
    if core[k].out_full then
      if core[k].out_phase = 0 & core[k].out_to[c] then
        return false;
      end;
    end;
  end;
  if centre.full then
    if centre.packet.kind = SPIKE & centre.dest[c] then
      return false;
    end;
  end;
  return true;
end;

function tick_allowed(c: Core; early: boolean): boolean;
begin
  if early then
    return EARLY_TICK & host.contract_kept & core[0].step != 3 & core[1].step != 3;
  end;
  if TICK_EACH_CORE then
    return accepted(c);
  end;
  return accepted(0) & accepted(1);
end;

function all_idle(): boolean;
begin
  if centre.full | host.ticked[0] | host.ticked[1] then
    return false;
  end;
  for c: Core do
    if input[c].count > 0 | link[c].count > 0 then
      return false;
    end;
    if core[c].mode != INTEGRATE | core[c].step != 0 | core[c].items_left > 0 then
      return false;
    end;
    if core[c].pipe_count > 0 | core[c].walk_left > 0 | core[c].out_full then
      return false;
    end;
    if core[c].outstanding > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure pop_input(c: Core);
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i + 1 < input[c].count then
      input[c].entry[i] := input[c].entry[i + 1];
    end;
  end;
  input[c].count := input[c].count - 1;
  undefine input[c].entry[input[c].count];
end;

procedure push_pipe(c: Core; kind: ItemKind);
begin
  assert core[c].pipe_count < PIPE_DEPTH "pipeline overflow";
  core[c].pipe[core[c].pipe_count] := kind;
  core[c].pipe_count := core[c].pipe_count + 1;
end;

procedure send_word(c: Core; kind: WordKind);
begin
  alias rx: link[partner(c)] do
    if rx.count = MIRROR_CREDITS then
      error "mirror word sent to a full receive queue";
    end;
    rx.entry[rx.count].kind := kind;
    rx.entry[rx.count].phase := core[c].step;
    rx.count := rx.count + 1;
  end;
  core[c].outstanding := core[c].outstanding + 1;
end;

procedure end_step(c: Core);
begin
  core[c].mode := DRAIN;
end;

procedure drop_centre_copy(c: Core);
begin
  centre.dest[c] := false;
  if !centre.dest[0] & !centre.dest[1] then
    centre.full := false;
    undefine centre.packet;
    undefine centre.dest;
  end;
end;

-- Phases are held relative to the host's step, so that the four rotations of a state are one state.
procedure rebase();
begin
  if centre.full then
    if centre.packet.kind != TABLE then
      centre.packet.phase := (centre.packet.phase + 3) % 4;
    end;
  end;
  for c: Core do
    for i: 0..QUEUE_DEPTH - 1 do
      if i < input[c].count then
        if input[c].entry[i].kind != TABLE then
          input[c].entry[i].phase := (input[c].entry[i].phase + 3) % 4;
        end;
      end;
    end;
    assert core[c].step != 3 "host two steps ahead of a core";
    core[c].step := (core[c].step + 3) % 4;
    if core[c].out_full then
      core[c].out_phase := (core[c].out_phase + 3) % 4;
    end;
    for i: 0..MIRROR_CREDITS - 1 do
      if i < link[c].count then
        link[c].entry[i].phase := (link[c].entry[i].phase + 3) % 4;
      end;
    end;
  end;
end;

-- start

startstate
begin
  host.contract_kept := true;
  host.spikes_left[0] := 1;
  host.spikes_left[1] := 1;
  host.table_left := 1;
  host.ticked[0] := false;
  host.ticked[1] := false;
  centre.full := false;
  undefine centre.packet;
  undefine centre.dest;
  for c: Core do
    input[c].count := 0;
    undefine input[c].entry;
    core[c].mode := INTEGRATE;
    core[c].step := 0;
    core[c].marker_taken := false;
    core[c].items_left := 0;
    core[c].pipe_count := 0;
    undefine core[c].pipe;
    core[c].reserved := 0;
    core[c].outstanding := 0;
    core[c].walk_left := 0;
    core[c].out_full := false;
    undefine core[c].out_phase;
    undefine core[c].out_to;
    link[c].count := 0;
    undefine link[c].entry;
    link[c].returning := 0;
  end;
end;

-- host

ruleset c: Core do
  rule "host sends a spike"
    !centre.full & host.spikes_left[c] > 0
  ==>
  begin
    centre.full := true;
    centre.packet.kind := SPIKE;
    centre.packet.phase := 0;
    centre.dest[c] := true;
    centre.dest[partner(c)] := false;
    host.spikes_left[c] := 0;
  end;
end;

ruleset c: Core; both: boolean; early: boolean do
  rule "host sends a tick"
    !centre.full & !host.ticked[c] & (!both | !host.ticked[partner(c)])
    & tick_allowed(c, early) & (!both | tick_allowed(partner(c), early))
  ==>
  begin
    if early then
      host.contract_kept := false;
    end;
    centre.full := true;
    centre.packet.kind := TICK;
    centre.packet.phase := 0;
    centre.dest[c] := true;
    centre.dest[partner(c)] := both;
    host.ticked[c] := true;
    if both then
      host.ticked[partner(c)] := true;
    end;
  end;
end;

rule "host sends a table packet to core 0"
  !centre.full & host.table_left > 0
==>
begin
  centre.full := true;
  centre.packet.kind := TABLE;
  centre.packet.phase := 0;
  centre.dest[0] := true;
  centre.dest[1] := false;
  host.table_left := 0;
end;

rule "host moves to the next step"
  host.ticked[0] & host.ticked[1] & host.spikes_left[0] = 0 & host.spikes_left[1] = 0
==>
begin
  rebase();
  host.spikes_left[0] := 1;
  host.spikes_left[1] := 1;
  host.table_left := 1;
  host.ticked[0] := false;
  host.ticked[1] := false;
end;

-- distributor

ruleset c: Core do
  rule "centre register copies to a core"
    centre.full & centre.dest[c] & input[c].count < QUEUE_DEPTH
  ==>
  begin
    input[c].entry[input[c].count] := centre.packet;
    input[c].count := input[c].count + 1;
    drop_centre_copy(c);
  end;
end;

-- head of the input queue

ruleset c: Core do
  rule "spike of the step enters the fan-in"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind = SPIKE & distance(input[c].entry[0].phase, core[c].step) = 0
  ==>
  begin
    pop_input(c);
    core[c].items_left := SPIKE_ITEMS;
  end;

  rule "spike of step p - 1 or p + 2 is dropped"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind = SPIKE & distance(input[c].entry[0].phase, core[c].step) >= 2
  ==>
  begin
    if host.contract_kept then
      error "spike dropped as late under the host contract";
    end;
    pop_input(c);
  end;

  rule "tick of step p - 1 or p + 2 is ignored"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind = TICK & distance(input[c].entry[0].phase, core[c].step) >= 2
  ==>
  begin
    pop_input(c);
  end;

  rule "table packet is performed"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind = TABLE & core[c].pipe_count < PIPE_DEPTH
  ==>
  begin
    pop_input(c);
    push_pipe(c, LOCAL);
  end;

  rule "end of step 1, tick of the step"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind = TICK & distance(input[c].entry[0].phase, core[c].step) = 0
  ==>
  begin
    pop_input(c);
    end_step(c);
  end;

  rule "end of step 2, packet of the next step"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & input[c].count > 0
    & input[c].entry[0].kind != TABLE & distance(input[c].entry[0].phase, core[c].step) = 1
  ==>
  begin
    end_step(c);
  end;

  rule "end of step 3, partner marker and no spike of the step"
    core[c].mode = INTEGRATE & core[c].items_left = 0 & core[c].marker_taken
    & !queue_has_step_spike(c)
  ==>
  begin
    end_step(c);
  end;
end;

-- fan-in and engine pipeline

function received_waiting(c: Core): boolean;
begin
  return link[c].count > 0 & !core[c].marker_taken & link[c].entry[0].kind = CURRENT;
end;

ruleset c: Core do
  rule "local item issues"
    core[c].items_left > 0 & core[c].pipe_count < PIPE_DEPTH & !received_waiting(c)
  ==>
  begin
    push_pipe(c, LOCAL);
    core[c].items_left := core[c].items_left - 1;
  end;

  rule "partner-bound item issues with a reserved credit"
    core[c].items_left > 0 & core[c].pipe_count < PIPE_DEPTH & credit_free(c)
    & !received_waiting(c)
  ==>
  begin
    push_pipe(c, PARTNER);
    core[c].reserved := core[c].reserved + 1;
    core[c].items_left := core[c].items_left - 1;
  end;

  rule "item leaves the state-write stage"
    core[c].pipe_count > 0
  ==>
  begin
    if core[c].pipe[0] = PARTNER then
      assert core[c].reserved > 0 "partner-bound item without a credit";
      core[c].reserved := core[c].reserved - 1;
      send_word(c, CURRENT);
    end;
    for i: 0..PIPE_DEPTH - 1 do
      if i + 1 < core[c].pipe_count then
        core[c].pipe[i] := core[c].pipe[i + 1];
      end;
    end;
    core[c].pipe_count := core[c].pipe_count - 1;
    undefine core[c].pipe[core[c].pipe_count];
  end;
end;

-- mirror receive

ruleset c: Core do
  rule "received current takes the engine slot"
    received_waiting(c) & core[c].pipe_count < PIPE_DEPTH
  ==>
  begin
    if link[c].entry[0].phase != core[c].step then
      error "current applied in the wrong step";
    end;
    push_pipe(c, RECEIVED);
    for i: 0..MIRROR_CREDITS - 1 do
      if i + 1 < link[c].count then
        link[c].entry[i] := link[c].entry[i + 1];
      end;
    end;
    link[c].count := link[c].count - 1;
    undefine link[c].entry[link[c].count];
    link[c].returning := link[c].returning + 1;
  end;

  rule "partner marker is taken"
    link[c].count > 0 & !core[c].marker_taken & link[c].entry[0].kind = MARKER
  ==>
  begin
    if link[c].entry[0].phase != core[c].step then
      error "marker of another step";
    end;
    core[c].marker_taken := true;
    for i: 0..MIRROR_CREDITS - 1 do
      if i + 1 < link[c].count then
        link[c].entry[i] := link[c].entry[i + 1];
      end;
    end;
    link[c].count := link[c].count - 1;
    undefine link[c].entry[link[c].count];
    link[c].returning := link[c].returning + 1;
  end;

  rule "taken count reaches the sender"
    link[c].returning > 0
  ==>
  begin
    core[partner(c)].outstanding := core[partner(c)].outstanding - link[c].returning;
    link[c].returning := 0;
  end;
end;

-- marker, sweep and walk

ruleset c: Core do
  rule "own marker follows the last partial current"
    core[c].mode = DRAIN & !pipe_has_partner(c) & credit_free(c)
  ==>
  begin
    send_word(c, MARKER);
    core[c].mode := WAIT;
  end;

  ruleset fired: 0..WALK_PACKETS do
    rule "fire sweep"
      core[c].mode = WAIT & core[c].marker_taken & core[c].pipe_count = 0
      & core[c].walk_left = 0
    ==>
    begin
      if current_pending(c, core[c].step) then
        error "partner current of the step left out of the sweep";
      end;
      if host.contract_kept & spike_pending(c, core[c].step) then
        error "spike of the step left out of the sweep";
      end;
      assert core[c].step != 2 "core three steps ahead of the host";
      core[c].step := (core[c].step + 1) % 4;
      core[c].mode := INTEGRATE;
      core[c].marker_taken := false;
      core[c].walk_left := fired;
    end;
  end;

  ruleset destination: 0..2 do
    rule "fan-out walk builds a packet"
      core[c].walk_left > 0 & !core[c].out_full
    ==>
    begin
      core[c].walk_left := core[c].walk_left - 1;
      if destination < 2 then
        core[c].out_full := true;
        core[c].out_phase := core[c].step;
        core[c].out_to[c] := destination = 0;
        core[c].out_to[partner(c)] := destination = 1;
      end;
    end;
  end;

  rule "merge and router return a packet to the centre register"
    core[c].out_full & !centre.full
  ==>
  begin
    centre.full := true;
    centre.packet.kind := SPIKE;
    centre.packet.phase := core[c].out_phase;
    centre.dest := core[c].out_to;
    core[c].out_full := false;
    undefine core[c].out_phase;
    undefine core[c].out_to;
  end;
end;

-- checks

invariant "credit count matches the words in the receive queue"
  forall c: Core do
    core[partner(c)].outstanding = link[c].count + link[c].returning
  end;

invariant "partners at most one step apart"
  distance(core[0].step, core[1].step) = 0
  | distance(core[0].step, core[1].step) = 1
  | distance(core[0].step, core[1].step) = 3;

liveness "all idle can always be reached"
  all_idle();
