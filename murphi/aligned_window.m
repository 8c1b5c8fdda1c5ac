-- Marker window while aligned, at two lanes, two data rows between AMs, a window of one block
-- period and a margin of two rows for a missing marker

const
  LANES: 2;
  DATA_ROWS: 2;
  PERIOD: DATA_ROWS + 1;
  SPAN: 2 * PERIOD;
  SKEW: 1;
  WINDOW: 1;
  MARGIN: 2;
  DEPTH: 4;
  FAULTS: 1;
  FILL_AT_MARKER: false;

  -- the rule of release 1.1, which ignores a marker on a lane that has kept no block since the
  -- last block that it took as a marker
  IGNORE_REPEAT: false;

  -- A second error between two marker positions is allowed only as a bad header where the marker is
  -- due, after a damaged fill that the lane kept.
  TWO_ERROR_FORM: false;

  -- Release 1.3 counts the block lost in the two-error form from what the lane passes and drops,
  -- and CHECK_LOSS compares that count and the late-rows flag with the blocks that the lanes lost.
  -- The lane steps its toggle at a repeat only after a marker that closed a period with an error
  -- block (CLOSED_PERIOD).
  COUNT_LOSS: false;
  CHECK_LOSS: false;
  CLOSED_PERIOD: true;

  -- the RTL keeps a marker with a bad header where none is due as an error block
  MARKER_ERROR_KEPT: false;

  -- The lane keeps its lock and stays out of reset from the bad header taken as the marker in the
  -- two-error form to the real marker. Otherwise it drops no repeat and its lost block goes
  -- uncounted.
  FORM_KEEPS_LOCK: false;

  -- The two-error form comes after the first alignment, since a block lost as the marker that
  -- forms it lies before the counters start and is still counted.
  FORM_ALIGNED: false;

  -- window claims and stall bound
  WINDOW_CLAIMS: true;
  PROGRESS: false;

  -- A lane writes no row for at most three blocks in a row (its marker and a dropped block on either
  -- side), a hold at a marker ends at most WINDOW + 1 blocks after the first marker, and the last
  -- lane runs at most SKEW + 1 blocks behind the leading one.
  STALL_BOUND: (WINDOW + 1 > 3 ? WINDOW + 1 : 3) + SKEW + 1;
  SETTLE_AMS: 3;
  RECENT: 2 * PERIOD + WINDOW + SKEW;

type
  lane_t: scalarset(LANES);
  position_t: 0..SPAN - 1;

  -- row SPAN stands for a kept block that carries no source row
  row_t: 0..SPAN;

  count_t: 0..DATA_ROWS;
  length_t: 0..DEPTH;

  -- rows from the read position to the address where the next marker is expected
  expect_t: -2 * PERIOD..DATA_ROWS + DEPTH;

  fault_t: enum { CLEAN, BAD_HEADER, MANY_BITS, AS_CONTROL };
  link_t: enum { IN_RESET, UNLOCKED, LOCKED };

  -- how the lane took its last marker, for the two-error form and its covers
  marker_form_t: enum { PLAIN, FILL_KEPT, HEADER_AFTER_FILL };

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
    faults: 0..FAULTS + 1;
    shifted: boolean;
    filled: boolean;

    -- for the checks alone
    since_marker: 0..WINDOW + 1;
    since_fault: 0..RECENT;
    settled_ams: 0..SETTLE_AMS;
    marker_form: marker_form_t;

    -- release controller's view of the lane
    seen: boolean;
    mark: length_t;
    expect: expect_t;

    -- release 1.3 flags of the lane
    period_error: boolean;
    closed_period_error: boolean;

    -- a block that the lane lost as its marker and that no step of its toggle has counted, and
    -- whether the loss count must take it (lost after the first alignment)
    uncounted: boolean;
    count_due: boolean;
  end;

