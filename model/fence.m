const
  BANKS: 2;
  LATENCY: 3;
  READY_DELAY: 3;
  REACTION: 4;
  GRACE: 8;
  T_RP: 3;
  T_RAS: 3;
  T_WR: 3;
  T_RFC: 14;  -- above request to closure, as in the design
  T_MOD: 3;
  T_PGM: 3;
  ROWS: 2;
  OVERDUE_MAX: 2 + T_WR + T_RP;  -- rest of a BIST row when a refresh falls due

type
  bank_t: 0..BANKS-1;
  timer_t: 0..T_RFC;
  kind_t: enum { NOP, ACT1, ACT2, PRE, PREA, REFA, WR, MRS };
  agent_t: enum { HOST, CHANNEL, KEEPER, BIST, PPR };
  word_t: record
    kind: kind_t;
    bank: bank_t;
    enter: boolean;
    source: agent_t;
    punctual: boolean;
  end;
  phase_t: enum { OPEN, REQUESTED, GRACE_WINDOW, DRAIN, CLOSE_WAIT, OWNED,
                  HANDBACK_WAIT, RECOVER, RECOVER_PREA_WAIT, RECOVER_MRS_WAIT };
  host_mode_t: enum { NORMAL, REACTING, STOPPED };
  bist_t: enum { B_IDLE, B_ACT1, B_ACT2, B_WR, B_PRE, B_CLOSE };
  ppr_t: enum { P_IDLE, P_MRS_ON, P_ACT1, P_ACT2, P_PRE, P_MRS_OFF, P_END };

var
  -- DFI pipeline, no reset
  top_word: word_t;
  in_word: word_t;
  out_word: word_t;

  -- DRAM
  dram_open: array [bank_t] of boolean;
  dram_wait: array [bank_t] of timer_t;
  dram_refresh: timer_t;
  dram_mode_wait: timer_t;
  dram_ppr: boolean;
  dram_program: timer_t;
  dram_half: boolean;
  dram_half_word: word_t;

  -- host controller
  host_mode: host_mode_t;
  host_left: 0..REACTION;
  host_open: array [bank_t] of boolean;
  host_wait: array [bank_t] of timer_t;
  host_refresh: timer_t;
  host_half: boolean;
  host_half_bank: bank_t;
  host_half_punctual: boolean;

  -- command path
  phase: phase_t;
  count: 0..GRACE;
  busy: timer_t;  -- no reset
  status: boolean;  -- CH_STATUS.FENCE_READY, no reset
  trailing: 0..LATENCY;  -- no reset
  owner: agent_t;
  grant_message: agent_t;
  release_message: agent_t;

  -- request sources
  fence_bit: boolean;
  test_busy: boolean;
  repair_request: boolean;
  reset_pending: boolean;
  resets_left: 0..1;

  -- refresh keeper
  keeper_active: boolean;
  keeper_due: boolean;
  keeper_wait: timer_t;

  -- BIST
  bist: bist_t;
  bist_row: 0..ROWS;
  bist_wait: timer_t;

  -- PPR sequencer
  ppr: ppr_t;
  ppr_wait: timer_t;

  -- checker state
  overdue: 0..OVERDUE_MAX;

-- HELPERS

function banked(kind: kind_t): boolean;
begin
  return kind = ACT1 | kind = ACT2 | kind = PRE | kind = WR;
end;

function tick(value: timer_t): timer_t;
begin
  if value > 0 then
    return value - 1;
  end;
  return 0;
end;

function later(value: timer_t; cycles: timer_t): timer_t;
begin
  if cycles - 1 > value then
    return cycles - 1;
  end;
  return value;
end;

function nop(): word_t;
var
  word: word_t;
begin
  undefine word;
  word.kind := NOP;
  return word;
end;

function command(kind: kind_t; bank: bank_t; source: agent_t): word_t;
var
  word: word_t;
begin
  undefine word;
  word.kind := kind;
  if banked(kind) then
    word.bank := bank;
  end;
  word.source := source;
  return word;
