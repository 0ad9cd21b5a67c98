-- Record FIFO reset handshake and register crossing

const
  -- which crossing to explore, set by the Makefile
  CHECK_FIFO: true;
  CHECK_REGISTERS: true;

  FIFO_DEPTH: 2;

  -- Edges of the slowest clock that a reset clears before it may be released, as in the
  -- interface. Every clock runs at its real ratio while a reset is asserted.
  RESET_EDGES: 8;

  -- Rules of the RTL that the Makefile can turn off one at a time, to see whether the model needs
  -- them: the write half waits in CLEAR for the read half, the rx reset synchronizer asserts at
  -- once, and the cfg reset synchronizer releases after its second stage.
  WRITE_WAITS_IN_CLEAR: true;
  RX_RESET_AT_ONCE: true;
  CFG_RESET_STAGES: 2;

  -- A bridge that keeps a held request's level up while it sees the core in reset. The RTL does
  -- not, and takes the request again instead.
  KEEP_LEVEL_IN_CORE_RESET: false;

  -- Register rules that the Makefile breaks one at a time, each of which a check must catch: the
  -- bridge sees the core reset, the core reset clears the acknowledgment, the bridge keeps its
  -- level only for a request that is still held, and it takes a request only with the
  -- acknowledgment seen low.
  BRIDGE_SEES_CORE_RESET: true;
  CORE_RESET_CLEARS_ACK: true;
  KEEP_ONLY_HELD: true;
  TAKE_AFTER_ACK_LOW: true;

  -- response bounds, counted in edges of the slower clock after the last reset release
  READY_RX_EDGES: 16;
  ACK_CFG_EDGES: 16;

  -- phase codes
  PHASE_RUN: 0;
  PHASE_STOP: 1;
  PHASE_CLEAR: 3;
  PHASE_READY: 2;

type
  bit_t: 0..1;
  word_t: 0..3;
  count_t: 0..3;
  held_t: 0..RESET_EDGES;

  -- Two-flop synchronizer on a word of up to two bits. The previous value is kept while a
  -- change is in flight, which lets each bit of it take one or two cycles.
  sync_t: record
    first: word_t;
    seen: word_t;
    fresh: boolean;
    previous: word_t;
  end;

  slot_t: record
    valid: boolean;
    tag: count_t;
  end;

  requester_t: enum { IDLE, WAITING, DONE };

var
  -- raw resets (1 asserted) and their synchronizers, released at 2
  rx_reset, core_reset, cfg_reset: bit_t;
  rx_reset_sync, core_reset_sync, cfg_reset_sync: 0..2;
  cfg_core_reset_sync: 0..2;

  -- slow clock edges seen during each reset, undefined while it is released
  rx_reset_edges, core_reset_edges, cfg_reset_edges: held_t;

  -- record FIFO, rx half
  rx_phase: word_t;
  rx_ptr: word_t;
  core_phase_at_rx: sync_t;
  core_reset_at_rx: sync_t;
  core_ptr_at_rx: sync_t;

  -- record FIFO, core half
  core_phase: word_t;
  core_ptr: word_t;
  rx_phase_at_core: sync_t;
  rx_reset_at_core: sync_t;
  rx_ptr_at_core: sync_t;

  -- storage and the record tags it holds
  slot: array [0..FIFO_DEPTH - 1] of slot_t;
  written: count_t;
  taken: count_t;

  -- Register requester. Its request is done once the core has carried it out, and owes an access
  -- when a core reset came before its reg_ack.
  requester: requester_t;
  request_done: boolean;
  access_owed: boolean;

  -- cfg side of the bridge, as in the RTL
  req_level: bit_t;
  held: boolean;
  ack_out: boolean;
  ack_at_cfg: sync_t;

  -- The bridge's address and data. The epoch flips at each load, so that the core can be caught
  -- sampling them while they change. A loaded request ends without reg_ack when the requester
  -- gives it up or rst_cfg_n is asserted.
  loaded_current: boolean;
  loaded_epoch: bit_t;
  loaded_done: boolean;
  loaded_ended: boolean;

  -- register file side, with the access cycle's flag
  selected: bit_t;
  ack_level: bit_t;
  req_at_core: sync_t;

  -- settling after the last reset release
  quiet: boolean;
  core_since_rx: 0..3;
  core_since_cfg: 0..6;
  rx_edges: 0..READY_RX_EDGES;
  cfg_edges: 0..ACK_CFG_EDGES;
  quiet_request_done: boolean;

