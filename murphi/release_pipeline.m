-- Release pipeline cycle by cycle at two lanes, four deskew rows and two pipeline stages

const
  LANES: 2;
  WRITE_SETS: 4;
  DEPTH: 4;
  POINTER: 2 * DEPTH;
  STAGES: 2;
  ROWS: 8;
  AM_ROWS: 4;
  WINDOW: 1;
  BEATS: 2;
  SKID: 4;
  CREDITS: 2;

type
  lane_t: 0..LANES - 1;
  pointer_t: 0..POINTER - 1;
  fill_t: 0..POINTER - 1;
  row_t: 0..ROWS - 1;
  stage_t: 0..STAGES - 1;
  beat_index_t: 0..BEATS - 1;
  skid_index_t: 0..SKID - 1;
  writes_t: 0..WRITE_SETS - 1;

  beat_t: record
    row: row_t;
    index: beat_index_t;
    resync: boolean;
  end;

  lane_state_t: record
    ram: array [0..DEPTH - 1] of row_t;
    write_pointer: pointer_t;
    read_pointer: pointer_t;
    next_row: row_t;
    marker: pointer_t;
    wrote: boolean;
    count_pipe: array [stage_t] of pointer_t;
    release_pipe: array [stage_t] of boolean;
    read_row: row_t;
  end;

var
  lane: array [lane_t] of lane_state_t;

  -- release controller
  aligned: boolean;
  issued: array [lane_t] of pointer_t;
  ready_q: boolean;
  released_last: boolean;
  outstanding: 0..CREDITS;
  resync_pending: boolean;

  -- read register and output
  read_valid: boolean;
  read_resync: boolean;
  skid: array [skid_index_t] of beat_t;
  skid_count: 0..SKID;
  out_valid: boolean;
  out_beat: beat_t;

  -- checks
  expect_row: row_t;
  expect_index: beat_index_t;

function distance(ahead: pointer_t; behind: pointer_t): fill_t;
begin
  return (ahead + POINTER - behind) % POINTER;
end;

function row_lead(a: row_t; b: row_t): 0..ROWS - 1;
begin
  return (a + ROWS - b) % ROWS;
end;

function writes_bit(writes: writes_t; l: lane_t): boolean;
var
  value: writes_t;
begin
  value := writes;
  for i: lane_t do
    if i = l then
      return value % 2 = 1;
    end;
    value := value / 2;
  end;
  return false;
end;

function in_flight(): boolean;
begin
  return read_valid
    | exists l: lane_t do exists s: stage_t do lane[l].release_pipe[s] end end;
end;

-- An AM row seen before the drop may already have been released, so the
-- next alignment waits for AM rows written after it.
procedure drop_alignment();
begin
  aligned := false;
  for l: lane_t do
    undefine lane[l].marker;
  end;
end;

-- Read pointers and RAM contents are only meaningful while aligned or while
-- a release is still on its way to the RAMs.
function guarded(): boolean;
begin
  return aligned | in_flight();
end;

procedure push_beat(row: row_t; index: beat_index_t; resync: boolean);
begin
  if skid_count = SKID then
    error "skid buffer overflows";
  end;
  skid[skid_count].row := row;
  skid[skid_count].index := index;
  skid[skid_count].resync := resync;
  skid_count := skid_count + 1;
end;

procedure pop_beat();
begin
  out_beat := skid[0];
  for i: skid_index_t do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    else
      undefine skid[i];
    end;
  end;
  skid_count := skid_count - 1;
end;

procedure check_port();
begin
  if out_beat.resync then
    assert out_beat.index = 0 & out_beat.row % AM_ROWS = 0
      "first beat after alignment is not the row after an AM";
  else
    assert !isundefined(expect_row) "beat without alignment";
    assert out_beat.row = expect_row & out_beat.index = expect_index
      "beat lost, repeated or out of order";
  end;
  if out_beat.index = BEATS - 1 then
    expect_row := (out_beat.row + 1) % ROWS;
    expect_index := 0;
  else
    expect_row := out_beat.row;
    expect_index := out_beat.index + 1;
  end;
end;

