-- Port pipeline, one clk_tx cycle a step

const
  DEPTH: 3;
  FRAME_SLOTS: 9;
  GEAR_CYCLES: 4;
  GEAR_GAP: 3;
  CHANGE_REPORTS_MAX: 6;

  -- 0 as specified, 1 switch at M1, 2 no credit wait
  SEQUENCE: 0;

type
  slot_t: 0..3;
  lane_t: 0..2;
  credit_t: 0..DEPTH;

  config_t: enum { NO_LANES, TWO_NORMAL, TWO_REVERSED, THREE_NORMAL, THREE_REVERSED };
  state_t: enum { OFF, TRAINING, DATA };
  ctrl_t: enum { IDLE, TRAIN, PAUSE, DRAIN, WAIT_M1, WAIT_M2 };
  frame_t: enum { PAYLOAD, MARKER, TYPE_BEAT, PARITY };

  -- epoch and group are ghost tags, kept modulo 2
  beat_t: record
    valid: boolean;
    epoch: 0..1;
    group: 0..1;
    lane: lane_t;
  end;

  fifo_t: record
    count: 0..DEPTH;
    beats: array [0..DEPTH-1] of beat_t;
  end;

var
  -- clocks and frame
  tx_phase: 0..1;
  frame_slot: 0..FRAME_SLOTS-1;
  gear_phase: 0..GEAR_CYCLES-1;

  -- port controller
  ctrl: ctrl_t;
  current: config_t;
  target: config_t;
  lane_cfg: config_t;
  train_reports: 0..4;
  lane_state: array [slot_t] of state_t;
  state_epoch: 0..1;
  state_config: config_t;
  credits: array [slot_t] of credit_t;
  credit_sample: array [slot_t] of boolean;
  marker_sample: boolean;

  -- striper, crossbar and slot registers
  epoch: 0..1;
  next_group: 0..1;
  held: 0..2;
  beat_reg: array [lane_t] of beat_t;
  slot_reg: array [slot_t] of beat_t;

  -- slices
  in_reg: array [slot_t] of beat_t;
  fifo: array [slot_t] of fifo_t;
  in_credit: array [slot_t] of boolean;
  in_marker: boolean;
  applied: array [slot_t] of state_t;
  applied_epoch: 0..1;
  applied_config: config_t;

  -- receiver and change length
  expected_group: 0..1;
  change_reports: 0..CHANGE_REPORTS_MAX;

-- tables

function frame_kind(index: 0..FRAME_SLOTS-1): frame_t;
begin
  switch index
  case 1: return MARKER;
  case 3, 7: return TYPE_BEAT;
  case 4, 8: return PARITY;
  else return PAYLOAD;
  end;
end;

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

function credits_for_group(): boolean;
begin
  for lane: lane_t do
    if lane < lane_count(current) & credits[slot_of(current, lane)] = 0 then
      return false;
    end;
  end;
  return true;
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

function beats_in_flight(slot: slot_t): 0..DEPTH+3;
var count: 0..DEPTH+3;
begin
  count := fifo[slot].count;
  if slot_reg[slot].valid then count := count + 1; end;
  if in_reg[slot].valid then count := count + 1; end;
  for lane: lane_t do
    if beat_reg[lane].valid & slot_of(current, lane) = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds_epoch(slot: slot_t; old: 0..1): boolean;
begin
  if slot_reg[slot].valid & slot_reg[slot].epoch = old then return true; end;
  if in_reg[slot].valid & in_reg[slot].epoch = old then return true; end;
  for i: 0..DEPTH-1 do
    if i < fifo[slot].count then
      if fifo[slot].beats[i].epoch = old then return true; end;
    end;
  end;
  for lane: lane_t do
    if beat_reg[lane].valid & beat_reg[lane].epoch = old & slot_of(current, lane) = slot then
      return true;
    end;
  end;
  return false;
end;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  undefine beat.epoch;
  undefine beat.group;
  undefine beat.lane;
end;

