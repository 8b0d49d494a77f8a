-- ============================================================================
-- ingress_pipeline.m : ingress write and crossbar read, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  CELL_WORDS    : 8;
  CELLS         : 2;
  LINK_CELLS    : 3;
  MAX_WORDS     : 17;
  TABLE_WAIT    : 8;
  AGE_LIMIT     : 15;
  STAGING_DEPTH : 4;
  STALE         : MAX_WORDS;
  NO_CELL       : CELLS;

-- Cut-through margin in div4 cycles from the first word of the link cell
-- that opens a storage cell to the start of the slot that reads it. The strip
-- margin never binds while a stripped cell waits for its next link cell.
  MARGIN        : 5;
  MARGIN_STRIP  : 6;

-- Bounds for an uncontended packet, in div4 cycles from its first forwarded
-- word on the pins to the start of the slot that reads its first cell.
  EARLIEST_SLOT          : 6;
  EARLIEST_SLOT_STRIPPED : 5;
  LATEST_SLOT            : 9;
  LATEST_SLOT_STRIPPED   : 13;

-- The sender may drop valid once inside a cell, which breaks the link rule,
-- so that the written tag is seen to report the missing word.
  SENDER_GAPS   : true;

-- ----------------------------------------------------------------------------
-- Design choices
-- ----------------------------------------------------------------------------
-- Each one is true in the checked design. Setting one to false gives the
-- behaviour of the matching counterexample in README.rst.
  STAGING          : true;
  WHOLE_LINK_CELLS : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  cycle_t    : 0..15;
  word_t     : 0..MAX_WORDS;
  length_t   : 1..MAX_WORDS;
  cell_t     : 0..CELLS - 1;
  pointer_t  : 0..CELLS;
  position_t : 0..CELL_WORDS - 1;
  link_t     : 0..LINK_CELLS - 1;
  index_t    : 0..1;
  age_t      : 0..AGE_LIMIT;

  word_flop_t : record
    valid : boolean;
    word  : word_t;
  end;

  table_state_t : enum { TABLE_IDLE, TABLE_WAITING, TABLE_DATA };
  mode_t        : enum { RX_IDLE, RX_OPEN, RX_CUT };

  metadata_t : record
    allocated : boolean;
    index     : index_t;
    queued    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  cycle          : cycle_t;

  -- Sender and pins, neighbour's clk_div4
  length         : length_t;
  strip_entry    : boolean;
  sent           : word_t;
  sender_done    : boolean;
  gapped         : boolean;
  pins           : word_flop_t;

  -- Link receiver, clk_div4
  input          : word_flop_t;
  mode           : mode_t;
  captured       : word_t;
  eop_captured   : boolean;
  link_started   : array [link_t] of boolean;
  link_captured  : array [link_t] of boolean;
  link_age       : array [link_t] of age_t;
  staging        : array [0..STAGING_DEPTH - 1] of word_t;
  staged         : 0..STAGING_DEPTH;

  -- Stream table and requester
  lookup_request : boolean;
  lookup_sent    : boolean;
  table_request  : boolean;
  table_state    : table_state_t;
  table_wait     : 0..TABLE_WAIT;
  table_done     : boolean;
  done_near      : boolean;
  result_valid   : boolean;
  result_filed   : boolean;

  -- Queue RAM, tags, cell tables
  ram            : array [cell_t] of array [position_t] of word_t;
  written        : array [cell_t] of array [position_t] of boolean;
  metadata       : array [cell_t] of metadata_t;
  next           : array [cell_t] of pointer_t;
  free_head      : pointer_t;
  queue_head     : pointer_t;
  queue_tail     : pointer_t;
  packet_cell    : array [index_t] of pointer_t;

  -- Request, grant, slot
  request        : boolean;
  grant          : boolean;
  slot_cell      : pointer_t;
  cells_read     : 0..CELLS;

  -- Observations
  contended      : boolean;
  paused         : boolean;
  first_slot     : 0..AGE_LIMIT + 1;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------
function strip_offset(): 0..1;
begin
  if strip_entry then
    return 1;
  else
    return 0;
  end;
end;

function packet_cells(): 0..CELLS;
begin
  return (length - strip_offset() + CELL_WORDS - 1) / CELL_WORDS;
end;

