-- ============================================================================
-- ingress_pipeline.m : ingress write and crossbar read, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  CELL_WORDS    : 8;
  CELLS         : 3;
  LINK_CELLS    : 3;
  MAX_WORDS     : 17;
  TABLE_WAIT    : 8;
  AGE_LIMIT     : 15;
  STALE         : MAX_WORDS;
  NO_CELL       : CELLS;

-- Cut-through margin in div4 cycles from the first word of the link cell
-- that opens a storage cell to the start of the slot that reads it
  MARGIN        : 5;

-- Bounds for an uncontended packet, in div4 cycles from its first forwarded
-- word on the pins to the start of the slot that reads its first cell. A
-- stripped packet waits for its eop or its next link cell unless the flag
-- of its first link cell is set.
  EARLIEST_SLOT          : 6;
  LATEST_SLOT            : 9;
  EARLIEST_SLOT_STRIPPED : 5;
  LATEST_SLOT_FLAGGED    : 8;
  LATEST_SLOT_WAITING    : 13;

-- The sender may break the link rule once, by a gap inside a link cell or
-- by a pause between link cells while it holds a credit for the next one,
-- so that the cut and the written tag are seen to catch it.
  SENDER_GAPS   : true;

-- Link word whose div4 cycle in the input register gives the ingress its
-- flag that the sender holds a credit for the next link cell
  DUE_WORD      : 2;

-- ----------------------------------------------------------------------------
-- Design choices
-- ----------------------------------------------------------------------------
-- Each one is true in the checked design. Setting one to false gives the
-- behaviour of the matching counterexample in README.rst.
  LINK_WORD_STORAGE : true;
  WHOLE_LINK_CELLS  : true;
  ZERO_AFTER_READ   : true;
  LENT_CELL_KEPT    : true;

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
  age_t      : 0..AGE_LIMIT;

  word_flop_t : record
    valid : boolean;
    word  : word_t;
  end;

  table_state_t : enum { TABLE_IDLE, TABLE_WAITING, TABLE_DATA };
  mode_t        : enum { RX_IDLE, RX_OPEN, RX_CUT };

  metadata_t : record
    allocated : boolean;
    index     : link_t;
    queued    : boolean;
    zero      : boolean;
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
  sender_bound   : boolean;
  gapped         : boolean;
  pins           : word_flop_t;

  -- Credit line, rx_credit register to the sender
  credits_sent   : 0..LINK_CELLS;

  -- Link receiver, clk_div4
  input          : word_flop_t;
  mode           : mode_t;
  captured       : word_t;
  eop_captured   : boolean;
  packet_open    : boolean;
  due            : boolean;
  cut_due        : boolean;
  link_started   : array [link_t] of boolean;
  link_captured  : array [link_t] of boolean;
  link_age       : array [link_t] of age_t;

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
  free_tail      : pointer_t;
  queue_head     : pointer_t;
  queue_tail     : pointer_t;
  link_cell      : array [link_t] of pointer_t;
  zero_armed     : boolean;

  -- Request, grant, slot
  request        : boolean;
  grant          : boolean;
  slot_cell      : pointer_t;
  slot_next      : pointer_t;
  slot_next_kept : boolean;
  cells_read     : 0..LINK_CELLS;

  -- Observations
  contended      : boolean;
  paused         : boolean;
  first_flag     : boolean;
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

function packet_cells(): 0..LINK_CELLS;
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

function cells_held(): boolean;
begin
  return exists c: cell_t do metadata[c].allocated end;
end;

-- The packet's first cell has left the lookup-pending list
function packet_moved(): boolean;
begin
  return slot_cell != NO_CELL | cells_read > 0
       | exists c: cell_t do metadata[c].allocated & metadata[c].queued end;
end;

function finished(): boolean;
begin
  return sender_done & !grant & slot_cell = NO_CELL & !cells_held()
       & (mode = RX_CUT | cells_read = packet_cells());
end;

