-- Lane alignment and AM check at two lanes, four data rows between AMs and a window of one row

const
  LANES: 2;
  DATA_ROWS: 4;
  PERIOD: DATA_ROWS + 1;
  SPAN: 2 * PERIOD;
  WINDOW: 1;
  DEPTH: 4;
  SKIP_MAX: DEPTH + WINDOW;
  SETTLE_AMS: 3;

type
  lane_t: scalarset(LANES);
  position_t: 0..SPAN - 1;

  -- row SPAN stands for a kept block that carries no source row
  row_t: 0..SPAN;

  count_t: 0..DATA_ROWS;
  phase_t: 0..DATA_ROWS - 1;
  length_t: 0..DEPTH;
  skip_t: 0..SKIP_MAX;

  fault_t: enum { CLEAN, BAD_HEADER, FEW_BITS, MANY_BITS, AS_CONTROL, DAMAGED_FILL };
  header_t: enum { DATA_HEADER, CONTROL_HEADER, BAD_SYNC };
  payload_t: enum { AM_EXACT, AM_NEAR, FILL_EXACT, OTHER };
  link_t: enum { IN_RESET, UNLOCKED, LOCKED };
  state_t: enum { HUNT, GATHER, ALIGNED };
  message_t: enum { SEEN_AM, LOST_LOCK, LANE_RESET, OVERFLOW, SKEW_ERROR };

  entry_t: record
    row: row_t;
    suspect: boolean;
  end;

  lane_state_t: record
    position: position_t;
    link: link_t;
    count: count_t;
    slipped: boolean;
    queue: array [0..DEPTH - 1] of entry_t;
    length: length_t;
    skip: skip_t;
    seen: boolean;
    filled: boolean;
    faulted: boolean;
    settled_ams: 0..SETTLE_AMS;
  end;

var
  lane: array [lane_t] of lane_state_t;
  state: state_t;
  head_phase: phase_t;
  round_age: 0..WINDOW + 1;
  next_row: position_t;
  fresh: boolean;
  errors_on: boolean;

-- source rows

function next_data(p: position_t): position_t;
begin
  if (p + 1) % PERIOD = 0 then
    return (p + 2) % SPAN;
  end;
  return (p + 1) % SPAN;
end;

function ahead_by(a: position_t; b: position_t): 0..SPAN - 1;
begin
  return (a + SPAN - b) % SPAN;
end;

function is_am_position(p: position_t): boolean;
begin
  return p % PERIOD = 0;
end;

-- deskew queues

procedure clear_queue(l: lane_t);
begin
  for i: 0..DEPTH - 1 do
    undefine lane[l].queue[i];
  end;
  lane[l].length := 0;
  lane[l].skip := 0;
  lane[l].seen := false;
end;

procedure drop_front(l: lane_t; rows: length_t);
begin
  for i: 0..DEPTH - 1 do
    if i + rows < lane[l].length then
      lane[l].queue[i] := lane[l].queue[i + rows];
    else
      undefine lane[l].queue[i];
    end;
  end;
  lane[l].length := lane[l].length - rows;
end;

procedure drop_alignment();
begin
  state := HUNT;
  undefine head_phase;
  undefine round_age;
  undefine next_row;
  fresh := false;
  for j: lane_t do
    clear_queue(j);
  end;
end;

function live(l: lane_t): boolean;
begin
  return state = ALIGNED | (state = GATHER & lane[l].seen);
end;

function all_seen(): boolean;
begin
  return forall j: lane_t do lane[j].seen end;
end;

-- Moves a lane's read position by a signed number of rows. Returns false when
-- that would need a row that has already been released.
function move_head(l: lane_t; rows: -DEPTH..SKIP_MAX): boolean;
var
  dropped: 0..DEPTH;