function bit_of(value: word_t; index: bit_t): bit_t;
begin
  if index = 0 then
    return value % 2;
  end;
  return value / 2;
end;

function gray_to_binary(value: word_t): word_t;
begin
  if value = 2 then
    return 3;
  elsif value = 3 then
    return 2;
  end;
  return value;
end;

-- a two-bit Gray map is its own inverse
function binary_to_gray(value: word_t): word_t;
begin
  return gray_to_binary(value);
end;

-- Called with the value before and after a source edge. The set_max_delay of one period keeps at
-- most one change of a word in flight, so only the last change can still be missed.
procedure drive(var sync: sync_t; old_value: word_t; new_value: word_t);
begin
  if old_value != new_value then
    sync.previous := old_value;
    sync.fresh := true;
  end;
end;

-- a bit may be late only if it is in flight
function late_ok(sync: sync_t; source: word_t; late: word_t): boolean;
begin
  if late = 0 then
    return true;
  end;
  if !sync.fresh then
    return false;
  end;
  for index: 0..1 do
    if bit_of(late, index) = 1 & bit_of(source, index) = bit_of(sync.previous, index) then
      return false;
    end;
  end;
  return true;
end;

procedure clock_sync(var sync: sync_t; source: word_t; late: word_t);
var
  value: word_t;
begin
  value := 0;
  for index: 0..1 do
    if bit_of(late, index) = 1 then
      value := value + bit_of(sync.previous, index) * (index + 1);
    else
      value := value + bit_of(source, index) * (index + 1);
    end;
  end;
  sync.seen := sync.first;
  sync.first := value;
  sync.fresh := false;
  undefine sync.previous;
end;

procedure settle_sync(var sync: sync_t; value: word_t);
begin
  sync.first := value;
  sync.seen := value;
  sync.fresh := false;
  undefine sync.previous;
end;

procedure advance_reset_sync(var reset_sync: 0..2; raw: bit_t);
begin
  if raw = 1 then
    reset_sync := 0;
  elsif reset_sync < 2 then
    reset_sync := reset_sync + 1;
  end;
end;

function next_phase(phase: word_t; own_reset: boolean; other_reset: boolean;
                    other_phase: word_t; other_ptr: word_t; waits_in_clear: boolean): word_t;
begin
  if phase = PHASE_RUN then
    if own_reset | other_reset | other_phase = PHASE_STOP | other_phase = PHASE_CLEAR then
      return PHASE_STOP;
    end;
  elsif phase = PHASE_STOP then
    if other_phase = PHASE_STOP | other_phase = PHASE_CLEAR then
      return PHASE_CLEAR;
    end;
  elsif phase = PHASE_CLEAR then
    if !own_reset & !other_reset
       & (!waits_in_clear | other_phase = PHASE_CLEAR | other_phase = PHASE_READY) then
      return PHASE_READY;
    end;
  else
    if own_reset | other_reset then
      return PHASE_CLEAR;
    end;
    if (other_phase = PHASE_READY & other_ptr = 0) | other_phase = PHASE_RUN then
      return PHASE_RUN;
    end;
  end;
  return phase;
end;

procedure forget_records();
begin
  for index: 0..FIFO_DEPTH - 1 do
    slot[index].valid := false;
    undefine slot[index].tag;
  end;
end;

function fifo_settled(): boolean;
begin
  return !CHECK_FIFO | (rx_phase = PHASE_RUN & core_phase = PHASE_RUN);
end;

function registers_settled(): boolean;
begin
  return !CHECK_REGISTERS | (requester = IDLE & quiet_request_done);
end;

function reg_req(): boolean;
begin
  return requester = WAITING;
end;

function reg_ack(): boolean;
begin
  return ack_out;
end;

function bridge_core_reset(): boolean;
begin
  return BRIDGE_SEES_CORE_RESET & cfg_core_reset_sync < 2;
end;