-- A stripped packet whose last link cell holds only its eop word forwards
-- that word in the crossbar cell ahead, so the storage cell is never granted.
function zero_link_cell(index: link_t): boolean;
begin
  return strip_entry & index > 0 & index * CELL_WORDS = length - 1;
end;

-- ----------------------------------------------------------------------------
-- Free list
-- ----------------------------------------------------------------------------
-- Cells are taken from the head and returned at the tail, as in the block.
procedure allocate(index: link_t);
var cell: cell_t;
begin
  assert free_head != NO_CELL "free list empty";
  cell := free_head;
  free_head := next[cell];
  if free_head = NO_CELL then
    free_tail := NO_CELL;
  end;
  next[cell] := NO_CELL;
  metadata[cell].allocated := true;
  metadata[cell].index := index;
  metadata[cell].queued := false;
  metadata[cell].zero := false;
  for w: position_t do
    written[cell][w] := false;
  end;
  link_cell[index] := cell;

  -- The next cell of a slot cell that is still to come is taken from the
  -- link as it is allocated (xbar_ingress_voq, prior cell).
  if strip_entry & index > 0 & slot_cell != NO_CELL & link_cell[index - 1] = slot_cell then
    slot_next := cell;
  end;
end;

procedure release(cell: cell_t);
begin
  metadata[cell].allocated := false;
  metadata[cell].queued := false;
  next[cell] := NO_CELL;
  if free_tail = NO_CELL then
    free_head := cell;
  else
    next[free_tail] := cell;
  end;
  free_tail := cell;
end;

-- ----------------------------------------------------------------------------
-- Queue RAM write port
-- ----------------------------------------------------------------------------
-- Word w of link cell k goes to word w of the storage cell of k, header
-- included, so the address never waits for the strip bit.
procedure write_word(word: word_t);
var cell: cell_t;
begin
  if !LINK_WORD_STORAGE & word > 0 & !strip_known() then
    error "write address of a word needs the strip bit before the lookup returns";
  end;
  if word % CELL_WORDS = 0 then
    allocate(word / CELL_WORDS);
  end;
  cell := link_cell[word / CELL_WORDS];
  ram[cell][word % CELL_WORDS] := word;
  written[cell][word % CELL_WORDS] := true;
end;

-- ----------------------------------------------------------------------------
-- Crossbar read
-- ----------------------------------------------------------------------------
-- Word w of the slot's cell is read in slot cycle 2w+1. A stripped cell is
-- read one word on, so its word 7 is word 0 of the next storage cell, which
-- is read only once that cell is known (xbar_ingress_memory, strip_tail).
-- The written tag is sampled with the read, so it describes the data that
-- leaves the RAM.
procedure crossbar_read();
var w: position_t;
var word: 0..LINK_CELLS * CELL_WORDS;
var cell: pointer_t;
begin
  if cycle % 2 = 0 | slot_cell = NO_CELL then
    return;
  end;
  w := (cycle - 1) / 2;
  word := metadata[slot_cell].index * CELL_WORDS + w + strip_offset();
  if word >= length then
    return;
  end;

  if w + strip_offset() < CELL_WORDS then
    cell := slot_cell;
  else
    cell := slot_next;
    if cell != NO_CELL then
      assert metadata[cell].allocated
             & metadata[cell].index = metadata[slot_cell].index + 1
        "borrowed storage cell freed before its word is read";
    end;
  end;

  if cell != NO_CELL & written[cell][word % CELL_WORDS] then
    assert ram[cell][word % CELL_WORDS] = word "read returns stale data with the written tag set";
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
var index: link_t;
begin
  if queue_head = NO_CELL | mode = RX_CUT then
    return false;
  end;
  index := metadata[queue_head].index;
  if metadata[queue_head].zero then
    return false;
  end;

  -- A stripped cell ends with the first word of the next link cell, which
  -- a sender without a credit may hold back. Unless the ingress has the flag
  -- that binds its sender to send that word, the head waits until its packet
  -- has ended or the next link cell has begun (xbar_ingress_request, young).
  if strip_entry & WHOLE_LINK_CELLS then
    return !packet_open | due | (index + 1 < LINK_CELLS & link_captured[index + 1]);
  end;
  return link_age[index] + 2 >= MARGIN;
