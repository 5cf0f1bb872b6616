const
  SLICES: 2;
  WAYS: 2;
  KEYS: 2;
  VARIANTS: 2;
  HOSTS: 2;
  WRITTEN_SLICE: 0;
  BUFFER_DEPTH: 1;

type
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  variant_t: scalarset(VARIANTS);
  host_t: scalarset(HOSTS);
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
    source: host_t;
  end;

  -- a header that has compared its source and waits for its lookup
  arrival_t: record
    present: boolean;
    source: host_t;
    held: boolean;
  end;

  header_t: record
    present: boolean;
    key: key_t;
    static_fields: variant_t;
    source: host_t;
    index: way_t;
    held: boolean;
  end;

  request_t: record
    valid: boolean;
    key: key_t;
    static_fields: variant_t;
    source: host_t;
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
    RELEASE_DRAIN,
    SWEEP_DRAIN
  };

  -- how far an invalid, reserved way has come towards its release
  release_step_t: enum { NOT_STARTED, SWEPT, DRAINED };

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

  -- host registers of the written slice, and its sweep
  host: host_t;
  sweep_pending: boolean;

  -- slices, with each context's template and state word as the key written
  template: array [slice_t] of array [way_t] of context_t;
  state_owner: array [slice_t] of array [way_t] of key_t;
  arrival: arrival_t;
  ingress: array [slice_t] of header_t;
  egress: array [slice_t] of header_t;
  drain_busy: array [slice_t] of boolean;

  -- packet buffer
  buffer: array [slot_t] of header_t;
  occupancy: occupancy_t;

  -- grants to other slices while a request waits
  passed: array [slice_t] of wait_t;

  -- software's progress in freeing each way
  release_step: array [way_t] of release_step_t;

-- The key holds the slice number, so key k is sent only by slice k mod SLICES.
function owner(k: key_t): slice_t;
begin
  return k % SLICES;
end;

-- Only one slice's host registers are written. The other slice's compare
-- always passes, so its sources are not followed.
function source_followed(k: key_t): boolean;
begin
  return owner(k) = WRITTEN_SLICE;
end;

-- from the host register write until its sweep's drain has ended
function refused(s: slice_t): boolean;
begin
  return s = WRITTEN_SLICE & (sweep_pending | phase = SWEEP_DRAIN);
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

function holds_slice(h: header_t; s: slice_t): boolean;
begin
  return h.present & owner(h.key) = s;
end;

-- Static fields and sources are scalarsets, which have no order, so the rank
-- leaves them out.
function rank(h: header_t): 0..KEYS*WAYS-1;
begin
  return h.key * WAYS + h.index;
end;

function index_in_flight(w: way_t): boolean;
begin
  return exists s: slice_t do holds_index(ingress[s], w) | holds_index(egress[s], w) endexists
       | exists p: slot_t do holds_index(buffer[p], w) endexists;
end;

function slice_in_flight(s: slice_t): boolean;
begin
  return exists t: slice_t do holds_slice(ingress[t], s) | holds_slice(egress[t], s) endexists
       | exists p: slot_t do holds_slice(buffer[p], s) endexists;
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

function arrival_held(s: slice_t): boolean;
begin
  return s = WRITTEN_SLICE & arrival.present & arrival.held;
end;

procedure update_drain(s: slice_t);
begin
  if drain_busy[s]
   & !arrival_held(s)
   & !(ingress[s].present & ingress[s].held)
   & !(egress[s].present & egress[s].held) then
    drain_busy[s] := false;
  endif;
end;

-- A slice's drain waits for every header that it holds. The model leaves out
-- the headers before their lookup from a command's drain, since they hold no
-- index, and the egress from the sweep's drain, since it holds no header before
-- its lookup. Either drain then ends sooner, which only allows more traces.
procedure drain_request(sweep: boolean);
begin
  for s: slice_t do
    assert !drain_busy[s] "drain request while the slice drains";
    drain_busy[s] := false;
    if ingress[s].present then
      ingress[s].held := true;
      drain_busy[s] := true;
    endif;
    if sweep & s = WRITTEN_SLICE & arrival.present then
      arrival.held := true;
      drain_busy[s] := true;
    endif;
    if !sweep & egress[s].present then
      egress[s].held := true;
      drain_busy[s] := true;
    endif;
  endfor;