var
  lane: array [lane_t] of lane_state_t;
  aligned: boolean;
  window_open: boolean;
  age: 0..WINDOW;
  next_row: position_t;
  fresh: boolean;
  errors_on: boolean;

  -- the loss counters run from the first alignment on
  counting: boolean;

  -- blocks of the leading lane in a row in which no row could leave, from the first release on
  stall: 0..STALL_BOUND;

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

-- deskew memories, each a queue from its read address to its write address

procedure clear_queue(l: lane_t);
begin
  for i: 0..DEPTH - 1 do
    undefine lane[l].queue[i];
  end;
  lane[l].length := 0;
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

function any_bad(): boolean;
begin
  return exists j: lane_t do lane[j].link != LOCKED end;
end;

function leading(l: lane_t): boolean;
begin
  return forall j: lane_t do ahead_by(lane[l].position, lane[j].position) <= SPAN / 2 end;
end;

-- release controller

procedure close_window();
begin
  window_open := false;
  undefine age;
  for j: lane_t do
    lane[j].seen := false;
    undefine lane[j].mark;
  end;
end;

-- Rows written before a lane's marker are skipped at alignment, so the model keeps none while
-- the lanes are not aligned.
procedure drop_alignment();
begin
  aligned := false;
  close_window();
  undefine next_row;
  fresh := false;
  for j: lane_t do
    clear_queue(j);
    undefine lane[j].expect;
  end;
end;

procedure take_alignment();
begin
  for j: lane_t do
    drop_front(j, lane[j].mark);
    lane[j].expect := DATA_ROWS;
  end;
  aligned := true;
  if COUNT_LOSS | CHECK_LOSS then
    counting := true;
  end;
  fresh := true;
  undefine next_row;
  close_window();
end;

procedure pass_check();
begin
  for j: lane_t do
    lane[j].expect := lane[j].expect + DATA_ROWS;
  end;
  close_window();
end;

function in_phase(l: lane_t): boolean;
begin
  return !lane[l].seen | lane[l].mark = lane[l].expect;
end;

function missing(l: lane_t): boolean;
begin
  return !lane[l].seen & lane[l].length - lane[l].expect >= MARGIN;
end;

-- Every recorded marker in phase and the other lanes past their margin: the check passes
-- without waiting for the window.
procedure check_missing();
begin
  if aligned & window_open
     & forall j: lane_t do in_phase(j) & (lane[j].seen | missing(j)) end then
    pass_check();
  end;
end;

procedure marker_seen(l: lane_t);
begin
  if any_bad() then
    return;
  end;
  if !window_open then
    -- a lane's second marker inside one window must replace its first
    assert !WINDOW_CLAIMS | !aligned | lane[l].since_marker > WINDOW
      "a lane's second marker within one window opens a window of its own";
    window_open := true;
    age := 0;
  end;
  lane[l].seen := true;
  lane[l].since_marker := 0;
  if aligned then
    lane[l].mark := lane[l].length;
  else
    clear_queue(l);
    lane[l].mark := 0;
  end;

  if forall j: lane_t do lane[j].seen end then
    if aligned & forall j: lane_t do lane[j].mark = lane[j].expect end then
      pass_check();
    else
      take_alignment();
    end;
  else
    check_missing();
  end;
end;

procedure lane_went_bad();
begin
  undefine stall;
  if aligned then
    drop_alignment();
  elsif window_open then
    close_window();
    for j: lane_t do
      clear_queue(j);
    end;
  end;
end;

-- The window is timed in block periods of the leading lane.
procedure count_window(l: lane_t);
begin
  if window_open & leading(l) then
    if age = WINDOW then
      if aligned & forall j: lane_t do in_phase(j) end then
        pass_check();
      else
        -- errors on one lane alone must cost no alignment
        assert !WINDOW_CLAIMS | !aligned
          | exists j: lane_t do exists k: lane_t do
              j != k & lane[j].since_fault < RECENT & lane[k].since_fault < RECENT end end
          "an expired window drops alignment after errors on one lane";
        drop_alignment();
      end;
    else
      age := age + 1;
    end;
  end;
