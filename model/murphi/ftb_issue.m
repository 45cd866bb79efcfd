-- SIZES
const
  LAYERS : 1;
  RESIDENT_ROWS : 4;
  SUBBANKS : 2;
  WORDS : 2;
  CONSUMERS : 2;
  PORTS : 2;

  -- LIMITS
  WAIT_LIMIT : 2;              -- cycles that a competing read may lose
  WRITE_WAIT_LIMIT : 3;        -- one more behind a deferred pair
  RETURN_EDGES : 3;            -- from a read's grant to rdN_valid
  READ_LATENCY_LIMIT : 7;
  CREDIT_LATENCY_LIMIT : 5;

  -- Rows that the sequencer may write beyond its credits. The write
  -- interlock must hold them until their slots are freed.
  OVERDRAFT : 1;

  -- Setting this to true checks release order where the scoreboard sees the
  -- releases instead of where the ports accept them.
  ORDER_CHECK_AT_GRANT : false;

  -- Setting this to false lets a release compete while an older read of its
  -- row waits on the other port.
  RELEASE_DEFERS : true;

  -- Setting this to false moves a pointer only at a conflict, even while a
  -- release defers in that sub-bank.
  DEFERRAL_MOVES_POINTER : true;

type
  Layer : 0..LAYERS-1;
  Slot : 0..RESIDENT_ROWS-1;
  Word : 0..WORDS-1;
  Consumer : 0..CONSUMERS-1;
  Port : 0..PORTS-1;
  SubBank : 0..SUBBANKS-1;
  Requester : 0..PORTS;        -- 0 the write register, N+1 read port N
  Generation : 0..1;           -- row count of a slot modulo 2
  Count : 0..RESIDENT_ROWS;
  Balance : -OVERDRAFT..RESIDENT_ROWS;
  Wait : 0..WRITE_WAIT_LIMIT;
  Age : 0..CREDIT_LATENCY_LIMIT - 1;
  Delay : 0..READ_LATENCY_LIMIT - RETURN_EDGES - 1;
  Freed : 0..PORTS;

  -- What the sequencer presents on a port: nothing, the next release of a
  -- consumer and layer, or a halo read of a row.
  Request : 0..CONSUMERS * LAYERS + RESIDENT_ROWS;

  -- Generations ride along for checking and are not in the block.
  WriteRegister : record
    valid : boolean;
    layer : Layer;
    slot : Slot;
    word : Word;
    eligible : boolean;
    wait : Wait;               -- cycles lost while eligible
    generation : Generation;
  end;

  ReadRegister : record
    valid : boolean;
    layer : Layer;
    slot : Slot;
    consumer : Consumer;
    release : boolean;
    eligible : boolean;
    wait : Wait;
    delay : Delay;             -- cycles waiting for the row's last word or deferring
    defers : boolean;
    generation : Generation;
  end;

var
  -- WRITE STAGE
  write_register : WriteRegister;
  word_pointer : array [Layer] of Word;
  slot_pointer : array [Layer] of Slot;
  generation : array [Layer] of Generation;

  -- READ PORTS
  head : array [Port] of ReadRegister;

  -- ARBITER
  pointer : array [SubBank] of Requester;
  write_ready : boolean;
  read_ready : array [Port] of boolean;

  -- SCOREBOARD AND CREDITS
  resident : array [Layer] of array [Slot] of boolean;
  mask : array [Layer] of array [Slot] of array [Consumer] of boolean;
  count_slot : array [Layer] of Slot;          -- oldest completed row not yet counted
  uncounted : array [Layer] of Count;          -- completed rows not yet counted
  age : array [Layer] of array [Slot] of Age;  -- edges since the row's last release
  cr_count : array [Layer] of Freed;
  granted_release : array [Consumer] of array [Layer] of Slot;

  -- SEQUENCER
  credit : array [Layer] of Balance;
  owed : array [Consumer] of array [Layer] of array [Slot] of boolean;

  -- MEMORY CONTENTS
  stored : array [Layer] of array [Slot] of Generation;
  complete : array [Layer] of array [Slot] of boolean;

-- CONFIGURATION
-- Both consumers read layer 0. Only consumer 1 reads a row more than once,
-- as for a halo.
const
  HALO_CONSUMER : 1;
  HALO_LAYER : 0;