end;

function mode_register(enter: boolean; source: agent_t): word_t;
var
  word: word_t;
begin
  word := command(MRS, 0, source);
  word.enter := enter;
  return word;
end;

function request(): boolean;
begin
  return fence_bit | test_busy | repair_request;
end;

function fenced(next: phase_t): boolean;
begin
  return next != OPEN & next != REQUESTED;
end;

function recovering(): boolean;
begin
  return phase = RECOVER | phase = RECOVER_PREA_WAIT | phase = RECOVER_MRS_WAIT;
end;

-- DRAM

function dram_idle(): boolean;
begin
  if dram_refresh != 0 | dram_mode_wait != 0 | dram_half | dram_ppr then
    return false;
  end;
  for bank: bank_t do
    if dram_open[bank] | dram_wait[bank] != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure dram_check(word: word_t);
begin
  if dram_half then
    assert word.kind = ACT2 "DRAM: ACT cut in half";
    assert word.source = dram_half_word.source "DRAM: ACT halves from two owners";
    assert word.bank = dram_half_word.bank "DRAM: ACT halves to two banks";
  end;
  if word.kind = NOP then
    return;
  end;
  if word.source = HOST & word.kind != ACT2 then
    assert word.punctual "DRAM: late host word forwarded";
  end;
  assert dram_refresh = 0 "DRAM: command during tRFC";
  assert dram_mode_wait = 0 "DRAM: command during tMOD";
  switch word.kind
  case ACT1:
    assert !dram_open[word.bank] "DRAM: ACT to an open bank";
    assert dram_wait[word.bank] = 0 "DRAM: ACT before tRP";
  case ACT2:
    assert dram_half "DRAM: second ACT word without a first";
  case PRE, PREA:
    for bank: bank_t do
      if (word.kind = PREA | word.bank = bank) & dram_open[bank] then
        assert dram_wait[bank] = 0 "DRAM: PRE before tRAS or write recovery";
        if dram_ppr & dram_program != 0 & !recovering() then
          error "DRAM: PPR programming cut short";
        end;
      end;
    end;
  case REFA:
    assert !dram_ppr "DRAM: refresh in PPR mode";
    for bank: bank_t do
      assert !dram_open[bank] & dram_wait[bank] = 0 "DRAM: REFA with a bank not precharged";
    end;
  case WR:
    assert dram_open[word.bank] "DRAM: WR to a closed bank";
  case MRS:
    for bank: bank_t do
      assert !dram_open[bank] & dram_wait[bank] = 0 "DRAM: MRS with a bank not precharged";
    end;
  endswitch;
end;

procedure dram_receive(word: word_t);
begin
  dram_check(word);

  for bank: bank_t do
    dram_wait[bank] := tick(dram_wait[bank]);
  end;
  dram_refresh := tick(dram_refresh);
  dram_mode_wait := tick(dram_mode_wait);
  dram_program := tick(dram_program);

  switch word.kind
  case ACT1:
    dram_half := true;
    dram_half_word := word;
  case ACT2:
    dram_half := false;
    undefine dram_half_word;
    dram_open[word.bank] := true;
    dram_wait[word.bank] := T_RAS - 1;
    if dram_ppr then
      dram_program := T_PGM - 1;
    end;
  case PRE, PREA:
    for bank: bank_t do
      if (word.kind = PREA | word.bank = bank) & dram_open[bank] then
        dram_open[bank] := false;
        dram_wait[bank] := T_RP - 1;
      end;
    end;
  case REFA:
    dram_refresh := T_RFC - 1;
  case WR:
    dram_wait[word.bank] := later(dram_wait[word.bank], T_WR);
  case MRS:
    dram_ppr := word.enter;
    dram_mode_wait := T_MOD - 1;
  else
  endswitch;
end;

-- HOST CONTROLLER

function host_legal(kind: kind_t; bank: bank_t): boolean;
var
  all_closed: boolean;
