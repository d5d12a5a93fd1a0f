const
  SETS: 2;
  WAYS: 2;
  TAGS: 3;
  BANKS: 2;
  SOFT_SPARES: 1;
  HARD_SPARES: 1;
  RECORDS: 5;
  MERGED_MAX: 3;
  UNREPAIRABLE_MAX: 7;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  bank_t: 0..BANKS-1;
  state_t: enum { FAILING, SOFT_REPAIRED, HARD_REPAIRED, UNREPAIRABLE };
  entry_t: record
    valid: boolean;
    state: state_t;
    pending: boolean;
    hard: boolean;
    tag: tag_t;
    retest_failed: boolean;
    merged: 1..MERGED_MAX;
  end;
  line_t: array [way_t] of entry_t;
  counters_t: record
    soft: array [bank_t] of 0..SOFT_SPARES;
    hard: array [bank_t] of 0..HARD_SPARES;
    unrepairable: 0..UNREPAIRABLE_MAX;
    set_full: boolean;
  end;
  op_kind_t: enum { FAIL_ROW, SCAN, MARK };
  op_t: record
    kind: op_kind_t;
    set: set_t;
    tag: tag_t;
    retest: boolean;
    way: way_t;
    outcome: state_t;
  end;
  slot_t: enum { READ_SLOT, WRITE_SLOT };
  scheduler_t: enum { S_IDLE, S_SCAN, S_SCANNING, S_REPAIR, S_MARK, S_MARKING, S_RETEST };

var
  -- lane
  slot: slot_t;
  table: array [set_t] of line_t;
  read_op: op_t;
  read_line: line_t;
  write_set: set_t;  -- pending write
  write_line: line_t;
  lane_counters: counters_t;

  -- repair scheduler
  scheduler: scheduler_t;
  cursor_set: set_t;
  cursor_way: way_t;
  target: op_t;

  -- records applied one at a time at acceptance
  reference: array [set_t] of line_t;
  reference_counters: counters_t;
  records_left: 0..RECORDS;

-- HELPERS

function bank_of(tag: tag_t): bank_t;
begin
  return tag / 2;
end;

function free_entry(): entry_t;
var
  entry: entry_t;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

procedure count_unrepairable(var counters: counters_t);
begin
  if counters.unrepairable < UNREPAIRABLE_MAX then
    counters.unrepairable := counters.unrepairable + 1;
  end;
end;

function spares_held(entry: entry_t): 0..2;
begin
  if !entry.valid then
    return 0;
  elsif entry.hard & entry.retest_failed then
    return 2;
  elsif entry.hard then
    return 1;
  elsif entry.state = UNREPAIRABLE & !entry.retest_failed then
    return 0;
  end;
  return 1;
end;

function spares_balance(bank: bank_t): boolean;
var
  held: 0..SETS * WAYS * 2;
begin
  held := 0;
  for set: set_t do
    for way: way_t do
      if reference[set][way].valid & bank_of(reference[set][way].tag) = bank then
        held := held + spares_held(reference[set][way]);
      end;
    end;
  end;
  return held = SOFT_SPARES - reference_counters.soft[bank] + HARD_SPARES - reference_counters.hard[bank];
end;

-- RECORD AND REPAIR UPDATES

procedure apply_record(var line: line_t; var counters: counters_t; tag: tag_t; retest: boolean);
var
  bank: bank_t;
  hit: boolean;
  free: boolean;
  chosen: way_t;
begin
  bank := bank_of(tag);
  hit := false;
  free := false;
  for way: way_t do
    if !hit & line[way].valid & line[way].tag = tag then
      hit := true;
      chosen := way;
    end;
  end;
  if !hit then
    for way: way_t do
      if !free & !line[way].valid then
        free := true;
        chosen := way;
      end;
    end;
  end;

  if hit then
    if line[chosen].merged < MERGED_MAX then
      line[chosen].merged := line[chosen].merged + 1;
    end;
    if retest & line[chosen].state = SOFT_REPAIRED & !line[chosen].pending then
      line[chosen].retest_failed := true;
      if counters.hard[bank] > 0 then
        counters.hard[bank] := counters.hard[bank] - 1;
        line[chosen].pending := true;
        line[chosen].hard := true;
      else
        line[chosen].state := UNREPAIRABLE;
        count_unrepairable(counters);
      end;
    end;
  elsif free then
    line[chosen].valid := true;
    line[chosen].tag := tag;
    line[chosen].state := FAILING;
    line[chosen].merged := 1;
    line[chosen].retest_failed := false;
    line[chosen].pending := true;
    line[chosen].hard := false;
    if counters.soft[bank] > 0 then
      counters.soft[bank] := counters.soft[bank] - 1;
    elsif counters.hard[bank] > 0 then
      counters.hard[bank] := counters.hard[bank] - 1;
      line[chosen].hard := true;
    else
      line[chosen].pending := false;
      line[chosen].state := UNREPAIRABLE;
      count_unrepairable(counters);
    end;
  else
    count_unrepairable(counters);
    counters.set_full := true;
  end;
