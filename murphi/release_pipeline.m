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
  CREDITS: 2;

type
  lane_t: 0..LANES - 1;
  pointer_t: 0..POINTER - 1;
  fill_t: 0..POINTER - 1;
  row_t: 0..ROWS - 1;
  stage_t: 0..STAGES - 1;
  beat_index_t: 0..BEATS - 1;
  slot_t: 0..CREDITS - 1;
  writes_t: 0..WRITE_SETS - 1;

  beat_t: record
    row: row_t;
    index: beat_index_t;
    resync: boolean;
  end;

  buffered_row_t: record
    beat: array [beat_index_t] of row_t;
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
  outstanding: 0..CREDITS;
  resync_pending: boolean;

  -- read register, row buffer, skid entry and output
  read_valid: boolean;
  read_resync: boolean;
  rows: array [slot_t] of buffered_row_t;
  row_count: 0..CREDITS;
  beat_select: beat_index_t;
  row_taken_q: boolean;
  skid_valid: boolean;
  skid_beat: beat_t;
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

function rows_out(): 0..STAGES + CREDITS + 2;
var
  rows_counted: 0..STAGES + CREDITS + 2;
begin
  rows_counted := row_count;
  for s: stage_t do
    if lane[0].release_pipe[s] then
      rows_counted := rows_counted + 1;
    end;
  end;
  if read_valid then
    rows_counted := rows_counted + 1;
  end;
  if row_taken_q then
    rows_counted := rows_counted + 1;
  end;
  return rows_counted;
end;

-- Read pointers and RAM contents are only meaningful while aligned or while
-- a release is still on its way to the RAMs.
function guarded(): boolean;
begin
  return aligned | in_flight();
end;

procedure pop_row();
begin
  for i: slot_t do
    if i + 1 < row_count then
      rows[i] := rows[i + 1];
    else
      undefine rows[i];
    end;
  end;
  row_count := row_count - 1;
end;

procedure push_row();
begin
  if row_count = CREDITS then
    error "row buffer overflows";
  end;
  for i: beat_index_t do
    rows[row_count].beat[i] := lane[i % LANES].read_row;
  end;
  rows[row_count].resync := read_resync;
  row_count := row_count + 1;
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
    transfer: boolean;
    row_taken: boolean;
    offer: beat_t;
  begin
    -- beat offered by the row buffer, taken only into an empty skid entry
    transfer := row_count > 0 & !skid_valid;
    if transfer then
      offer.row := rows[0].beat[beat_select];
      offer.index := beat_select;
      offer.resync := rows[0].resync & beat_select = 0;
    else
      undefine offer;
    end;

    -- port and output register on live ready
    if out_valid & ready then
      check_port();
    end;
    if !out_valid | ready then
      if skid_valid then
        out_beat := skid_beat;
        out_valid := true;
      elsif transfer then
        out_beat := offer;
        out_valid := true;
      else
        out_valid := false;
        undefine out_beat;
      end;
      skid_valid := false;
      undefine skid_beat;
    elsif transfer then
      skid_valid := true;
      skid_beat := offer;
    end;

    -- The credit comes back one cycle after the row's last beat leaves the row buffer.
    row_taken := row_taken_q;
    row_taken_q := transfer & beat_select = BEATS - 1;
    if transfer then
      if beat_select = BEATS - 1 then
        pop_row();
        beat_select := 0;
      else
        beat_select := beat_select + 1;
      end;
    end;
    if read_valid then
      push_row();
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

    -- release decision on stale counts and row credits alone
    release := aligned & outstanding < CREDITS
      & forall l: lane_t do
          distance(lane[l].count_pipe[STAGES - 1], issued[l]) >= 1
          & distance(lane[l].count_pipe[STAGES - 1], issued[l]) <= DEPTH
        end;
    if release then
      for l: lane_t do
        issued[l] := (issued[l] + 1) % POINTER;
      end;
    end;
    if release & !row_taken then
      outstanding := outstanding + 1;
    elsif !release & row_taken then
      assert outstanding > 0 "row taken without a credit out";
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
  outstanding := 0;
  resync_pending := false;
  read_valid := false;
  undefine read_resync;
  for i: slot_t do
    undefine rows[i];
  end;
  row_count := 0;
  beat_select := 0;
  row_taken_q := false;
  skid_valid := false;
  undefine skid_beat;
  out_valid := false;
  undefine out_beat;
  undefine expect_row;
  expect_index := 0;
end;

-- every credit out is a row on its way or a row taken whose credit is not yet back
invariant "row credits match rows in flight"
  outstanding = rows_out();
