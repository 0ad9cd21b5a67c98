-- Flow-table pipeline against a table updated in grant order

const
  -- Either any grant that keeps the bank rules, to check the data, or the arbiter with its
  -- FIFO heads, to check progress. Set by the Makefile.
  ANY_GRANT: true;

  PORTS: 2;
  BANKS: 2;
  WAYS: 2;
  FINGERPRINTS: 3;

  -- Keys are three fingerprints in bank 0, so that a row overflows, and one in bank 1,
  -- which is there for the bank rules of the arbiter.
  KEYS: 4;
  MAX_AGE: 1;
  EXPIRY_AGE: 1;
  MAX_COUNT: 1;

  -- cycles of the clear after reset, one per row
  CLEAR_CYCLES: 1;

  -- cycles that a head may wait for its grant
  MAX_WAIT: 6;

  -- read distances that C forwards from (U, S and W registers)
  FORWARD_U: true;
  FORWARD_S: true;
  FORWARD_W: true;

  -- cycles from grant to the last stage kept (W register)
  DEPTH: 7;

type
  port_t: 0..PORTS - 1;
  bank_t: 0..BANKS - 1;
  way_t: 0..WAYS - 1;
  fingerprint_t: 0..FINGERPRINTS - 1;
  stage_t: 1..DEPTH;

  entry_t: record
    valid: boolean;
    fingerprint: fingerprint_t;
    age: 0..MAX_AGE;
    count: 0..MAX_COUNT;
  end;

  row_t: array [way_t] of entry_t;

  head_t: record
    valid: boolean;
    bank: bank_t;
    fingerprint: fingerprint_t;
  end;

  kind_t: enum { LOOKUP, AGING };

  -- One operation, by cycles since its grant: 1 R, 2 D, 3 C, 4 U, 5 S, 6 W, 7 W register.
  -- The row is the one read up to C and the updated one after it. The W register holds
  -- exactly the row just written, so C takes it from the SRAM.
  operation_t: record
    valid: boolean;
    kind: kind_t;
    port: port_t;
    bank: bank_t;
    fingerprint: fingerprint_t;
    row: row_t;
  end;

var
  sram: array [bank_t] of row_t;
  reference: array [bank_t] of row_t;
  pipe: array [stage_t] of operation_t;
  head: array [port_t] of head_t;
  wait: array [port_t] of 0..MAX_WAIT;
  visit_pending: array [bank_t] of boolean;
  last_port: port_t;
  last_bank: bank_t;
  clearing: 0..CLEAR_CYCLES;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  entry.fingerprint := 0;
  entry.age := 0;
  entry.count := 0;
end;

procedure clear_row(var row: row_t);
begin
  for way: way_t do
    clear_entry(row[way]);
  end;
end;

procedure clear_operation(var operation: operation_t);
begin
  operation.valid := false;
  undefine operation.kind;
  undefine operation.port;
  undefine operation.bank;
  undefine operation.fingerprint;
  undefine operation.row;
end;

-- record: hit, else the lowest free way, else the oldest (lowest among equals)
function apply_record(row: row_t; fingerprint: fingerprint_t): row_t;
var
  result: row_t;
  chosen: way_t;
  found: boolean;
begin
  result := row;
  found := false;
  for way: way_t do
    if !found & row[way].valid & row[way].fingerprint = fingerprint then
      chosen := way;
      found := true;
    end;
  end;
  if found then
    result[chosen].age := 0;
    if result[chosen].count < MAX_COUNT then
      result[chosen].count := result[chosen].count + 1;
    end;
    return result;
  end;

  for way: way_t do
    if !found & !row[way].valid then
      chosen := way;
      found := true;
    end;
  end;
  if !found then
    chosen := 0;
    for way: way_t do
      if row[way].age > row[chosen].age then
        chosen := way;
      end;
    end;
  end;
  result[chosen].valid := true;
  result[chosen].fingerprint := fingerprint;
  result[chosen].age := 0;
  result[chosen].count := 1;
  return result;
end;

-- aging visit: every valid way ages, then the lowest expired way is removed
function apply_visit(row: row_t): row_t;
var
  result: row_t;
  expired: boolean;