end;

ruleset h: host_t do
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
    for w: way_t do
      release_step[w] := NOT_STARTED;
    endfor;
    for p: slot_t do
      empty_header(buffer[p]);
    endfor;
    occupancy := 0;
    undefine arrival;
    arrival.present := false;
    host := h;
    sweep_pending := false;
    undefine command;
    command.pending := false;
    undefine command_index;
    end_request();
    last_served := SLICES - 1;
  end;
end;

-- slice compare, lookup and learn request

-- A header compares its source with the host registers in cycle 2, before its
-- lookup, and a stall of the ingress can hold it there for any time. Only
-- headers whose source equals the registers are followed, so a header's source
-- is the value that it compared with.
rule "compare source"
  !arrival.present
==>
begin
  arrival.present := true;
  arrival.source := host;
  arrival.held := false;
end;

-- The model has one set of two ways, so the context index is the way. Raw
-- headers carry no index and are not followed after their lookup, so a raw
-- header that a drain waits for leaves the ingress here. The slice acts on the
-- response in the step of the lookup.
ruleset s: slice_t; k: key_t; v: variant_t do
  rule "lookup"
    owner(k) = s & (s != WRITTEN_SLICE | arrival.present) & !ingress[s].present
  ==>
  var
    source: host_t;
    hit: boolean;
    key_match: boolean;
    full: boolean;
    index: way_t;
    held: boolean;
  begin
    undefine source;
    held := false;
    if s = WRITTEN_SLICE then
      source := arrival.source;
      held := arrival.held;
      undefine arrival;
      arrival.present := false;
    endif;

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

    cover "lookup refused on a valid context" refused(s) & hit;
    cover "lookup refused in a set with a free way" refused(s) & !key_match & !full;

    if refused(s) then
      hit := false;
      key_match := false;
      full := true;
    endif;

    cover "static mismatch" key_match & !hit;

    if hit then
      assert !isundefined(template[s][index].key)
           & template[s][index].key = k
           & template[s][index].static_fields = v "hit on a context whose template is not written";
      assert !isundefined(state_owner[s][index])
           & state_owner[s][index] = k "hit on a context whose state is not initialized";
      assert !source_followed(k)
           | template[s][index].source = source "header compressed with a context of another source";
      ingress[s].present := true;
      ingress[s].key := k;
      ingress[s].static_fields := v;
      if source_followed(k) then
        ingress[s].source := source;
      endif;
      ingress[s].index := index;
      ingress[s].held := held;
    elsif !key_match & !full & !learn[s].valid then
      learn[s].valid := true;
      learn[s].key := k;
      learn[s].static_fields := v;
      if source_followed(k) then
        learn[s].source := source;
      endif;
    endif;
    update_drain(s);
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
           & template[s][h.index].static_fields = h.static_fields
           & (!source_followed(h.key) | template[s][h.index].source = h.source)
           "header restored from another context's template";
      cover "header restored after its entry was invalidated" !replica[s][h.index].valid;
      cover "header restored after its entry was swept" release_step[h.index] = SWEPT;
      cover "header restored after its host changed" source_followed(h.key) & host != h.source;
    endalias;
    empty_header(egress[s]);
    update_drain(s);
  end;
end;

-- allocator

-- Step 1 reads the replica when the request is taken. Only the allocator
-- writes the replicas, so a later read would return the same entries.
rule "take learn request"
  phase = IDLE & !sweep_pending & !command.pending
  & exists s: slice_t do learn[s].valid endexists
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
  cover "index given out again" !isundefined(state_owner[0][way]);
  for s: slice_t do
    template[s][way].key := request.key;
    template[s][way].static_fields := request.static_fields;
    if source_followed(request.key) then
      template[s][way].source := request.source;
    endif;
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

-- host address sweep