procedure count_edge(var edges: held_t);
begin
  if !isundefined(edges) then
    if edges < RESET_EDGES then
      edges := edges + 1;
    end;
  end;
end;

function held_long(edges: held_t): boolean;
begin
  return edges >= RESET_EDGES;
end;

function paced(): boolean;
begin
  return quiet | rx_reset = 1 | core_reset = 1 | cfg_reset = 1;
end;

-- clocks run at their real ratio from here on
procedure start_pacing();
begin
  if !paced() then
    if CHECK_FIFO then
      core_since_rx := 2;
    end;
    if CHECK_REGISTERS then
      core_since_cfg := 4;
    end;
  end;
end;

procedure stop_pacing();
begin
  if !paced() then
    undefine core_since_rx;
    undefine core_since_cfg;
  end;
end;

procedure go_quiet();
begin
  start_pacing();
  quiet := true;
  if CHECK_FIFO then
    rx_edges := 0;
  end;
  if CHECK_REGISTERS then
    cfg_edges := 0;
  end;
end;

function halted(): boolean;
begin
  return quiet & fifo_settled() & registers_settled();
end;

-- Power-up: both FIFO halves in any phase with any pointer, every reset asserted
ruleset start_rx_phase: word_t; start_core_phase: word_t;
        start_rx_ptr: word_t; start_core_ptr: word_t do
startstate "power-up"
begin
  undefine rx_reset_edges;
  undefine cfg_reset_edges;
  core_reset := 1;
  core_reset_sync := 0;
  core_reset_edges := 0;
  if CHECK_FIFO then
    rx_reset := 1;
    rx_reset_sync := 0;
    rx_reset_edges := 0;
  else
    rx_reset := 0;
    rx_reset_sync := 2;
  end;
  if CHECK_REGISTERS then
    cfg_reset := 1;
    cfg_reset_sync := 0;
    cfg_reset_edges := 0;
    cfg_core_reset_sync := 0;
  else
    cfg_reset := 0;
    cfg_reset_sync := 2;
    undefine cfg_core_reset_sync;
  end;

  if CHECK_FIFO then
    rx_phase := start_rx_phase;
    rx_ptr := start_rx_ptr;
    core_phase := start_core_phase;
    core_ptr := start_core_ptr;
  else
    rx_phase := PHASE_RUN;
    rx_ptr := 0;
    core_phase := PHASE_RUN;
    core_ptr := 0;
  end;
  settle_sync(core_phase_at_rx, core_phase);
  settle_sync(core_reset_at_rx, core_reset);
  settle_sync(core_ptr_at_rx, core_ptr);
  settle_sync(rx_phase_at_core, rx_phase);
  settle_sync(rx_reset_at_core, rx_reset);
  settle_sync(rx_ptr_at_core, rx_ptr);
  forget_records();
  written := 0;
  taken := 0;

  requester := IDLE;
  request_done := false;
  access_owed := false;
  req_level := 0;
  held := false;
  ack_out := false;
  settle_sync(ack_at_cfg, 0);
  loaded_current := false;
  loaded_epoch := 0;
  loaded_done := false;
  loaded_ended := false;
  selected := 0;
  ack_level := 0;
  settle_sync(req_at_core, 0);

  quiet := false;
  quiet_request_done := false;
  core_since_rx := 2;
  core_since_cfg := 4;
  if !CHECK_FIFO then
    undefine core_since_rx;
  end;
  if !CHECK_REGISTERS then
    undefine core_since_cfg;
  end;
  undefine rx_edges;
  undefine cfg_edges;
end;
end;

-- Resets

rule "assert rst_rx_n"
  CHECK_FIFO & !quiet & rx_reset = 0
==>
begin
  start_pacing();
  drive(rx_reset_at_core, rx_reset, 1);
  rx_reset := 1;
  if RX_RESET_AT_ONCE then
    rx_reset_sync := 0;
  end;
  rx_reset_edges := 0;
end;

rule "assert rst_core_n"
  !quiet & core_reset = 0
==>
begin
  start_pacing();
  drive(core_reset_at_rx, core_reset, 1);
  core_reset := 1;
  core_reset_sync := 0;
  core_reset_edges := 0;
  if CHECK_REGISTERS then
    cfg_core_reset_sync := 0;
    if requester = WAITING & !reg_ack() then
      access_owed := true;
    end;
  end;
