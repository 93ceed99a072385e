-- Lane initialization between two link partners

type
  side_t: scalarset(2);
  lane_t: scalarset(2);
  code_t: enum { IDLE, SLOS1, SLOS2, TS1, TS2, DATA, QUIET_A, QUIET_B };

  -- Receive progress since block lock, monotonic until lock is lost
  level_t: enum { NO_LOCK, LOCKED, SEEN_SLOS2, SEEN_TS1, SEEN_TS2 };

  lane_state_t: record
    code: code_t;
    retraining: boolean;
    level: level_t;
    train_done: boolean;
    idle_seen: boolean;
    retrain_request: boolean;
  end;

var
  lanes: array [side_t] of array [lane_t] of lane_state_t;
  faults_enabled: boolean;

  -- Port operation, fixed from the start
  single_lane: array [side_t] of boolean;
  used_lane: array [side_t] of lane_t;

  -- IDLE exits of a bonded port, modulo 2, so that a lane leaving alone shows
  start_parity: array [side_t] of boolean;

-- Gray value of a state code
function code_value(code: code_t): 0..7;
begin
  switch code
    case IDLE: return 0;
    case SLOS1: return 1;
    case SLOS2: return 3;
    case TS1: return 2;
    case TS2: return 6;
    case DATA: return 7;
    case QUIET_A: return 5;
    case QUIET_B: return 4;
  endswitch;
end;

-- Training order of the set a code sends, -1 for electrical idle
function sent_rank(code: code_t): -1..4;
begin
  switch code
    case SLOS1: return 0;
    case SLOS2: return 1;
    case TS1: return 2;
    case TS2: return 3;
    case DATA: return 4;
  else
    return -1;
  endswitch;
end;

-- Count the bits that differ between two codes
function changed_bits(first: code_t; second: code_t): 0..3;
  var count: 0..3;
  var a: 0..7;
  var b: 0..7;
begin
  count := 0;
  a := code_value(first);
  b := code_value(second);
  for bit := 0 to 2 do
    if a % 2 != b % 2 then
      count := count + 1;
    endif;
    a := a / 2;
    b := b / 2;
  endfor;
  return count;
end;

-- Next code on the way back to IDLE
function next_down(code: code_t): code_t;
begin
  switch code
    case SLOS2: return SLOS1;
    case TS2: return QUIET_B;
    case DATA: return QUIET_A;
    case QUIET_A: return QUIET_B;
  else
    return IDLE;
  endswitch;
end;

function in_training(code: code_t): boolean;
begin
  return code = SLOS1 | code = SLOS2 | code = TS1 | code = TS2;
end;

function sends_idle(code: code_t): boolean;
begin
  return sent_rank(code) = -1;
end;

-- The used lane is undefined on a bonded port, so test the operation first
function in_use(side: side_t; lane: lane_t): boolean;
begin
  return !single_lane[side] | used_lane[side] = lane;
end;

function ready_to_start(side: side_t; lane: lane_t): boolean;
begin
  return lanes[side][lane].code = IDLE & !lanes[side][lane].retraining & lanes[side][lane].idle_seen;
end;

function trained(side: side_t; lane: lane_t): boolean;
begin
  return lanes[side][lane].code = TS2 & lanes[side][lane].train_done & !lanes[side][lane].retraining;
end;

-- Step the state code by one Gray step
procedure set_code(side: side_t; lane: lane_t; code: code_t);
begin
  assert changed_bits(lanes[side][lane].code, code) = 1 "state code changes more than one bit";
  lanes[side][lane].code := code;
end;

-- Start a retrain and hold the receive side in reset
procedure start_retrain(side: side_t; lane: lane_t);
begin
  if lanes[side][lane].code != IDLE & !lanes[side][lane].retraining then
    lanes[side][lane].retraining := true;
    lanes[side][lane].train_done := false;
    lanes[side][lane].idle_seen := false;
    lanes[side][lane].level := NO_LOCK;

    -- Retrain the other lane of a bonded port
    if !single_lane[side] then
      for other: lane_t do
        if other != lane & lanes[side][other].code != IDLE & !lanes[side][other].retraining then
          lanes[side][other].retrain_request := true;
        endif;
      endfor;
    endif;
  endif;
  lanes[side][lane].retrain_request := false;
end;

-- Leave IDLE and count the exit on a bonded port
procedure leave_idle(side: side_t; lane: lane_t);
begin
  set_code(side, lane, SLOS1);
  if !single_lane[side] then
    start_parity[side] := !start_parity[side];
  endif;
