-- Timestep barrier

const
  TIMESTEPS : 3;
  SPIKES : 1;
  WORDS : 1;
  STEP2_WAIT : 2;

  -- Rule 4 of the barrier in its two parts, cleared by the failing variants
  HOLD_SPIKES : true;
  HOLD_HALF : true;

type
  Timestep : 0..TIMESTEPS-1;
  Step : 0..TIMESTEPS;
  Parity : 0..1;
  Core : 0..1;
  Word : scalarset(WORDS);
  Age : 0..2;
  Count : 0..SPIKES;
  Cores : 0..2;

  Phase : enum { WAITING, DRAINING, FINISHED };

  Drained : array [Timestep] of Count;

var
  -- Feature core and its event port register
  feature : record
    timestep : Step;
    sent : Count;
    drained : array [Timestep] of Cores;
  end;
  event : record
    valid : boolean;
    timestep : Timestep;
    hit : array [Core] of boolean;
    word : array [Core] of Word;
  end;

  -- Adapter: operations accepted and not yet written, by edges since the
  -- spike was accepted, and the timesteps whose spikes each counter word holds
  flight : array [Timestep] of array [Core] of array [Word] of array [Age] of Count;
  counter : array [Core] of array [Parity] of array [Word] of Drained;
  drn_half : Parity;

  -- Integration cores. Core 0 coordinates the barrier.
  core : array [Core] of record
    phase : Phase;
    timestep : Step;
    drained : array [Word] of boolean;
    waiting : boolean;
  end;
  coordinator : record
    spikes_done : array [Timestep] of boolean;
    wait : array [Timestep] of 0..STEP2_WAIT;
    low_seen : boolean;
    drained : array [Timestep] of Cores;
  end;

  -- Messages in flight
  spikes_done_message : array [Timestep] of boolean;
  half_message : array [Timestep] of boolean;
  request_message : array [Core] of record
    valid : boolean;
    word : Word;
  end;
  response_message : array [Core] of record
    valid : boolean;
    word : Word;
    data : Drained;
  end;
  drain_done_to_feature : array [Core] of array [Timestep] of boolean;
  drain_done_to_coordinator : array [Timestep] of boolean;

  -- Ghost state: operations accepted for each timestep and word
  generated : array [Timestep] of array [Core] of array [Word] of Count;

function parity(timestep : Timestep) : Parity;
begin
  return timestep % 2;
end;

-- The coordinator has set drn_half for this timestep
function half_set_for(timestep : Timestep) : boolean;
begin
  return core[0].timestep > timestep |
         (core[0].timestep = timestep & core[0].phase = DRAINING);
end;

-- drn_pending[p] can be seen low unless an operation of parity p is in
-- flight from a spike accepted 2 or more edges ago
function pending_can_be_low(half : Parity) : boolean;
begin
  return forall timestep : Timestep do
           parity(timestep) != half |
           forall unit : Core do
             forall word : Word do
               flight[timestep][unit][word][2] = 0
             endforall
           endforall
         endforall;
end;

function quiet() : boolean;
begin
  return !event.valid &
         forall timestep : Timestep do
           !spikes_done_message[timestep] & !half_message[timestep] &
           !drain_done_to_coordinator[timestep] &
           forall unit : Core do
             !drain_done_to_feature[unit][timestep] &
             forall word : Word do
               forall age : Age do
                 flight[timestep][unit][word][age] = 0
               endforall
             endforall
           endforall
         endforall &
         forall unit : Core do
           !request_message[unit].valid & !response_message[unit].valid
         endforall;
end;

procedure start();
begin
  feature.timestep := 0;
  feature.sent := 0;
  undefine event;
  event.valid := false;
  drn_half := 0;
  for timestep : Timestep do
    feature.drained[timestep] := 0;
    coordinator.spikes_done[timestep] := false;
    coordinator.wait[timestep] := 0;
    coordinator.drained[timestep] := 0;
    spikes_done_message[timestep] := false;
    half_message[timestep] := false;
    drain_done_to_coordinator[timestep] := false;
    for unit : Core do
      drain_done_to_feature[unit][timestep] := false;
      for word : Word do
        generated[timestep][unit][word] := 0;
        for age : Age do
          flight[timestep][unit][word][age] := 0;
        end;
      end;
    end;
  end;
  for unit : Core do
    for half : Parity do
      for word : Word do
        for timestep : Timestep do
          counter[unit][half][word][timestep] := 0;
        end;
      end;
    end;
    core[unit].phase := WAITING;
    core[unit].timestep := 0;
    for word : Word do
      core[unit].drained[word] := false;
    end;
    core[unit].waiting := false;
    undefine request_message[unit];
    request_message[unit].valid := false;
    undefine response_message[unit];
    response_message[unit].valid := false;
  end;
  coordinator.low_seen := false;