begin
  if !banked(kind) & bank != 0 then
    return false;
  end;
  if host_half then
    return kind = ACT2 & bank = host_half_bank;
  end;
  if kind = NOP then
    return true;
  end;
  if host_refresh != 0 then
    return false;
  end;
  all_closed := true;
  for other: bank_t do
    if host_open[other] | host_wait[other] != 0 then
      all_closed := false;
    end;
  end;
  switch kind
  case ACT1:
    return !host_open[bank] & host_wait[bank] = 0;
  case PRE:
    return host_open[bank] & host_wait[bank] = 0;
  case REFA:
    return all_closed;
  case WR:
    return host_open[bank];
  else
    return false;
  endswitch;
end;

procedure host_track(word: word_t);
begin
  for bank: bank_t do
    host_wait[bank] := tick(host_wait[bank]);
  end;
  host_refresh := tick(host_refresh);
  if word.kind = ACT1 then
    host_half := true;
    host_half_bank := word.bank;
    host_half_punctual := word.punctual;
  end;
  if word.kind = ACT2 then
    host_half := false;
    undefine host_half_bank;
    undefine host_half_punctual;
  end;
  if word.kind = NOP | !word.punctual then
    return;
  end;
  switch word.kind
  case ACT2:
    host_open[word.bank] := true;
    host_wait[word.bank] := T_RAS - 1;
  case PRE:
    host_open[word.bank] := false;
    host_wait[word.bank] := T_RP - 1;
  case REFA:
    host_refresh := T_RFC - 1;
  case WR:
    host_wait[word.bank] := later(host_wait[word.bank], T_WR);
  else
  endswitch;
end;

-- Mode for the next cycle from the fence_ready it will see then.
procedure host_watch(ready: boolean);
begin
  switch host_mode
  case NORMAL:
    if ready then
      host_mode := REACTING;
      host_left := REACTION;
    end;
  case REACTING:
    host_left := host_left - 1;
    if host_left = 0 then
      host_mode := STOPPED;
      undefine host_left;
    end;
  case STOPPED:
    if !ready then
      host_mode := NORMAL;
      for bank: bank_t do
        host_open[bank] := false;
        host_wait[bank] := 0;
      end;
      host_refresh := 0;
    end;
  endswitch;
end;

-- OWNERS

procedure send(var next: word_t; word: word_t);
begin
  assert next.kind = NOP "two drivers on the DFI in one cycle";
  next := word;
end;

function wants(agent: agent_t): boolean;
begin
  switch agent
  case KEEPER:
    return keeper_active & keeper_due;
  case BIST:
    return test_busy & bist_row < ROWS & bist = B_IDLE;
  case PPR:
    return repair_request & !test_busy & ppr = P_IDLE;
  else
    return false;
  endswitch;
end;

procedure release(agent: agent_t);
begin
  assert isundefined(release_message) "second release in flight";
  release_message := agent;
end;

procedure keeper_step(var next: word_t);
begin
  if !isundefined(grant_message) & grant_message = KEEPER then
    assert wants(KEEPER) "keeper granted without a request";
    undefine grant_message;
    send(next, command(REFA, 0, KEEPER));
    keeper_due := false;
    keeper_wait := T_RFC - 1;
    overdue := 0;
  elsif !isundefined(keeper_wait) then
    if keeper_wait = 0 then
      undefine keeper_wait;
      release(KEEPER);
    else
      keeper_wait := keeper_wait - 1;
    end;
  end;
end;

procedure bist_step(var next: word_t);
var
  bank: bank_t;