function reads(c : Consumer; l : Layer) : boolean;
begin
  return l = 0;
end;

-- TRANSLATION
-- Slots 0 and 1 share sub-bank 0, and slots 2 and 3 sub-bank 1. The word
-- after a row's last word can then meet the reads of that row, as a word of
-- another layer can in the block.
function subbank(l : Layer; s : Slot) : SubBank;
begin
  return ((l * RESIDENT_ROWS + s) / 2) % SUBBANKS;
end;

-- HELPERS
procedure clear_write(var r : WriteRegister);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var r : ReadRegister);
begin
  undefine r;
  r.valid := false;
end;

-- Generation of the newest row transferred into slot s.
function row_generation(l : Layer; s : Slot) : Generation;
begin
  if s < slot_pointer[l] then
    return generation[l];
  else
    return 1 - generation[l];
  end;
end;

-- Oldest slot that consumer c still has to release, or RESIDENT_ROWS.
function oldest_owed(c : Consumer; l : Layer) : 0..RESIDENT_ROWS;
var
  s : Slot;
begin
  for k : 0..RESIDENT_ROWS-1 do
    s := (slot_pointer[l] + k) % RESIDENT_ROWS;
    if owed[c][l][s] then
      return s;
    end;
  end;
  return RESIDENT_ROWS;
end;

function holds_last_word(l : Layer; s : Slot) : boolean;
begin
  return write_register.valid & write_register.layer = l & write_register.slot = s
         & write_register.word = WORDS - 1;
end;

-- Rows that hold a credit and are not yet resident.
function unfinished(l : Layer) : Count;
var
  n : Count;
begin
  n := 0;
  if word_pointer[l] != 0 then
    n := n + 1;
  end;
  if write_register.valid & write_register.layer = l & write_register.word = WORDS - 1 then
    n := n + 1;
  end;
  return n;
end;

-- ARBITRATION
function requesting(r : Requester) : boolean;
begin
  if r = 0 then
    return write_register.valid & write_register.eligible;
  end;
  return head[r - 1].valid & head[r - 1].eligible & !head[r - 1].defers;
end;

function bank_of(r : Requester) : SubBank;
begin
  if r = 0 then
    return subbank(write_register.layer, write_register.slot);
  end;
  return subbank(head[r - 1].layer, head[r - 1].slot);
end;

-- First requester of the sub-bank at or after its pointer.
function granted_to(r : Requester) : boolean;
var
  b : SubBank;
  other : Requester;
begin
  if !requesting(r) then
    return false;
  end;
  b := bank_of(r);
  for k : 0..PORTS do
    other := (pointer[b] + k) % (PORTS + 1);
    if requesting(other) & bank_of(other) = b then
      return other = r;
    end;
  end;
  return false;
end;

function contended(b : SubBank) : boolean;
var
  n : 0..PORTS + 1;
begin
  n := 0;
  for r : Requester do
    if requesting(r) & bank_of(r) = b then
      n := n + 1;
    end;
  end;
  return n > 1;
end;

-- READIES
-- The readies depend on registers only. They are kept with the state so
-- that the many instances of the edge rule need not arbitrate again.
procedure set_readies();
begin
  write_ready := !write_register.valid | granted_to(0);
  for p : Port do
    read_ready[p] := !head[p].valid | granted_to(p + 1);
  end;
end;

-- A freed slot that no head reads any more holds nothing of interest.
-- Forgetting its contents keeps the state space small.
procedure forget(l : Layer; s : Slot);
begin
  if !resident[l][s] & complete[l][s]
     & !(exists p : Port do head[p].valid & head[p].layer = l & head[p].slot = s end) then
    undefine stored[l][s];
    complete[l][s] := false;
  end;
end;

-- REQUEST CODES
function is_release(q : Request) : boolean;
begin
  return q >= 1 & q <= CONSUMERS * LAYERS;
end;

function request_consumer(q : Request) : Consumer;
begin
  if is_release(q) then
    return (q - 1) / LAYERS;
  end;
  return HALO_CONSUMER;
end;

function request_layer(q : Request) : Layer;
begin
  if is_release(q) then
    return (q - 1) % LAYERS;
  end;
  return HALO_LAYER;
end;

