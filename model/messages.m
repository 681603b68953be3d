-- Bank and AXI unit messages

const
  ATOMIC_COUNT : 4;
  LINE_COUNT : 3;
  INDEX_COUNT : 2;
  REPLAY_DEPTH : 2;
  FILL_CREDITS : 2;
  WRITE_DEPTH : 2;

  -- Each switch removes one rule of the design, to reproduce its failing case.
  FILL_PENDING_PER_INDEX : true;
  BANK_FILL_HOLD : true;
  AXI_READ_HOLD : true;

type
  AtomicId : 0..ATOMIC_COUNT-1;
  LineId : 0..LINE_COUNT-1;
  IndexId : 0..INDEX_COUNT-1;
  Value : 0..ATOMIC_COUNT;

  AtomicPhase : enum { IDLE, WAITING, WOKEN, RETIRED };
  Atomic : record
    phase : AtomicPhase;
    line : LineId;
  end;

  CacheEntry : record
    tag : LineId;
    valid : boolean;
    dirty : boolean;
    data : Value;
    fill_pending : boolean;
  end;

  EvictionPhase : enum { EVICT_FREE, EVICT_REQUEST, EVICT_GRANTED };
  EvictionBuffer : record
    phase : EvictionPhase;
    line : LineId;
    data : Value;
  end;

  WritePhase : enum { WRITE_FREE, WRITE_RESERVED, WRITE_FULL };
  WriteBuffer : record
    phase : WritePhase;
    line : LineId;
    data : Value;
  end;

  -- The line of a fill transfer is for checking only, the bank matches fills by order.
  Transfer : record
    present : boolean;
    line : LineId;
    data : Value;
    failed : boolean;
  end;

  ReplayQueue : record
    count : 0..REPLAY_DEPTH;
    entry : array[0..REPLAY_DEPTH-1] of AtomicId;
  end;

  LineQueue : record
    count : 0..LINE_COUNT;
    entry : array[0..LINE_COUNT-1] of LineId;
  end;

  TransferQueue : record
    count : 0..LINE_COUNT;
    entry : array[0..LINE_COUNT-1] of Transfer;
  end;

var
  -- bank
  atomics : array[AtomicId] of Atomic;
  replay : ReplayQueue;
  cache : array[IndexId] of CacheEntry;
  fill_order : LineQueue;
  waiting_fill_request : LineId;
  fill_request_credits : 0..FILL_CREDITS;
  eviction : EvictionBuffer;
  fill_buffer : Transfer;

  -- wires between bank and AXI unit
  fill_request_wire : LineId;
  fill_request_credit_wire : 0..FILL_CREDITS;
  fill_data_wire : Transfer;
  fill_credit_wire : boolean;
  evict_grant_wire : boolean;
  evict_data_wire : Transfer;

  -- AXI unit
  read_queue : LineQueue;
  line_credit : boolean;
  write_buffer : WriteBuffer;

  -- AXI slave, with reads and writes served independently
  memory : array[LineId] of Value;
  read_address_queue : LineQueue;
  read_data_queue : TransferQueue;
  write_queue : TransferQueue;
  write_response_queue : TransferQueue;

  -- reference values
  latest : array[LineId] of Value;
  returned : array[LineId] of array[Value] of boolean;

function index_of(line : LineId) : IndexId;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  end;
  return 0;
end;

function hit(line : LineId) : boolean;
begin
  return cache[index_of(line)].valid & cache[index_of(line)].tag = line;
end;

function queue_has(queue : LineQueue; line : LineId) : boolean;
begin
  for i := 0 to LINE_COUNT - 1 do
    if i < queue.count then
      if queue.entry[i] = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function transfer_queue_has(queue : TransferQueue; line : LineId) : boolean;
