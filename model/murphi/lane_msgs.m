-- Lane-change messages of one port

const
  DEPTH: 2;
  GROUP_MOD: 4;
  EPOCH_MOD: 4;

  -- 0 as specified, 1 switch at M1, 2 no credit wait
  SEQUENCE: 0;

  -- 1 starts from reset with two lanes and every slot off
  RESET_AS_WRITTEN: 0;

type
  slot_t: 0..3;
  lane_t: 0..2;
  credit_t: 0..DEPTH;
  group_t: 0..GROUP_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;

  config_t: enum { NO_LANES, TWO_NORMAL, TWO_REVERSED, THREE_NORMAL, THREE_REVERSED };
  state_t: enum { OFF, TRAINING, DATA };
  ctrl_t: enum { IDLE, TRAIN, DRAIN, WAIT_M1, WAIT_M2 };

  beat_t: record
    epoch: epoch_t;
    group: group_t;
    lane: lane_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    beats: array [0..DEPTH-1] of beat_t;
  end;

  lane_state_t: record
    state: state_t;
    epoch: epoch_t;
    config: config_t;
  end;

var
  -- port controller and striper
  ctrl: ctrl_t;
  current: config_t;
  target: config_t;
  lane_cfg: config_t;
  epoch: epoch_t;
  next_group: group_t;
  credits: array [slot_t] of credit_t;
  train_reports: 0..4;
  driven: array [slot_t] of lane_state_t;

  -- messages in flight
  beat_wire: array [slot_t] of queue_t;
  credit_wire: array [slot_t] of credit_t;
  state_wire: array [slot_t] of boolean;
  report_wire: boolean;

  -- slices
  fifo: array [slot_t] of queue_t;
  sampled: array [slot_t] of lane_state_t;
  applied: array [slot_t] of lane_state_t;

  -- receiver
  expected_group: array [lane_t] of group_t;

-- map tables

function lane_count(config: config_t): 0..3;
begin
  switch config
  case NO_LANES: return 0;
  case TWO_NORMAL, TWO_REVERSED: return 2;
  else return 3;
  end;
end;

function slot_of(config: config_t; lane: lane_t): slot_t;
begin
  if config = TWO_REVERSED | config = THREE_REVERSED then
    switch lane
    case 0: return 1;
    case 1: return 0;
    else return 3;
    end;
  end;
  return lane;
end;

function carries(config: config_t; slot: slot_t): boolean;
begin
  for lane: lane_t do
    if lane < lane_count(config) & slot_of(config, lane) = slot then
      return true;
    end;
  end;
  return false;
end;

function lane_at(config: config_t; slot: slot_t): lane_t;
begin
  for lane: lane_t do
    if lane < lane_count(config) & slot_of(config, lane) = slot then
      return lane;
    end;
  end;
  error "lane_at on a slot that carries no lane";
end;

function joining(slot: slot_t): boolean;
begin
  return carries(target, slot) & !carries(current, slot);
end;

-- queue helpers

procedure clear_queue(var queue: queue_t);
begin
  queue.count := 0;
  undefine queue.beats;
end;

procedure push(var queue: queue_t; beat: beat_t);
begin
  queue.beats[queue.count] := beat;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < queue.count then
      queue.beats[i] := queue.beats[i + 1];
    end;
  end;
  undefine queue.beats[queue.count - 1];
  queue.count := queue.count - 1;
end;