begin
  if lane[l].skip > 0 | rows < 0 then
    if lane[l].length > 0 | lane[l].skip + rows < 0 then
      return false;
    end;
    lane[l].skip := lane[l].skip + rows;
    return true;
  end;
  if rows < lane[l].length then
    dropped := rows;
  else
    dropped := lane[l].length;
  end;
  drop_front(l, dropped);
  lane[l].skip := rows - dropped;
  return true;
end;

-- AM check while aligned

procedure check_am(l: lane_t);
var
  index: -SKIP_MAX..DEPTH;
  offset: -DATA_ROWS..DATA_ROWS;
  expected: -SKIP_MAX - WINDOW..DEPTH + WINDOW;
  target: -SKIP_MAX..SKIP_MAX;
  moved: boolean;
begin
  index := lane[l].length - lane[l].skip;
  offset := (head_phase + index + SKIP_MAX * DATA_ROWS) % DATA_ROWS;
  if offset = 0 then
    return;
  end;
  if offset > DATA_ROWS / 2 then
    offset := offset - DATA_ROWS;
  end;
  if offset > WINDOW | offset < -WINDOW then
    drop_alignment();
    return;
  end;

  -- realign on the failed AM
  expected := index - offset;
  moved := true;
  for j: lane_t do
    if j = l then
      if expected < 0 then
        target := index - expected;
      else
        target := index;
      end;
    else
      if expected < 0 then
        target := 0;
      else
        target := expected;
      end;
    end;
    if moved then
      moved := move_head(j, target);
    end;
  end;
  if !moved then
    drop_alignment();
    return;
  end;
  if expected >= 0 then
    head_phase := 0;
    while expected > 0 & !isundefined(next_row) do
      next_row := next_data(next_row);
      expected := expected - 1;
    end;
  end;
end;

-- release controller

procedure controller(message: message_t; l: lane_t);
begin
  switch state
  case HUNT:
    switch message
    case SEEN_AM:
      state := GATHER;
      lane[l].seen := true;
      round_age := 0;
    case LOST_LOCK, LANE_RESET:
    else
      error "unexpected message while hunting";
    endswitch;

  case GATHER:
    switch message
    case SEEN_AM:
      -- A lane that slipped can take a block where an AM is due and then the
      -- real AM. The later AM replaces the earlier one in the round.
      if lane[l].seen then
        clear_queue(l);
      end;
      lane[l].seen := true;
      if all_seen() then
        state := ALIGNED;
        head_phase := 0;
        undefine next_row;
        fresh := true;
        undefine round_age;
        for j: lane_t do
          lane[j].seen := false;
        end;
      end;
    case LOST_LOCK, LANE_RESET, SKEW_ERROR:
      drop_alignment();
    else
      error "unexpected message while gathering AMs";
    endswitch;

  case ALIGNED:
    switch message
    case SEEN_AM:
      check_am(l);
    case LOST_LOCK, LANE_RESET, OVERFLOW:
      drop_alignment();
    else
      error "unexpected message while aligned";
    endswitch;
  endswitch;
end;

-- deskew write

procedure write_row(l: lane_t; row: row_t);
begin
  if !live(l) then
    return;
  end;
  if lane[l].skip > 0 then
    lane[l].skip := lane[l].skip - 1;
    return;
  end;
  if lane[l].length = DEPTH then
    controller(OVERFLOW, l);
    return;
  end;
  lane[l].queue[lane[l].length].row := row;
  lane[l].queue[lane[l].length].suspect := lane[l].slipped;
  lane[l].length := lane[l].length + 1;
end;

-- The window is counted in block periods of the leading lane and not in rows
-- written, because a lane that drops blocks would otherwise hold a round open
-- until its next AM.
procedure count_window(l: lane_t);
begin
  if state = GATHER
     & forall j: lane_t do ahead_by(lane[l].position, lane[j].position) <= SPAN / 2 end then
    round_age := round_age + 1;
    if round_age > WINDOW then
      controller(SKEW_ERROR, l);
    end;
  end;
