-- Bank pipeline, cycle by cycle

const
  REPLAY_DEPTH : 2;
  LINE_COUNT : 3;
  WORD_COUNT : 3;
  STAGE_COUNT : 8;
  ECO_HOLD_LIMIT : 3;

  -- deferred-eviction hold of the ECO revision
  ECO : false;

  -- A chosen eviction waits for the eight stages to drain, plus the ECO's hold.
  EVICTION_WAIT_LIMIT : 8 + (ECO ? ECO_HOLD_LIMIT : 0);

  -- Each switch removes one rule of the design, to reproduce its failing case.
  EX3_BYPASS : true;
  FULL_RESERVATION : true;
  SECOND_HOLD_CYCLE : true;
  WAKE_IN_FLIGHT : true;
  INDEX_HOLD : true;
  WRITE_MASK : true;
  ECO_RELEASE : true;

  -- stages
  IS : 0;
  MACRO : 1;
  RD : 2;
  EX1 : 3;
  EX2 : 4;
  EX3 : 5;
  WB : 6;
  HOLD : 7;

  -- request choices at the input, 0 for none
  REQUEST_CHOICES : 8;

type
  LineId : 0..LINE_COUNT-1;
  IndexId : 0..1;
  WordId : 0..WORD_COUNT-1;
  StageId : 0..STAGE_COUNT-1;

  OpKind : enum { BUBBLE, ATOMIC, EVICT_FIRST, EVICT_SECOND, FILL_FIRST, FILL_SECOND };
  Op : record
    kind : OpKind;
    line : LineId;
    word : WordId;
    fp : boolean;
    replay : boolean;
    tag_match : boolean;
    read : boolean;
    partner : boolean;
    result : boolean;
  end;

  Entry : record
    line : LineId;
    word : WordId;
    fp : boolean;
    woken : boolean;
    in_flight : boolean;
  end;

  Request : record
    present : boolean;
    line : LineId;
    word : WordId;
    fp : boolean;
  end;

var
  pipe : array[StageId] of Op;
  head : Request;

  -- tag array, valid and dirty flops, data macros
  tag : array[IndexId] of LineId;
  valid : array[IndexId] of boolean;
  dirty : array[IndexId] of boolean;
  fill_pending : array[IndexId] of boolean;
  macro : array[IndexId] of array[WordId] of boolean;

  -- replay queue, oldest first
  replay_count : 0..REPLAY_DEPTH;
  replay : array[0..REPLAY_DEPTH-1] of Entry;

  -- miss unit
  eviction_chosen : boolean;
  eviction_line : LineId;
  evict_second_next : boolean;
  fill_second_next : boolean;
  fill_count : 0..2;
  fill_queue : array[0..1] of LineId;
  fill_ready : boolean;
  eco_hold_count : 0..ECO_HOLD_LIMIT;

  memory : array[LineId] of array[WordId] of boolean;

  -- progress counter
  eviction_wait : 0..EVICTION_WAIT_LIMIT+1;

function index_of(line : LineId) : IndexId;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  end;
  return 0;
end;

function present(line : LineId) : boolean;
begin
  return valid[index_of(line)] & tag[index_of(line)] = line;
end;

function bubble() : Op;
var op : Op;
begin
  undefine op;
  op.kind := BUBBLE;
  return op;
end;

-- Line 0 takes any word and both kinds, lines 1 and 2 integer word 0 only.
function decode_request(choice : 1..REQUEST_CHOICES) : Request;
var request : Request;
begin
  request.present := true;
  if choice <= 6 then
    request.line := 0;
    request.word := (choice - 1) / 2;
    request.fp := (choice % 2) = 0;
  else
    request.line := choice - 6;
    request.word := 0;
    request.fp := false;
  end;
  return request;
end;

function last_stage() : StageId;
begin
  return SECOND_HOLD_CYCLE ? HOLD : WB;
end;

-- Check for an FP atomic one or two slots ahead
function fp_held(line : LineId; word : WordId) : boolean;
begin
  for s := IS to MACRO do
    if pipe[s].kind = ATOMIC then
      if pipe[s].fp & pipe[s].line = line & pipe[s].word = word then
        return true;
      end;
    end;
  end;
  return false;