end;

-- deskew write

procedure write_row(l: lane_t; row: row_t);
begin
  if !aligned & !lane[l].seen then
    return;
  end;
  if lane[l].length = DEPTH then
    assert aligned "deskew memory too shallow for the window";
    assert errors_on "deskew overflow without a stall";
    undefine stall;
    drop_alignment();
    return;
  end;
  lane[l].queue[lane[l].length].row := row;
  lane[l].queue[lane[l].length].suspect := lane[l].slipped;
  lane[l].length := lane[l].length + 1;
  check_missing();
end;

-- Release 1.3. A step of the lane's toggle sets its late-rows flag and, from the first alignment
-- on, adds a block to the loss count. The flag is sticky until a reset of the lane, so checking
-- every step against a lost block checks the flag as well, and the model does not keep it.
procedure count_loss(l: lane_t);
begin
  assert !CHECK_LOSS | lane[l].uncounted "the loss count takes a block that no lane lost";
  if counting then
    assert !CHECK_LOSS | lane[l].count_due "the loss count takes a block lost before the first alignment";
  end;
  lane[l].uncounted := false;
  undefine lane[l].count_due;
end;

-- The lane drops its flags while out of lock. A block lost just before can no longer be counted.
procedure leave_lock(l: lane_t);
begin
  assert !lane[l].uncounted "a block lost in the two-error form is not counted";
  lane[l].period_error := false;
  lane[l].closed_period_error := false;
end;

-- lane receive after block lock

procedure take_marker(l: lane_t; real_am: boolean);
var
  repeated: boolean;
begin
  repeated := IGNORE_REPEAT & !isundefined(lane[l].count) & lane[l].count = 0;
  if real_am then
    cover "aligned, a marker right after a damaged fill taken as the marker is ignored"
      !IGNORE_REPEAT | !FILL_AT_MARKER
      | (aligned & repeated & lane[l].marker_form = PLAIN & lane[l].slipped);
    cover "aligned, a marker after a bad header taken where it was due is ignored"
      !IGNORE_REPEAT | !TWO_ERROR_FORM
      | (aligned & repeated & lane[l].marker_form = HEADER_AFTER_FILL);
    cover "aligned, a block lost in the two-error form is counted"
      !COUNT_LOSS | !CHECK_LOSS | (aligned & repeated & lane[l].uncounted & counting);
    lane[l].marker_form := PLAIN;
  end;

  lane[l].count := 0;
  lane[l].slipped := !real_am;
  if repeated then
    if COUNT_LOSS & (lane[l].closed_period_error | !CLOSED_PERIOD) then
      count_loss(l);
    end;
  else
    if COUNT_LOSS then
      lane[l].closed_period_error := lane[l].period_error;
      lane[l].period_error := false;
    end;
    marker_seen(l);
  end;
end;

-- a data block with a bad header taken where the marker is due
procedure lose_block(l: lane_t);
begin
  if CHECK_LOSS then
    lane[l].uncounted := true;
    lane[l].count_due := counting;
  end;
  take_marker(l, false);
end;

procedure keep_block(l: lane_t; row: row_t);
begin
  if !isundefined(lane[l].count) then
    if lane[l].count = DATA_ROWS then
      lane[l].count := 1;
    else
      lane[l].count := lane[l].count + 1;
    end;
  end;

  -- only a repeat reads the closed-period flag, and none comes before the next passed marker
  if COUNT_LOSS then
    undefine lane[l].closed_period_error;
  end;
  write_row(l, row);
end;

procedure keep_error(l: lane_t; row: row_t);
begin
  if COUNT_LOSS then
    lane[l].period_error := true;
  end;
  keep_block(l, row);
end;

procedure receive(l: lane_t; p: position_t; fault: fault_t);
var
  due: boolean;