end;

-- ----------------------------------------------------------------------------
-- Cut
-- ----------------------------------------------------------------------------
-- The cut frees the queued cells at once and the pending cells as they are
-- moved, all within the slot. A cell lent to the slot cell is kept until the
-- slot ends, so that its word is still the packet's own when it is read.
procedure apply_cut();
begin
  for c: cell_t do
    if metadata[c].allocated & c != slot_cell then
      if LENT_CELL_KEPT & c = slot_next then
        slot_next_kept := true;
      else
        release(c);
      end;
    end;
  end;
  queue_head := NO_CELL;
  queue_tail := NO_CELL;
  zero_armed := false;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------
-- Units are updated from the crossbar back to the sender, so that each
-- register takes what its source held before the edge. The few values that
-- feed the other way are saved first.
procedure tick(send: boolean; credit: boolean; wait: 0..TABLE_WAIT; refuse: boolean);
var div2_edge: boolean;
var div4_edge: boolean;
var requested: boolean;
var done: boolean;
var near: boolean;
var cell: cell_t;
var index: link_t;
begin
  div2_edge := cycle % 2 = 1;
  div4_edge := cycle % 4 = 3;
  requested := table_request;
  done := table_done;
  near := done_near;

  -- Crossbar read
  crossbar_read();

  -- Slot boundary: free the cell just read, arm a zero-length head, take the
  -- granted head and the cell that lends it a word (xbar_ingress_voq,
  -- zero_armed and slot_next)
  if cycle = 15 then
    zero_armed := queue_head != NO_CELL & metadata[queue_head].zero;
    if slot_cell != NO_CELL then
      release(slot_cell);
      if slot_next_kept then
        release(slot_next);
      end;
      slot_cell := NO_CELL;
      slot_next := NO_CELL;
      slot_next_kept := false;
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
      index := metadata[slot_cell].index;
      if strip_entry & index + 1 < LINK_CELLS then
        if link_cell[index + 1] != NO_CELL then
          if metadata[link_cell[index + 1]].allocated then
            slot_next := link_cell[index + 1];
          end;
        end;
      end;
      if index = 0 then
        first_slot := link_age[0] + 1 - strip_offset();
      end;
    end;
  end;

  -- Cut seen at the last div4 edge, applied in the even div2 cycle that
  -- follows. Once a cell of the packet has been queued, a cut in cycle 6
  -- waits for cycle 0 (xbar_ingress_voq, cut_hold).
  if div2_edge & cut_due & cycle % 4 = 1 & (cycle != 13 | !packet_moved()) then
    apply_cut();
    cut_due := false;
  end;

  -- A zero-length head is freed after a slot boundary has passed with it at
  -- the head, since by then the cell ahead has been read (zero_pop).
  if div2_edge & cycle != 15 & queue_head != NO_CELL then
    if metadata[queue_head].zero & (zero_armed | !ZERO_AFTER_READ) then
      cell := queue_head;
      queue_head := next[cell];
      if queue_head = NO_CELL then
        queue_tail := NO_CELL;
      end;
      release(cell);
      zero_armed := false;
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
  if div2_edge & result_filed & mode != RX_CUT then
    for index: link_t do
      if link_cell[index] != NO_CELL then
        cell := link_cell[index];
        if metadata[cell].allocated & !metadata[cell].queued
           & metadata[cell].index = index & cell != slot_cell then
          metadata[cell].queued := true;
          metadata[cell].zero := zero_link_cell(index);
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

  -- Queue RAM write at P=0, of the word taken at the div4 edge before
  if cycle % 4 = 0 & input.valid & mode = RX_OPEN then
    write_word(input.word);
  end;

  -- Link receiver: the input register holds one word per div4 cycle. A gap
  -- inside a link cell cuts the packet.
  if div4_edge then
    if input.valid & input.word = length - 1 then
      packet_open := false;
    end;

    -- Flag taken from the credits outstanding once per link cell, cleared
    -- as the next link cell spends its credit (xbar_ingress_link, due)
    if input.valid & mode = RX_OPEN then
      if input.word % CELL_WORDS = 0 then
        due := false;
      elsif input.word % CELL_WORDS = DUE_WORD then
        due := credits_sent > input.word / CELL_WORDS + 1;
        if input.word < CELL_WORDS then
          first_flag := due;
        end;
      end;
    end;

    -- A missing word inside a link cell, or between link cells while the
    -- flag is set, is a gap and cuts the packet
    if mode = RX_OPEN & !pins.valid & !eop_captured
       & (captured % CELL_WORDS != 0 | due) then
      assert gapped "sender that keeps the link rule is cut as a gap";
      mode := RX_CUT;
      cut_due := true;
    end;
    input := pins;
    if pins.valid & mode != RX_CUT then
      if pins.word = 0 then
        mode := RX_OPEN;
        packet_open := true;
      end;
      captured := captured + 1;
      if pins.word = length - 1 then
        eop_captured := true;
      end;
      if pins.word % CELL_WORDS = 0 then
        link_captured[pins.word / CELL_WORDS] := true;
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
    -- The sender is bound by the credits on the line up to 4 cycles before
    -- the last word of the cell, the cycle in which word 3 is on the pins.
    if pins.valid & pins.word % CELL_WORDS = 3 then
      sender_bound := credits_sent > pins.word / CELL_WORDS + 1;
    end;
    if !sender_done & send then
      pins.valid := true;
      pins.word := sent;
      if sent % CELL_WORDS = 0 then
        link_started[sent / CELL_WORDS] := true;
        link_age[sent / CELL_WORDS] := 0;
        sender_bound := false;
      end;
      sent := sent + 1;
      sender_done := sent = length;
    else
      pins.valid := false;
      undefine pins.word;
      if !sender_done & (sent % CELL_WORDS != 0 | sent > 0 & sender_bound) then
        gapped := true;
        sender_done := true;
      elsif !sender_done & sent > 0 then
        paused := true;
      end;
    end;

    -- Credit for the next cycle, whenever the other queues free a cell
    if credit then
      credits_sent := credits_sent + 1;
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
    -- A stripped packet forwards a word
    length := packet_length;
    if strip & length = 1 then
      length := 2;
    end;
    strip_entry := strip;
    sent := 0;
    sender_done := false;
    sender_bound := false;
    gapped := false;
    credits_sent := 0;
    pins.valid := false;
    undefine pins.word;

    input.valid := false;
    undefine input.word;
    mode := RX_IDLE;
    captured := 0;
    eop_captured := false;
    packet_open := false;
    due := false;
    cut_due := false;
    for m: link_t do
      link_started[m] := false;
      link_captured[m] := false;
      link_age[m] := 0;
    end;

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
      metadata[c].zero := false;
      if c + 1 < CELLS then
        next[c] := c + 1;
      else
        next[c] := NO_CELL;
      end;
    end;
    free_head := 0;
    free_tail := CELLS - 1;
    queue_head := NO_CELL;
    queue_tail := NO_CELL;
    for index: link_t do
      link_cell[index] := NO_CELL;
    end;
    zero_armed := false;

    request := false;
    grant := false;
    slot_cell := NO_CELL;
    slot_next := NO_CELL;
    slot_next_kept := false;
    cells_read := 0;
    contended := false;
    paused := false;
    first_flag := false;
    first_slot := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