function saturate(age: age_t): age_t;
begin
  if age < AGE_LIMIT then
    return age + 1;
  else
    return AGE_LIMIT;
  end;
end;

-- Request and done each pass one register on arrival. The core-domain write
-- logic may use the answer as soon as it is back at the ingress, which is
-- the earliest any design can know the strip bit.
function strip_known(): boolean;
begin
  return done_near | result_valid;
end;

function finished(): boolean;
begin
  if mode = RX_CUT then
    return !grant & slot_cell = NO_CELL & sender_done;
  else
    return sender_done & cells_read = packet_cells();
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue RAM write port
-- ----------------------------------------------------------------------------
procedure allocate(index: index_t);
var cell: cell_t;
begin
  assert free_head != NO_CELL "free list empty";
  cell := free_head;
  free_head := next[cell];
  next[cell] := NO_CELL;
  metadata[cell].allocated := true;
  metadata[cell].index := index;
  metadata[cell].queued := false;
  for w: position_t do
    written[cell][w] := false;
  end;
  packet_cell[index] := cell;
end;

procedure write_word(word: word_t);
var stored: word_t;
var cell: cell_t;
begin
  if strip_entry & word = 0 then
    return;
  end;
  stored := word - strip_offset();
  if stored % CELL_WORDS = 0 then
    allocate(stored / CELL_WORDS);
  end;
  cell := packet_cell[stored / CELL_WORDS];
  ram[cell][stored % CELL_WORDS] := word;
  written[cell][stored % CELL_WORDS] := true;
end;

procedure unstage();
begin
  for k := 0 to STAGING_DEPTH - 2 do
    if k + 1 < staged then
      staging[k] := staging[k + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];
end;

-- A stripped header leaves the staging buffer without taking a write slot.
procedure write_port(known: boolean);
begin
  if STAGING then
    if staged > 0 & known & strip_entry & staging[0] = 0 then
      unstage();
    end;
    if staged > 0 & known then
      write_word(staging[0]);
      unstage();
    end;
  elsif cycle % 4 = 0 & input.valid & mode = RX_OPEN then
    if input.word > 0 & !known then
      error "write address of a word needs the strip bit before the lookup returns";
    end;
    write_word(input.word);
  end;
end;

procedure stage_input();
begin
  if input.valid & mode = RX_OPEN then
    assert staged < STAGING_DEPTH "staging buffer overflow";
    staging[staged] := input.word;
    staged := staged + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossbar read
-- ----------------------------------------------------------------------------
-- Word w of the slot's cell is read in slot cycle 2w+1. The written tag is
-- sampled with the read, so it describes the data that leaves the RAM.
procedure crossbar_read();
var w: position_t;
var word: word_t;
begin
  if cycle % 2 = 0 | slot_cell = NO_CELL then
    return;
  end;
  w := (cycle - 1) / 2;
  word := metadata[slot_cell].index * CELL_WORDS + w + strip_offset();
  if word >= length then
    return;
  end;
  if written[slot_cell][w] then
    assert ram[slot_cell][w] = word "read returns stale data with the written tag set";
  else
    assert gapped "crossbar read of a word precedes its write";
    cover "sender gap read as an unwritten word" true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cut-through request
-- ----------------------------------------------------------------------------
-- Requests are registered at the end of div2 cycle 4 for the match that ends
-- in div2 cycle 6. The slot being matched starts two div4 edges later.
function eligible(): boolean;
var index: index_t;
var age: 0..AGE_LIMIT + 2;
var margin: 0..AGE_LIMIT;
begin
  if queue_head = NO_CELL | mode = RX_CUT then
    return false;
  end;
  index := metadata[queue_head].index;
  age := link_age[index] + 2;
  if strip_entry then
    margin := MARGIN_STRIP;
  else
    margin := MARGIN;
  end;
  if age < margin then
    return false;
  end;

  -- A stripped cell ends with the first word of the next link cell, which
  -- a legal sender may hold back.
  if WHOLE_LINK_CELLS & strip_entry & index + 1 < LINK_CELLS then
    if !link_captured[index + 1] & !eop_captured then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------