function holds_epoch(queue: queue_t; old: epoch_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < queue.count then
      if queue.beats[i].epoch = old then
        return true;
      end;
    end;
  end;
  return false;
end;

-- lane_state drive

procedure drive(slot: slot_t; state: state_t; state_epoch: epoch_t; config: config_t);
begin
  driven[slot].state := state;
  driven[slot].epoch := state_epoch;
  driven[slot].config := config;
  state_wire[slot] := true;
end;

procedure drive_target();
begin
  for slot: slot_t do
    if carries(target, slot) then
      drive(slot, DATA, (epoch + 1) % EPOCH_MOD, target);
    else
      drive(slot, OFF, (epoch + 1) % EPOCH_MOD, target);
    end;
  end;
end;

procedure switch_map();
begin
  for lane: lane_t do
    if lane < lane_count(target) & lane >= lane_count(current) then
      expected_group[lane] := next_group;
    end;
  end;
  current := target;
  epoch := (epoch + 1) % EPOCH_MOD;
  ctrl := IDLE;
end;

function all_credits_back(): boolean;
begin
  for slot: slot_t do
    if carries(current, slot) & credits[slot] != DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- reset state

startstate "enabled after reset"
begin
  ctrl := IDLE;
  if RESET_AS_WRITTEN = 1 then
    current := TWO_NORMAL;
  else
    current := NO_LANES;
  end;
  undefine target;
  lane_cfg := TWO_NORMAL;
  epoch := 0;
  next_group := 0;
  train_reports := 0;
  report_wire := false;
  for slot: slot_t do
    credits[slot] := DEPTH;
    driven[slot].state := OFF;
    driven[slot].epoch := 0;
    driven[slot].config := NO_LANES;
    sampled[slot] := driven[slot];
    applied[slot] := driven[slot];
    clear_queue(beat_wire[slot]);
    clear_queue(fifo[slot]);
    credit_wire[slot] := 0;
    state_wire[slot] := false;
  end;
  for lane: lane_t do
    expected_group[lane] := 0;
  end;
end;

-- register ring

ruleset config: config_t do
  rule "LANE_CFG write"
    config != NO_LANES & config != lane_cfg
  ==>
  begin
    lane_cfg := config;
  end;
end;

-- port controller

rule "start a change"
  ctrl = IDLE & lane_cfg != current
==>
begin
  target := lane_cfg;
  ctrl := DRAIN;
  for slot: slot_t do
    if joining(slot) then
      ctrl := TRAIN;
    end;
  end;
  train_reports := 0;
end;

rule "credits back"
  ctrl = DRAIN & (all_credits_back() | SEQUENCE = 2)
==>
begin
  ctrl := WAIT_M1;
end;

rule "marker report"
  report_wire
==>
begin
  report_wire := false;
  switch ctrl
  case TRAIN:
    if train_reports = 0 then
      for slot: slot_t do
        if joining(slot) then
          drive(slot, TRAINING, epoch, current);
        end;
      end;
    end;
    train_reports := train_reports + 1;
    if train_reports = 4 then
      ctrl := DRAIN;
    end;
  case WAIT_M1:
    drive_target();
    if SEQUENCE = 1 then
      switch_map();
    else
      ctrl := WAIT_M2;
    end;
  case WAIT_M2:
    switch_map();
  else
  end;
end;

-- striper

rule "issue a group"
  (ctrl = IDLE | ctrl = TRAIN) & lane_count(current) > 0 &
  forall lane: lane_t do
    lane < lane_count(current) -> credits[slot_of(current, lane)] > 0
  end
==>
var beat: beat_t;
begin
  for lane: lane_t do
    if lane < lane_count(current) then
      beat.epoch := epoch;
      beat.group := next_group;
      beat.lane := lane;
      credits[slot_of(current, lane)] := credits[slot_of(current, lane)] - 1;
      assert beat_wire[slot_of(current, lane)].count < DEPTH "beat wire overflow";
      push(beat_wire[slot_of(current, lane)], beat);
    end;
  end;
  next_group := (next_group + 1) % GROUP_MOD;
end;

-- slot crossing

ruleset slot: slot_t do
  rule "beat reaches slice"
    beat_wire[slot].count > 0
  ==>
  begin
    assert applied[slot].state = DATA "beat to a slot that carries no lane";
    assert fifo[slot].count < DEPTH "input FIFO overflow";
    push(fifo[slot], beat_wire[slot].beats[0]);
    pop(beat_wire[slot]);
  end;

  rule "credit reaches port"
    credit_wire[slot] > 0
  ==>
  begin
    assert credits[slot] < DEPTH "credit to a full counter";
    credit_wire[slot] := credit_wire[slot] - 1;
    credits[slot] := credits[slot] + 1;
  end;

  rule "lane_state reaches slice"
    state_wire[slot]
  ==>
  begin
    sampled[slot] := driven[slot];
    state_wire[slot] := false;
  end;

  -- slice read stage and receiver
  rule "slice reads a beat"
    applied[slot].state = DATA & fifo[slot].count > 0
  ==>
  var beat: beat_t;
  begin
    beat := fifo[slot].beats[0];
    pop(fifo[slot]);
    credit_wire[slot] := credit_wire[slot] + 1;
    assert beat.epoch = applied[slot].epoch "beat read under another map";
    assert beat.lane = lane_at(applied[slot].config, slot) "beat on a slot of another lane";
    assert beat.group = expected_group[beat.lane] "beat lost or duplicated";
    expected_group[beat.lane] := (beat.group + 1) % GROUP_MOD;
  end;
end;

-- marker on every slice at once

-- A marker waits for the last report and lane_state update, because a marker
-- interval is far longer than either crossing.
rule "marker"
  !report_wire & forall slot: slot_t do !state_wire[slot] end
==>
begin
  for slot: slot_t do
    if sampled[slot].epoch != applied[slot].epoch then
      assert !holds_epoch(beat_wire[slot], applied[slot].epoch)
        & !holds_epoch(fifo[slot], applied[slot].epoch)
        "old-map beat after the marker that starts the new map";
    end;
    applied[slot] := sampled[slot];
  end;
  report_wire := true;
end;

-- properties

ruleset slot: slot_t do
  invariant "credits conserved"
    credits[slot] + credit_wire[slot] + beat_wire[slot].count + fifo[slot].count = DEPTH;

  invariant "one map epoch on every slice"
    applied[slot].epoch = applied[0].epoch & applied[slot].config = applied[0].config;

  invariant "data slot carries a lane of the applied map"
    applied[slot].state = DATA -> carries(applied[slot].config, slot);
end;

invariant "every lane of the applied map has its slot"
  forall lane: lane_t do
    lane < lane_count(applied[0].config) -> applied[slot_of(applied[0].config, lane)].state = DATA
  end;

liveness "change completes"
  ctrl = IDLE & current = lane_cfg;

liveness "traffic resumes"
  ctrl = IDLE & lane_count(current) > 0 &
  forall lane: lane_t do
    lane < lane_count(current) -> credits[slot_of(current, lane)] = DEPTH
  end;

cover "two lanes reversed in traffic"
  applied[0].config = TWO_REVERSED & credit_wire[0] > 0 & credit_wire[1] > 0;

cover "three lanes reversed in traffic"
  applied[3].config = THREE_REVERSED & credit_wire[3] > 0;

cover "slot out of credits"
  credits[0] = 0;

cover "input FIFO full"
  fifo[0].count = DEPTH;

cover "LANE_CFG written during a change"
  ctrl != IDLE & lane_cfg != target;

cover "lane leave"
  ctrl = WAIT_M2 & target = TWO_NORMAL & current = THREE_NORMAL;