end;

function new_atomics_in_flight() : 0..3;
var count : 0..3;
begin
  count := 0;
  for s := IS to RD do
    if pipe[s].kind = ATOMIC then
      if !pipe[s].replay then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function index_busy(index : IndexId) : boolean;
begin
  for s : StageId do
    if s <= last_stage() & pipe[s].kind != BUBBLE then
      if index_of(pipe[s].line) = index then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_woken() : boolean;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i].woken then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Oldest woken entry free to issue, REPLAY_DEPTH if none
function woken_candidate() : 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i].woken & !replay[i].in_flight
         & !fp_held(replay[i].line, replay[i].word) then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

-- Oldest entry that may start a fill, REPLAY_DEPTH if none
function fill_candidate() : 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if !replay[i].in_flight & !replay[i].woken & !present(replay[i].line)
         & !fill_pending[index_of(replay[i].line)] then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

-- Check the ECO's victim against queued and waiting atomics
function victim_targeted() : boolean;
var index : IndexId;
begin
  index := index_of(eviction_line);
  if !valid[index] then
    return false;
  end;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i].line = tag[index] then
        return true;
      end;
    end;
  end;
  return head.present & head.line = tag[index];
end;

function eco_holds() : boolean;
begin
  if !ECO | !victim_targeted() then
    return false;
  end;
  if ECO_RELEASE & (replay_count = REPLAY_DEPTH | eco_hold_count = ECO_HOLD_LIMIT) then
    return false;
  end;
  return true;
end;

function result_ready(stage : StageId; op : Op) : boolean;
begin
  if !op.fp then
    return true;
  end;
  return stage >= WB | (stage = EX3 & EX3_BYPASS);
end;

-- Select the word for RD, youngest ready result first
function forwarded(op : Op) : boolean;
begin
  for s := EX1 to HOLD do
    if s <= last_stage() & pipe[s].kind = ATOMIC then
      if pipe[s].line = op.line & pipe[s].word = op.word & result_ready(s, pipe[s]) then
        return pipe[s].result;
      end;
    end;
  end;
  return op.read;
end;

-- Mark other copies of a word out of date
procedure supersede(var stages : array[StageId] of Op; line : LineId; word : WordId);
begin
  macro[index_of(line)][word] := false;
  memory[line][word] := false;
  for s : StageId do
    if stages[s].kind = ATOMIC then
      if stages[s].line = line then
        if stages[s].word = word then
          if s >= EX1 then
            stages[s].result := false;
          elsif s = MACRO then
            stages[s].read := false;
          end;
        elsif !WRITE_MASK & stages[s].word + word = 1 & s <= EX3 & s >= MACRO then
          stages[s].partner := false;
        end;
      end;
    end;
  end;
end;

function wake_line(line : LineId) : boolean;
begin
  return pipe[last_stage()].kind = FILL_SECOND & pipe[last_stage()].line = line;
end;

procedure remove_entry(slot : 0..REPLAY_DEPTH-1);
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i >= slot & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- Find the entry of a replayed atomic. Identical entries are interchangeable, so any match will do.
function entry_of(op : Op) : 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i].in_flight & replay[i].line = op.line & replay[i].word = op.word
         & replay[i].fp = op.fp then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

startstate
begin
  for s : StageId do
    pipe[s] := bubble();
  end;
  undefine head;
  head.present := false;
  for i : IndexId do
    tag[i] := (i = 0) ? 0 : LINE_COUNT - 1;
    valid[i] := false;
    dirty[i] := false;
    fill_pending[i] := false;
    for w : WordId do
      macro[i][w] := true;
    end;
  end;
  replay_count := 0;
  undefine replay;
  eviction_chosen := false;
  undefine eviction_line;
  evict_second_next := false;
  fill_second_next := false;
  fill_count := 0;
  undefine fill_queue;
  fill_ready := false;
  eco_hold_count := 0;
  for l : LineId do
    for w : WordId do
      memory[l][w] := true;
    end;
  end;
  eviction_wait := 0;