begin
  if !isundefined(grant_message) & grant_message = BIST then
    assert wants(BIST) "BIST granted without a request";
    undefine grant_message;
    bist := B_ACT1;
    bist_wait := 0;
  end;
  if bist = B_IDLE then
    return;
  end;
  bank := bist_row % BANKS;
  switch bist
  case B_ACT1:
    send(next, command(ACT1, bank, BIST));
    bist := B_ACT2;
  case B_ACT2:
    send(next, command(ACT2, bank, BIST));
    bist_wait := T_RAS - 1;
    bist := B_WR;
  case B_WR:
    send(next, command(WR, bank, BIST));
    bist_wait := later(tick(bist_wait), T_WR);
    bist := B_PRE;
  case B_PRE:
    if bist_wait = 0 then
      send(next, command(PRE, bank, BIST));
      bist_wait := T_RP - 1;
      bist := B_CLOSE;
    else
      bist_wait := bist_wait - 1;
    end;
  case B_CLOSE:
    if bist_wait = 0 then
      bist_row := bist_row + 1;
      bist := B_IDLE;
      undefine bist_wait;
      if bist_row = ROWS then
        test_busy := false;
        bist_row := 0;
      end;
      release(BIST);
    else
      bist_wait := bist_wait - 1;
    end;
  endswitch;
end;

procedure ppr_step(var next: word_t);
begin
  if !isundefined(grant_message) & grant_message = PPR then
    assert wants(PPR) "PPR sequencer granted without a request";
    undefine grant_message;
    ppr := P_MRS_ON;
    ppr_wait := 0;
  end;
  if ppr = P_IDLE then
    return;
  end;
  if ppr_wait != 0 then
    ppr_wait := ppr_wait - 1;
    return;
  end;
  switch ppr
  case P_MRS_ON:
    send(next, mode_register(true, PPR));
    ppr_wait := T_MOD - 1;
    ppr := P_ACT1;
  case P_ACT1:
    send(next, command(ACT1, 0, PPR));
    ppr := P_ACT2;
  case P_ACT2:
    send(next, command(ACT2, 0, PPR));
    ppr_wait := T_PGM - 1;
    ppr := P_PRE;
  case P_PRE:
    send(next, command(PRE, 0, PPR));
    ppr_wait := T_RP - 1;
    ppr := P_MRS_OFF;
  case P_MRS_OFF:
    send(next, mode_register(false, PPR));
    ppr_wait := T_MOD - 1;
    ppr := P_END;
  case P_END:
    ppr := P_IDLE;
    undefine ppr_wait;
    repair_request := false;
    release(PPR);
  else
  endswitch;
end;

-- COMMAND PATH

procedure arbitrate();
begin
  if !isundefined(owner) | !isundefined(grant_message) | !isundefined(release_message) then
    return;
  end;
  if wants(KEEPER) then
    owner := KEEPER;
  elsif wants(PPR) then
    owner := PPR;
  elsif wants(BIST) then
    owner := BIST;
  else
    return;
  end;
  grant_message := owner;
end;

-- A reset in a fence drops the host words still in the window, so they are
-- no longer held to it.
procedure excuse_host();
begin
  if top_word.kind != NOP then
    top_word.punctual := false;
  end;
  if in_word.kind != NOP then
    in_word.punctual := false;
  end;
  host_mode := STOPPED;
  undefine host_left;
end;

procedure core_reset();
begin
  undefine count;
  if status then
    phase := RECOVER;
    excuse_host();
  else
    phase := OPEN;
  end;
  undefine owner;
  undefine grant_message;
  undefine release_message;
  fence_bit := false;
  test_busy := false;
  repair_request := false;
  keeper_active := false;
  keeper_due := false;
  undefine keeper_wait;
  bist := B_IDLE;
  bist_row := 0;
  undefine bist_wait;
  ppr := P_IDLE;
  undefine ppr_wait;
  overdue := 0;
end;

