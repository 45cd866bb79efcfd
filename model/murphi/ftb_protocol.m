-- SIZES
const
  LAYERS : 2;
  SLOTS : 2;                   -- RESIDENT_ROWS
  WORDS : 2;
  CONSUMERS : 2;
  PORTS : 2;
  RETURN_DEPTH : 1;            -- return buffer entries per port, counting the head

  -- Protocol rules of the sequencer. Setting one to false reproduces the
  -- failure that the rule prevents.
  RELEASE_IN_ORDER : true;
  RELEASE_AFTER_READS : true;

  -- Block rule. Setting it to false counts each row on cr_count at its free.
  COUNT_IN_SLOT_ORDER : true;

type
  Layer : 0..LAYERS-1;
  Slot : 0..SLOTS-1;
  Word : 0..WORDS-1;
  Consumer : 0..CONSUMERS-1;
  Port : 0..PORTS-1;
  RowNumber : 0..2*SLOTS-1;    -- row count of a layer modulo 2 * SLOTS
  Count : 0..SLOTS;
  Fill : 0..RETURN_DEPTH;
  WordCount : 0..WORDS;

  -- The row number rides along for checking and is not on the wires.
  WriteMessage : record
    valid : boolean;
    layer : Layer;
    slot : Slot;               -- filled in by the block at transfer
    word : Word;
    row : RowNumber;
  end;

  ReadMessage : record
    valid : boolean;
    layer : Layer;
    slot : Slot;
    consumer : Consumer;
    release : boolean;
    row : RowNumber;
  end;

var
  -- SEQUENCER AND COMPUTE ARRAY
  credit : array [Layer] of Count;
  array_word : array [Layer] of Word;           -- next word the array sends
  transferred : array [Layer] of RowNumber;     -- rows whose last word was transferred
  owed : array [Consumer] of array [Layer] of array [Slot] of boolean;
  write_out : WriteMessage;                     -- wr_valid and its data
  request : array [Port] of ReadMessage;        -- rqN_valid and its fields

  -- BLOCK
  write_slot : array [Layer] of Slot;
  write_word : array [Layer] of Word;
  write_register : WriteMessage;
  head : array [Port] of ReadMessage;
  returned : array [Port] of Fill;              -- words in the return buffer
  resident : array [Layer] of array [Slot] of boolean;
  mask : array [Layer] of array [Slot] of array [Consumer] of boolean;
  next_release : array [Consumer] of array [Layer] of Slot;
  count_slot : array [Layer] of Slot;           -- oldest completed row not yet counted
  uncounted : array [Layer] of Count;           -- completed rows not yet counted
  freed : array [Layer] of Count;               -- counted on cr_count, not yet taken
  mask_emptied : boolean;                       -- CONFIG mask of layer 0 is zero

  -- MEMORY CONTENTS
  stored_row : array [Layer] of array [Slot] of RowNumber;
  stored_words : array [Layer] of array [Slot] of WordCount;

-- CONFIGURATION
-- Layer 0 is read by both consumers and layer 1 by consumer 0. Only consumer
-- 1 reads a row more than once, as for a halo. Layer 0's mask can be emptied
-- while rows are resident.
const
  CHANGED_LAYER : 0;

function reads(c : Consumer; l : Layer) : boolean;
begin
  if l = CHANGED_LAYER & mask_emptied then
    return false;
  end;
  return l = 0 | c = 0;
end;

function rereads(c : Consumer) : boolean;
begin
  return c = 1;
end;

-- HELPERS
procedure clear_write(var m : WriteMessage);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_read(var m : ReadMessage);
begin
  undefine m;
  m.valid := false;
end;

-- Newest transferred row of the layer that sits in slot s.
function row_in_slot(l : Layer; s : Slot) : RowNumber;
var
  next : RowNumber;
begin
  next := transferred[l];
  return (next + SLOTS + (s + SLOTS - next % SLOTS) % SLOTS) % (2 * SLOTS);
end;

-- Oldest row that consumer c still has to release, or SLOTS when none.
function oldest_owed(c : Consumer; l : Layer) : 0..SLOTS;
var
  s : Slot;