begin
  result := row;
  for way: way_t do
    if result[way].valid & result[way].age < MAX_AGE then
      result[way].age := result[way].age + 1;
    end;
  end;
  expired := false;
  for way: way_t do
    if !expired & result[way].valid & result[way].age >= EXPIRY_AGE then
      clear_entry(result[way]);
      expired := true;
    end;
  end;
  return result;
end;

function apply(operation: operation_t; row: row_t): row_t;
begin
  if operation.kind = LOOKUP then
    return apply_record(row, operation.fingerprint);
  end;
  return apply_visit(row);
end;

function same_bank(stage: stage_t; bank: bank_t): boolean;
begin
  return pipe[stage].valid & pipe[stage].bank = bank;
end;

-- arbiter bank rules
function bank_free(bank: bank_t): boolean;
begin
  return clearing = 0 & !same_bank(1, bank) & !same_bank(5, bank);
end;

function eligible(port: port_t): boolean;
begin
  return head[port].valid & bank_free(head[port].bank)
         & !(pipe[1].valid & pipe[1].kind = LOOKUP & pipe[1].port = port);
end;

function preferred(port: port_t): boolean;
begin
  return eligible(port) & same_bank(2, head[port].bank);
end;

function key_bank(key: 0..KEYS - 1): bank_t;
begin
  if key < FINGERPRINTS then
    return 0;
  end;
  return 1;
end;

function key_fingerprint(key: 0..KEYS - 1): fingerprint_t;
begin
  if key < FINGERPRINTS then
    return key;
  end;
  return 0;
end;

procedure reset_table();
begin
  for stage: stage_t do
    clear_operation(pipe[stage]);
  end;
  for bank: bank_t do
    clear_row(reference[bank]);
    visit_pending[bank] := false;
  end;
  for port: port_t do
    head[port].valid := false;
    undefine head[port].bank;
    undefine head[port].fingerprint;
    undefine wait[port];
  end;
  clearing := CLEAR_CYCLES;
end;

ruleset start_row_0: 0..2; start_row_1: 0..1 do
startstate "reset with any table contents"
begin
  for bank: bank_t do
    clear_row(sram[bank]);
  end;
  if start_row_0 > 0 then
    sram[0][0].valid := true;
    sram[0][0].fingerprint := start_row_0 - 1;
  end;
  if start_row_1 > 0 then
    sram[1][1].valid := true;
    sram[1][1].fingerprint := start_row_1 - 1;
  end;
  reset_table();
  last_port := 0;
  last_bank := 0;
end;
end;

-- R, C and W of one cycle
procedure run_stages();
var
  bank: bank_t;
  source: row_t;
  updated: row_t;
  expected: row_t;
begin
  -- R: read
  if pipe[1].valid then
    assert !same_bank(6, pipe[1].bank) "read and write of one bank in one cycle";
    pipe[1].row := sram[pipe[1].bank];
  end;

  -- C: forward from the youngest match, update, compare with the reference
  if pipe[3].valid then
    bank := pipe[3].bank;
    source := pipe[3].row;
    if FORWARD_U & same_bank(5, bank) then
      source := pipe[5].row;
    elsif FORWARD_S & same_bank(6, bank) then
      source := pipe[6].row;
    elsif FORWARD_W & same_bank(7, bank) then
      source := sram[bank];
    end;
    updated := apply(pipe[3], source);
    expected := apply(pipe[3], reference[bank]);
    assert updated = expected "operation did not see the table as granted before it";
    reference[bank] := expected;
    pipe[3].row := updated;
    undefine pipe[3].kind;
    undefine pipe[3].fingerprint;
  end;

  -- W: write
  if pipe[6].valid then
    sram[pipe[6].bank] := pipe[6].row;
  end;
end;

procedure clear_step();
begin
  if clearing > 0 then
    for bank: bank_t do
      clear_row(sram[bank]);
    end;
    clearing := clearing - 1;
  end;
end;

procedure advance(granted: operation_t);
begin
  for stage: 2..DEPTH do
    pipe[DEPTH + 2 - stage] := pipe[DEPTH + 1 - stage];
  end;
  pipe[1] := granted;
  undefine pipe[2].port;
  undefine pipe[7].row;
end;