-- Units are updated from the crossbar back to the sender, so that each
-- register takes what its source held before the edge. The few values that
-- feed the other way are saved first.
procedure tick(send: boolean; wait: 0..TABLE_WAIT; refuse: boolean);
var div2_edge: boolean;
var div4_edge: boolean;
var known: boolean;
var requested: boolean;
var done: boolean;
var near: boolean;
var cell: cell_t;
begin
  div2_edge := cycle % 2 = 1;
  div4_edge := cycle % 4 = 3;
  known := strip_known();
  requested := table_request;
  done := table_done;
  near := done_near;

  -- Crossbar read
  crossbar_read();

  -- Slot boundary: free the cell just read, take the granted head
  if cycle = 15 then
    if slot_cell != NO_CELL then
      metadata[slot_cell].allocated := false;
      next[slot_cell] := free_head;
      free_head := slot_cell;
      slot_cell := NO_CELL;
      cells_read := cells_read + 1;
    end;
    if grant & queue_head = NO_CELL then
      assert mode = RX_CUT "grant without a queued cell";
    elsif grant then
      slot_cell := queue_head;
      queue_head := next[queue_head];
      next[slot_cell] := NO_CELL;
      if queue_head = NO_CELL then
        queue_tail := NO_CELL;
      end;
      if metadata[slot_cell].index = 0 then
        first_slot := link_age[0] + 1 - strip_offset();
      end;
    end;
  end;

  -- Match in div2 cycle 6
  if cycle = 13 then
    grant := request & !refuse;
    if request & refuse then
      contended := true;
    end;
  end;

  -- Request registered for the match
  if cycle = 9 then
    request := eligible();
  end;

  -- VOQ manager: cells join the queue one clk_div2 cycle after the answer
  if div2_edge & result_filed then
    for index := 0 to CELLS - 1 do
      if packet_cell[index] != NO_CELL then
        cell := packet_cell[index];
        if metadata[cell].allocated & !metadata[cell].queued
           & mode != RX_CUT & cell != slot_cell then
          metadata[cell].queued := true;
          if queue_tail = NO_CELL then
            queue_head := cell;
          else
            next[queue_tail] := cell;
          end;
          queue_tail := cell;
        end;
      end;
    end;
  end;

  -- Lookup requester and the registers across the strip
  table_request := lookup_request;
  done_near := table_done;
  if div2_edge then
    result_filed := result_valid;
    if lookup_request & near then
      lookup_request := false;
      result_valid := true;
    elsif !lookup_sent & input.valid & input.word = 0 then
      lookup_request := true;
      lookup_sent := true;
    end;
  end;

  -- Stream table: the RAM is read in the cycle the request wins, done rises
  -- two cycles later
  switch table_state
  case TABLE_IDLE:
    if requested & !done then
      if wait > 0 then
        table_state := TABLE_WAITING;
        table_wait := wait - 1;
        contended := true;
      else
        table_state := TABLE_DATA;
      end;
    end;
    if !requested then
      table_done := false;
    end;
  case TABLE_WAITING:
    if table_wait = 0 then
      table_state := TABLE_DATA;
    else
      table_wait := table_wait - 1;
    end;
  case TABLE_DATA:
    table_done := true;
    table_state := TABLE_IDLE;
  end;

  -- Queue RAM write: P=0, and P=2 while words are staged
  if STAGING & cycle % 4 = 0 then
    stage_input();
  end;
  if !STAGING | cycle % 2 = 0 then
    write_port(known);
  end;

  -- Link receiver: the input register holds one word per div4 cycle
  if div4_edge then
    if mode = RX_OPEN & !pins.valid & !eop_captured then
      if captured % CELL_WORDS != 0 then
        mode := RX_CUT;
        staged := 0;
        undefine staging;
        if queue_head != NO_CELL then
          for index := 0 to CELLS - 1 do
            if packet_cell[index] != NO_CELL then
              if metadata[packet_cell[index]].queued then
                metadata[packet_cell[index]].allocated := false;
              end;
            end;
          end;
          queue_head := NO_CELL;
          queue_tail := NO_CELL;
        end;
      end;
    end;
    input := pins;
    if pins.valid & mode != RX_CUT then
      if pins.word = 0 then
        mode := RX_OPEN;
      end;
      captured := captured + 1;
      if pins.word % CELL_WORDS = 0 then
        link_captured[pins.word / CELL_WORDS] := true;
      end;
      if pins.word = length - 1 then
        eop_captured := true;
      end;
    end;
    if mode = RX_CUT then
      input.valid := false;
    end;

    -- Sender
    for m: link_t do
      if link_started[m] then
        link_age[m] := saturate(link_age[m]);
      end;
    end;
    if !sender_done & send then
      pins.valid := true;
      pins.word := sent;
      if sent % CELL_WORDS = 0 then
        link_started[sent / CELL_WORDS] := true;
        link_age[sent / CELL_WORDS] := 0;
      end;
      sent := sent + 1;
      sender_done := sent = length;
    else
      pins.valid := false;
      undefine pins.word;
      if !sender_done & sent % CELL_WORDS != 0 then
        gapped := true;
        sender_done := true;
      elsif !sender_done & sent > 0 then
        paused := true;
      end;
    end;
  end;

  cycle := (cycle + 1) % 16;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------