begin
  due := !isundefined(lane[l].count) & lane[l].count = DATA_ROWS;
  if is_am_position(p) then
    switch fault
    case CLEAN:
      take_marker(l, true);
    case BAD_HEADER:
      if due then
        take_marker(l, true);
      elsif MARKER_ERROR_KEPT then
        lane[l].slipped := true;
        keep_error(l, SPAN);
      end;
    case MANY_BITS:
    else
      error "unexpected fault on an AM";
    endswitch;
  else
    switch fault
    case CLEAN:
      keep_block(l, p);
    case BAD_HEADER:
      if due then
        if lane[l].marker_form = FILL_KEPT then
          lane[l].marker_form := HEADER_AFTER_FILL;
        end;
        lose_block(l);
      else
        keep_error(l, p);
      end;
    case AS_CONTROL:
      lane[l].slipped := true;
    else
      error "unexpected fault on a data block";
    endswitch;
  end;
end;

-- error budget

function second_error(l: lane_t; fault: fault_t): boolean;
begin
  return TWO_ERROR_FORM & fault = BAD_HEADER & lane[l].marker_form = FILL_KEPT
    & lane[l].link = LOCKED & !is_am_position(lane[l].position)
    & !isundefined(lane[l].count) & lane[l].count = DATA_ROWS
    & (counting | !FORM_ALIGNED);
end;

-- skew bound

function release_ready(): boolean;
begin
  return aligned & !any_bad()
    & forall j: lane_t do lane[j].length > 0 & !(lane[j].seen & lane[j].mark = 0) end;
end;

function may_advance(l: lane_t): boolean;
begin
  return forall j: lane_t do
    j = l | ahead_by(lane[l].position, lane[j].position) <= SKEW
      | ahead_by(lane[l].position, lane[j].position) > SPAN / 2
  end;
end;

-- blocks

ruleset l: lane_t; fault: fault_t do
  rule "source block"
    may_advance(l)
    & (fault = CLEAN | (errors_on & (lane[l].faults < FAULTS | second_error(l, fault))))
    & !(lane[l].link = IN_RESET & !errors_on)
    & (fault != AS_CONTROL | (!is_am_position(lane[l].position) & !lane[l].shifted))
    & (fault != MANY_BITS | is_am_position(lane[l].position))
    & !(!errors_on & lane[l].length = DEPTH & release_ready())
  ==>
  var
    p: position_t;
    owed: boolean;
  begin
    owed := lane[l].uncounted;

    -- A row must be able to leave within STALL_BOUND blocks of the leading lane. Errors on two
    -- lanes may drop alignment, so they end the count until the next release.
    if !isundefined(stall) then
      if exists j: lane_t do exists k: lane_t do
           j != k & lane[j].since_fault < RECENT & lane[k].since_fault < RECENT end end then
        undefine stall;
      elsif release_ready() then
        stall := 0;
      elsif leading(l) then
        assert stall < STALL_BOUND "rows stop leaving after errors on one lane";
        stall := stall + 1;
      end;
    end;

    count_window(l);
    p := lane[l].position;
    lane[l].position := (p + 1) % SPAN;
    lane[l].filled := false;
    if lane[l].since_marker <= WINDOW then
      lane[l].since_marker := lane[l].since_marker + 1;
    end;
    if lane[l].since_fault < RECENT then
      lane[l].since_fault := lane[l].since_fault + 1;
    end;
    if is_am_position(p) then
      lane[l].faults := 0;
      lane[l].shifted := false;
      if lane[l].marker_form = FILL_KEPT then
        lane[l].marker_form := PLAIN;
      end;
      if !errors_on & lane[l].settled_ams < SETTLE_AMS then
        lane[l].settled_ams := lane[l].settled_ams + 1;
      end;
    end;
    if fault != CLEAN then
      lane[l].faults := lane[l].faults + 1;
      lane[l].since_fault := 0;
    end;
    if fault = AS_CONTROL then
      lane[l].shifted := true;
    end;

    switch lane[l].link
    case IN_RESET:
    case UNLOCKED:
      -- one good header locks
      if fault != BAD_HEADER then
        lane[l].link := LOCKED;
      end;
    case LOCKED:
      receive(l, p, fault);
    endswitch;

    -- the lane's next block after the loss is the repeated marker
    assert !owed | !lane[l].uncounted "a block lost in the two-error form is not counted";
  end;