function request_slot(q : Request) : Slot;
begin
  if is_release(q) then
    return oldest_owed(request_consumer(q), request_layer(q));
  end;
  return q - 1 - CONSUMERS * LAYERS;
end;

-- A legal request of the sequencer at this edge. Both ports may read one
-- row at the same edge, but a consumer releases one row of a layer at a time.
function legal(q : Request; other : Request) : boolean;
begin
  if q = 0 then
    return true;
  end;
  if is_release(q) then
    return reads(request_consumer(q), request_layer(q))
           & oldest_owed(request_consumer(q), request_layer(q)) != RESIDENT_ROWS
           & q != other;
  end;
  return owed[HALO_CONSUMER][HALO_LAYER][request_slot(q)];
end;

-- INITIAL STATE
startstate "reset"
begin
  clear_write(write_register);
  for l : Layer do
    word_pointer[l] := 0;
    slot_pointer[l] := 0;
    generation[l] := 0;
    cr_count[l] := 0;
    count_slot[l] := 0;
    uncounted[l] := 0;
    credit[l] := RESIDENT_ROWS;
    for s : Slot do
      resident[l][s] := false;
      undefine age[l][s];
      for c : Consumer do
        mask[l][s][c] := false;
        owed[c][l][s] := false;
      end;
      undefine stored[l][s];
      complete[l][s] := false;
    end;
    for c : Consumer do
      if ORDER_CHECK_AT_GRANT then
        granted_release[c][l] := 0;
      else
        undefine granted_release[c][l];
      end;
    end;
  end;
  for p : Port do
    clear_read(head[p]);
  end;
  for b : SubBank do
    pointer[b] := 0;
  end;
  set_readies();
end;

