-- Bank pipeline, cycle by cycle

const
  REPLAY_DEPTH : 2;
  LINE_COUNT : 3;
  WORD_COUNT : 3;
  STAGE_COUNT : 7;
  ECO_HOLD_LIMIT : 3;

  -- deferred-eviction hold of the ECO revision
  ECO : false;

  -- A chosen eviction waits for the seven stages from IS to write-hold to
  -- drain. The ECO's hold can start as the drain ends, and the request that
  -- it lets in during its last cycle needs another drain.
  EVICTION_WAIT_LIMIT : 7 + (ECO ? ECO_HOLD_LIMIT + 7 : 0);

  -- Each switch removes one rule of the design, to reproduce its failing case.
  EX3_BYPASS : true;
  FULL_RESERVATION : true;
  HOLD_FORWARD : true;
  VALID_FROM_HOLD : true;
  WAKE_IN_FLIGHT : true;
  INDEX_HOLD : true;
  WRITE_MASK : true;
  ECO_RELEASE : true;

  -- stages
  IS : 0;
  M : 1;
  RD : 2;
  EX1 : 3;
  EX2 : 4;
  EX3 : 5;
  HOLD : 6;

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
    hit : boolean;
    value : boolean;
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

  -- wake of the previous cycle
  wake_last : boolean;
  wake_last_line : LineId;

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

-- Stage of the second fill operation that sets valid and wakes the line
function valid_stage() : StageId;
begin
  return VALID_FROM_HOLD ? HOLD : EX3;
end;

-- Compare word keys, which leave out the tag
function same_word(op : Op; line : LineId; word : WordId) : boolean;
begin
  if op.kind != ATOMIC then
    return false;
  end;
  return index_of(op.line) = index_of(line) & op.word = word;
end;

-- Check for an FP atomic one or two slots ahead
function fp_held(line : LineId; word : WordId) : boolean;
begin
  for s := IS to M do
    if same_word(pipe[s], line, word) then
      if pipe[s].fp then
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
    if pipe[s].kind != BUBBLE then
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

-- Check the request at the input against the ECO's victim: the chosen
-- eviction's index, another line, and a valid and dirty victim
function victim_targeted() : boolean;
var index : IndexId;
begin
  if !eviction_chosen | !head.present then
    return false;
  end;
  index := index_of(eviction_line);
  return index_of(head.line) = index & head.line != eviction_line & valid[index] & dirty[index];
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

-- Check the word that a stage register holds for the line. An FP sum is
-- final only in EX3, so EX1 and EX2 of an FP atomic hold the integer ALU's
-- output. A match of another line at the same index is a wrong word.
function stage_word(stage : StageId; op : Op; line : LineId) : boolean;
begin
  if op.fp & stage < EX3 then
    return false;
  end;
  return op.line = line & op.result;
end;

-- Form the RD value, youngest match first
function rd_value(stages : array[StageId] of Op; op : Op) : boolean;
begin
  for s := EX1 to HOLD do
    if s < HOLD | HOLD_FORWARD then
      if same_word(stages[s], op.line, op.word) then
        return stage_word(s, stages[s], op.line);
      end;
    end;
  end;
  return op.value;
end;

-- Bypass the ALU input from EX1, or from EX3 when EX2 holds no younger match
function alu_value(stages : array[StageId] of Op; op : Op) : boolean;
begin
  if same_word(stages[EX1], op.line, op.word) then
    return stage_word(EX1, stages[EX1], op.line);
  end;
  if EX3_BYPASS & same_word(stages[EX3], op.line, op.word)
     & !same_word(stages[EX2], op.line, op.word) then
    return stage_word(EX3, stages[EX3], op.line);
  end;
  return op.value;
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
          elsif s = M then
            stages[s].value := false;
          end;
        elsif !WRITE_MASK & stages[s].word + word = 1 & s <= EX3 & s >= M then
          stages[s].partner := false;
        end;
      end;
    end;
  end;
end;