end;

-- lane receive after block lock

procedure receive(l: lane_t; header: header_t; payload: payload_t; row: row_t; real_am: boolean);
var
  due: boolean;
begin
  due := !isundefined(lane[l].count) & lane[l].count = DATA_ROWS;

  -- A fill with a bad header sits just ahead of an AM often enough, so the
  -- fill test comes before the due test and such a fill is never taken as the AM.
  if header = BAD_SYNC & payload = FILL_EXACT then
    return;
  end;

  -- AM, bad header or near pattern only where one is due
  if (due & (header = BAD_SYNC | (header = CONTROL_HEADER & payload = AM_NEAR)))
     | (header = CONTROL_HEADER & payload = AM_EXACT) then
    lane[l].count := 0;
    lane[l].slipped := !real_am;
    controller(SEEN_AM, l);
    return;
  end;

  -- every other control block is fill
  if header = CONTROL_HEADER then
    if row != SPAN then
      lane[l].slipped := true;
    end;
    return;
  end;

  -- data and error blocks keep their place
  if row = SPAN then
    lane[l].slipped := true;
  end;
  if !isundefined(lane[l].count) then
    if lane[l].count = DATA_ROWS then
      lane[l].count := 1;
    else
      lane[l].count := lane[l].count + 1;
    end;
  end;
  write_row(l, row);
end;

procedure deliver(l: lane_t; header: header_t; payload: payload_t; row: row_t; real_am: boolean);
begin
  switch lane[l].link
  case IN_RESET:
  case UNLOCKED:
    if header != BAD_SYNC then
      lane[l].link := LOCKED;
    end;
  case LOCKED:
    receive(l, header, payload, row, real_am);
  endswitch;
end;

-- skew bound

function release_ready(): boolean;
begin
  return state = ALIGNED & forall j: lane_t do lane[j].length > 0 end;
end;

function may_advance(l: lane_t): boolean;
var
  bound: 0..WINDOW + 1;
begin
  if errors_on then
    bound := WINDOW + 1;
  else
    bound := WINDOW;
  end;
  return forall j: lane_t do
    j = l | ahead_by(lane[l].position, lane[j].position) < bound
      | ahead_by(lane[l].position, lane[j].position) > SPAN / 2
  end;
end;

-- blocks

ruleset l: lane_t; fault: fault_t do
  rule "source block"
    may_advance(l)
    & (fault = CLEAN | errors_on)
    & fault != DAMAGED_FILL
    & !(lane[l].link = IN_RESET & !errors_on)
    & (is_am_position(lane[l].position)
       | fault = CLEAN | fault = BAD_HEADER | fault = AS_CONTROL)
    & (!is_am_position(lane[l].position) | fault != AS_CONTROL)
    & (fault = CLEAN | !lane[l].faulted)
    & !(!errors_on & lane[l].length = DEPTH & release_ready())
  ==>
  var
    p: position_t;
  begin
    count_window(l);
    lane[l].filled := false;
    p := lane[l].position;
    lane[l].position := (p + 1) % SPAN;
    if is_am_position(p) & !errors_on & lane[l].settled_ams < SETTLE_AMS then
      lane[l].settled_ams := lane[l].settled_ams + 1;
    end;
    if is_am_position(p) then
      lane[l].faulted := false;
    end;
    if fault != CLEAN then
      lane[l].faulted := true;
    end;

    if is_am_position(p) then
      switch fault
      case CLEAN:
        deliver(l, CONTROL_HEADER, AM_EXACT, SPAN, true);
      case BAD_HEADER:
        deliver(l, BAD_SYNC, AM_EXACT, SPAN, true);
      case FEW_BITS:
        deliver(l, CONTROL_HEADER, AM_NEAR, SPAN, true);
      case MANY_BITS:
        deliver(l, CONTROL_HEADER, OTHER, SPAN, true);
      else
        error "unexpected fault on an AM";
      endswitch;
    else
      switch fault
      case CLEAN:
        deliver(l, DATA_HEADER, OTHER, p, false);
      case BAD_HEADER:
        deliver(l, BAD_SYNC, OTHER, p, false);
      case AS_CONTROL:
        deliver(l, CONTROL_HEADER, OTHER, p, false);
      else
        error "unexpected fault on a data block";
      endswitch;
    end;
  end;

  rule "fill block"
    !lane[l].filled
    & (fault = CLEAN | (errors_on & !lane[l].faulted
                        & (fault = BAD_HEADER | fault = DAMAGED_FILL)))
  ==>
  begin
    lane[l].filled := true;
    if fault != CLEAN then
      lane[l].faulted := true;
    end;
    switch fault
    case CLEAN:
      deliver(l, CONTROL_HEADER, FILL_EXACT, SPAN, false);
    case BAD_HEADER:
      deliver(l, BAD_SYNC, FILL_EXACT, SPAN, false);
    case DAMAGED_FILL:
      deliver(l, BAD_SYNC, OTHER, SPAN, false);
    else
      error "unexpected fault on a fill block";
    endswitch;
  end;
