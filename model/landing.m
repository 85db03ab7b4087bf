-- Landing unit pipeline

const
  ENTRIES : 2;
  COMBINE : 2;
  SKID_DEPTH : 3;
  LIMIT : 2;
  MAX_INCREMENT : 1;
  BUDGET : 3;
  CHECK_PROGRESS : true;

  -- Failing variants, selected by the make target
  LATE_BYPASS : false;
  READY_IGNORES_FLIGHT : false;
  DRAIN_REQUESTS : true;

type
  Word : scalarset(2);
  Lane : 0..1;
  Increment : 1..MAX_INCREMENT;
  Offer : 0..MAX_INCREMENT;
  Exact : 0..BUDGET;
  Shown : 0..LIMIT;

  Value : record
    shown : Shown;
    exact : Exact;
  end;

  Operation : record
    word : Word;
    increment : Increment;
  end;

  Skid : record
    count : 0..SKID_DEPTH;
    slot : array [0..SKID_DEPTH-1] of Operation;
  end;

  Entry : record
    word : Word;
    count : 1..COMBINE;
    sum : 1..BUDGET;
  end;

  Queue : record
    count : 0..ENTRIES;
    slot : array [0..ENTRIES-1] of Entry;
  end;

  Stage : record
    valid : boolean;
    drain : boolean;
    word : Word;
    sum : 1..BUDGET;
    garbage : boolean;
    data : Value;
  end;

  Bypass : record
    valid : boolean;
    word : Word;
    data : Value;
  end;

var
  expander : array [Lane] of record
    valid : boolean;
    op : Operation;
  end;
  ready : array [Lane] of boolean;
  skid : array [Lane] of Skid;
  queue : Queue;
  request : record
    valid : boolean;
    word : Word;
  end;
  read_stage : Stage;
  write_stage : Stage;
  bypass : array [0..1] of Bypass;
  memory : array [Word] of Value;

  -- Ghost state: increments accepted and not yet returned by a drain, and
  -- increments written since the last zero write, for each word
  outstanding : array [Word] of Exact;
  landed : array [Word] of Exact;

  -- Ghost state: a drain request was accepted 0, 1 or 2 edges ago
  accepted : array [0..2] of boolean;

function saturate(value : 0..LIMIT + BUDGET) : Shown;
begin
  if value > LIMIT then
    return LIMIT;
  end;
  return value;
end;

-- Bypass match for the operation in the write stage
function bypass_hit(index : 0..1) : boolean;
begin
  if index = 1 & LATE_BYPASS then
    return false;
  end;
  return write_stage.valid & bypass[index].valid & bypass[index].word = write_stage.word;
end;

function garbage_used() : boolean;
begin
  return write_stage.valid & write_stage.garbage & !bypass_hit(0) & !bypass_hit(1);
end;

function offer_word(word : Word; offer0 : Offer; word0 : Word; offer1 : Offer; word1 : Word) : 0..2 * MAX_INCREMENT;
var
  total : 0..2 * MAX_INCREMENT;
begin
  total := 0;
  if word0 = word then
    total := total + offer0;
  end;
  if word1 = word then
    total := total + offer1;
  end;
  return total;
end;

-- Sum of every increment for a word that is not yet written
function in_flight(word : Word) : 0..4 * BUDGET;
var
  total : 0..4 * BUDGET;
begin
  total := 0;
  for lane : Lane do
    if expander[lane].valid & expander[lane].op.word = word then
      total := total + expander[lane].op.increment;
    end;
    for i : 0..SKID_DEPTH-1 do
      if i < skid[lane].count & skid[lane].slot[i].word = word then
        total := total + skid[lane].slot[i].increment;
      end;
    end;
  end;
  for i : 0..ENTRIES-1 do
    if i < queue.count & queue.slot[i].word = word then
      total := total + queue.slot[i].sum;
    end;
  end;
  if read_stage.valid & !read_stage.drain & read_stage.word = word then
    total := total + read_stage.sum;
  end;
  if write_stage.valid & !write_stage.drain & write_stage.word = word then
    total := total + write_stage.sum;
  end;
  return total;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure pop_skid(lane : Lane);
begin
  for i : 0..SKID_DEPTH-2 do
    skid[lane].slot[i] := skid[lane].slot[i + 1];
  end;
  undefine skid[lane].slot[SKID_DEPTH-1];
  skid[lane].count := skid[lane].count - 1;
  if skid[lane].count < SKID_DEPTH - 1 then
    undefine skid[lane].slot[skid[lane].count];
  end;
end;