end;

procedure apply_mark(var line: line_t; op: op_t);
begin
  assert line[op.way].valid & line[op.way].tag = op.tag "repair marked on another row";
  assert line[op.way].pending "row repaired twice";
  line[op.way].state := op.outcome;
  line[op.way].pending := false;
end;

procedure apply(var line: line_t; var counters: counters_t; op: op_t);
begin
  switch op.kind
  case FAIL_ROW:
    apply_record(line, counters, op.tag, op.retest);
  case MARK:
    apply_mark(line, op);
  else
  endswitch;
end;

-- REPAIR SCHEDULER

-- Lowest pending way of a scanned line at or after the cursor.
procedure scheduler_scanned(line: line_t);
var
  found: boolean;
begin
  found := false;
  for way: way_t do
    if !found & way >= cursor_way & line[way].valid & line[way].pending then
      found := true;
      undefine target;
      target.kind := MARK;
      target.set := cursor_set;
      target.way := way;
      target.tag := line[way].tag;
      if line[way].hard then
        target.outcome := HARD_REPAIRED;
      else
        target.outcome := SOFT_REPAIRED;
      end;
    end;
  end;
  if found then
    scheduler := S_REPAIR;
  elsif cursor_set = SETS - 1 then
    scheduler := S_IDLE;
    undefine cursor_set;
    undefine cursor_way;
  else
    cursor_set := cursor_set + 1;
    cursor_way := 0;
    scheduler := S_SCAN;
  end;
end;

procedure scheduler_next_way();
begin
  if target.way = WAYS - 1 then
    if cursor_set = SETS - 1 then
      scheduler := S_IDLE;
      undefine cursor_set;
      undefine cursor_way;
    else
      cursor_set := cursor_set + 1;
      cursor_way := 0;
      scheduler := S_SCAN;
    end;
  else
    cursor_way := target.way + 1;
    scheduler := S_SCAN;
  end;
  undefine target;
end;

function scheduler_op(): op_t;
var
  op: op_t;
begin
  undefine op;
  if scheduler = S_SCAN then
    op.kind := SCAN;
    op.set := cursor_set;
  else
    op := target;
  end;
  return op;
end;

-- LANE

procedure accept(op: op_t);
begin
  if op.kind = FAIL_ROW & op.retest then
    assert reference[op.set][target.way].state = SOFT_REPAIRED & !reference[op.set][target.way].pending
      "retest record ahead of its soft repair mark";
  end;
  apply(reference[op.set], reference_counters, op);
  read_op := op;
  read_line := table[op.set];
end;

procedure modify();
var
  line: line_t;
  op: op_t;
begin
  op := read_op;
  line := read_line;

  -- The line read in the read slot misses the pending write that goes out in
  -- this cycle, so a read of the same set takes the pending write instead.
  if !isundefined(write_set) & write_set = op.set then
    line := write_line;
  end;

  -- update
  apply(line, lane_counters, op);
  assert line = reference[op.set] "table differs from records applied in order";
  assert lane_counters = reference_counters "spares or counts differ from records applied in order";

  -- scheduler
  switch op.kind
  case SCAN:
    scheduler_scanned(line);
  case MARK:
    if op.outcome = SOFT_REPAIRED then
      scheduler := S_RETEST;
    else
      scheduler_next_way();
    end;
  else
  endswitch;

  -- next pending write
  undefine write_set;
  undefine write_line;
  if op.kind != SCAN then
    write_set := op.set;
    write_line := line;
  end;
  undefine read_op;
  undefine read_line;
end;