-- Check for a wake of the line in this cycle or the one before
function wake_line(line : LineId) : boolean;
begin
  if pipe[valid_stage()].kind = FILL_SECOND then
    if pipe[valid_stage()].line = line then
      return true;
    end;
  end;
  return wake_last & wake_last_line = line;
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
      macro[i][w] := false;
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
  wake_last := false;
  undefine wake_last_line;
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
  var executing : Op;
  var looking_up : Op;
  var slot : 0..REPLAY_DEPTH;
  var index : IndexId;
  var woke : boolean;
  var line : LineId;
  var chosen : boolean;
  var held : boolean;
  begin
    current := pipe;
    issued := bubble();
    chosen := eviction_chosen;
    held := eco_holds();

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
    elsif eviction_chosen & !index_busy(index_of(eviction_line)) & !held then
      issued.kind := EVICT_FIRST;
      issued.line := eviction_line;
      eviction_chosen := false;
      evict_second_next := true;
    elsif head.present
          & replay_count + new_atomics_in_flight() + (FULL_RESERVATION ? 1 : 0) <= REPLAY_DEPTH
          & !fp_held(head.line, head.word)
          & !(INDEX_HOLD & eviction_chosen & index_of(head.line) = index_of(eviction_line) & !held) then
      issued.kind := ATOMIC;
      issued.line := head.line;
      issued.word := head.word;
      issued.fp := head.fp;
      issued.replay := false;
      undefine head;
      head.present := false;
    end;

    -- Count waiting cycles, and the ECO's hold cycles of this eviction. A
    -- hold that lets go is spent until the next eviction.
    if eviction_chosen then
      if eviction_wait <= EVICTION_WAIT_LIMIT then
        eviction_wait := eviction_wait + 1;
      end;
    else
      eviction_wait := 0;
    end;
    if !chosen then
      eco_hold_count := 0;
    elsif held & eco_hold_count < ECO_HOLD_LIMIT then
      eco_hold_count := eco_hold_count + 1;
    elsif !held & eco_hold_count > 0 then
      eco_hold_count := ECO_HOLD_LIMIT;
    end;

    -- Wake the queued entries of a filled line
    if current[valid_stage()].kind = FILL_SECOND then
      line := current[valid_stage()].line;
      for i := 0 to REPLAY_DEPTH - 1 do
        if i < replay_count then
          if replay[i].line = line & !replay[i].in_flight then
            replay[i].woken := true;
          end;
        end;
      end;
    end;

    -- Execute a hit in RD, or queue a miss
    executing := current[RD];
    if executing.kind = ATOMIC then
      woke := WAKE_IN_FLIGHT & wake_line(executing.line);
      if executing.hit then
        assert alu_value(current, executing) "atomic read a stale value";
        supersede(current, executing.line, executing.word);
        executing.result := true;
        undefine executing.value;
        undefine executing.hit;
        if executing.replay then
          slot := entry_of(executing);
          assert slot < REPLAY_DEPTH "replayed atomic without an entry";
          remove_entry(slot);
        end;
      elsif executing.replay then
        -- Only woken entries replay, and their line stays until they hit.
        error "woken replay missed";
        slot := entry_of(executing);
        assert slot < REPLAY_DEPTH "replayed atomic without an entry";
        replay[slot].in_flight := false;
        replay[slot].woken := woke;
        executing := bubble();
      else
        assert replay_count < REPLAY_DEPTH "replay queue overflow";
        replay[replay_count].line := executing.line;
        replay[replay_count].word := executing.word;
        replay[replay_count].fp := executing.fp;
        replay[replay_count].woken := woke;
        replay[replay_count].in_flight := false;
        replay_count := replay_count + 1;
        executing := bubble();
      end;
    end;

    -- Look up valid and form the RD value in M. This follows RD, so that
    -- the copies that the atomic in RD replaces are already out of date.
    looking_up := current[M];
    if looking_up.kind = ATOMIC then
      index := index_of(looking_up.line);
      looking_up.hit := looking_up.hit & valid[index];
      if looking_up.hit then
        looking_up.value := rd_value(current, looking_up);
      else
        undefine looking_up.value;
        undefine looking_up.partner;
      end;
    end;

    -- Read the tag and macro for IS. A read on the edge of a write returns the old row.
    if current[IS].kind = ATOMIC then
      index := index_of(current[IS].line);
      current[IS].hit := tag[index] = current[IS].line;
      current[IS].value := macro[index][current[IS].word];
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

      -- Mark the rows out of date, because they hold the victim's words
      -- until the fill writes them.
      for w : WordId do
        macro[index][w] := false;
      end;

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

    -- Set valid and record the wake from write-hold of the second fill operation
    if current[valid_stage()].kind = FILL_SECOND then
      index := index_of(current[valid_stage()].line);
      valid[index] := true;
      fill_pending[index] := false;
      wake_last := true;
      wake_last_line := current[valid_stage()].line;
    else
      wake_last := false;
      undefine wake_last_line;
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
    if pipe[HOLD].kind = ATOMIC then
      undefine pipe[HOLD].partner;
    end;
    pipe[EX1] := executing;
    pipe[RD] := looking_up;
    pipe[M] := current[IS];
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