end;

rule "assert rst_cfg_n"
  CHECK_REGISTERS & !quiet & cfg_reset = 0
==>
begin
  start_pacing();
  cfg_reset := 1;
  cfg_reset_sync := 0;
  cfg_reset_edges := 0;
  requester := IDLE;
  request_done := false;
  access_owed := false;
  if loaded_current then
    loaded_ended := true;
  end;
  loaded_current := false;
end;

-- A release either leaves more resets to come or is the last one, after which both clocks run
-- at their real ratio and the response bounds are checked.
ruleset last: boolean do

rule "release rst_rx_n"
  !quiet & rx_reset = 1 & (last -> core_reset = 0 & cfg_reset = 0)
  & held_long(rx_reset_edges)
==>
begin
  undefine rx_reset_edges;
  drive(rx_reset_at_core, rx_reset, 0);
  rx_reset := 0;
  if last then
    go_quiet();
  end;
  stop_pacing();
end;

rule "release rst_core_n"
  !quiet & core_reset = 1 & (last -> rx_reset = 0 & cfg_reset = 0)
  & held_long(core_reset_edges)
==>
begin
  undefine core_reset_edges;
  drive(core_reset_at_rx, core_reset, 0);
  core_reset := 0;
  if last then
    go_quiet();
  end;
  stop_pacing();
end;

rule "release rst_cfg_n"
  !quiet & cfg_reset = 1 & (last -> rx_reset = 0 & core_reset = 0)
  & held_long(cfg_reset_edges)
==>
begin
  undefine cfg_reset_edges;
  cfg_reset := 0;
  if last then
    go_quiet();
  end;
  stop_pacing();
end;

end;

-- Record FIFO write half

ruleset late_phase: word_t; late_reset: bit_t; late_ptr: word_t; beat: boolean do
rule "rx_clk edge"
  CHECK_FIFO & !halted()
  & (paced() -> core_since_rx >= 2)
  & late_ok(core_phase_at_rx, core_phase, late_phase)
  & late_ok(core_reset_at_rx, core_reset, late_reset)
  & late_ok(core_ptr_at_rx, core_ptr, late_ptr)
==>
var
  next: word_t;
  next_ptr: word_t;
  write_binary: word_t;
  read_binary: word_t;
  index: 0..FIFO_DEPTH - 1;
begin
  next := next_phase(rx_phase, rx_reset_sync < 2, core_reset_at_rx.seen = 1,
                     core_phase_at_rx.seen, core_ptr_at_rx.seen, WRITE_WAITS_IN_CLEAR);
  next_ptr := rx_ptr;

  -- write a record unless full
  if rx_phase = PHASE_RUN & next = PHASE_RUN & beat then
    write_binary := gray_to_binary(rx_ptr);
    read_binary := gray_to_binary(core_ptr_at_rx.seen);
    if (write_binary + 4 - read_binary) % 4 < FIFO_DEPTH then
      index := write_binary % FIFO_DEPTH;
      assert !slot[index].valid "record overwritten before it was read";
      slot[index].valid := true;
      slot[index].tag := written;
      written := (written + 1) % 4;
      next_ptr := binary_to_gray((write_binary + 1) % 4);
    end;
  end;

  -- Hold the pointer at zero in CLEAR, not only on the way in from STOP. A half can power up
  -- in READY or CLEAR with any pointer.
  if next = PHASE_CLEAR then
    next_ptr := 0;
    if rx_phase != PHASE_CLEAR then
      written := 0;
      forget_records();
    end;
  end;

  drive(rx_phase_at_core, rx_phase, next);
  drive(rx_ptr_at_core, rx_ptr, next_ptr);
  rx_phase := next;
  rx_ptr := next_ptr;
  clock_sync(core_phase_at_rx, core_phase, late_phase);
  clock_sync(core_reset_at_rx, core_reset, late_reset);
  clock_sync(core_ptr_at_rx, core_ptr, late_ptr);
  advance_reset_sync(rx_reset_sync, rx_reset);
  count_edge(rx_reset_edges);
  if !CHECK_REGISTERS then
    count_edge(core_reset_edges);
  end;

  if paced() then
    core_since_rx := 0;
  end;
  if quiet then
    if !fifo_settled() then
      assert rx_edges < READY_RX_EDGES "FIFO halves not back in RUN in time";
      rx_edges := rx_edges + 1;
    end;
  end;