procedure pop(var queue: fifo_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < queue.count then
      queue.beats[i] := queue.beats[i + 1];
    end;
  end;
  clear_beat(queue.beats[queue.count - 1]);
  queue.count := queue.count - 1;
end;

-- reset state

startstate "enabled after reset"
begin
  tx_phase := 0;
  frame_slot := 0;
  gear_phase := 0;
  ctrl := IDLE;
  current := NO_LANES;
  undefine target;
  lane_cfg := TWO_NORMAL;
  train_reports := 0;
  state_epoch := 0;
  state_config := NO_LANES;
  marker_sample := false;
  epoch := 0;
  next_group := 0;
  held := 0;
  in_marker := false;
  applied_epoch := 0;
  applied_config := NO_LANES;
  expected_group := 0;
  change_reports := 0;
  for slot: slot_t do
    lane_state[slot] := OFF;
    credits[slot] := DEPTH;
    credit_sample[slot] := false;
    clear_beat(slot_reg[slot]);
    clear_beat(in_reg[slot]);
    fifo[slot].count := 0;
    for i: 0..DEPTH-1 do
      clear_beat(fifo[slot].beats[i]);
    end;
    in_credit[slot] := false;
    applied[slot] := OFF;
  end;
  for lane: lane_t do
    clear_beat(beat_reg[lane]);
  end;
end;

-- clk_tx edge into phase 1: crossbar and credit and marker sampling

rule "clk_tx edge, phase 1"
  tx_phase = 0
==>
begin
  for lane: lane_t do
    if beat_reg[lane].valid then
      assert !slot_reg[slot_of(current, lane)].valid "slot register overrun";
      slot_reg[slot_of(current, lane)] := beat_reg[lane];
      clear_beat(beat_reg[lane]);
    end;
  end;

  for slot: slot_t do
    credit_sample[slot] := in_credit[slot];
    in_credit[slot] := false;
  end;
  marker_sample := in_marker;
  in_marker := false;

  tx_phase := 1;
end;

-- clk_tx edge into phase 0, which is also the div2 edge

-- A write of NO_LANES stands for no write in this cycle.
ruleset word_at_hand: boolean; write: config_t do
  rule "clk_tx edge, phase 0"
    tx_phase = 1 & (write = NO_LANES | write != lane_cfg)
  ==>
  var
    kind: frame_t;
    accept: boolean;
    marker_now: boolean;
    read: array [slot_t] of boolean;
    beat: beat_t;
    readers: 0..4;
    stopped: boolean;
    issue: boolean;
    closing: boolean;
  begin
    -- read stage of every slice
    accept := gear_phase != GEAR_GAP;
    kind := frame_kind(frame_slot);
    marker_now := accept & kind = MARKER;
    readers := 0;
    undefine beat;
    for slot: slot_t do
      read[slot] := false;
      if accept & kind = PAYLOAD & applied[slot] = DATA
         & (fifo[slot].count > 0 | in_reg[slot].valid) then
        read[slot] := true;
        readers := readers + 1;
        if fifo[slot].count > 0 then
          beat := fifo[slot].beats[0];
          pop(fifo[slot]);
        else
          beat := in_reg[slot];
          clear_beat(in_reg[slot]);
        end;
        assert beat.epoch = applied_epoch "beat read under another map";
        assert beat.lane = lane_at(applied_config, slot) "beat on a slot of another lane";
        assert beat.group = expected_group "lanes out of step, or a group lost or duplicated";
      end;
      in_credit[slot] := read[slot];
    end;
    assert readers = 0 | readers = lane_count(applied_config) "lanes out of step";
    if readers > 0 then
      expected_group := 1 - expected_group;
    end;

    -- lane_state applied at the marker
    if marker_now then
      for slot: slot_t do
        if state_epoch != applied_epoch then
          assert !holds_epoch(slot, applied_epoch) "old-map beat after the marker that starts the new map";
        end;
        applied[slot] := lane_state[slot];
      end;
      applied_epoch := state_epoch;
      applied_config := state_config;
    end;
    in_marker := marker_now;

    -- input register into the FIFO, slot register into the input register
    for slot: slot_t do
      if in_reg[slot].valid then
        assert fifo[slot].count < DEPTH "input FIFO overflow";
        fifo[slot].beats[fifo[slot].count] := in_reg[slot];
        fifo[slot].count := fifo[slot].count + 1;
        clear_beat(in_reg[slot]);
      end;
      if slot_reg[slot].valid then
        assert applied[slot] = DATA "beat to a slot that carries no lane";
        in_reg[slot] := slot_reg[slot];
        clear_beat(slot_reg[slot]);
      end;
    end;

    if accept then
      frame_slot := (frame_slot + 1) % FRAME_SLOTS;
    end;
    gear_phase := (gear_phase + 1) % GEAR_CYCLES;

    -- striper decision from the values before the edge
    stopped := ctrl != IDLE & ctrl != TRAIN;
    issue := false;
    closing := false;
    if lane_count(current) > 0 then
      if !stopped & word_at_hand then
        if held + 2 >= lane_count(current) then
          issue := credits_for_group();
        else
          held := held + 2;
        end;
      elsif held > 0 then
        issue := credits_for_group();
        closing := true;
      end;
    end;

    -- credit counters
    for slot: slot_t do
      if credit_sample[slot] then
        assert credits[slot] < DEPTH "credit to a full counter";
        credits[slot] := credits[slot] + 1;
      end;
      credit_sample[slot] := false;
    end;

    -- port controller
    if marker_sample & ctrl != IDLE then
      assert change_reports < CHANGE_REPORTS_MAX "change takes too many marker intervals";
      change_reports := change_reports + 1;
    end;
    switch ctrl
    case IDLE:
      if lane_cfg != current then
        target := lane_cfg;
        ctrl := PAUSE;
        for slot: slot_t do
          if carries(target, slot) & !carries(current, slot) then
            ctrl := TRAIN;
          end;
        end;
        train_reports := 0;
        change_reports := 0;
      end;
    case TRAIN:
      if marker_sample then
        if train_reports = 0 then
          for slot: slot_t do
            if carries(target, slot) & !carries(current, slot) then
              lane_state[slot] := TRAINING;
            end;
          end;
        end;
        train_reports := train_reports + 1;
        if train_reports = 4 then
          ctrl := PAUSE;
        end;
      end;
    case PAUSE:
      if held = 0 then
        if SEQUENCE = 2 then
          ctrl := WAIT_M1;
        else
          ctrl := DRAIN;
        end;
      end;
    case DRAIN:
      if all_credits_back() then
        ctrl := WAIT_M1;
      end;
    case WAIT_M1:
      if marker_sample then
        for slot: slot_t do
          if carries(target, slot) then
            lane_state[slot] := DATA;
          else
            lane_state[slot] := OFF;
          end;
        end;
        state_epoch := 1 - epoch;
        state_config := target;
        if SEQUENCE = 1 then
          current := target;
          epoch := 1 - epoch;
          ctrl := IDLE;
        else
          ctrl := WAIT_M2;
        end;
      end;
    case WAIT_M2:
      if marker_sample then
        current := target;
        epoch := 1 - epoch;
        ctrl := IDLE;
      end;
    end;
    marker_sample := false;

    -- group issue into the lane beat registers
    if issue then
      for lane: lane_t do
        if lane < lane_count(current) then
          beat_reg[lane].valid := true;
          beat_reg[lane].epoch := epoch;
          beat_reg[lane].group := next_group;
          beat_reg[lane].lane := lane;
          credits[slot_of(current, lane)] := credits[slot_of(current, lane)] - 1;
        end;
      end;
      next_group := 1 - next_group;
      if closing then
        held := 0;
      else
        held := held + 2 - lane_count(current);
      end;
    end;

    -- register ring
    if write != NO_LANES then
      lane_cfg := write;
    end;

    tx_phase := 0;
  end;
end;

-- properties

ruleset slot: slot_t do
  invariant "credits conserved"
    credits[slot] + (credit_sample[slot] ? 1 : 0) + (in_credit[slot] ? 1 : 0)
      + beats_in_flight(slot) = DEPTH;

  invariant "data slot carries a lane of the applied map"
    applied[slot] = DATA -> carries(applied_config, slot);
end;

invariant "every lane of the applied map has its slot"
  forall lane: lane_t do
    lane < lane_count(applied_config) -> applied[slot_of(applied_config, lane)] = DATA
  end;

invariant "map switches only at a group boundary"
  ctrl = WAIT_M2 -> held = 0;

liveness "change completes"
  ctrl = IDLE & current = lane_cfg;

liveness "traffic resumes"
  ctrl = IDLE & lane_count(current) > 0 & held = 0 & credits_for_group();

cover "two lanes reversed in traffic"
  applied_config = TWO_REVERSED & in_credit[0] & in_credit[1];

cover "three lanes reversed in traffic"
  applied_config = THREE_REVERSED & in_credit[3];

cover "striper holds part of a group"
  lane_count(current) = 3 & held = 1;

cover "slot out of credits"
  credits[0] = 0;

cover "every credit of a slot in its slice"
  fifo[0].count + (in_reg[0].valid ? 1 : 0) = DEPTH;

cover "marker with beats queued"
  in_marker & fifo[0].count > 0;

cover "LANE_CFG written during a change"
  ctrl != IDLE & lane_cfg != target;

cover "lane leave"
  ctrl = WAIT_M2 & target = TWO_NORMAL & current = THREE_NORMAL;