startstate "reset done"
begin
  for lane : Lane do
    undefine expander[lane];
    expander[lane].valid := false;
    ready[lane] := true;
    undefine skid[lane];
    skid[lane].count := 0;
  end;
  undefine queue;
  queue.count := 0;
  undefine request;
  request.valid := false;
  clear_stage(read_stage);
  clear_stage(write_stage);
  for i : 0..1 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;
  for word : Word do
    memory[word].shown := 0;
    memory[word].exact := 0;
    outstanding[word] := 0;
    landed[word] := 0;
  end;
  for i : 0..2 do
    accepted[i] := false;
  end;
end;

procedure edge(offer0 : Offer; word0 : Word; offer1 : Offer; word1 : Word;
               drain : boolean; drain_word : Word);
var
  old : Value;
  result : Value;
  wrote : boolean;
  written_word : Word;
  issued : Stage;
  next_write : Stage;
  took_entry : boolean;
  capacity : 0..ENTRIES;
  target : -1..ENTRIES-1;
  candidates : 0..ENTRIES;
  op : Operation;
  flight : 0..1;
  new_ready : array [Lane] of boolean;
  returned : boolean;
begin
  -- Compute the write stage result
  wrote := false;
  returned := false;
  undefine written_word;
  undefine result;
  if write_stage.valid then
    if bypass_hit(0) then
      old := bypass[0].data;
    elsif bypass_hit(1) then
      old := bypass[1].data;
    else
      old := write_stage.data;
    end;
    written_word := write_stage.word;
    wrote := true;
    if write_stage.drain then
      assert old.exact >= landed[written_word] "drain misses an operation written before it";
      assert old.exact <= landed[written_word] "drain returns an increment never written";
      assert old.shown = saturate(old.exact) "drain value not the saturated sum";
      assert old.exact <= outstanding[written_word] "drain returns an increment twice";
      outstanding[written_word] := outstanding[written_word] - old.exact;
      landed[written_word] := 0;
      result.shown := 0;
      result.exact := 0;
      returned := true;
    else
      assert old.exact >= landed[written_word] "increment lost";
      assert old.exact <= landed[written_word] "increment counted twice";
      result.exact := old.exact + write_stage.sum;
      result.shown := saturate(old.shown + write_stage.sum);
      landed[written_word] := landed[written_word] + write_stage.sum;
    end;
  end;

  -- Pick the issue: a drain first, else the oldest entry
  took_entry := false;
  undefine issued;
  issued.valid := false;
  if request.valid then
    issued.valid := true;
    issued.drain := true;
    issued.word := request.word;
  elsif queue.count > 0 then
    issued.valid := true;
    issued.drain := false;
    issued.word := queue.slot[0].word;
    issued.sum := queue.slot[0].sum;
    took_entry := true;
    for i : 0..ENTRIES-2 do
      queue.slot[i] := queue.slot[i + 1];
    end;
    undefine queue.slot[ENTRIES-1];
    queue.count := queue.count - 1;
  end;

  -- Read port A before this edge's write lands
  if issued.valid then
    issued.garbage := wrote & written_word = issued.word;
  end;

  -- Register the read data of the previous edge. The SRAM output holds until
  -- the read at this edge, so it still shows the word as the previous edge
  -- left it.
  next_write := read_stage;
  if next_write.valid then
    if (wrote & written_word = next_write.word) |
       (!LATE_BYPASS & bypass[0].valid & bypass[0].word = next_write.word) then
      -- A bypass will hit at the next edge, so the read data is dead
      next_write.garbage := false;
      undefine next_write.data;
    elsif !next_write.garbage then
      next_write.data := memory[next_write.word];
    end;
  end;

  -- Write port B and shift the bypass registers
  if wrote then
    memory[written_word] := result;
  end;
  bypass[1] := bypass[0];
  if wrote then
    bypass[0].valid := true;
    bypass[0].word := written_word;
    bypass[0].data := result;
  else
    undefine bypass[0];
    bypass[0].valid := false;
  end;
  if bypass[1].valid & (LATE_BYPASS | (bypass[0].valid & bypass[0].word = bypass[1].word)) then
    -- Never read: shadowed by the younger write or unused
    undefine bypass[1];
    bypass[1].valid := false;
  end;

  -- Advance the pipeline
  write_stage := next_write;
  read_stage := issued;

  -- Move lane heads into the queue. The slot of an entry issued at this
  -- edge is free only from the next edge.
  if took_entry then
    capacity := ENTRIES - 1;
  else
    capacity := ENTRIES;
  end;
  for lane : Lane do
    if skid[lane].count > 0 then
      op := skid[lane].slot[0];
      target := -1;
      candidates := 0;
      for i : 0..ENTRIES-1 do
        if i < queue.count & queue.slot[i].word = op.word & queue.slot[i].count < COMBINE then
          target := i;
          candidates := candidates + 1;
        end;
      end;
      assert candidates <= 1 "two open entries for one word";
      if target >= 0 then
        assert queue.slot[target].sum + op.increment <= BUDGET "entry sum beyond the outstanding increments";
        queue.slot[target].count := queue.slot[target].count + 1;
        queue.slot[target].sum := queue.slot[target].sum + op.increment;
        pop_skid(lane);
      elsif queue.count < capacity then
        queue.slot[queue.count].word := op.word;
        queue.slot[queue.count].count := 1;
        queue.slot[queue.count].sum := op.increment;
        queue.count := queue.count + 1;
        pop_skid(lane);
      end;
    end;
  end;

  -- Capture the crossbar registers in the skid buffers
  for lane : Lane do
    if expander[lane].valid then
      assert skid[lane].count < SKID_DEPTH "lane operation dropped at the skid buffer";
      skid[lane].slot[skid[lane].count] := expander[lane].op;
      skid[lane].count := skid[lane].count + 1;
    end;
  end;

  -- Register lane ready. An operation can still be in the expander register
  -- under the ready now in force, so it is counted as if it had arrived.
  for lane : Lane do
    if ready[lane] & !READY_IGNORES_FLIGHT then
      flight := 1;
    else
      flight := 0;
    end;
    new_ready[lane] := skid[lane].count + flight + 1 <= SKID_DEPTH;
  end;

  -- Load the expander registers under the old ready
  for lane : Lane do
    undefine expander[lane];
    expander[lane].valid := false;
  end;
  if offer0 > 0 then
    expander[0].valid := true;
    expander[0].op.word := word0;
    expander[0].op.increment := offer0;
    outstanding[word0] := outstanding[word0] + offer0;
  end;
  if offer1 > 0 then
    expander[1].valid := true;
    expander[1].op.word := word1;
    expander[1].op.increment := offer1;
    outstanding[word1] := outstanding[word1] + offer1;
  end;
  for lane : Lane do
    ready[lane] := new_ready[lane];
  end;

  -- Register the drain request
  assert returned = accepted[2] "drain data not 3 edges after the request";
  accepted[2] := accepted[1];
  accepted[1] := accepted[0];
  accepted[0] := drain;
  undefine request;
  request.valid := drain;
  if drain then
    request.word := drain_word;
  end;