-- Phase for the next cycle, with the channel's own word for it.
procedure fence_step(var next: word_t);
begin
  switch phase
  case OPEN:
    if request() then
      phase := REQUESTED;
      count := READY_DELAY - 2;
    end;
  case REQUESTED:
    if count = 0 then
      phase := GRACE_WINDOW;
      count := GRACE - 1;
    else
      count := count - 1;
    end;
  case GRACE_WINDOW:
    if count = 0 then
      phase := DRAIN;
      undefine count;
    else
      count := count - 1;
    end;
  case DRAIN:
    if busy = 0 & out_word.kind != ACT1 then
      send(next, command(PREA, 0, CHANNEL));
      phase := CLOSE_WAIT;
      count := T_RP - 1;
    end;
  case CLOSE_WAIT:
    if count = 0 then
      phase := OWNED;
      undefine count;
      keeper_active := true;
      keeper_due := true;
    else
      count := count - 1;
    end;
  case OWNED:
    if !request() & isundefined(owner) & isundefined(grant_message) & isundefined(release_message) & busy = 0 then
      keeper_active := false;
      keeper_due := false;
      send(next, command(PREA, 0, CHANNEL));
      phase := HANDBACK_WAIT;
      count := T_RP - 1;
    end;
  case HANDBACK_WAIT:
    if count = 0 then
      phase := OPEN;
      undefine count;
    else
      count := count - 1;
    end;
  case RECOVER:
    if busy = 0 & out_word.kind != ACT1 then
      send(next, command(PREA, 0, CHANNEL));
      phase := RECOVER_PREA_WAIT;
      count := T_RP - 1;
    end;
  case RECOVER_PREA_WAIT:
    if count = 0 then
      send(next, mode_register(false, CHANNEL));
      phase := RECOVER_MRS_WAIT;
      count := T_MOD - 1;
    else
      count := count - 1;
    end;
  case RECOVER_MRS_WAIT:
    if count = 0 then
      phase := OPEN;
      undefine count;
    else
      count := count - 1;
    end;
  endswitch;
end;

-- Host word from the partition input register into the output register.
procedure pass_host(var next: word_t);
var
  word: word_t;
begin
  word := in_word;
  if word.kind = NOP then
    return;
  end;
  if word.kind = ACT2 then
    if out_word.kind = ACT1 & out_word.source = HOST then
      send(next, word);
    end;
  elsif isundefined(trailing) & (phase = GRACE_WINDOW | !fenced(phase) & !status) then
    send(next, word);
  else
    if word.punctual then
      error "host word inside its window not forwarded";
    end;
  end;
end;

-- Time until every command on the DFI has finished, loaded from each word
-- that leaves the block.
procedure track_busy(word: word_t);
begin
  busy := tick(busy);
  switch word.kind
  case ACT2:
    busy := later(busy, T_RAS);
  case PRE, PREA:
    busy := later(busy, T_RP);
  case REFA:
    busy := later(busy, T_RFC);
  case WR:
    busy := later(busy, T_WR);
  case MRS:
    busy := later(busy, T_MOD);
  else
  endswitch;
end;

-- STARTSTATE

startstate
begin
  undefine top_word;
  undefine in_word;
  undefine out_word;
  top_word.kind := NOP;
  in_word.kind := NOP;
  out_word.kind := NOP;
  for bank: bank_t do
    dram_open[bank] := false;
    dram_wait[bank] := 0;
    host_open[bank] := false;
    host_wait[bank] := 0;
  end;
  dram_refresh := 0;
  dram_mode_wait := 0;
  dram_ppr := false;
  dram_program := 0;
  dram_half := false;
  undefine dram_half_word;
  host_mode := NORMAL;
  undefine host_left;
  host_refresh := 0;
  host_half := false;
  undefine host_half_bank;
  undefine host_half_punctual;
  phase := OPEN;
  undefine count;
  busy := 0;
  status := false;
  undefine trailing;
  undefine owner;
  undefine grant_message;
  undefine release_message;
  fence_bit := false;
  test_busy := false;
  repair_request := false;
  reset_pending := false;
  resets_left := 1;
  keeper_active := false;
  keeper_due := false;
  undefine keeper_wait;
  bist := B_IDLE;
  bist_row := 0;
  undefine bist_wait;
  ppr := P_IDLE;
  undefine ppr_wait;
  overdue := 0;
end;

-- ENVIRONMENT

rule "software sets CH_CONTROL.FENCE"
  !fence_bit