-- The sweep reads and writes back every set in turn, nothing else runs in the
-- allocator meanwhile, and the written slice's lookups are refused throughout.
-- Every other step commutes with its writes, so the model takes them in one
-- step, together with the drain request that follows the last of them.
rule "sweep"
  phase = IDLE & sweep_pending
==>
begin
  for w: way_t do
    if replica[0][w].valid & owner(replica[0][w].key) = WRITTEN_SLICE then
      cover "sweep invalidates an entry" true;
      for s: slice_t do
        replica[s][w].valid := false;
        undefine replica[s][w].key;
        undefine replica[s][w].static_fields;
      endfor;
      release_step[w] := SWEPT;
    endif;
  endfor;
  cover "header compared with the old host in the ingress after the sweep writes"
    arrival.present & arrival.source != host;
  sweep_pending := false;
  drain_request(true);
  phase := SWEEP_DRAIN;
end;

-- The slice raises no request from the write to here, and every header that
-- compared before the write has left its ingress. A request of the slice that
-- still waits was raised by such a header, so it is dropped.
rule "sweep ends"
  phase = SWEEP_DRAIN & forall s: slice_t do !drain_busy[s] endforall
==>
begin
  if learn[WRITTEN_SLICE].valid then
    cover "waiting request dropped by the sweep" true;
    undefine learn[WRITTEN_SLICE];
    learn[WRITTEN_SLICE].valid := false;
  endif;
  phase := IDLE;
end;

-- register commands

-- Each command writes the replicas in the step in which it starts or ends.
rule "start command"
  phase = IDLE & !sweep_pending & command.pending
==>
begin
  command_index := command.index;
  if command.operation = INVALIDATE then
    for s: slice_t do
      replica[s][command_index].valid := false;
      undefine replica[s][command_index].key;
      undefine replica[s][command_index].static_fields;
    endfor;
    drain_request(false);
    cover "invalidate waits for a header" exists s: slice_t do drain_busy[s] endexists;
    phase := INVALIDATE_DRAIN;
  else
    drain_request(false);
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
  release_step[command_index] := DRAINED;
  undefine command_index;
  phase := IDLE;
end;

-- No header holds a released index, so its template is left undefined.
rule "release ends"
  phase = RELEASE_DRAIN & forall s: slice_t do !drain_busy[s] endforall
==>
begin
  for s: slice_t do
    assert !replica[s][command_index].valid "release of a valid entry";
    replica[s][command_index].reserved := false;
    undefine template[s][command_index];
  endfor;
  release_step[command_index] := NOT_STARTED;
  undefine command_index;
  phase := IDLE;
end;

-- software

-- A write moves the written slice's host registers to another value.
ruleset h: host_t do
  rule "software writes host registers"
    host != h
  ==>
  begin
    alias s: WRITTEN_SLICE do
      cover "host write with a learn request waiting" learn[s].valid;
      cover "host write with a request in the allocator"
        (phase = WRITE_TEMPLATE | phase = WRITE_STATE | phase = WRITE_ENTRY) & requester = s;
      cover "host write with a header in flight compressed before it" slice_in_flight(s);
      cover "host write while its sweep waits" sweep_pending;
    endalias;
    host := h;
    sweep_pending := true;
  end;
end;

-- Software releases an index only after an invalidate of it has ended and
-- once the packet buffer holds no header compressed with it. A swept entry is
-- already invalid, and its invalidate only drains the slices.
ruleset w: way_t do
  rule "software invalidates"
    !busy() & replica[0][w].reserved & release_step[w] != DRAINED
  ==>
  begin
    command.pending := true;
    command.operation := INVALIDATE;
    command.index := w;
  end;

  rule "software releases"
    !busy() & replica[0][w].reserved & release_step[w] = DRAINED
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

invariant "a swept or drained entry stays invalid and reserved until its release"
  forall s: slice_t do
    forall w: way_t do
      release_step[w] = NOT_STARTED
      | !replica[s][w].valid & replica[s][w].reserved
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
  phase = IDLE & !command.pending & !sweep_pending & occupancy = 0 & !arrival.present
  & forall s: slice_t do
      !learn[s].valid & !ingress[s].present & !egress[s].present & !drain_busy[s]
    endforall;