-- Data: any record or visit that the bank rules allow may be granted in a cycle, which
-- covers every order that the arbiter can choose.
ruleset choice: 0..KEYS + BANKS; core_reset: boolean do
rule "core_clk cycle, any grant"
  ANY_GRANT
  & (choice > 0 & choice <= KEYS -> bank_free(key_bank(choice - 1)))
  & (choice > KEYS -> bank_free(choice - KEYS - 1))
==>
var
  granted: operation_t;
begin
  run_stages();
  if core_reset then
    reset_table();
  else
    clear_step();
    clear_operation(granted);
    if choice > 0 then
      granted.valid := true;
      granted.port := 0;
      if choice <= KEYS then
        granted.kind := LOOKUP;
        granted.bank := key_bank(choice - 1);
        granted.fingerprint := key_fingerprint(choice - 1);
      else
        granted.kind := AGING;
        granted.bank := choice - KEYS - 1;
      end;
    end;
    advance(granted);
  end;
end;
end;

-- Progress: the arbiter over two FIFO heads and the pending visits. A head may arrive at an
-- empty port, and a tick asks for a visit of every bank. Heads use one key a bank, since
-- the grant order does not depend on the fingerprint.
ruleset arrival_0: 0..KEYS; arrival_1: 0..KEYS; tick: boolean; core_reset: boolean do
rule "core_clk cycle, arbiter"
  !ANY_GRANT
  & (arrival_0 > 0 -> !head[0].valid & (arrival_0 = 1 | arrival_0 = KEYS))
  & (arrival_1 > 0 -> !head[1].valid & (arrival_1 = 1 | arrival_1 = KEYS))
==>
var
  granted: operation_t;
  port: port_t;
  bank: bank_t;
  found: boolean;
begin
  run_stages();
  if core_reset then
    reset_table();
  else
    clear_step();

    -- preferred heads first, round-robin from the port after the last grant
    clear_operation(granted);
    found := false;
    for offset: 1..PORTS do
      port := (last_port + offset) % PORTS;
      if !found & preferred(port) then
        found := true;
        granted.port := port;
      end;
    end;
    for offset: 1..PORTS do
      port := (last_port + offset) % PORTS;
      if !found & eligible(port) then
        found := true;
        granted.port := port;
      end;
    end;
    if found then
      port := granted.port;
      granted.valid := true;
      granted.kind := LOOKUP;
      granted.bank := head[port].bank;
      granted.fingerprint := head[port].fingerprint;
      last_port := port;
      head[port].valid := false;
      undefine head[port].bank;
      undefine head[port].fingerprint;
      undefine wait[port];
    else
      -- idle slot: a pending visit of a free bank, round-robin over the banks
      for offset: 1..BANKS do
        bank := (last_bank + offset) % BANKS;
        if !found & visit_pending[bank] & bank_free(bank) then
          found := true;
          granted.valid := true;
          granted.kind := AGING;
          granted.bank := bank;
          last_bank := bank;
          visit_pending[bank] := false;
        end;
      end;
    end;

    -- heads that were passed over
    for port_index: port_t do
      if head[port_index].valid then
        assert wait[port_index] < MAX_WAIT "head not granted in time";
        wait[port_index] := wait[port_index] + 1;
      end;
    end;

    advance(granted);

    -- new heads and ticks
    if arrival_0 > 0 then
      head[0].valid := true;
      head[0].bank := key_bank(arrival_0 - 1);
      head[0].fingerprint := key_fingerprint(arrival_0 - 1);
      wait[0] := 0;
    end;
    if arrival_1 > 0 then
      head[1].valid := true;
      head[1].bank := key_bank(arrival_1 - 1);
      head[1].fingerprint := key_fingerprint(arrival_1 - 1);
      wait[1] := 0;
    end;
    if tick then
      for bank_index: bank_t do
        visit_pending[bank_index] := true;
      end;
    end;
  end;
end;
end;

-- A bank with nothing in flight holds what the reference holds
invariant "table matches the reference when idle"
  clearing = 0 ->
  forall bank: bank_t do
    (forall stage: 1..6 do !same_bank(stage, bank) end) -> sram[bank] = reference[bank]
  end;

-- one entry per key
invariant "single entry per key"
  forall bank: bank_t do
    forall way: way_t do
      forall other: way_t do
        (way != other & sram[bank][way].valid & sram[bank][other].valid)
          -> sram[bank][way].fingerprint != sram[bank][other].fingerprint
      end
    end
  end;