end;
end;

-- core_clk: FIFO read half and register file

ruleset late_phase: word_t; late_reset: bit_t; late_ptr: word_t; late_req: word_t; pop: boolean do
rule "core_clk edge"
  !halted()
  & (paced() & CHECK_FIFO -> core_since_rx < 3)
  & (paced() & CHECK_REGISTERS -> core_since_cfg < 6)
  & late_ok(rx_phase_at_core, rx_phase, late_phase)
  & late_ok(rx_reset_at_core, rx_reset, late_reset)
  & late_ok(rx_ptr_at_core, rx_ptr, late_ptr)
  & late_ok(req_at_core, req_level + 2 * loaded_epoch, late_req)
  & late_req != 2
  & (pop -> CHECK_FIFO)
==>
var
  core_in_reset: boolean;
  next: word_t;
  next_ptr: word_t;
  read_binary: word_t;
  index: 0..FIFO_DEPTH - 1;
  level_seen: bit_t;
  epoch_seen: bit_t;
begin
  core_in_reset := core_reset_sync < 2;

  if CHECK_FIFO then
    next := next_phase(core_phase, core_in_reset, rx_reset_at_core.seen = 1,
                       rx_phase_at_core.seen, rx_ptr_at_core.seen, true);
    next_ptr := core_ptr;

    -- pop the head unless empty
    if core_phase = PHASE_RUN & next = PHASE_RUN & pop & core_ptr != rx_ptr_at_core.seen then
      read_binary := gray_to_binary(core_ptr);
      index := read_binary % FIFO_DEPTH;
      assert slot[index].valid "record read that was not written since both halves cleared";
      assert slot[index].tag = taken "record out of order";
      slot[index].valid := false;
      undefine slot[index].tag;
      taken := (taken + 1) % 4;
      next_ptr := binary_to_gray((read_binary + 1) % 4);
    end;

    if next = PHASE_CLEAR then
      next_ptr := 0;
      if core_phase != PHASE_CLEAR then
        taken := 0;
        forget_records();
      end;
    end;

    drive(core_phase_at_rx, core_phase, next);
    drive(core_ptr_at_rx, core_ptr, next_ptr);
    core_phase := next;
    core_ptr := next_ptr;
    clock_sync(rx_phase_at_core, rx_phase, late_phase);
    clock_sync(rx_reset_at_core, rx_reset, late_reset);
    clock_sync(rx_ptr_at_core, rx_ptr, late_ptr);
  end;

  -- Register access in two cycles. The first writes and decodes the address, the second takes
  -- the read data and raises the acknowledgment level.
  if CHECK_REGISTERS then
    level_seen := req_at_core.seen % 2;
    epoch_seen := req_at_core.seen / 2;
    if core_in_reset then
      if CORE_RESET_CLEARS_ACK then
        selected := 0;
        drive(ack_at_cfg, ack_level, 0);
        ack_level := 0;
      end;
    else
      if level_seen = 1 & selected = 0 then
        assert epoch_seen = loaded_epoch "held request sampled while it may change";
        assert !reg_ack() "access repeated under reg_ack";
        -- A request that ended without reg_ack can be carried out twice. A core reset can clear
        -- its acknowledgment before the bridge sees it, and the level stays up until it does.
        assert !loaded_done | (loaded_current & requester = WAITING) | loaded_ended
               "access repeated after its reg_ack";
        loaded_done := true;
        if loaded_current then
          request_done := true;
          access_owed := false;
        end;
      end;
      drive(ack_at_cfg, ack_level, level_seen * selected);
      ack_level := level_seen * selected;
      selected := level_seen;
    end;
    clock_sync(req_at_core, req_level + 2 * loaded_epoch, late_req);
  end;

  advance_reset_sync(core_reset_sync, core_reset);

  if paced() then
    if CHECK_FIFO then
      core_since_rx := core_since_rx + 1;
    end;
    if CHECK_REGISTERS then
      core_since_cfg := core_since_cfg + 1;
    end;
  end;