end;

-- lock and reset

ruleset l: lane_t do
  rule "lose block lock"
    errors_on & lane[l].link = LOCKED
  ==>
  begin
    lane[l].link := UNLOCKED;
    undefine lane[l].count;
    controller(LOST_LOCK, l);
  end;

  rule "assert lane reset"
    errors_on & lane[l].link != IN_RESET
  ==>
  begin
    lane[l].link := IN_RESET;
    undefine lane[l].count;
    controller(LANE_RESET, l);
  end;

  rule "release lane reset"
    lane[l].link = IN_RESET
  ==>
  begin
    lane[l].link := UNLOCKED;
  end;
end;

-- release of one row from every lane

rule "release row"
  release_ready()
==>
var
  clean_row: row_t;
begin
  undefine clean_row;
  for j: lane_t do
    if !lane[j].queue[0].suspect then
      clean_row := lane[j].queue[0].row;
    end;
  end;

  -- rows that no slip has touched
  if !isundefined(clean_row) then
    assert forall j: lane_t do
      lane[j].queue[0].suspect | lane[j].queue[0].row = clean_row
    end "released row mixes source rows";
    assert clean_row != SPAN "released row holds no source row";
    if fresh then
      assert clean_row % PERIOD = 1 "first row after alignment does not follow an AM";
    elsif !isundefined(next_row) then
      assert clean_row = next_row "released rows out of order";
    end;
    next_row := next_data(clean_row);
  else
    undefine next_row;
  end;
  fresh := false;

  for j: lane_t do
    drop_front(j, 1);
  end;
  head_phase := (head_phase + 1) % DATA_ROWS;
end;

rule "errors stop"
  errors_on
==>
begin
  errors_on := false;
  for j: lane_t do
    lane[j].settled_ams := 0;
    lane[j].faulted := false;
  end;
end;

startstate
begin
  for j: lane_t do
    lane[j].position := 0;
    lane[j].link := UNLOCKED;
    undefine lane[j].count;
    lane[j].slipped := false;
    lane[j].filled := false;
    lane[j].faulted := false;
    clear_queue(j);
    lane[j].settled_ams := 0;
  end;
  state := HUNT;
  undefine head_phase;
  undefine round_age;
  undefine next_row;
  fresh := false;
  errors_on := true;
end;

-- properties

invariant "aligned lanes are locked and in phase"
  state = ALIGNED
  -> forall j: lane_t do lane[j].link = LOCKED & !isundefined(lane[j].count) end;

invariant "alignment regained within three AMs after errors stop"
  (!errors_on & forall j: lane_t do lane[j].settled_ams = SETTLE_AMS end)
  -> state = ALIGNED;

liveness "alignment reachable"
  state = ALIGNED;