procedure cycle(incoming: op_t);
begin
  -- read slot, records first
  if slot = READ_SLOT then
    if !isundefined(incoming.kind) then
      accept(incoming);
      if incoming.retest then
        scheduler_next_way();
      end;
    elsif scheduler = S_SCAN | scheduler = S_MARK then
      accept(scheduler_op());
      if scheduler = S_SCAN then
        scheduler := S_SCANNING;
      else
        scheduler := S_MARKING;
      end;
    end;
    slot := WRITE_SLOT;

  -- write slot
  else
    if !isundefined(write_set) then
      table[write_set] := write_line;
    end;
    if !isundefined(read_op.kind) then
      modify();
    else
      undefine write_set;
      undefine write_line;
    end;
    slot := READ_SLOT;
  end;
end;

-- STARTSTATE

startstate
begin
  slot := READ_SLOT;
  for set: set_t do
    for way: way_t do
      table[set][way] := free_entry();
      reference[set][way] := free_entry();
    end;
  end;
  undefine read_op;
  undefine read_line;
  undefine write_set;
  undefine write_line;
  for bank: bank_t do
    lane_counters.soft[bank] := SOFT_SPARES;
    lane_counters.hard[bank] := HARD_SPARES;
  end;
  lane_counters.unrepairable := 0;
  lane_counters.set_full := false;
  reference_counters := lane_counters;
  scheduler := S_IDLE;
  undefine cursor_set;
  undefine cursor_way;
  undefine target;
  records_left := RECORDS;
end;

-- ENVIRONMENT

rule "scheduler starts a pass"
  scheduler = S_IDLE
==>
begin
  scheduler := S_SCAN;
  cursor_set := 0;
  cursor_way := 0;
end;

ruleset outcome: state_t do
rule "repair ends"
  scheduler = S_REPAIR & (outcome = FAILING | outcome = target.outcome)
==>
begin
  target.outcome := outcome;
  scheduler := S_MARK;
end;
end;

rule "retest passes"
  scheduler = S_RETEST
==>
begin
  scheduler_next_way();
end;

-- CLOCK CYCLE

ruleset set: set_t; tag: tag_t; retest: boolean do
rule "record in the read slot"
  slot = READ_SLOT &
  (retest -> scheduler = S_RETEST & target.set = set & target.tag = tag) &
  (!retest -> records_left > 0)
==>
var
  incoming: op_t;
begin
  undefine incoming;
  incoming.kind := FAIL_ROW;
  incoming.set := set;
  incoming.tag := tag;
  incoming.retest := retest;
  if !retest then
    records_left := records_left - 1;
  end;
  cycle(incoming);
end;
end;

rule "clk_core cycle"
  true
==>
var
  incoming: op_t;
begin
  undefine incoming;
  cycle(incoming);
end;

-- PROPERTIES

invariant "table equals records applied in order once the pipeline is empty"
  isundefined(read_op.kind) & isundefined(write_set) -> table = reference;

invariant "every spare taken is held by one row of its bank"
  forall bank: bank_t do spares_balance(bank) endforall;

liveness "scheduler and pipeline come to rest"
  scheduler = S_IDLE & isundefined(read_op.kind) & isundefined(write_set);

cover "record served from the bypass"
  slot = WRITE_SLOT & !isundefined(read_op.kind) & read_op.kind = FAIL_ROW &
  !isundefined(write_set) & write_set = read_op.set;

cover "scan served from the bypass"
  slot = WRITE_SLOT & !isundefined(read_op.kind) & read_op.kind = SCAN &
  !isundefined(write_set) & write_set = read_op.set;

cover "mark served from the bypass"
  slot = WRITE_SLOT & !isundefined(read_op.kind) & read_op.kind = MARK &
  !isundefined(write_set) & write_set = read_op.set;

cover "record dropped for a full set"
  lane_counters.set_full;

cover "row unrepairable for lack of spares"
  exists set: set_t do exists way: way_t do
    table[set][way].valid & table[set][way].state = UNREPAIRABLE & !table[set][way].retest_failed
  endexists endexists;

cover "failing retest takes a hard spare"
  exists set: set_t do exists way: way_t do
    table[set][way].valid & table[set][way].pending & table[set][way].retest_failed
  endexists endexists;

cover "failing retest with no hard spare left"
  exists set: set_t do exists way: way_t do
    table[set][way].valid & table[set][way].state = UNREPAIRABLE & table[set][way].retest_failed
  endexists endexists;

cover "hard repair marked"
  exists set: set_t do exists way: way_t do
    table[set][way].valid & table[set][way].state = HARD_REPAIRED
  endexists endexists;

cover "aborted repair leaves the row failing"
  exists set: set_t do exists way: way_t do
    table[set][way].valid & table[set][way].state = FAILING & !table[set][way].pending
  endexists endexists;