end;
end;

-- cfg_clk: requester and bridge
-- The requester may drop reg_req before reg_ack, but only before the last release, so that the
-- response bound after it counts a request that is held to its end.

ruleset late_ack: bit_t; start: boolean; give_up: boolean do
rule "cfg_clk edge"
  CHECK_REGISTERS & !halted()
  & (paced() -> core_since_cfg >= 4)
  & late_ok(ack_at_cfg, ack_level, late_ack)
  & (start -> requester = IDLE & cfg_reset = 0)
  & (give_up -> requester = WAITING & cfg_reset = 0 & !quiet)
==>
var
  req_pin: boolean;
  ack_pin: boolean;
  ack_seen: boolean;
  core_reset_seen: boolean;
  take: boolean;
  answer: boolean;
  keep: boolean;
  old_word: word_t;
begin
  req_pin := reg_req();
  ack_pin := reg_ack();
  ack_seen := ack_at_cfg.seen = 1;
  core_reset_seen := bridge_core_reset();
  old_word := req_level + 2 * loaded_epoch;

  -- requester, idle while rst_cfg_n is asserted
  if cfg_reset = 0 then
    if requester = WAITING & ack_pin then
      assert request_done "false acknowledgment";
      assert !access_owed "request acknowledged without an access after the core reset";
      requester := DONE;
      if quiet then
        quiet_request_done := true;
      end;
    elsif requester = WAITING & give_up then
      requester := DONE;
      if loaded_current then
        loaded_ended := true;
      end;
    elsif requester = DONE & !ack_pin then
      requester := IDLE;
    elsif requester = IDLE then
      assert !ack_pin "acknowledgment without a request";
      if start then
        requester := WAITING;
        request_done := false;
        access_owed := false;
        loaded_current := false;
        if quiet then
          cfg_edges := 0;
        end;
      end;
    end;
  end;

  -- bridge, from the pins as they were before the edge
  if cfg_reset_sync < 2 then
    req_level := 0;
    held := false;
    ack_out := false;
  else
    take := req_level = 0 & req_pin & (!TAKE_AFTER_ACK_LOW | !ack_seen) & !ack_out;
    answer := req_level = 1 & ack_seen & held & req_pin & !core_reset_seen;
    if KEEP_ONLY_HELD then
      keep := KEEP_LEVEL_IN_CORE_RESET & core_reset_seen & held & req_pin;
    else
      keep := KEEP_LEVEL_IN_CORE_RESET & core_reset_seen;
    end;
    if take then
      req_level := 1;
      loaded_current := requester = WAITING;
      loaded_epoch := 1 - loaded_epoch;
      loaded_done := false;
      loaded_ended := requester != WAITING;
    elsif req_level = 1 & ack_seen & !answer & !keep then
      req_level := 0;
    end;
    if take then
      held := true;
    elsif !req_pin then
      held := false;
    end;
    ack_out := answer;
  end;

  drive(req_at_core, old_word, req_level + 2 * loaded_epoch);
  clock_sync(ack_at_cfg, ack_level, late_ack);
  advance_reset_sync(cfg_reset_sync, cfg_reset);
  advance_reset_sync(cfg_core_reset_sync, core_reset);
  if CFG_RESET_STAGES = 1 & cfg_reset = 0 then
    cfg_reset_sync := 2;
  end;
  count_edge(core_reset_edges);
  count_edge(cfg_reset_edges);

  if paced() then
    core_since_cfg := 0;
  end;
  if quiet & requester != IDLE then
    assert cfg_edges < ACK_CFG_EDGES "register request not completed in time";
    cfg_edges := cfg_edges + 1;
  end;
end;
end;

-- reg_ack falls at the first cfg_clk edge of a reset
invariant "reg_ack low in a reset"
  CHECK_REGISTERS
  & ((core_reset = 1 & core_reset_edges > 0) | (cfg_reset = 1 & cfg_reset_edges > 0))
  -> !reg_ack();

-- Everything settled after the last release. Later states are those of a run without resets,
-- which the exploration before the release already covers.
rule "settled"
  halted()
==>
begin
end;
