const
  SLICES: 2;
  WAYS: 2;
  KEYS: 3;
  VARIANTS: 2;
  BUFFER_DEPTH: 2;

type
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  variant_t: 0..VARIANTS-1;
  slot_t: 0..BUFFER_DEPTH-1;
  occupancy_t: 0..BUFFER_DEPTH;
  wait_t: 0..SLICES;

  entry_t: record
    valid: boolean;
    reserved: boolean;
    key: key_t;
    static_fields: variant_t;
  end;

  context_t: record
    key: key_t;
    static_fields: variant_t;
  end;

  header_t: record
    present: boolean;
    key: key_t;
    static_fields: variant_t;
    index: way_t;
    held: boolean;
  end;

  request_t: record
    valid: boolean;
    key: key_t;
    static_fields: variant_t;
  end;

  operation_t: enum { INVALIDATE, RELEASE };

  command_t: record
    pending: boolean;
    operation: operation_t;
    index: way_t;
  end;

  phase_t: enum {
    IDLE,
    WRITE_TEMPLATE,
    WRITE_STATE,
    WRITE_ENTRY,
    INVALIDATE_DRAIN,
    RELEASE_DRAIN
  };

var
  -- top
  replica: array [slice_t] of array [way_t] of entry_t;
  learn: array [slice_t] of request_t;
  command: command_t;
  phase: phase_t;
  requester: slice_t;
  request: request_t;
  way: way_t;
  command_index: way_t;
  last_served: slice_t;

  -- slices, with each context's template and state word as the key written
  template: array [slice_t] of array [way_t] of context_t;
  state_owner: array [slice_t] of array [way_t] of key_t;
  ingress: array [slice_t] of header_t;
  egress: array [slice_t] of header_t;
  drain_busy: array [slice_t] of boolean;

  -- packet buffer
  buffer: array [slot_t] of header_t;
  occupancy: occupancy_t;

  -- grants to other slices while a request waits
  passed: array [slice_t] of wait_t;

-- The key holds the slice number, so key k is sent only by slice k mod SLICES.
function owner(k: key_t): slice_t;
begin
  return k % SLICES;
end;

function busy(): boolean;
begin
  return command.pending
       | phase = INVALIDATE_DRAIN
       | phase = RELEASE_DRAIN;
end;

function holds_index(h: header_t; w: way_t): boolean;
begin
  return h.present & h.index = w;
end;

function rank(h: header_t): 0..KEYS*VARIANTS*WAYS-1;
begin
  return (h.key * VARIANTS + h.static_fields) * WAYS + h.index;
end;

function index_in_flight(w: way_t): boolean;
begin
  return exists s: slice_t do holds_index(ingress[s], w) | holds_index(egress[s], w) endexists
       | exists p: slot_t do holds_index(buffer[p], w) endexists;
end;

procedure empty_header(var h: header_t);
begin
  undefine h;
  h.present := false;
end;

procedure end_request();
begin
  undefine requester;
  undefine request;
  request.valid := false;
  undefine way;
  phase := IDLE;
end;

procedure update_drain(s: slice_t);
begin
  if drain_busy[s]
   & !(ingress[s].present & ingress[s].held)
   & !(egress[s].present & egress[s].held) then
    drain_busy[s] := false;
  endif;
end;

procedure drain_request();
begin
  for s: slice_t do
    assert !drain_busy[s] "drain request while the slice drains";
    if ingress[s].present then
      ingress[s].held := true;
    endif;
    if egress[s].present then
      egress[s].held := true;
    endif;
    drain_busy[s] := ingress[s].present | egress[s].present;
  endfor;
end;

startstate
begin
  for s: slice_t do
    for w: way_t do
      undefine replica[s][w];
      replica[s][w].valid := false;
      replica[s][w].reserved := false;
      undefine template[s][w];
      undefine state_owner[s][w];
    endfor;
    undefine learn[s];
    learn[s].valid := false;
    empty_header(ingress[s]);
    empty_header(egress[s]);
    drain_busy[s] := false;
    passed[s] := 0;
  endfor;
  for p: slot_t do
    empty_header(buffer[p]);
  endfor;
  occupancy := 0;
  undefine command;
  command.pending := false;
  undefine command_index;
  end_request();
  last_served := SLICES - 1;
