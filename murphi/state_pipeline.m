const
  INDICES: 2;
  SEQUENCE_MODULUS: 4;

type
  index_t: 0..INDICES-1;
  choice_t: 0..INDICES;
  sequence_t: 0..SEQUENCE_MODULUS-1;

  stage_t: record
    valid: boolean;
    index: index_t;
    sequence: sequence_t;
  end;

var
  -- register file words of the modelled indices
  memory: array [index_t] of sequence_t;
  read_data: sequence_t;

  read_stage: stage_t;
  update_stage: stage_t;

  -- the write taken at the last edge
  last_valid: boolean;
  last_index: index_t;
  last_data: sequence_t;

  -- contexts learned, and the sequence that each index's last arrival must carry
  learned: array [index_t] of boolean;
  arrivals: array [index_t] of sequence_t;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function uses_index(stage: stage_t; i: index_t): boolean;
begin
  return stage.valid & stage.index = i;
end;

startstate
begin
  for i: index_t do
    undefine memory[i];
    undefine arrivals[i];
    learned[i] := false;
  endfor;
  undefine read_data;
  empty_stage(read_stage);
  empty_stage(update_stage);
  last_valid := false;
  undefine last_index;
  undefine last_data;
end;

-- One rule firing is one clock cycle. A choice equal to INDICES means none:
-- no header arrives, or no state initialization is offered.
ruleset arrival: choice_t; stall: boolean; initialization: choice_t do
  rule "cycle"
    (arrival = INDICES | learned[arrival])
    & (initialization = INDICES
       | !uses_index(read_stage, initialization)
         & !uses_index(update_stage, initialization)
         & arrival != initialization)
    & (arrival = INDICES | !stall & !(initialization != INDICES & update_stage.valid))
  ==>
  var
    advance: boolean;
    bypass: boolean;
    operand: sequence_t;
    result: sequence_t;
  begin
    advance := !stall & !(initialization != INDICES & update_stage.valid);
    undefine operand;
    undefine result;

    -- update with bypass
    bypass := last_valid & update_stage.valid & last_index = update_stage.index;
    if update_stage.valid & advance then
      if bypass then
        operand := last_data;
      else
        operand := read_data;
      endif;
      assert operand = memory[update_stage.index] "update read a stale state word";
      result := (operand + 1) % SEQUENCE_MODULUS;
      assert result = update_stage.sequence "sequence out of arrival order";
      cover "back to back on one index" bypass;
    endif;
    cover "stall while a bypass is pending" stall & bypass;
    cover "initialization holds an update" update_stage.valid & initialization != INDICES;
    cover "initialization beside an advance" advance & initialization != INDICES;

    -- register file read, before this edge's write
    undefine read_data;
    if advance then
      if read_stage.valid then
        read_data := memory[read_stage.index];
      endif;
    else
      if update_stage.valid then
        read_data := memory[update_stage.index];
      endif;
    endif;

    -- register file write, the initialization first
    undefine last_index;
    undefine last_data;
    last_valid := false;
    if initialization != INDICES then
      memory[initialization] := 0;
      arrivals[initialization] := 0;
      learned[initialization] := true;
      last_valid := true;
      last_index := initialization;
      last_data := 0;
    elsif update_stage.valid & advance then
      memory[update_stage.index] := result;
      last_valid := true;
      last_index := update_stage.index;
      last_data := result;
    endif;

    -- stages advance
    if advance then
      update_stage := read_stage;
      if arrival = INDICES then
        empty_stage(read_stage);
      else
        arrivals[arrival] := (arrivals[arrival] + 1) % SEQUENCE_MODULUS;
        read_stage.valid := true;
        read_stage.index := arrival;
        read_stage.sequence := arrivals[arrival];
      endif;
    endif;
  end;
end;

liveness "the pipeline can empty"
  !read_stage.valid & !update_stage.valid;