end;

-- An unused word parameter is tied to another one, so that each choice is
-- tried once
function offer_allowed(offer0 : Offer; word0 : Word; offer1 : Offer; word1 : Word;
                       drain : boolean; drain_word : Word) : boolean;
begin
  return (offer0 > 0 | word0 = word1) &
         (offer1 > 0 | offer0 = 0 | word1 = word0) &
         (drain | drain_word = word0) &
         (DRAIN_REQUESTS | !drain) &
         (offer0 = 0 | ready[0]) &
         (offer1 = 0 | ready[1]) &
         forall word : Word do
           outstanding[word] + offer_word(word, offer0, word0, offer1, word1) <= BUDGET
         endforall;
end;

-- One clock edge. The parameters are what the expanders offer and the drain
-- request.
ruleset offer0 : Offer; word0 : Word; offer1 : Offer; word1 : Word;
        drain : boolean; drain_word : Word do
  rule "edge"
    !garbage_used() & offer_allowed(offer0, word0, offer1, word1, drain, drain_word)
  ==>
  begin
    edge(offer0, word0, offer1, word1, drain, drain_word);
  end;
end;

-- A read that met a write on its word returns any value. Pick it before the
-- edge at which the write stage uses it.
ruleset junk_shown : Shown; junk_exact : Exact do
  rule "undefined read data"
    garbage_used()
  ==>
  begin
    write_stage.garbage := false;
    write_stage.data.shown := junk_shown;
    write_stage.data.exact := junk_exact;
  end;
end;

invariant "every increment is counted once"
  forall word : Word do
    memory[word].exact + in_flight(word) = outstanding[word]
  endforall;

invariant "word holds every write since its last drain"
  forall word : Word do
    memory[word].exact = landed[word]
  endforall;

invariant "counter is the saturated sum"
  forall word : Word do
    memory[word].shown = saturate(memory[word].exact)
  endforall;

liveness "every operation lands"
  !CHECK_PROGRESS |
  queue.count = 0 &
  !read_stage.valid &
  !write_stage.valid &
  forall lane : Lane do
    skid[lane].count = 0 & !expander[lane].valid
  endforall;

-- With one operation an entry the queue fills early, so the lane skid
-- buffers fill to their depth within the increment budget
cover "lane skid buffer full"
  COMBINE > 1 | skid[0].count = SKID_DEPTH;