end;

startstate "reset done"
begin
  start();
end;

-- Start a new run once every timestep has been drained
rule "next run"
  feature.timestep = TIMESTEPS &
  core[0].phase = FINISHED & core[1].phase = FINISHED &
  quiet()
==>
begin
  for unit : Core do
    for half : Parity do
      for word : Word do
        for timestep : Timestep do
          assert counter[unit][half][word][timestep] = 0 "spike left in a counter after the last drain";
        end;
      end;
    end;
  end;
  start();
end;

-- Clock edge
rule "edge"
  true
==>
begin
  for timestep : Timestep do
    for unit : Core do
      for word : Word do
        flight[timestep][unit][word][2] := flight[timestep][unit][word][2] + flight[timestep][unit][word][1];
        flight[timestep][unit][word][1] := flight[timestep][unit][word][0];
        flight[timestep][unit][word][0] := 0;
      end;
    end;
    if coordinator.spikes_done[timestep] & coordinator.wait[timestep] < STEP2_WAIT then
      coordinator.wait[timestep] := coordinator.wait[timestep] + 1;
    end;
  end;
end;

-- Feature core

ruleset hit0 : boolean; word0 : Word; hit1 : boolean; word1 : Word do
  rule "feature core sends spike"
    !event.valid &
    feature.timestep < TIMESTEPS &
    feature.sent < SPIKES &
    (hit0 | hit1) &
    (!HOLD_SPIKES | feature.timestep < 2 | feature.drained[feature.timestep - 2] = 2)
  ==>
  begin
    event.valid := true;
    event.timestep := feature.timestep;
    event.hit[0] := hit0;
    event.word[0] := word0;
    event.hit[1] := hit1;
    event.word[1] := word1;
    feature.sent := feature.sent + 1;
  end;
end;

rule "feature core finishes timestep"
  !event.valid & feature.timestep < TIMESTEPS
==>
begin
  assert !spikes_done_message[feature.timestep] "message overwritten";
  spikes_done_message[feature.timestep] := true;
  feature.timestep := feature.timestep + 1;
  feature.sent := 0;
end;

ruleset unit : Core; timestep : Timestep do
  rule "feature core receives drain done"
    drain_done_to_feature[unit][timestep]
  ==>
  begin
    drain_done_to_feature[unit][timestep] := false;
    assert timestep < feature.timestep "unexpected drain done at the feature core";
    feature.drained[timestep] := feature.drained[timestep] + 1;
  end;
end;

-- Adapter

rule "adapter accepts spike"
  event.valid
==>
begin
  for unit : Core do
    if event.hit[unit] then
      flight[event.timestep][unit][event.word[unit]][0] := flight[event.timestep][unit][event.word[unit]][0] + 1;
      generated[event.timestep][unit][event.word[unit]] := generated[event.timestep][unit][event.word[unit]] + 1;
    end;
  end;
  undefine event;
  event.valid := false;
end;

ruleset timestep : Timestep; unit : Core; word : Word; age : Age do
  rule "adapter writes operation"
    flight[timestep][unit][word][age] > 0
  ==>
  begin
    for earlier : Timestep do
      if earlier < timestep & parity(earlier) = parity(timestep) then
        assert !(half_set_for(earlier) & core[unit].timestep = earlier)
          "spike lands in a half that is being drained for an earlier timestep";
      end;
    end;
    flight[timestep][unit][word][age] := flight[timestep][unit][word][age] - 1;
    counter[unit][parity(timestep)][word][timestep] := counter[unit][parity(timestep)][word][timestep] + 1;
  end;
end;

ruleset unit : Core do
  rule "adapter accepts drain request"
    request_message[unit].valid
  ==>
  var
    word : Word;
  begin
    word := request_message[unit].word;
    undefine request_message[unit];
    request_message[unit].valid := false;
    assert core[unit].timestep < TIMESTEPS & drn_half = parity(core[unit].timestep)
      "drain reads the half of another timestep";
    assert !response_message[unit].valid "message overwritten";
    response_message[unit].valid := true;
    response_message[unit].word := word;
    response_message[unit].data := counter[unit][drn_half][word];
    for timestep : Timestep do
      counter[unit][drn_half][word][timestep] := 0;
    end;
  end;