end;

ruleset choice : 0..REQUEST_CHOICES; data_returns : boolean do
  rule "clock"
    (choice = 0 | !head.present)
    & (!data_returns | (fill_count > 0 & !fill_ready))
  ==>
  var current : array[StageId] of Op;
  var issued : Op;
  var entering : Op;
  var read_op : Op;
  var hit : boolean;
  var slot : 0..REPLAY_DEPTH;
  var index : IndexId;
  var woke : boolean;
  var line : LineId;
  begin
    current := pipe;
    issued := bubble();

    -- Choose the operation for the issue slot
    if evict_second_next then
      issued.kind := EVICT_SECOND;
      issued.line := eviction_line;
      evict_second_next := false;
    elsif fill_second_next then
      issued.kind := FILL_SECOND;
      issued.line := fill_queue[0];
      fill_second_next := false;
    elsif fill_ready then
      issued.kind := FILL_FIRST;
      issued.line := fill_queue[0];
      fill_second_next := true;
    elsif woken_candidate() < REPLAY_DEPTH then
      slot := woken_candidate();
      issued.kind := ATOMIC;
      issued.line := replay[slot].line;
      issued.word := replay[slot].word;
      issued.fp := replay[slot].fp;
      issued.replay := true;
      replay[slot].in_flight := true;
      replay[slot].woken := false;
    elsif eviction_chosen & !index_busy(index_of(eviction_line)) & !eco_holds() then
      issued.kind := EVICT_FIRST;
      issued.line := eviction_line;
      eviction_chosen := false;
      evict_second_next := true;
    elsif head.present
          & replay_count + new_atomics_in_flight() + (FULL_RESERVATION ? 1 : 0) <= REPLAY_DEPTH
          & !fp_held(head.line, head.word)
          & !(INDEX_HOLD & eviction_chosen & index_of(head.line) = index_of(eviction_line)) then
      issued.kind := ATOMIC;
      issued.line := head.line;
      issued.word := head.word;
      issued.fp := head.fp;
      issued.replay := false;
      undefine head;
      head.present := false;
    end;

    -- Count held eviction cycles
    if eviction_chosen then
      if eviction_wait <= EVICTION_WAIT_LIMIT then
        eviction_wait := eviction_wait + 1;
      end;
      if ECO & victim_targeted() then
        if eco_hold_count < ECO_HOLD_LIMIT then
          eco_hold_count := eco_hold_count + 1;
        end;
      else
        eco_hold_count := 0;
      end;
    else
      eviction_wait := 0;
      eco_hold_count := 0;
    end;

    -- Wake the queued entries of a filled line
    if current[last_stage()].kind = FILL_SECOND then
      line := current[last_stage()].line;
      for i := 0 to REPLAY_DEPTH - 1 do
        if i < replay_count then
          if replay[i].line = line & !replay[i].in_flight then
            replay[i].woken := true;
          end;
        end;
      end;
    end;

    -- Check hit and forward in RD
    read_op := current[RD];
    entering := read_op;
    if read_op.kind = ATOMIC then
      entering := bubble();
      index := index_of(read_op.line);
      hit := read_op.tag_match & valid[index];
      woke := WAKE_IN_FLIGHT & wake_line(read_op.line);
      if hit then
        entering := read_op;
        assert forwarded(read_op) "atomic read a stale value";
        supersede(current, read_op.line, read_op.word);
        entering.result := true;
        undefine entering.read;
        undefine entering.tag_match;
        if read_op.replay then
          slot := entry_of(read_op);
          assert slot < REPLAY_DEPTH "replayed atomic without an entry";
          remove_entry(slot);
        end;
      elsif read_op.replay then
        -- Only woken entries replay, and their line stays until they hit.
        error "woken replay missed";
        slot := entry_of(read_op);
        assert slot < REPLAY_DEPTH "replayed atomic without an entry";
        replay[slot].in_flight := false;
        replay[slot].woken := woke;
      else
        assert replay_count < REPLAY_DEPTH "replay queue overflow";
        replay[replay_count].line := read_op.line;
        replay[replay_count].word := read_op.word;
        replay[replay_count].fp := read_op.fp;
        replay[replay_count].woken := woke;
        replay[replay_count].in_flight := false;
        replay_count := replay_count + 1;
      end;
    end;

    -- Read the tag and macro for IS. A read on the edge of a write returns the old row.
    if current[IS].kind = ATOMIC then
      index := index_of(current[IS].line);
      current[IS].tag_match := tag[index] = current[IS].line;
      current[IS].read := macro[index][current[IS].word];
      if !WRITE_MASK & current[IS].word < 2 then
        current[IS].partner := macro[index][1 - current[IS].word];
      end;
    elsif current[IS].kind = EVICT_FIRST then
      index := index_of(current[IS].line);
      if valid[index] & dirty[index] then
        memory[tag[index]][0] := macro[index][0];
        memory[tag[index]][1] := macro[index][1];
      end;
      current[IS] := bubble();
    elsif current[IS].kind = EVICT_SECOND then
      index := index_of(current[IS].line);
      if valid[index] & dirty[index] then
        memory[tag[index]][2] := macro[index][2];
      end;
      tag[index] := current[IS].line;
      valid[index] := false;
      dirty[index] := false;
      fill_queue[fill_count] := current[IS].line;
      fill_count := fill_count + 1;
      current[IS] := bubble();
    end;

    -- Write the macro from EX3 at edge 6
    if current[EX3].kind = ATOMIC then
      index := index_of(current[EX3].line);
      macro[index][current[EX3].word] := current[EX3].result;
      if !WRITE_MASK & current[EX3].word < 2 then
        macro[index][1 - current[EX3].word] := current[EX3].partner;
      end;
      dirty[index] := true;
    elsif current[EX3].kind = FILL_FIRST then
      index := index_of(current[EX3].line);
      macro[index][0] := memory[current[EX3].line][0];
      macro[index][1] := memory[current[EX3].line][1];
    elsif current[EX3].kind = FILL_SECOND then
      index := index_of(current[EX3].line);
      macro[index][2] := memory[current[EX3].line][2];
    end;

    -- Set valid from the last hold stage of the second fill operation
    if current[last_stage()].kind = FILL_SECOND then
      index := index_of(current[last_stage()].line);
      valid[index] := true;
      fill_pending[index] := false;
    end;

    -- Update the fill buffer
    if issued.kind = FILL_SECOND then
      fill_ready := false;
      if fill_count > 1 then
        fill_queue[0] := fill_queue[1];
      else
        undefine fill_queue[0];
      end;
      fill_count := fill_count - 1;
      undefine fill_queue[1];
    end;
    if data_returns then
      fill_ready := true;
    end;

    -- Choose the next eviction
    if !eviction_chosen & !evict_second_next & !any_woken() & fill_candidate() < REPLAY_DEPTH then
      eviction_chosen := true;
      eviction_line := replay[fill_candidate()].line;
      fill_pending[index_of(eviction_line)] := true;
    end;
    if !eviction_chosen & !evict_second_next then
      undefine eviction_line;
    end;

    -- Advance the pipeline
    for s := HOLD to EX2 by -1 do
      pipe[s] := current[s - 1];
    end;
    if !SECOND_HOLD_CYCLE then
      pipe[HOLD] := bubble();
    end;
    pipe[EX1] := entering;
    pipe[RD] := current[MACRO];
    pipe[MACRO] := current[IS];
    pipe[IS] := issued;

    -- Take the next request at the input
    if choice != 0 then
      head := decode_request(choice);
    end;
  end;
end;

invariant "replay entry missed its wake"
  forall i : 0..REPLAY_DEPTH-1 do
    i < replay_count
    -> (replay[i].in_flight | replay[i].woken | !present(replay[i].line))
  end;

invariant "eviction waits too long"
  eviction_wait <= EVICTION_WAIT_LIMIT;

liveness "replay queue drains"
  replay_count = 0 & !head.present;