end;

-- Apply the levels that follow at once from the partner's line
procedure settle();
begin
  for pass := 1 to 2 do
    for side: side_t do
      for lane: lane_t do
        for far: side_t do
          if far != side then
            alias here: lanes[side][lane]; partner: lanes[far][lane] do

              -- Lose lock and note the warm reset on electrical idle
              if partner.code = IDLE then
                here.level := NO_LOCK;
                if here.retraining | here.code = IDLE then
                  here.idle_seen := true;
                endif;
              endif;

              -- Retrain on loss of lock after SLOS1
              if !here.retraining & here.level = NO_LOCK
                 & (here.code = SLOS2 | here.code = TS1 | here.code = TS2 | here.code = DATA) then
                start_retrain(side, lane);
              endif;
            endalias;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
end;

ruleset near: side_t; near_single: boolean; near_used: lane_t;
        far_single: boolean; far_used: lane_t do
startstate "start in IDLE"
begin
  for side: side_t do

    -- Choose bonded or single-lane operation on each side
    if side = near then
      single_lane[side] := near_single;
      used_lane[side] := near_used;
    else
      single_lane[side] := far_single;
      used_lane[side] := far_used;
    endif;
    if !single_lane[side] then
      undefine used_lane[side];
    endif;
    start_parity[side] := false;

    for lane: lane_t do
      lanes[side][lane].code := IDLE;
      lanes[side][lane].retraining := false;
      lanes[side][lane].level := NO_LOCK;
      lanes[side][lane].train_done := false;
      lanes[side][lane].idle_seen := false;
      lanes[side][lane].retrain_request := false;
    endfor;
  endfor;
  faults_enabled := true;
  settle();
end;
end;

ruleset side: side_t; lane: lane_t; far: side_t do
  alias here: lanes[side][lane]; partner: lanes[far][lane] do

    -- A retraining partner holds each code for a few cycles only, far less
    -- than the 8 blocks that lock or a count needs, so it moves no level.
    rule "receive training sets"
      far != side & !here.retraining & !sends_idle(here.code) & here.level != SEEN_TS2
      & !partner.retraining
      & (here.level = NO_LOCK & sent_rank(partner.code) >= 0 & sent_rank(partner.code) <= 3
         | here.level = LOCKED & sent_rank(partner.code) >= 1 & sent_rank(partner.code) <= 3
         | here.level = SEEN_SLOS2 & sent_rank(partner.code) >= 2 & sent_rank(partner.code) <= 3
         | here.level = SEEN_TS1 & sent_rank(partner.code) = 3)
    ==>
    begin
      switch here.level
        case NO_LOCK: here.level := LOCKED;
        case LOCKED: here.level := SEEN_SLOS2;
        case SEEN_SLOS2: here.level := SEEN_TS1;
      else
        here.level := SEEN_TS2;
      endswitch;
      settle();
    end;

    rule "lose lock on a short electrical idle"
      far != side & here.level != NO_LOCK & (partner.code = QUIET_A | partner.code = QUIET_B)
    ==>
    begin
      here.level := NO_LOCK;
      settle();
    end;

    rule "line fault"
      far != side & faults_enabled & here.level != NO_LOCK
    ==>
    begin
      here.level := NO_LOCK;
      settle();
    end;
  endalias;
end;