==>
begin
  fence_bit := true;
end;

rule "software clears CH_CONTROL.FENCE"
  fence_bit
==>
begin
  fence_bit := false;
end;

rule "software starts a test"
  !test_busy
==>
begin
  test_busy := true;
end;

rule "scheduler requests a repair"
  !repair_request
==>
begin
  repair_request := true;
end;

rule "refresh interval elapses"
  keeper_active & !keeper_due & isundefined(keeper_wait)
==>
begin
  keeper_due := true;
end;

rule "rst_core_n pulse"
  resets_left > 0 & !reset_pending
==>
begin
  reset_pending := true;
  resets_left := resets_left - 1;
end;

-- CLOCK CYCLE

ruleset kind: kind_t; bank: bank_t do
rule "clk_core cycle"
  host_legal(kind, bank)
==>
var
  next: word_t;
  host: word_t;
  ready_was: boolean;
begin
  -- DFI word of this cycle
  dram_receive(out_word);
  track_busy(out_word);

  -- fence and owners
  next := nop();
  if reset_pending then
    core_reset();
    reset_pending := false;

    -- The output stage finishes an ACT whose first word has already left.
    if out_word.kind = ACT1 & out_word.source != HOST then
      send(next, command(ACT2, out_word.bank, out_word.source));
    end;
  else
    if !isundefined(release_message) then
      assert !isundefined(owner) & release_message = owner "release from an agent that does not own the bus";
      assert out_word.kind != ACT1 "owner released inside an ACT";
      undefine owner;
      undefine release_message;
    end;
    fence_step(next);
    if phase = OWNED then
      arbitrate();
    end;
    keeper_step(next);
    bist_step(next);
    ppr_step(next);
  end;
  pass_host(next);

  -- refresh interval
  if keeper_due & (isundefined(owner) | owner != PPR) then
    assert overdue < OVERDUE_MAX "refresh overdue";
    overdue := overdue + 1;
  end;

  -- fence_ready
  ready_was := status;
  status := fenced(phase);
  if !isundefined(trailing) then
    if trailing = 0 then
      undefine trailing;
    else
      trailing := trailing - 1;
    end;
  end;
  if ready_was & !status then
    assert dram_idle() "fence_ready falls with the DRAM not idle";
    trailing := LATENCY - 1;
  end;

  -- host controller
  host := command(kind, bank, HOST);
  if kind = NOP then
    host := nop();
  elsif kind = ACT2 then
    host.punctual := host_half_punctual;
  else
    host.punctual := host_mode != STOPPED;
  end;
  host_track(host);
  host_watch(ready_was);

  -- pipeline registers
  out_word := next;
  in_word := top_word;
  top_word := host;
end;
end;

-- PROPERTIES

liveness "every request served and the bus handed back"
  phase = OPEN & !test_busy & !repair_request;

cover "second word of a host ACT forwarded after closure"
  phase = DRAIN & out_word.kind = ACT2 & out_word.source = HOST;

cover "host REFA forwarded in the grace window"
  phase = GRACE_WINDOW & out_word.kind = REFA & out_word.source = HOST;

cover "late host word reaches a closed fence"
  status & in_word.kind != NOP & in_word.kind != ACT2 & !in_word.punctual;

cover "refresh falls due during a PPR sequence"
  keeper_due & !isundefined(owner) & owner = PPR;

cover "test started while a PPR sequence runs"
  test_busy & !isundefined(owner) & owner = PPR;

cover "repair requested while a test runs"
  repair_request & !isundefined(owner) & owner = BIST;

cover "request arises during hand-back"
  phase = HANDBACK_WAIT & request();

cover "core reset between the two words of an owner ACT"
  phase = RECOVER & out_word.kind = ACT2 & out_word.source != HOST;

cover "core reset in a fence with a refresh running"
  recovering() & dram_refresh != 0;

cover "core reset cuts PPR programming short"
  recovering() & dram_ppr & dram_open[0];