end;

-- slice lookup and learn request

-- The model has one set of two ways, so the context index is the way. Raw
-- headers carry no index and are not followed after their lookup.
ruleset s: slice_t; k: key_t; v: variant_t do
  rule "lookup"
    owner(k) = s & !ingress[s].present
  ==>
  var
    hit: boolean;
    key_match: boolean;
    full: boolean;
    index: way_t;
  begin
    hit := false;
    key_match := false;
    full := true;
    for w: way_t do
      alias e: replica[s][w] do
        if !e.reserved then
          full := false;
        endif;
        if e.valid & e.key = k then
          key_match := true;
          if e.static_fields = v then
            hit := true;
            index := w;
          endif;
        endif;
      endalias;
    endfor;

    cover "static mismatch" key_match & !hit;

    if hit then
      assert !isundefined(template[s][index].key)
           & template[s][index].key = k
           & template[s][index].static_fields = v "hit on a context whose template is not written";
      assert !isundefined(state_owner[s][index])
           & state_owner[s][index] = k "hit on a context whose state is not initialized";
      ingress[s].present := true;
      ingress[s].key := k;
      ingress[s].static_fields := v;
      ingress[s].index := index;
      ingress[s].held := false;
    elsif !key_match & !full & !learn[s].valid then
      learn[s].valid := true;
      learn[s].key := k;
      learn[s].static_fields := v;
    endif;
  end;
end;

-- headers in flight

-- The packet buffer is kept sorted. Its order does not matter, and sorting
-- removes states that differ only in it.
ruleset s: slice_t do
  rule "send to buffer"
    ingress[s].present & occupancy < BUFFER_DEPTH
  ==>
  var
    position: occupancy_t;
    swap: header_t;
  begin
    position := occupancy;
    buffer[position] := ingress[s];
    buffer[position].held := false;
    occupancy := occupancy + 1;
    while position > 0 & rank(buffer[position]) < rank(buffer[position - 1]) do
      swap := buffer[position - 1];
      buffer[position - 1] := buffer[position];
      buffer[position] := swap;
      position := position - 1;
    endwhile;
    empty_header(ingress[s]);
    update_drain(s);
  end;
end;

-- Every slice holds the same templates, so the packet buffer delivers to
-- slice 0 alone.
ruleset p: slot_t do
  rule "deliver to egress"
    p < occupancy & !egress[0].present
  ==>
  begin
    egress[0] := buffer[p];
    for q: slot_t do
      if q >= p & q + 1 < occupancy then
        buffer[q] := buffer[q + 1];
      endif;
    endfor;
    occupancy := occupancy - 1;
    empty_header(buffer[occupancy]);
  end;
end;

ruleset s: slice_t do
  rule "restore"
    egress[s].present
  ==>
  begin
    alias h: egress[s] do
      assert !isundefined(template[s][h.index].key)
           & template[s][h.index].key = h.key
           & template[s][h.index].static_fields = h.static_fields "header restored from another context's template";
      cover "header restored after its entry was invalidated" !replica[s][h.index].valid;
    endalias;
    empty_header(egress[s]);
    update_drain(s);
  end;
end;

-- allocator

-- Step 1 reads the replica when the request is taken. Only the allocator
-- writes the replicas, so a later read would return the same entries.
rule "take learn request"
  phase = IDLE & !command.pending & exists s: slice_t do learn[s].valid endexists
==>
var
  found: boolean;
  chosen: slice_t;
  duplicate: boolean;
  free_way: way_t;
begin
  found := false;
  for i: 1..SLICES do
    if !found & learn[(last_served + i) % SLICES].valid then
      found := true;
      chosen := (last_served + i) % SLICES;
    endif;
  endfor;

  for s: slice_t do
    if s != chosen & learn[s].valid then
      passed[s] := passed[s] + 1;
    endif;
  endfor;
  passed[chosen] := 0;
  last_served := chosen;
  requester := chosen;
  request := learn[chosen];
  undefine learn[chosen];
  learn[chosen].valid := false;

  duplicate := false;
  found := false;
  for w: way_t do
    alias e: replica[requester][w] do
      if e.valid & e.key = request.key then
        duplicate := true;
      endif;
      if !e.reserved & !found then
        found := true;
        free_way := w;
      endif;
    endalias;
  endfor;

  cover "duplicate request dropped" duplicate;
  cover "request dropped on a full set" !duplicate & !found;

  if duplicate | !found then
    end_request();
  else
    way := free_way;
    phase := WRITE_TEMPLATE;
  endif;