-- CLOCK EDGE
-- One rule is one edge. Its parameters are what the compute array and the
-- sequencer present in the cycle before it: a word for layer new_write (none
-- when LAYERS) and a request on each read port.
ruleset new_write : 0..LAYERS; request0 : Request; request1 : Request do
  rule "clock edge"
    legal(request0, request1) & legal(request1, request0)
    & (request0 = 0 | read_ready[0])
    & (request1 = 0 | read_ready[1])
    & (new_write = LAYERS
       | write_ready
         & (word_pointer[new_write] != 0 | credit[new_write] + cr_count[new_write] > -OVERDRAFT))
  ==>
  var
    granted : array [Requester] of boolean;
    ordered : array [Port] of boolean;
    request : array [Port] of Request;
    freeing : array [Layer] of array [Slot] of boolean;
    counted : array [Layer] of Freed;
    old_write : WriteRegister;
    l : Layer;
    s : Slot;
    c : Consumer;
    other : Port;
    waiting : boolean;
    keep : boolean;
  begin
    request[0] := request0;
    request[1] := request1;
    old_write := write_register;

    -- ARBITRATION
    -- A deferring release counts as a requester of its sub-bank, so every
    -- grant there moves the pointer. While port 0 defers with the pointer at
    -- port 0, the pointer stays, so port 0 keeps the turn it gave up.
    for r : Requester do
      granted[r] := granted_to(r);
    end;
    for b : SubBank do
      waiting := exists p : Port do head[p].valid & head[p].defers & bank_of(p + 1) = b end;
      keep := head[0].valid & head[0].defers & bank_of(1) = b & pointer[b] = 1;
      if (contended(b) | DEFERRAL_MOVES_POINTER & waiting) & !keep then
        for r : Requester do
          if granted[r] & bank_of(r) = b then
            pointer[b] := (r + 1) % (PORTS + 1);
          end;
        end;
      end;
    end;

    -- FREED ROWS
    for l2 : Layer do
      for s2 : Slot do
        freeing[l2][s2] := resident[l2][s2] & forall k : Consumer do !mask[l2][s2][k] end;
      end;
    end;

    -- WRITE GRANT
    if granted[0] then
      l := write_register.layer;
      s := write_register.slot;
      if resident[l][s] then
        error "write reaches a resident slot";
      end;
      for p : Port do
        if head[p].valid & head[p].layer = l & head[p].slot = s
           & head[p].generation != write_register.generation then
          error "write reaches a slot before a read of its earlier row";
        end;
      end;
      for k : Consumer do
        if owed[k][l][s] & row_generation(l, s) != write_register.generation then
          error "write reaches a slot that a consumer still holds";
        end;
      end;

      if write_register.word = 0 then
        stored[l][s] := write_register.generation;
        complete[l][s] := false;
      elsif isundefined(stored[l][s]) | stored[l][s] != write_register.generation
            | complete[l][s] then
        error "words of a row reach the memory out of order";
      end;

      if write_register.word = WORDS - 1 then
        complete[l][s] := true;
        resident[l][s] := true;
        uncounted[l] := uncounted[l] + 1;
        for k : Consumer do
          mask[l][s][k] := reads(k, l);
        end;
      end;
    end;

    -- READ GRANTS
    for p : Port do
      if granted[p + 1] then
        l := head[p].layer;
        s := head[p].slot;
        c := head[p].consumer;
        if !resident[l][s] then
          error "read of a row that the block does not hold";
        end;
        if !complete[l][s] then
          error "read reaches the memory before its row's last word";
        end;
        if stored[l][s] != head[p].generation then
          error "read returns another row than the one requested";
        end;
        if head[p].delay + head[p].wait + 1 + RETURN_EDGES > READ_LATENCY_LIMIT then
          error "read latency over its limit";
        end;

        if head[p].release then
          if !resident[l][s] | !mask[l][s][c] then
            error "release of a row that the consumer does not hold";
          end;
          mask[l][s][c] := false;
        end;
      end;
    end;

    -- Two releases of one consumer granted at one edge are taken in slot
    -- order, so only a later release granted strictly earlier is an error.
    if ORDER_CHECK_AT_GRANT then
      for p : Port do
        ordered[p] := !(granted[p + 1] & head[p].release);
      end;
      for pass : Port do
        for p : Port do
          if !ordered[p] then
            c := head[p].consumer;
            l := head[p].layer;
            if granted_release[c][l] = head[p].slot then
              granted_release[c][l] := (head[p].slot + 1) % RESIDENT_ROWS;
              ordered[p] := true;
            end;
          end;
        end;
      end;
      if exists p : Port do !ordered[p] end then
        error "release reaches the scoreboard out of slot order";
      end;
    end;

    -- FREE
    for l2 : Layer do
      for s2 : Slot do
        if freeing[l2][s2] then
          resident[l2][s2] := false;
          forget(l2, s2);
        end;
      end;
    end;

    -- CREDITS IN SLOT ORDER
    -- Up to two rows a layer are counted at each edge, from the oldest
    -- completed row, and a freed row behind a resident one waits. A row's
    -- age runs from the transfer of its last release until it is counted.
    for l2 : Layer do
      counted[l2] := 0;
      for k : 0..1 do
        s := count_slot[l2];
        if counted[l2] = k & uncounted[l2] > 0 & !resident[l2][s] then
          undefine age[l2][s];
          counted[l2] := counted[l2] + 1;
          count_slot[l2] := (s + 1) % RESIDENT_ROWS;
          uncounted[l2] := uncounted[l2] - 1;
        end;
      end;
      for s2 : Slot do
        if !isundefined(age[l2][s2]) then
          if age[l2][s2] + 2 > CREDIT_LATENCY_LIMIT then
            error "credit latency over its limit";
          end;
          age[l2][s2] := age[l2][s2] + 1;
        end;
      end;
    end;

    -- WAITING REQUESTS
    -- A registered eligibility must be woken by a slot freed or a row
    -- completed at this edge, because the compare saw the state before it.
    if write_register.valid & !granted[0] then
      if write_register.eligible then
        if write_register.wait = WRITE_WAIT_LIMIT then
          error "write waits past the arbitration limit";
        end;
        write_register.wait := write_register.wait + 1;
      end;
      if freeing[write_register.layer][write_register.slot] then
        write_register.eligible := true;
      end;
    end;
    for p : Port do
      if head[p].valid & !granted[p + 1] then
        if head[p].delay + head[p].wait + 2 + RETURN_EDGES > READ_LATENCY_LIMIT then
          error "read latency over its limit";
        end;
        if head[p].eligible & !head[p].defers then
          if head[p].wait = WAIT_LIMIT then
            error "read waits past the arbitration limit";
          end;
          head[p].wait := head[p].wait + 1;
        else
          head[p].delay := head[p].delay + 1;
        end;
        if head[p].defers & granted[2 - p] then
          head[p].defers := false;
        end;
        if granted[0] & old_write.word = WORDS - 1
           & old_write.layer = head[p].layer & old_write.slot = head[p].slot then
          head[p].eligible := true;
        end;
      end;
    end;

    -- RETIREMENT
    for p : Port do
      if granted[p + 1] then
        l := head[p].layer;
        s := head[p].slot;
        clear_read(head[p]);
        forget(l, s);
      end;
    end;

    -- READ ACCEPTANCE
    for p : Port do
      if request[p] != 0 then
        l := request_layer(request[p]);
        s := request_slot(request[p]);
        c := request_consumer(request[p]);
        head[p].valid := true;
        head[p].layer := l;
        head[p].slot := s;
        head[p].consumer := c;
        head[p].release := is_release(request[p]);
        head[p].eligible := !(old_write.valid & old_write.layer = l & old_write.slot = s
                              & old_write.word = WORDS - 1) | granted[0];
        head[p].wait := 0;
        head[p].delay := 0;
        head[p].defers := false;
        head[p].generation := row_generation(l, s);
        if is_release(request[p]) then
          owed[c][l][s] := false;
          if forall k : Consumer do !owed[k][l][s] end then
            age[l][s] := 0;
          end;
        end;
      end;
    end;

    -- DEFERRAL
    -- The other port's register is taken as it stands after this edge, so a
    -- read that it took at this edge counts as older.
    for p : Port do
      other := 1 - p;
      if RELEASE_DEFERS & request[p] != 0 & is_release(request[p]) & head[other].valid
         & !head[other].release & head[other].layer = head[p].layer
         & head[other].slot = head[p].slot then
        head[p].defers := true;
      end;
    end;

    -- WRITE ACCEPTANCE
    if granted[0] then
      clear_write(write_register);
    end;
    for l2 : Layer do
      credit[l2] := credit[l2] + cr_count[l2];
      cr_count[l2] := counted[l2];
    end;
    if new_write != LAYERS then
      l := new_write;
      s := slot_pointer[l];
      write_register.valid := true;
      write_register.layer := l;
      write_register.slot := s;
      write_register.word := word_pointer[l];
      write_register.eligible := !resident[l][s];
      write_register.wait := 0;
      write_register.generation := generation[l];
      if word_pointer[l] = 0 then
        credit[l] := credit[l] - 1;
      end;
      if word_pointer[l] = WORDS - 1 then
        for k : Consumer do
          if reads(k, l) then
            if owed[k][l][s] then
              error "row transferred into a slot its consumer still holds";
            end;
            owed[k][l][s] := true;
          end;
        end;
        slot_pointer[l] := (s + 1) % RESIDENT_ROWS;
        if s = RESIDENT_ROWS - 1 then
          generation[l] := 1 - generation[l];
        end;
      end;
      word_pointer[l] := (word_pointer[l] + 1) % WORDS;
    end;

    set_readies();
  end;
end;

-- PROPERTIES
invariant "credits are conserved"
  forall l : Layer do
    credit[l] + cr_count[l] + uncounted[l] + unfinished(l) = RESIDENT_ROWS
  end;

invariant "a counted slot is free"
  forall l : Layer do forall s : Slot do
    resident[l][s] -> (s + RESIDENT_ROWS - count_slot[l]) % RESIDENT_ROWS < uncounted[l]
  end end;

invariant "write eligibility follows the scoreboard"
  write_register.valid -> write_register.eligible = !resident[write_register.layer][write_register.slot];

invariant "a freed slot has no read of its earlier row left"
  write_register.valid & write_register.eligible ->
    !exists p : Port do
      head[p].valid & head[p].layer = write_register.layer & head[p].slot = write_register.slot
      & head[p].generation != write_register.generation
    end;

invariant "read eligibility follows the write register"
  forall p : Port do
    head[p].valid -> head[p].eligible = !holds_last_word(head[p].layer, head[p].slot)
  end;

invariant "a deferring release waits for a read of its row"
  forall p : Port do
    head[p].valid & head[p].defers ->
      head[1 - p].valid & !head[1 - p].release
      & head[1 - p].layer = head[p].layer & head[1 - p].slot = head[p].slot
  end;