-- Choices that do not matter in a cycle are held at one value, so each
-- cycle has exactly as many successors as it has real choices.
-- A link cell starts only with a credit that was on the line in an earlier
-- cycle. A bound sender has one.
function send_allowed(): boolean;
begin
  return sent % CELL_WORDS != 0 | credits_sent > sent / CELL_WORDS;
end;

function send_matters(): boolean;
begin
  return cycle % 4 = 3 & !sender_done & send_allowed()
       & (SENDER_GAPS | (sent % CELL_WORDS = 0 & !(sent > 0 & sender_bound)));
end;

function send_forced(): boolean;
begin
  return cycle % 4 = 3 & !sender_done & send_allowed() & !send_matters();
end;

function credit_matters(): boolean;
begin
  return cycle % 4 = 3 & credits_sent < LINK_CELLS;
end;

function wait_matters(): boolean;
begin
  return table_state = TABLE_IDLE & table_request & !table_done;
end;

function refuse_matters(): boolean;
begin
  return cycle = 13 & request;
end;

ruleset send: boolean; credit: boolean; wait: 0..TABLE_WAIT; refuse: boolean do
  rule "clk_core cycle"
    !finished()
    & (send_matters() | send = send_forced())
    & (credit_matters() | !credit)
    & (wait_matters() | wait = 0)
    & (refuse_matters() | !refuse)
  ==>
  begin
    tick(send, credit, wait, refuse);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function uncontended(): boolean;