ruleset side: side_t; lane: lane_t do
  alias here: lanes[side][lane] do

    rule "leave IDLE alone on a single-lane port"
      single_lane[side] & ready_to_start(side, lane)
    ==>
    begin
      leave_idle(side, lane);
      settle();
    end;

    rule "data_go on the used lane"
      single_lane[side] & used_lane[side] = lane & trained(side, lane)
    ==>
    begin
      set_code(side, lane, DATA);
      here.train_done := false;
      settle();
    end;

    rule "training step"
      !here.retraining
      & (here.code = SLOS1 & here.level != NO_LOCK
         | here.code = SLOS2 & here.level != NO_LOCK & here.level != LOCKED
         | here.code = TS1 & (here.level = SEEN_TS1 | here.level = SEEN_TS2))
    ==>
    begin
      switch here.code
        case SLOS1: set_code(side, lane, SLOS2);
        case SLOS2: set_code(side, lane, TS1);
      else
        set_code(side, lane, TS2);
      endswitch;
      settle();
    end;

    rule "TS2 hold time ends"
      !here.retraining & here.code = TS2 & here.level = SEEN_TS2 & !here.train_done
    ==>
    begin
      here.train_done := true;
      settle();
    end;

    -- The time-out may end in any training state at any time, which covers a count
    -- over the whole of training as well as one per state.
    rule "training time-out"
      !here.retraining & in_training(here.code)
    ==>
    begin
      start_retrain(side, lane);
      settle();
    end;

    rule "retrain requested by the port"
      here.retrain_request
    ==>
    begin
      start_retrain(side, lane);
      settle();
    end;

    rule "retrain requested by software"
      faults_enabled & !here.retraining & here.code != IDLE
    ==>
    begin
      start_retrain(side, lane);
      settle();
    end;

    -- Each code is held for at least 4 cycles, which exceeds the transmit
    -- synchronizer's sampling interval, so the transmitter never skips one.
    rule "step towards IDLE"
      here.retraining
    ==>
      var from: code_t;
    begin
      from := here.code;
      set_code(side, lane, next_down(from));
      assert sends_idle(here.code) | sent_rank(here.code) < sent_rank(from) "retrain sends a later set";
      if here.code = IDLE then
        here.retraining := false;
      endif;
      settle();
    end;
  endalias;
end;

ruleset side: side_t do
  rule "common start on both lanes"
    !single_lane[side] & forall lane: lane_t do ready_to_start(side, lane) endforall
  ==>
  begin
    for lane: lane_t do
      leave_idle(side, lane);
    endfor;
    settle();
  end;

  rule "data_go on both lanes"
    !single_lane[side] & forall lane: lane_t do trained(side, lane) endforall
  ==>
  begin
    for lane: lane_t do
      set_code(side, lane, DATA);
      lanes[side][lane].train_done := false;
    endfor;
    settle();
  end;

  ruleset failing: lane_t do
    rule "data_go while one lane loses lock"
      faults_enabled & !single_lane[side] & forall lane: lane_t do trained(side, lane) endforall
    ==>
    begin
      for lane: lane_t do
        if lane = failing then
          start_retrain(side, lane);
        else
          set_code(side, lane, DATA);
          lanes[side][lane].train_done := false;
        endif;
      endfor;
      settle();
    end;
  end;
end;

rule "faults stop"
  faults_enabled
==>
begin
  faults_enabled := false;
end;

-- Check that no partner is more than one training step ahead
invariant "partner more than one step ahead"
  forall side: side_t do
    forall far: side_t do
      forall lane: lane_t do
        far = side | lanes[side][lane].retraining | !in_training(lanes[side][lane].code)
        | sent_rank(lanes[far][lane].code) <= sent_rank(lanes[side][lane].code) + 1
      endforall
    endforall
  endforall;

invariant "lanes of a bonded port leave IDLE apart"
  forall side: side_t do
    single_lane[side] | !start_parity[side]
  endforall;

-- Check that a bonded lane trains on only until it takes the port's retrain request
invariant "bonded lane trains on while its other lane is down"
  forall side: side_t do
    forall lane: lane_t do
      forall other: lane_t do
        single_lane[side] | other = lane
        | !lanes[side][lane].retraining & lanes[side][lane].code != IDLE
        | lanes[side][other].retraining | lanes[side][other].code = IDLE
        | lanes[side][other].retrain_request
      endforall
    endforall
  endforall;

invariant "port retrains a lane of a single-lane port"
  forall side: side_t do
    forall lane: lane_t do
      !single_lane[side] | !lanes[side][lane].retrain_request
    endforall
  endforall;

-- Reach the cases that the last two invariants guard
cover "port retrain pending on a bonded lane"
  exists side: side_t do
    exists lane: lane_t do
      !single_lane[side] & lanes[side][lane].retrain_request
    endexists
  endexists;

cover "spare lane retrains while the used lane is in DATA"
  exists side: side_t do
    exists lane: lane_t do
      single_lane[side] & used_lane[side] != lane & lanes[side][lane].retraining
      & lanes[side][used_lane[side]].code = DATA & !lanes[side][used_lane[side]].retraining
    endexists
  endexists;

liveness "every lane in use reaches DATA once faults stop"
  !faults_enabled
  & forall side: side_t do
      forall lane: lane_t do
        !in_use(side, lane) | lanes[side][lane].code = DATA & !lanes[side][lane].retraining
      endforall
    endforall;