end;

-- Integration cores

rule "coordinator sees drn_pending low"
  core[0].phase = WAITING &
  core[0].timestep < TIMESTEPS &
  !coordinator.low_seen &
  coordinator.spikes_done[core[0].timestep] &
  coordinator.wait[core[0].timestep] >= STEP2_WAIT &
  pending_can_be_low(parity(core[0].timestep))
==>
begin
  coordinator.low_seen := true;
end;

rule "coordinator sets drn_half"
  core[0].phase = WAITING &
  core[0].timestep < TIMESTEPS &
  coordinator.low_seen &
  (!HOLD_HALF | core[0].timestep = 0 | coordinator.drained[core[0].timestep - 1] = 2)
==>
begin
  drn_half := parity(core[0].timestep);
  assert !half_message[core[0].timestep] "message overwritten";
  half_message[core[0].timestep] := true;
  coordinator.low_seen := false;
  coordinator.spikes_done[core[0].timestep] := false;
  coordinator.wait[core[0].timestep] := 0;
  core[0].phase := DRAINING;
end;

ruleset timestep : Timestep do
  rule "coordinator receives spikes done"
    spikes_done_message[timestep]
  ==>
  begin
    spikes_done_message[timestep] := false;
    assert !coordinator.spikes_done[timestep] & timestep >= core[0].timestep
      "unexpected spikes done at the coordinator";
    coordinator.spikes_done[timestep] := true;
    coordinator.wait[timestep] := 0;
  end;

  rule "coordinator receives drain done"
    drain_done_to_coordinator[timestep]
  ==>
  begin
    drain_done_to_coordinator[timestep] := false;
    assert half_set_for(timestep) "unexpected drain done at the coordinator";
    coordinator.drained[timestep] := coordinator.drained[timestep] + 1;
  end;

  rule "core 1 receives drn_half set"
    half_message[timestep]
  ==>
  begin
    half_message[timestep] := false;
    assert core[1].phase = WAITING & core[1].timestep = timestep
      "unexpected drn_half set at core 1";
    core[1].phase := DRAINING;
  end;
end;

ruleset unit : Core; word : Word do
  rule "core requests drain"
    core[unit].phase = DRAINING &
    !core[unit].waiting &
    !core[unit].drained[word]
  ==>
  begin
    assert !request_message[unit].valid "message overwritten";
    request_message[unit].valid := true;
    request_message[unit].word := word;
    core[unit].waiting := true;
  end;
end;

ruleset unit : Core do
  rule "core receives drain data"
    response_message[unit].valid
  ==>
  var
    timestep : Timestep;
    word : Word;
  begin
    assert core[unit].phase = DRAINING & core[unit].waiting "unexpected drain data";
    timestep := core[unit].timestep;
    word := response_message[unit].word;
    for other : Timestep do
      if other = timestep then
        assert response_message[unit].data[other] = generated[other][unit][word]
          "spike missing from its timestep's drain";
      else
        assert response_message[unit].data[other] = 0 "spike counted in another timestep's drain";
      end;
    end;
    undefine response_message[unit];
    response_message[unit].valid := false;
    core[unit].waiting := false;
    core[unit].drained[word] := true;
    if forall other : Word do core[unit].drained[other] endforall then
      assert !drain_done_to_feature[unit][timestep] "message overwritten";
      drain_done_to_feature[unit][timestep] := true;
      if unit = 0 then
        coordinator.drained[timestep] := coordinator.drained[timestep] + 1;
      else
        assert !drain_done_to_coordinator[timestep] "message overwritten";
        drain_done_to_coordinator[timestep] := true;
      end;
      for other : Word do
        core[unit].drained[other] := false;
      end;
      core[unit].timestep := core[unit].timestep + 1;
      if core[unit].timestep = TIMESTEPS then
        core[unit].phase := FINISHED;
      else
        core[unit].phase := WAITING;
      end;
    end;
  end;
end;

liveness "every run finishes"
  feature.timestep = TIMESTEPS &
  core[0].phase = FINISHED &
  core[1].phase = FINISHED;