end;

rule "write template"
  phase = WRITE_TEMPLATE
==>
begin
  assert !index_in_flight(way) "template written under a header in flight";
  cover "index given out again" !isundefined(template[0][way].key);
  for s: slice_t do
    template[s][way].key := request.key;
    template[s][way].static_fields := request.static_fields;
  endfor;
  phase := WRITE_STATE;
end;

rule "write state"
  phase = WRITE_STATE
==>
begin
  for s: slice_t do
    assert !holds_index(ingress[s], way) "state initialized under a header in the ingress";
    state_owner[s][way] := request.key;
  endfor;
  phase := WRITE_ENTRY;
end;

rule "write entry"
  phase = WRITE_ENTRY
==>
begin
  for s: slice_t do
    assert !replica[s][way].reserved "way given out while reserved";
    replica[s][way].valid := true;
    replica[s][way].reserved := true;
    replica[s][way].key := request.key;
    replica[s][way].static_fields := request.static_fields;
  endfor;
  end_request();
end;

-- register commands

-- Each command writes the replicas in the step in which it starts or ends.
rule "start command"
  phase = IDLE & command.pending
==>
begin
  command_index := command.index;
  if command.operation = INVALIDATE then
    for s: slice_t do
      replica[s][command_index].valid := false;
      undefine replica[s][command_index].key;
      undefine replica[s][command_index].static_fields;
    endfor;
    drain_request();
    cover "invalidate waits for a header" exists s: slice_t do drain_busy[s] endexists;
    phase := INVALIDATE_DRAIN;
  else
    drain_request();
    cover "release waits for a header" exists s: slice_t do drain_busy[s] endexists;
    phase := RELEASE_DRAIN;
  endif;
  undefine command;
  command.pending := false;
end;

rule "invalidate ends"
  phase = INVALIDATE_DRAIN & forall s: slice_t do !drain_busy[s] endforall
==>
begin
  undefine command_index;
  phase := IDLE;
end;

rule "release ends"
  phase = RELEASE_DRAIN & forall s: slice_t do !drain_busy[s] endforall
==>
begin
  for s: slice_t do
    assert !replica[s][command_index].valid "release of a valid entry";
    replica[s][command_index].reserved := false;
  endfor;
  undefine command_index;
  phase := IDLE;
end;

-- software

-- Software releases an index only after its invalidate has ended and once the
-- packet buffer holds no header compressed with it.
ruleset w: way_t do
  rule "software invalidates"
    !busy() & replica[0][w].valid
  ==>
  begin
    command.pending := true;
    command.operation := INVALIDATE;
    command.index := w;
  end;

  rule "software releases"
    !busy() & replica[0][w].reserved & !replica[0][w].valid
    & !exists p: slot_t do holds_index(buffer[p], w) endexists
  ==>
  begin
    command.pending := true;
    command.operation := RELEASE;
    command.index := w;
  end;
end;

-- ownership

invariant "a key is held by at most one valid entry"
  forall s: slice_t do
    forall w: way_t do
      forall x: way_t do
        w = x | !replica[s][w].valid | !replica[s][x].valid
        | replica[s][w].key != replica[s][x].key
      endforall
    endforall
  endforall;

invariant "a valid entry is reserved"
  forall s: slice_t do
    forall w: way_t do
      !replica[s][w].valid | replica[s][w].reserved
    endforall
  endforall;

invariant "replicas agree"
  forall s: slice_t do
    forall w: way_t do
      replica[s][w] = replica[0][w]
    endforall
  endforall;

-- order

invariant "round robin"
  forall s: slice_t do
    passed[s] < SLICES
  endforall;

-- progress

liveness "every request, command and header can finish"
  phase = IDLE & !command.pending & occupancy = 0
  & forall s: slice_t do
      !learn[s].valid & !ingress[s].present & !egress[s].present & !drain_busy[s]
    endforall;