ruleset writes: writes_t; ready: boolean do
  rule "core clock edge"
    forall l: lane_t do
      !writes_bit(writes, l)
      | (!lane[l].wrote
         & forall j: lane_t do
             row_lead(lane[l].next_row, lane[j].next_row) < WINDOW
             | row_lead(lane[l].next_row, lane[j].next_row) > ROWS / 2
           end)
    end
  ==>
  var
    release: boolean;
    reading: boolean;
    row_done: boolean;
  begin
    -- port and output register on live ready
    row_done := false;
    if out_valid & ready then
      check_port();
      row_done := out_beat.index = BEATS - 1;
    end;
    if !out_valid | ready then
      if skid_count > 0 then
        out_valid := true;
        pop_beat();
      else
        out_valid := false;
        undefine out_beat;
      end;
    end;

    -- read register into the skid buffer
    if read_valid then
      for i: beat_index_t do
        push_beat(lane[i % LANES].read_row, i, read_resync & i = 0);
      end;
      for l: lane_t do
        undefine lane[l].read_row;
      end;
    end;

    -- RAM reads, all lanes on one edge
    reading := lane[0].release_pipe[STAGES - 1];
    read_valid := reading;
    if reading then
      read_resync := resync_pending;
      resync_pending := false;
    else
      undefine read_resync;
    end;
    for l: lane_t do
      assert lane[l].release_pipe[STAGES - 1] = reading "lanes read on different edges";
      if reading then
        assert distance(lane[l].write_pointer, lane[l].read_pointer) >= 1
          & distance(lane[l].write_pointer, lane[l].read_pointer) <= DEPTH
          "row read before its lane wrote it";
        lane[l].read_row := lane[l].ram[lane[l].read_pointer % DEPTH];
        undefine lane[l].ram[lane[l].read_pointer % DEPTH];
        lane[l].read_pointer := (lane[l].read_pointer + 1) % POINTER;
      end;
    end;
    if reading then
      for l: lane_t do
        assert lane[l].read_row = lane[0].read_row "row mixes source rows";
      end;
    end;

    -- release decision on stale counts and registered ready
    release := aligned & ready_q & !released_last & outstanding < CREDITS
      & forall l: lane_t do
          distance(lane[l].count_pipe[STAGES - 1], issued[l]) >= 1
          & distance(lane[l].count_pipe[STAGES - 1], issued[l]) <= DEPTH
        end;
    released_last := release;
    if release then
      for l: lane_t do
        issued[l] := (issued[l] + 1) % POINTER;
      end;
    end;
    if release & !row_done & outstanding < CREDITS then
      outstanding := outstanding + 1;
    elsif !release & row_done & outstanding > 0 then
      outstanding := outstanding - 1;
    end;

    -- release pulse and write counts through equal stages
    for l: lane_t do
      for s := STAGES - 1 to 1 by -1 do
        lane[l].release_pipe[s] := lane[l].release_pipe[s - 1];
        lane[l].count_pipe[s] := lane[l].count_pipe[s - 1];
      end;
      lane[l].release_pipe[0] := release;
      lane[l].count_pipe[0] := lane[l].write_pointer;
    end;

    -- deskew writes; an overflow drops the block and the alignment
    for l: lane_t do
      lane[l].wrote := writes_bit(writes, l);
      if writes_bit(writes, l) then
        if guarded() & distance(lane[l].write_pointer, lane[l].read_pointer) = DEPTH then
          drop_alignment();
        else
          lane[l].ram[lane[l].write_pointer % DEPTH] := lane[l].next_row;
          if lane[l].next_row % AM_ROWS = 0 then
            lane[l].marker := lane[l].write_pointer;
          end;
          lane[l].write_pointer := (lane[l].write_pointer + 1) % POINTER;
        end;
        lane[l].next_row := (lane[l].next_row + 1) % ROWS;
      end;
    end;

    -- idle lanes keep no RAM contents while nothing reads them
    if !guarded() then
      for l: lane_t do
        undefine lane[l].read_pointer;
        undefine issued[l];
      end;
    end;

    -- alignment on the latest AM rows once nothing is in flight
    if !aligned & !in_flight()
       & forall l: lane_t do !isundefined(lane[l].marker) end
       & forall l: lane_t do forall j: lane_t do
           distance(lane[l].write_pointer, lane[l].marker)
             <= distance(lane[j].write_pointer, lane[j].marker) + WINDOW
         end end then
      aligned := true;
      resync_pending := true;
      for l: lane_t do
        issued[l] := lane[l].marker;
        lane[l].read_pointer := lane[l].marker;
        for s: stage_t do
          lane[l].count_pipe[s] := lane[l].write_pointer;
        end;
      end;
    end;

    ready_q := ready;
  end;
end;

startstate
begin
  for l: lane_t do
    for i: 0..DEPTH - 1 do
      undefine lane[l].ram[i];
    end;
    lane[l].write_pointer := 0;
    undefine lane[l].read_pointer;
    lane[l].next_row := 0;
    undefine lane[l].marker;
    lane[l].wrote := false;
    for s: stage_t do
      lane[l].count_pipe[s] := 0;
      lane[l].release_pipe[s] := false;
    end;
    undefine lane[l].read_row;
    undefine issued[l];
  end;
  aligned := false;
  ready_q := false;
  released_last := false;
  outstanding := 0;
  resync_pending := false;
  read_valid := false;
  undefine read_resync;
  for i: skid_index_t do
    undefine skid[i];
  end;
  skid_count := 0;
  out_valid := false;
  undefine out_beat;
  undefine expect_row;
  expect_index := 0;
end;