begin
  for i := 0 to LINE_COUNT - 1 do
    if i < queue.count then
      if queue.entry[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_line(var queue : LineQueue; line : LineId);
begin
  assert queue.count < LINE_COUNT "line queue overflow";
  queue.entry[queue.count] := line;
  queue.count := queue.count + 1;
end;

procedure pop_line(var queue : LineQueue);
begin
  for i := 0 to LINE_COUNT - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure push_transfer(var queue : TransferQueue; item : Transfer);
begin
  assert queue.count < LINE_COUNT "transfer queue overflow";
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_transfer(var queue : TransferQueue);
begin
  for i := 0 to LINE_COUNT - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure remove_replay(slot : 0..REPLAY_DEPTH-1);
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i >= slot & i + 1 < replay.count then
      replay.entry[i] := replay.entry[i + 1];
    end;
  end;
  replay.count := replay.count - 1;
  undefine replay.entry[replay.count];
end;

procedure remove_atomic(atomic : AtomicId);
var slot : 0..REPLAY_DEPTH;
begin
  slot := REPLAY_DEPTH;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay.count then
      if replay.entry[i] = atomic then
        slot := i;
      end;
    end;
  end;
  assert slot < REPLAY_DEPTH "atomic missing from replay queue";
  remove_replay(slot);
end;

-- Execute a hit
procedure execute(atomic : AtomicId; line : LineId);
var old : Value;
begin
  old := cache[index_of(line)].data;
  assert old = latest[line] "atomic read a stale value";
  assert !returned[line][old] "old value returned twice";
  returned[line][old] := true;
  assert old < ATOMIC_COUNT "value range";
  cache[index_of(line)].data := old + 1;
  cache[index_of(line)].dirty := true;
  latest[line] := old + 1;
  atomics[atomic].phase := RETIRED;
  undefine atomics[atomic].line;
end;

-- Oldest entry that may start a fill, REPLAY_DEPTH if none
function fill_candidate() : 0..REPLAY_DEPTH;
var line : LineId;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay.count then
      line := atomics[replay.entry[i]].line;
      if atomics[replay.entry[i]].phase = WAITING & !hit(line) then
        if FILL_PENDING_PER_INDEX then
          if !cache[index_of(line)].fill_pending then
            return i;
          end;
        else
          if !queue_has(fill_order, line) then
            return i;
          end;
        end;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

function victim_dirty(line : LineId) : boolean;
begin
  return cache[index_of(line)].valid & cache[index_of(line)].dirty;
end;

function any_woken() : boolean;
begin
  return exists a : AtomicId do atomics[a].phase = WOKEN end;
end;

-- Count copies of a line in the cache and on the write path
function copies(line : LineId) : 0..5;
var count : 0..5;
begin
  count := 0;
  if hit(line) then
    count := count + 1;
  end;
  if eviction.phase != EVICT_FREE then
    if eviction.line = line then
      count := count + 1;
    end;
  end;
  if evict_data_wire.present then
    if evict_data_wire.line = line then
      count := count + 1;
    end;
  end;
  if write_buffer.phase = WRITE_FULL then
    if write_buffer.line = line then
      count := count + 1;
    end;
  end;
  if transfer_queue_has(write_queue, line) then
    count := count + 1;
  end;
  return count;
end;

-- Newest copy of a line
function home_value(line : LineId) : Value;
var value : Value;
begin
  if hit(line) then
    return cache[index_of(line)].data;
  end;
  if eviction.phase != EVICT_FREE then
    if eviction.line = line then
      return eviction.data;
    end;
  end;
  if evict_data_wire.present then
    if evict_data_wire.line = line then
      return evict_data_wire.data;
    end;
  end;
  if write_buffer.phase = WRITE_FULL then
    if write_buffer.line = line then
      return write_buffer.data;
    end;
  end;
  value := memory[line];
  for i := 0 to LINE_COUNT - 1 do
    if i < write_queue.count then
      if write_queue.entry[i].line = line then
        value := write_queue.entry[i].data;
      end;
    end;
  end;
  return value;
end;

function idle_transfer() : Transfer;
var item : Transfer;
begin
  undefine item;
  item.present := false;
  return item;
end;

startstate
begin
  undefine atomics;
  for a : AtomicId do
    atomics[a].phase := IDLE;
  end;
  undefine replay;
  replay.count := 0;
  for i : IndexId do
    cache[i].tag := (i = 0) ? 0 : LINE_COUNT - 1;
    cache[i].valid := false;
    cache[i].dirty := false;
    cache[i].data := 0;
    cache[i].fill_pending := false;
  end;
  undefine fill_order;
  fill_order.count := 0;
  undefine waiting_fill_request;
  fill_request_credits := FILL_CREDITS;
  undefine eviction;
  eviction.phase := EVICT_FREE;
  fill_buffer := idle_transfer();

  undefine fill_request_wire;
  fill_request_credit_wire := 0;
  fill_data_wire := idle_transfer();
  fill_credit_wire := false;
  evict_grant_wire := false;
  evict_data_wire := idle_transfer();

  undefine read_queue;
  read_queue.count := 0;
  line_credit := true;
  undefine write_buffer;
  write_buffer.phase := WRITE_FREE;

  for l : LineId do
    memory[l] := 0;
    latest[l] := 0;
    for v : Value do
      returned[l][v] := false;
    end;
  end;
  undefine read_address_queue;
  read_address_queue.count := 0;
  undefine read_data_queue;
  read_data_queue.count := 0;
  undefine write_queue;
  write_queue.count := 0;
  undefine write_response_queue;
  write_response_queue.count := 0;
end;

-- Bank new request

ruleset a : AtomicId; l : LineId do
  rule "request arrives"
    atomics[a].phase = IDLE & (hit(l) | replay.count < REPLAY_DEPTH)
  ==>
  begin
    if hit(l) then
      execute(a, l);
    else
      atomics[a].phase := WAITING;
      atomics[a].line := l;
      replay.entry[replay.count] := a;
      replay.count := replay.count + 1;
    end;
  end;
end;

-- Bank woken replay

ruleset a : AtomicId do
  rule "woken replay issues"
    atomics[a].phase = WOKEN
  ==>
  var line : LineId;
  begin
    line := atomics[a].line;
    if hit(line) then
      remove_atomic(a);
      execute(a, line);
    else
      atomics[a].phase := WAITING;
    end;
  end;
end;

-- Miss unit

-- A dirty victim needs the eviction buffer, a clean one does not.
rule "miss unit evicts"
  !any_woken() & isundefined(waiting_fill_request) & fill_candidate() < REPLAY_DEPTH
  & (eviction.phase = EVICT_FREE | !victim_dirty(atomics[replay.entry[fill_candidate()]].line))
==>
var line : LineId;
var index : IndexId;
begin
  line := atomics[replay.entry[fill_candidate()]].line;
  index := index_of(line);
  if cache[index].valid & cache[index].dirty then
    eviction.phase := EVICT_REQUEST;
    eviction.line := cache[index].tag;
    eviction.data := cache[index].data;
  end;
  cache[index].tag := line;
  cache[index].valid := false;
  cache[index].dirty := false;
  cache[index].fill_pending := true;
  waiting_fill_request := line;
  push_line(fill_order, line);
end;

rule "bank sends fill request"
  !isundefined(waiting_fill_request) & fill_request_credits > 0
  & isundefined(fill_request_wire)
  & !(BANK_FILL_HOLD & eviction.phase != EVICT_FREE
      & eviction.line = waiting_fill_request)
==>
begin
  fill_request_wire := waiting_fill_request;
  fill_request_credits := fill_request_credits - 1;
  undefine waiting_fill_request;
end;

rule "bank takes fill request credit"
  fill_request_credit_wire > 0
==>
begin
  if fill_request_credits < FILL_CREDITS then
    fill_request_credits := fill_request_credits + 1;
  else
    error "fill request credit beyond the limit";
  end;
  fill_request_credit_wire := fill_request_credit_wire - 1;
end;

rule "bank takes fill data"
  fill_data_wire.present
==>
begin
  if !fill_buffer.present & fill_order.count > 0 then
    if fill_data_wire.line != fill_order.entry[0] then
      error "fill data out of request order";
    end;
    fill_buffer := fill_data_wire;
  else
    error "fill data without a free fill buffer";
  end;
  fill_data_wire := idle_transfer();
end;

-- Two fill operations in the pipeline, taken here as one step.
rule "bank installs fill"
  fill_buffer.present & !fill_credit_wire
==>
var line : LineId;
var index : IndexId;
begin
  line := fill_order.entry[0];
  index := index_of(line);
  if cache[index].tag != line | !cache[index].fill_pending | cache[index].valid then
    error "fill installed under another line";
  end;
  if fill_buffer.failed then
    for a : AtomicId do
      if atomics[a].phase = WAITING then
        if atomics[a].line = line then
          remove_atomic(a);
          atomics[a].phase := RETIRED;
          undefine atomics[a].line;
        end;
      end;
    end;
  else
    if fill_buffer.data != latest[line] then
      error "fill read a stale line";
    end;
    cache[index].data := fill_buffer.data;
    cache[index].valid := true;
    for a : AtomicId do
      if atomics[a].phase = WAITING then
        if atomics[a].line = line then
          atomics[a].phase := WOKEN;
        end;
      end;
    end;
  end;
  cache[index].fill_pending := false;
  pop_line(fill_order);
  fill_buffer := idle_transfer();
  fill_credit_wire := true;
end;

rule "bank takes eviction grant"
  evict_grant_wire
==>
begin
  if eviction.phase = EVICT_REQUEST then
    eviction.phase := EVICT_GRANTED;
  else
    error "eviction grant without a request";
  end;
  evict_grant_wire := false;
end;

rule "bank sends eviction data"
  eviction.phase = EVICT_GRANTED & !evict_data_wire.present
==>
begin
  evict_data_wire.present := true;
  evict_data_wire.line := eviction.line;
  evict_data_wire.data := eviction.data;
  evict_data_wire.failed := false;
  undefine eviction;
  eviction.phase := EVICT_FREE;
end;

-- AXI unit

rule "AXI unit takes fill request"
  !isundefined(fill_request_wire)
==>
begin
  if read_queue.count < FILL_CREDITS then
    push_line(read_queue, fill_request_wire);
  else
    error "fill request without a credit";
  end;
  undefine fill_request_wire;
end;

rule "AXI unit issues read"
  read_queue.count > 0 & read_address_queue.count < LINE_COUNT
  & fill_request_credit_wire < FILL_CREDITS
  & !(AXI_READ_HOLD
      & ((write_buffer.phase != WRITE_FREE & write_buffer.line = read_queue.entry[0])
         | transfer_queue_has(write_queue, read_queue.entry[0])
         | transfer_queue_has(write_response_queue, read_queue.entry[0])))
==>
begin
  push_line(read_address_queue, read_queue.entry[0]);
  pop_line(read_queue);
  fill_request_credit_wire := fill_request_credit_wire + 1;
end;

rule "AXI unit forwards fill data"
  read_data_queue.count > 0 & line_credit & !fill_data_wire.present
==>
begin
  fill_data_wire := read_data_queue.entry[0];
  pop_transfer(read_data_queue);
  line_credit := false;
end;

rule "AXI unit takes fill credit"
  fill_credit_wire
==>
begin
  if line_credit then
    error "fill credit beyond the limit";
  end;
  line_credit := true;
  fill_credit_wire := false;
end;

rule "AXI unit grants eviction"
  eviction.phase = EVICT_REQUEST & write_buffer.phase = WRITE_FREE & !evict_grant_wire
==>
begin
  write_buffer.phase := WRITE_RESERVED;
  write_buffer.line := eviction.line;
  evict_grant_wire := true;
end;

rule "AXI unit takes eviction data"
  evict_data_wire.present
==>
begin
  if write_buffer.phase = WRITE_RESERVED then
    if write_buffer.line != evict_data_wire.line then
      error "eviction data for another line";
    end;
    write_buffer.phase := WRITE_FULL;
    write_buffer.data := evict_data_wire.data;
  else
    error "eviction data without a grant";
  end;
  evict_data_wire := idle_transfer();
end;

rule "AXI unit issues write"
  write_buffer.phase = WRITE_FULL & write_queue.count < WRITE_DEPTH
==>
var item : Transfer;
begin
  item.present := true;
  item.line := write_buffer.line;
  item.data := write_buffer.data;
  item.failed := false;
  push_transfer(write_queue, item);
  undefine write_buffer;
  write_buffer.phase := WRITE_FREE;
end;

rule "AXI unit takes write response"
  write_response_queue.count > 0
==>
begin
  pop_transfer(write_response_queue);
end;

-- AXI slave

ruleset fault : boolean do
  rule "memory answers read"
    read_address_queue.count > 0 & read_data_queue.count < LINE_COUNT
  ==>
  var item : Transfer;
  begin
    item.present := true;
    item.line := read_address_queue.entry[0];
    item.failed := fault;
    if fault then
      undefine item.data;
    else
      item.data := memory[item.line];
    end;
    push_transfer(read_data_queue, item);
    pop_line(read_address_queue);
  end;

  -- A failed write loses its data, so the memory's value becomes the latest.
  rule "memory performs write"
    write_queue.count > 0 & write_response_queue.count < WRITE_DEPTH
  ==>
  var item : Transfer;
  begin
    item := write_queue.entry[0];
    pop_transfer(write_queue);
    if fault then
      latest[item.line] := memory[item.line];
      for v : Value do
        if v >= memory[item.line] then
          returned[item.line][v] := false;
        end;
      end;
    else
      memory[item.line] := item.data;
    end;
    item.failed := fault;
    undefine item.data;
    push_transfer(write_response_queue, item);
  end;
end;

-- End of run

rule "all atomics retired"
  forall a : AtomicId do atomics[a].phase = RETIRED end
  & eviction.phase = EVICT_FREE & write_buffer.phase = WRITE_FREE
  & write_queue.count = 0 & write_response_queue.count = 0
  & !evict_data_wire.present & !evict_grant_wire
==>
begin
end;

-- Properties

invariant "one fill per index"
  forall i : IndexId do
    (exists j : 0..LINE_COUNT-1 do
      j < fill_order.count & index_of(fill_order.entry[j]) = i
      & (exists k : 0..LINE_COUNT-1 do
          k < fill_order.count & k != j & index_of(fill_order.entry[k]) = i end) end) = false
  end;

invariant "one copy of each line"
  forall l : LineId do copies(l) <= 1 end;

invariant "memory and cache hold the latest value"
  forall l : LineId do home_value(l) = latest[l] end;

liveness "every atomic retires"
  forall a : AtomicId do atomics[a].phase = RETIRED end;