begin
  return cells_read > 0 & !contended & !gapped & !paused;
end;

-- A stripped head without the flag waits for the div4 cycle after its eop
-- has left the input register, or for the next link cell's first word.
function earliest_slot(): 0..AGE_LIMIT;
begin
  if !strip_entry then
    return EARLIEST_SLOT;
  elsif first_flag | length <= 3 then
    return EARLIEST_SLOT_STRIPPED;
  elsif length <= CELL_WORDS then
    return length + 2;
  else
    return LATEST_SLOT_WAITING - 3;
  end;
end;

function latest_slot(): 0..AGE_LIMIT;
begin
  if !strip_entry then
    return LATEST_SLOT;
  elsif first_flag | length <= 3 then
    return LATEST_SLOT_FLAGGED;
  else
    return earliest_slot() + 3;
  end;
end;

-- The bounds are those of the request rule of the block
invariant "uncontended packet meets its slot bound"
  uncontended() & WHOLE_LINK_CELLS
  -> first_slot >= earliest_slot() & first_slot <= latest_slot();

cover "earliest slot reached"
  uncontended() & !strip_entry & first_slot = EARLIEST_SLOT;

cover "latest uncontended slot reached"
  uncontended() & !strip_entry & first_slot = LATEST_SLOT;

cover "earliest slot reached with strip and the flag"
  uncontended() & strip_entry & first_flag & length > CELL_WORDS
  & first_slot = EARLIEST_SLOT_STRIPPED;

cover "latest slot reached with strip and the flag"
  uncontended() & strip_entry & first_flag & length > CELL_WORDS
  & first_slot = LATEST_SLOT_FLAGGED;

cover "earliest slot reached with strip, waiting"
  uncontended() & strip_entry & !first_flag & length > CELL_WORDS
  & first_slot = LATEST_SLOT_WAITING - 3;

cover "latest slot reached with strip, waiting"
  uncontended() & strip_entry & !first_flag & length > CELL_WORDS
  & first_slot = LATEST_SLOT_WAITING;

cover "earliest slot reached with strip, waiting for eop"
  uncontended() & strip_entry & !first_flag & length = 4 & first_slot = 6;

cover "latest slot reached with strip, waiting for eop"
  uncontended() & strip_entry & !first_flag & length = CELL_WORDS
  & first_slot = CELL_WORDS + 5;

cover "stripped cell borrows from a zero-length cell"
  slot_cell != NO_CELL & slot_next != NO_CELL & metadata[slot_next].zero;

cover "lent cell kept through a cut"
  slot_next_kept;

liveness "packet leaves or is cut"
  finished();