begin
  for k : 0..SLOTS-1 do
    s := (transferred[l] + k) % SLOTS;
    if owed[c][l][s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function release_pending(c : Consumer; l : Layer) : boolean;
begin
  return exists p : Port do
    request[p].valid & request[p].release & request[p].consumer = c & request[p].layer = l
  end;
end;

function read_pending(c : Consumer; l : Layer; s : Slot) : boolean;
begin
  return exists p : Port do
    request[p].valid & request[p].consumer = c & request[p].layer = l & request[p].slot = s
  end;
end;

function release_allowed(c : Consumer; l : Layer; s : Slot) : boolean;
begin
  if RELEASE_IN_ORDER & (release_pending(c, l) | oldest_owed(c, l) != s) then
    return false;
  end;
  if RELEASE_AFTER_READS & read_pending(c, l, s) then
    return false;
  end;
  return true;
end;

function resident_count(l : Layer) : Count;
var
  n : Count;
begin
  n := 0;
  for s : Slot do
    if resident[l][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Completed rows that the sequencer has no credit for yet.
function held(l : Layer) : Count;
begin
  if COUNT_IN_SLOT_ORDER then
    return uncounted[l];
  end;
  return resident_count(l);
end;

-- Rows that hold a credit and are not yet resident: the row the array is
-- sending, and the rows of the words waiting at the port and in the block.
function unfinished(l : Layer) : Count;
var
  n : Count;
  first_row : boolean;
  row : RowNumber;
begin
  n := 0;
  first_row := true;
  if array_word[l] != 0 then
    n := 1;
    row := transferred[l];
    first_row := false;
  end;
  if write_out.valid & write_out.layer = l then
    if first_row | write_out.row != row then
      n := n + 1;
      row := write_out.row;
      first_row := false;
    end;
  end;
  if write_register.valid & write_register.layer = l then
    if first_row | write_register.row != row then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A read of the slot's earlier row is still in a head.
function old_read_in_head(l : Layer; s : Slot; row : RowNumber) : boolean;
begin
  return exists p : Port do
    head[p].valid & head[p].layer = l & head[p].slot = s & head[p].row != row
  end;
end;

-- A freed slot whose earlier row no head reads any more holds nothing of
-- interest. Forgetting its contents keeps the state space small.
procedure forget(l : Layer; s : Slot);
begin
  if !resident[l][s] & stored_words[l][s] = WORDS
     & !exists p : Port do head[p].valid & head[p].layer = l & head[p].slot = s end then
    undefine stored_row[l][s];
    stored_words[l][s] := 0;
  end;
end;

-- CREDITS
-- Counting stops at the oldest completed row that is still resident, so a
-- credit always stands for the slot that the layer writes next.
procedure count_rows(l : Layer);
begin
  for k : Slot do
    if uncounted[l] > 0 & !resident[l][count_slot[l]] then
      freed[l] := freed[l] + 1;
      count_slot[l] := (count_slot[l] + 1) % SLOTS;
      uncounted[l] := uncounted[l] - 1;
    end;
  end;
end;

procedure free_row(l : Layer);
begin
  if COUNT_IN_SLOT_ORDER then
    count_rows(l);
  else
    freed[l] := freed[l] + 1;
  end;
end;

-- TRANSFERS
-- Every ready is a function of registers, so a request whose ready is high
-- transfers at once. Each rule ends by making the transfers it enabled.
procedure transfer_write();
var
  l : Layer;
  s : Slot;
begin
  l := write_out.layer;
  s := write_slot[l];
  if write_out.word != write_word[l] | write_out.row % SLOTS != s then
    error "write word out of order";
  end;

  write_register := write_out;
  write_register.slot := s;
  clear_write(write_out);
  write_word[l] := (write_word[l] + 1) % WORDS;

  if write_register.word = WORDS - 1 then
    write_slot[l] := (s + 1) % SLOTS;
    for c : Consumer do
      if reads(c, l) then
        if owed[c][l][s] then
          error "row transferred into a slot its consumer still holds";
        end;
        owed[c][l][s] := true;
      end;
    end;
    transferred[l] := (transferred[l] + 1) % (2 * SLOTS);
  end;
end;

procedure transfer_read(p : Port);
var
  l : Layer;
  s : Slot;
  c : Consumer;
  in_write : boolean;
begin
  l := request[p].layer;
  s := request[p].slot;
  c := request[p].consumer;

  in_write := write_register.valid & write_register.layer = l & write_register.slot = s
              & write_register.word = WORDS - 1;
  if !in_write & !(resident[l][s] & stored_row[l][s] = request[p].row) then
    error "read of a row that the block does not hold";
  end;

  if request[p].release & RELEASE_IN_ORDER then
    if s != next_release[c][l] then
      error "release out of slot order";
    end;
    next_release[c][l] := (s + 1) % SLOTS;
  end;

  head[p] := request[p];
  clear_read(request[p]);
end;

procedure transfer();
begin
  if write_out.valid & !write_register.valid then
    transfer_write();
  end;
  for p : Port do
    if request[p].valid & !head[p].valid & returned[p] < RETURN_DEPTH then
      transfer_read(p);
    end;
  end;
end;

-- INITIAL STATE
startstate "reset"
begin
  for l : Layer do
    credit[l] := SLOTS;
    array_word[l] := 0;
    transferred[l] := 0;
    write_slot[l] := 0;
    write_word[l] := 0;
    freed[l] := 0;
    if COUNT_IN_SLOT_ORDER then
      count_slot[l] := 0;
      uncounted[l] := 0;
    else
      undefine count_slot[l];
      undefine uncounted[l];
    end;
    for s : Slot do
      resident[l][s] := false;
      for c : Consumer do
        mask[l][s][c] := false;
        owed[c][l][s] := false;
      end;
      undefine stored_row[l][s];
      stored_words[l][s] := 0;
    end;
    for c : Consumer do
      next_release[c][l] := 0;
    end;
  end;
  clear_write(write_out);
  clear_write(write_register);
  for p : Port do
    clear_read(request[p]);
    clear_read(head[p]);
    returned[p] := 0;
  end;
  mask_emptied := false;
end;

-- COMPUTE ARRAY
ruleset l : Layer do
  rule "array presents a word"
    !write_out.valid & (array_word[l] != 0 | credit[l] > 0)
  ==>
  begin
    if array_word[l] = 0 then
      credit[l] := credit[l] - 1;
    end;
    write_out.valid := true;
    write_out.layer := l;
    write_out.word := array_word[l];
    write_out.row := transferred[l];
    array_word[l] := (array_word[l] + 1) % WORDS;
    transfer();
  end;
end;

-- The array takes no return while its write is held, so the block must not
-- make a write wait on a return being taken.
ruleset p : Port do
  rule "array takes a return"
    returned[p] > 0 & !(write_out.valid & write_register.valid)
  ==>
  begin
    returned[p] := returned[p] - 1;
    transfer();
  end;
end;

-- SEQUENCER
ruleset p : Port; c : Consumer; l : Layer; s : Slot; release : boolean do
  rule "consumer requests a read"
    !request[p].valid & owed[c][l][s]
    & (release | rereads(c))
    & (!release | release_allowed(c, l, s))
  ==>
  begin
    request[p].valid := true;
    request[p].layer := l;
    request[p].slot := s;
    request[p].consumer := c;
    request[p].release := release;
    request[p].row := row_in_slot(l, s);
    if release then
      owed[c][l][s] := false;
    end;
    transfer();
  end;
end;

-- A row takes the mask that stands when its last word reaches the memory,
-- which the sequencer cannot see. The mask therefore changes only while no
-- row of the layer is being written, so that the sequencer knows every
-- row's consumers. It is not restored, because the release order check
-- would then flag the first release after the rows skipped meanwhile.
rule "layer 0 mask is emptied"
  !mask_emptied
  & array_word[CHANGED_LAYER] = 0
  & !(write_out.valid & write_out.layer = CHANGED_LAYER)
  & !(write_register.valid & write_register.layer = CHANGED_LAYER)
==>
begin
  mask_emptied := true;
end;

ruleset l : Layer do
  rule "sequencer takes credits"
    freed[l] > 0
  ==>
  begin
    if credit[l] + freed[l] > SLOTS then
      error "more credits than slots";
    end;
    credit[l] := credit[l] + freed[l];
    freed[l] := 0;
  end;
end;

-- The write also waits for reads of the slot's earlier row that are still in
-- a head. The block does not test this, because such a read is granted
-- before a freed slot can take a write.
rule "block writes a word"
  write_register.valid
  & !resident[write_register.layer][write_register.slot]
  & !old_read_in_head(write_register.layer, write_register.slot, write_register.row)
==>
var
  l : Layer;
  s : Slot;
begin
  l := write_register.layer;
  s := write_register.slot;

  -- ownership
  for c : Consumer do
    if owed[c][l][s] & row_in_slot(l, s) != write_register.row then
      error "write into a slot that a consumer still holds";
    end;
  end;
  for p : Port do
    if request[p].valid & request[p].layer = l & request[p].slot = s
       & request[p].row != write_register.row then
      error "write into a slot with a read of its earlier row pending";
    end;
  end;

  -- memory
  if write_register.word = 0 then
    stored_row[l][s] := write_register.row;
    stored_words[l][s] := 1;
  elsif stored_row[l][s] != write_register.row | stored_words[l][s] != write_register.word then
    error "words of a row reach the memory out of order";
  else
    stored_words[l][s] := stored_words[l][s] + 1;
  end;

  -- row completion
  if write_register.word = WORDS - 1 then
    for c : Consumer do
      mask[l][s][c] := reads(c, l);
    end;
    resident[l][s] := exists c : Consumer do mask[l][s][c] end;
    if COUNT_IN_SLOT_ORDER then
      uncounted[l] := uncounted[l] + 1;
    end;
    if !resident[l][s] then
      free_row(l);
    end;
  end;
  clear_write(write_register);
  forget(l, s);
  transfer();
end;

-- READ PORTS
ruleset p : Port do
  rule "block reads a row"
    head[p].valid
    & !(write_register.valid & write_register.layer = head[p].layer
        & write_register.slot = head[p].slot & write_register.word = WORDS - 1)
  ==>
  var
    l : Layer;
    s : Slot;
    c : Consumer;
  begin
    l := head[p].layer;
    s := head[p].slot;
    c := head[p].consumer;

    -- data
    if isundefined(stored_row[l][s]) then
      error "read of a slot never written";
    end;
    if stored_row[l][s] != head[p].row | stored_words[l][s] != WORDS then
      error "read returns another row than the one requested";
    end;

    -- release
    if head[p].release then
      if !resident[l][s] | !mask[l][s][c] then
        error "release of a row that the consumer does not hold";
      end;
      mask[l][s][c] := false;
      if forall k : Consumer do !mask[l][s][k] end then
        resident[l][s] := false;
        free_row(l);
      end;
    end;

    returned[p] := returned[p] + 1;
    clear_read(head[p]);
    forget(l, s);
    transfer();
  end;
end;

-- PROPERTIES
invariant "credits are conserved"
  forall l : Layer do
    credit[l] + freed[l] + held(l) + unfinished(l) = SLOTS
  end;

invariant "a counted slot is free"
  COUNT_IN_SLOT_ORDER ->
    forall l : Layer do forall s : Slot do
      resident[l][s] -> (s + SLOTS - count_slot[l]) % SLOTS < uncounted[l]
    end end;

-- The two rules together let every credited write into a free slot, so no
-- consumer's wait can reach the write register.
invariant "a credited write finds its slot free"
  COUNT_IN_SLOT_ORDER & RELEASE_IN_ORDER & write_register.valid ->
    !resident[write_register.layer][write_register.slot];

invariant "a resident row has a consumer left"
  forall l : Layer do forall s : Slot do
    resident[l][s] -> exists c : Consumer do mask[l][s][c] end
  end end;

invariant "a consumer holds only rows the block keeps"
  forall c : Consumer do forall l : Layer do forall s : Slot do
    owed[c][l][s] ->
      (resident[l][s] & mask[l][s][c])
      | (write_register.valid & write_register.layer = l & write_register.slot = s
         & write_register.word = WORDS - 1)
  end end end;

liveness "the block can drain"
  !write_out.valid & !write_register.valid
  & (forall p : Port do !request[p].valid & !head[p].valid & returned[p] = 0 end)
  & (forall l : Layer do credit[l] = SLOTS end);