-- The RAM still holds an earlier packet and its written tags are set.
ruleset packet_length: length_t; strip: boolean do
  startstate "idle link"
  begin
    cycle := 0;
    -- Two storage cells at most, and a stripped packet forwards a word
    length := packet_length;
    if !strip & length = MAX_WORDS then
      length := MAX_WORDS - 1;
    end;
    if strip & length = 1 then
      length := 2;
    end;
    strip_entry := strip;
    sent := 0;
    sender_done := false;
    gapped := false;
    pins.valid := false;
    undefine pins.word;

    input.valid := false;
    undefine input.word;
    mode := RX_IDLE;
    captured := 0;
    eop_captured := false;
    for m: link_t do
      link_started[m] := false;
      link_captured[m] := false;
      link_age[m] := 0;
    end;
    undefine staging;
    staged := 0;

    lookup_request := false;
    lookup_sent := false;
    table_request := false;
    table_state := TABLE_IDLE;
    table_wait := 0;
    table_done := false;
    done_near := false;
    result_filed := false;
    result_valid := false;

    for c: cell_t do
      for w: position_t do
        ram[c][w] := STALE;
        written[c][w] := true;
      end;
      metadata[c].allocated := false;
      metadata[c].index := 0;
      metadata[c].queued := false;
    end;
    next[0] := 1;
    next[1] := NO_CELL;
    free_head := 0;
    queue_head := NO_CELL;
    queue_tail := NO_CELL;
    for index: index_t do
      packet_cell[index] := NO_CELL;
    end;

    request := false;
    grant := false;
    slot_cell := NO_CELL;
    cells_read := 0;
    contended := false;
    paused := false;
    first_slot := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
-- Choices that do not matter in a cycle are held at one value, so each
-- cycle has exactly as many successors as it has real choices.
function send_matters(): boolean;
begin
  return cycle % 4 = 3 & !sender_done
       & (SENDER_GAPS | sent % CELL_WORDS = 0);
end;

function wait_matters(): boolean;
begin
  return table_state = TABLE_IDLE & table_request & !table_done;
end;

function refuse_matters(): boolean;
begin
  return cycle = 13 & request;
end;

ruleset send: boolean; wait: 0..TABLE_WAIT; refuse: boolean do
  rule "clk_core cycle"
    !finished()
    & (send_matters() | send)
    & (wait_matters() | wait = 0)
    & (refuse_matters() | !refuse)
  ==>
  begin
    tick(send, wait, refuse);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function uncontended(): boolean;
begin
  return cells_read > 0 & !contended & !gapped & !paused;
end;

invariant "uncontended packet meets its slot bound"
  uncontended()
  -> (strip_entry
      | (first_slot >= EARLIEST_SLOT & first_slot <= LATEST_SLOT))
     & (!strip_entry
      | (first_slot >= EARLIEST_SLOT_STRIPPED & first_slot <= LATEST_SLOT_STRIPPED));

cover "earliest slot reached"
  uncontended() & !strip_entry & first_slot = EARLIEST_SLOT;

cover "earliest slot reached with strip"
  uncontended() & strip_entry & first_slot = EARLIEST_SLOT_STRIPPED;

cover "latest uncontended slot reached"
  uncontended() & !strip_entry & first_slot = LATEST_SLOT;

cover "latest uncontended slot reached with strip"
  uncontended() & strip_entry & first_slot = LATEST_SLOT_STRIPPED;

liveness "packet leaves or is cut"
  finished();