end;

-- A fill with a bad header and a damaged payload is kept as an error block, so the lane gains a row.
-- Where a marker is due the RTL takes it as the marker, and FILL_AT_MARKER lets the model send it there.
ruleset l: lane_t do
  rule "damaged fill"
    errors_on & !lane[l].filled & lane[l].faults < FAULTS & !lane[l].shifted
    & lane[l].link = LOCKED
    & (FILL_AT_MARKER | isundefined(lane[l].count) | lane[l].count != DATA_ROWS)
  ==>
  begin
    lane[l].filled := true;
    lane[l].faults := lane[l].faults + 1;
    lane[l].since_fault := 0;
    lane[l].shifted := true;
    lane[l].slipped := true;

    -- where a marker is due, a bad header without the fill payload is taken as the marker
    if !isundefined(lane[l].count) & lane[l].count = DATA_ROWS then
      lane[l].marker_form := PLAIN;
      take_marker(l, false);
    else
      if IGNORE_REPEAT | TWO_ERROR_FORM then
        lane[l].marker_form := FILL_KEPT;
      end;
      keep_error(l, SPAN);
    end;
  end;
end;

-- lock and reset

ruleset l: lane_t do
  rule "lose block lock"
    errors_on & lane[l].link = LOCKED
    & !(FORM_KEEPS_LOCK & lane[l].marker_form = HEADER_AFTER_FILL)
  ==>
  begin
    leave_lock(l);
    lane[l].link := UNLOCKED;
    undefine lane[l].count;
    lane[l].marker_form := PLAIN;
    lane_went_bad();
  end;

  rule "assert lane reset"
    errors_on & lane[l].link != IN_RESET
    & !(FORM_KEEPS_LOCK & lane[l].marker_form = HEADER_AFTER_FILL)
  ==>
  begin
    leave_lock(l);
    lane[l].link := IN_RESET;
    undefine lane[l].count;
    lane[l].marker_form := PLAIN;
    lane_went_bad();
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
  if PROGRESS then
    stall := 0;
  end;

  for j: lane_t do
    drop_front(j, 1);
    lane[j].expect := lane[j].expect - 1;
    if lane[j].seen then
      lane[j].mark := lane[j].mark - 1;
    end;
  end;
end;

rule "errors stop"
  errors_on
==>
begin
  errors_on := false;
  for j: lane_t do
    lane[j].settled_ams := 0;
    lane[j].faults := 0;
  end;
end;

startstate
begin
  for j: lane_t do
    lane[j].position := 0;
    lane[j].link := UNLOCKED;
    undefine lane[j].count;
    lane[j].slipped := false;
    clear_queue(j);
    lane[j].faults := 0;
    lane[j].shifted := false;
    lane[j].filled := false;
    lane[j].since_marker := WINDOW + 1;
    lane[j].since_fault := RECENT;
    lane[j].settled_ams := 0;
    lane[j].marker_form := PLAIN;
    lane[j].seen := false;
    undefine lane[j].mark;
    undefine lane[j].expect;
    lane[j].period_error := false;
    lane[j].closed_period_error := false;
    lane[j].uncounted := false;
    undefine lane[j].count_due;
  end;
  aligned := false;
  counting := false;
  window_open := false;
  undefine age;
  undefine next_row;
  fresh := false;
  errors_on := true;
  undefine stall;
end;

-- properties

invariant "aligned lanes are locked and in phase"
  aligned -> forall j: lane_t do lane[j].link = LOCKED & !isundefined(lane[j].count) end;

invariant "alignment regained within three AMs after errors stop"
  (!errors_on & forall j: lane_t do lane[j].settled_ams = SETTLE_AMS end) -> aligned;

liveness "alignment reachable"
  aligned;
