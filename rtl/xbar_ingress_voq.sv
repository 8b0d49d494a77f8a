// ----------------------------------------------------------------------------
// xbar_ingress_voq.sv : cell lists, lookup, queueing and dequeue
// ----------------------------------------------------------------------------
module xbar_ingress_voq
  import xbar_pkg::*;
(
  input  logic        clk_div2,
  input  logic        reset_div2,

  input  logic [4:0]  word_cell,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic        cell_start,
  input  logic        prior_valid,
  input  logic [4:0]  prior_cell,
  input  logic [7:0]  stream,
  input  logic        packet_tag,
  input  logic        packet_cut,
  input  logic        link_error,
  input  logic        link_up,

  output logic [4:0]  spare_cell,
  output logic [5:0]  free_count,
  output logic        drop_request,
  output logic        drop_tag,
  output logic        link_strip,

  output logic        lookup_request,
  output logic [7:0]  lookup_stream,
  input  logic        lookup_done,
  input  logic [31:0] lookup_entry,

  input  logic [7:0]  zone_mask,
  input  logic [5:0]  cap_reserved,
  input  logic [5:0]  cap_best_effort,
  input  logic [5:0]  cap_multicast,
  input  logic [5:0]  min_reserved,
  input  logic [7:0]  output_down,

  input  logic        grant_valid,
  input  logic [1:0]  grant_kind,
  input  logic [2:0]  grant_output,
  input  logic        grant_first,

  output logic        abort_valid,
  output logic [1:0]  abort_kind,
  output logic [2:0]  abort_output,
  output logic        abort_packet,

  output logic [16:0] head_valid,
  output logic [4:0]  head_cell [17],
  output logic [16:0] head_first,
  output logic [16:0] head_strip,
  output logic [16:0] head_zero,
  output logic [16:0] head_cut,
  output logic [7:0]  head_tag [17],

  output logic [1:0]  slot_quarter,
  output logic        voq_ready,
  output logic        slot_valid,
  output logic [4:0]  slot_cell,
  output logic        slot_first,
  output logic        slot_strip,
  output logic [4:0]  slot_next,
  output logic        slot_next_valid,

  output logic        event_rx_packet,
  output logic        event_rx_drop_filter,
  output logic        event_rx_drop_cap,
  output logic        event_rx_drop_down,
  output logic        event_rx_link_error,
  output logic        event_rx_truncated,
  output logic        rx_link_up
);

  // List indices: 0-7 reserved, 8-15 best effort, 16 multicast, then pending and free
  localparam int QUEUES    = 17;
  localparam int LISTS     = 19;
  localparam int MULTICAST = 16;
  localparam int PENDING   = 17;
  localparam int FREE      = 18;

  localparam logic [1:0] LOOKUP_IDLE = 2'd0;
  localparam logic [1:0] LOOKUP_WAIT = 2'd1;
  localparam logic [1:0] LOOKUP_HOLD = 2'd2;

  // Cell arrays are read through a decoded cell number and an AND-OR, which
  // maps to far fewer cells than a multiplexer tree on the binary number.
  function automatic logic [CELLS-1:0] cell_select(input logic [4:0] number);
    for (int c = 0; c < CELLS; c++) begin
      cell_select[c] = number == 5'(c);
    end
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [2:0]  cycle_q;

  logic [4:0]  head_q  [LISTS];
  logic [4:0]  tail_q  [LISTS];
  logic [5:0]  count_q [LISTS];
  logic [4:0]  next_q  [CELLS];

  logic [31:0] first_q;
  logic [31:0] lone_q;
  logic [31:0] strip_q;
  logic [31:0] mark_q;
  logic [7:0]  tag_q  [CELLS];

  logic [16:0] head_first_q;
  logic [16:0] head_strip_q;
  logic [16:0] head_zero_q;
  logic [7:0]  head_tag_q [QUEUES];
  logic [16:0] zero_armed_q;

  logic [4:0]  spare_q;
  logic        spare_valid_q;
  logic        spare_taken_q;
  logic [5:0]  free_total_q;
  logic [8:0]  shortfall_q;
  logic [5:0]  sequence_q;

  logic [1:0]  lookup_state_q;
  logic [7:0]  entry_bitmap_q;
  logic        entry_class_q;
  logic        entry_strip_q;

  logic        packet_drop_q;
  logic [4:0]  packet_queue_q;
  logic [7:0]  packet_set_q;
  logic        packet_strip_q;
  logic [5:0]  packet_count_q;
  logic [4:0]  packet_prior_q;
  logic        packet_sent_q;

  logic        link_packet_valid_q;
  logic [4:0]  link_packet_cell_q;
  logic        link_packet_moved_q;
  logic        link_packet_tag_q;
  logic        link_packet_strip_q;

  logic [16:0] granted_q;

  // --------------------------------------------------------------------------
  // Cycle in slot
  // --------------------------------------------------------------------------
  logic even;
  logic boundary;
  logic move_cycle;
  logic flush_cycle;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      cycle_q   <= 3'd0;
      voq_ready <= 1'b0;
    end else begin
      cycle_q   <= cycle_q + 3'd1;
      voq_ready <= 1'b1;
    end
  end

  assign slot_quarter = cycle_q[2:1];

  // Even cycles begin at a div4 edge, so the link word is taken exactly once
  assign even        = ~cycle_q[0];
  assign boundary    = cycle_q == 3'd7;
  assign move_cycle  = cycle_q[0] & ~boundary;
  assign flush_cycle = even & (cycle_q != 3'd6);

  // --------------------------------------------------------------------------
  // Link events
  // --------------------------------------------------------------------------
  logic event_alloc;
  logic event_cut;
  logic event_error;
  logic link_cut;
  logic link_linked;
  logic cut_hold;
  logic cut_late;
  logic cut_linked;
  logic cut_pending;

  // A cut of a moved packet seen in cycle 6 is applied in cycle 0 of the next
  // slot. Its abort would otherwise reach the arbiter in the grant cycle, and
  // its cells would leave the queue between the match and the dequeue of the
  // granted head. A cut of a packet whose first cell is still pending only
  // marks that cell, so it is applied in the cycle it is seen. A new cut in
  // cycle 0 is always of this kind, because its packet began one div4 cycle
  // earlier, and it is applied beside the held one.
  logic cut_held_q;
  logic held_tag_q;

  assign event_alloc = even & cell_start;
  assign event_error = even & link_error;
  assign link_cut    = even & packet_cut & link_packet_valid_q;
  assign link_linked = link_cut & link_packet_moved_q & ~packet_drop_q;
  assign cut_pending = link_cut & ~link_packet_moved_q;
  assign cut_hold    = link_linked & (cycle_q == 3'd6);
  assign cut_late    = cut_held_q & (cycle_q == 3'd0);
  assign cut_linked  = (link_linked & ~cut_hold) | cut_late;
  assign event_cut   = cut_linked | cut_pending;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      cut_held_q <= 1'b0;
    end else begin
      cut_held_q <= (cut_held_q & ~cut_late) | cut_hold;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (cut_hold) begin
      held_tag_q <= link_packet_tag_q;
    end
  end

  // A sop in cycle 6 replaces the link packet that the held cut belongs to
  logic cut_moved;
  logic cut_tag;

  assign cut_moved = cut_held_q | link_packet_moved_q;
  assign cut_tag   = cut_held_q ? held_tag_q : link_packet_tag_q;

  // --------------------------------------------------------------------------
  // Queue heads
  // --------------------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_valid[q] = count_q[q] != 6'd0;
      head_cell[q]  = head_q[q];
      head_tag[q]   = head_tag_q[q];
    end
  end

  assign head_first = head_first_q;
  assign head_strip = head_strip_q;
  assign head_zero  = head_zero_q;

  // --------------------------------------------------------------------------
  // Move from the pending list
  // --------------------------------------------------------------------------
  logic [4:0] pending_head;
  logic       pending_any;
  logic       pending_first;
  logic       lookup_ready;
  logic       move;
  logic       refuse_late;
  logic       move_first;
  logic       move_next;

  logic [31:0] pending_select;
  logic        pending_lone;
  logic        pending_marked;
  logic [4:0]  pending_link;

  assign pending_head   = head_q[PENDING];
  assign pending_select = cell_select(pending_head);
  assign pending_any    = count_q[PENDING] != 6'd0;
  assign pending_first  = (first_q & pending_select) != 32'd0;
  assign pending_lone   = (lone_q & pending_select) != 32'd0;
  assign pending_marked = (mark_q & pending_select) != 32'd0;

  always_comb begin
    pending_link = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      pending_link = pending_link | (next_q[c] & {5{pending_select[c]}});
    end
  end
  assign lookup_ready  = lookup_state_q == LOOKUP_HOLD;
  assign move          = move_cycle & pending_any & (~pending_first | lookup_ready) & ~refuse_late;
  assign move_first    = move & pending_first;
  assign move_next     = move & ~pending_first;

  // Destination of a new packet
  logic [7:0] reach;
  logic [7:0] destination;
  logic       destination_any;
  logic       destination_many;
  logic [2:0] destination_output;
  logic [4:0] destination_queue;

  assign reach            = entry_bitmap_q & zone_mask;
  assign destination      = reach & ~output_down;
  assign destination_any  = destination != 8'd0;
  assign destination_many = (destination & (destination - 8'd1)) != 8'd0;

  always_comb begin
    destination_output = 3'd0;
    for (int o = 7; o >= 0; o--) begin
      if (destination[o]) begin
        destination_output = 3'(o);
      end
    end
  end

  always_comb begin
    if (destination_many) begin
      destination_queue = 5'(MULTICAST);
    end else if (entry_class_q) begin
      destination_queue = {2'b00, destination_output};
    end else begin
      destination_queue = {2'b01, destination_output};
    end
  end

  // Admission. The cell being moved is already out of the free count, so it
  // may take the last free cell.
  logic [8:0] shortfall;
  logic       first_full;
  logic       next_full;

  always_comb begin
    shortfall = 9'd0;
    for (int q = 0; q < 8; q++) begin
      if (min_reserved > count_q[q]) begin
        shortfall = shortfall + {3'd0, min_reserved - count_q[q]};
      end
    end
  end

  function automatic logic queue_full(
    input logic [4:0] queue,
    input logic [5:0] count,
    input logic [5:0] reserved_cap,
    input logic [5:0] best_effort_cap,
    input logic [5:0] multicast_cap,
    input logic       starved
  );
    if (queue < 5'd8) begin
      return count >= reserved_cap;
    end else if (queue < 5'(MULTICAST)) begin
      return (count >= best_effort_cap) | starved;
    end else begin
      return (count >= multicast_cap) | starved;
    end
  endfunction

  // Every queue is checked against its cap in parallel, so the destination
  // only selects one bit instead of a count.
  logic        starved;
  logic [16:0] full_now;

  assign starved = {3'd0, free_total_q} < shortfall_q;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      full_now[q] = queue_full(5'(q), count_q[q], cap_reserved, cap_best_effort, cap_multicast, starved);
    end
  end

  // A single destination is the lowest set bit, as destination_queue takes it
  logic [7:0] destination_lowest;
  logic [7:0] unicast_full;

  assign destination_lowest = destination & (~destination + 8'd1);
  assign unicast_full       = entry_class_q ? full_now[7:0] : full_now[15:8];
  assign first_full         = destination_many ? full_now[MULTICAST] : (destination_lowest & unicast_full) != 8'd0;
  assign next_full  = full_now[packet_queue_q];

  logic first_marked;
  logic first_header_only;
  logic drop_filter;
  logic drop_down;
  logic drop_cap;
  logic accept_first;
  logic drop_first;
  logic next_zero;
  logic drop_next;
  logic cap_next;
  logic accept_next;
  logic enqueue;
  logic [4:0] enqueue_queue;
  logic       enqueue_strip;
  logic [7:0] enqueue_tag;

  assign first_marked      = pending_marked;
  assign first_header_only = entry_strip_q & pending_lone;
  assign drop_filter       = move_first & ~first_marked & (first_header_only | (reach == 8'd0));
  assign drop_down         = move_first & ~first_marked & ~first_header_only & (reach != 8'd0) & ~destination_any;
  assign drop_cap          = move_first & ~first_marked & ~first_header_only & destination_any & first_full;
  assign accept_first      = move_first & ~first_marked & ~first_header_only & destination_any & ~first_full;
  assign drop_first        = move_first & ~accept_first;

  // A one-word cell after a stripped cell only lends its word to the cell ahead
  assign next_zero     = packet_strip_q & pending_lone;

  // A later cell refused in cycle 5 would empty a queue that the coming match
  // may already have granted, so the move waits for cycle 1 of the next slot.
  assign refuse_late   = (cycle_q == 3'd5) & pending_any & ~pending_first & ~packet_drop_q & ~next_zero & next_full;
  assign drop_next     = move_next & packet_drop_q;
  assign cap_next      = move_next & ~packet_drop_q & ~next_zero & next_full;
  assign accept_next   = move_next & ~packet_drop_q & ~cap_next;
  assign enqueue       = accept_first | accept_next;
  assign enqueue_queue = accept_first ? destination_queue : packet_queue_q;
  assign enqueue_strip = accept_first ? entry_strip_q : packet_strip_q;

  // Tags hold the stream while pending, then the set or the age of the cell
  always_comb begin
    if (enqueue_queue < 5'd8) begin
      enqueue_tag = {2'b00, sequence_q};
    end else if (accept_first) begin
      enqueue_tag = destination;
    end else begin
      enqueue_tag = packet_set_q;
    end
  end

  // --------------------------------------------------------------------------
  // Dequeue at the slot boundary
  // --------------------------------------------------------------------------
  logic [4:0] grant_queue;
  logic [4:0] grant_cell;
  logic       dequeue;

  always_comb begin
    case (grant_kind)
      KIND_RESERVED:    grant_queue = {2'b00, grant_output};
      KIND_BEST_EFFORT: grant_queue = {2'b01, grant_output};
      default:          grant_queue = 5'(MULTICAST);
    endcase
  end

  assign grant_cell = head_q[grant_queue];
  assign dequeue    = boundary & grant_valid & (grant_kind != 2'd3) & head_valid[grant_queue] & ~head_zero_q[grant_queue];

  // --------------------------------------------------------------------------
  // Flush of queues behind down outputs
  // --------------------------------------------------------------------------
  logic [16:0] flush_candidate;
  logic       flush_slot;
  logic       flush;
  logic [4:0] flush_queue;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (q < MULTICAST) begin
        flush_candidate[q] = head_valid[q] & ~head_zero_q[q] & output_down[q % 8];
      end else begin
        flush_candidate[q] = head_valid[q] & ~head_zero_q[q] & ((head_tag_q[q] & ~output_down) == 8'd0);
      end
    end
  end

  assign flush_slot = flush_cycle & (flush_candidate != 17'd0);
  assign flush      = flush_slot & ~event_cut;

  always_comb begin
    flush_queue = 5'd0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (flush_candidate[q]) begin
        flush_queue = 5'(q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cut of the packet being moved
  // --------------------------------------------------------------------------
  logic packet_at_head;
  logic segment_whole;
  logic [4:0] segment_head;
  logic flush_packet;
  logic flush_pop;
  logic flush_abort;
  logic cut_packet;
  logic cut_splice;
  logic cut_abort;

  logic [31:0] prior_select;
  logic [4:0]  prior_link;

  assign prior_select = cell_select(packet_prior_q);

  always_comb begin
    prior_link = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      prior_link = prior_link | (next_q[c] & {5{prior_select[c]}});
    end
  end

  assign packet_at_head = (count_q[packet_queue_q] == packet_count_q) & (packet_count_q != 6'd0);
  assign segment_whole  = count_q[packet_queue_q] == packet_count_q;
  assign segment_head   = segment_whole ? head_q[packet_queue_q] : prior_link;

  assign flush_packet = flush & (flush_queue == packet_queue_q) & packet_at_head & ~packet_drop_q;
  assign flush_pop    = flush & ~flush_packet;
  assign flush_abort  = flush_pop & ~head_first_q[flush_queue] & granted_q[flush_queue];

  assign cut_packet  = cut_linked | cap_next | flush_packet;
  assign cut_splice  = cut_packet & (packet_count_q != 6'd0);
  assign cut_abort   = cut_packet & packet_sent_q & granted_q[packet_queue_q];

  // The abort leaves one cycle after the cut, so a queue that the cut empties
  // is withheld from the requests made in the cut cycle.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_cut[q] = cut_splice & segment_whole & (packet_queue_q == 5'(q));
    end
  end

  // --------------------------------------------------------------------------
  // Zero-length heads
  // --------------------------------------------------------------------------
  // A zero-length head seen before a slot boundary has lost the cell ahead of
  // it by then, so its word has been read. It is freed through the pop port
  // when nothing else needs the port or a queue count.
  logic [16:0] zero_candidate;
  logic       zero_any;
  logic [4:0] zero_queue;
  logic       zero_pop;
  logic       free_other;

  assign zero_candidate = zero_armed_q & head_valid & head_zero_q;
  assign zero_any       = zero_candidate != 17'd0;

  always_comb begin
    zero_queue = 5'd0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (zero_candidate[q]) begin
        zero_queue = 5'(q);
      end
    end
  end

  // A move stands in for the enqueue, cap cut and drops it may end in, which
  // keeps the pop port free of the admission logic. The zero pop then waits
  // for a cycle without a move, of which every slot has several. It also
  // gives way to a flush cycle that a cut has taken, so that the cut only
  // enables the pop and never selects its queue.
  assign free_other = (boundary & slot_valid) | cut_linked | flush_slot;
  assign zero_pop   = zero_any & ~boundary & ~free_other & ~move;

  // --------------------------------------------------------------------------
  // Pop port
  // --------------------------------------------------------------------------
  logic       pop;
  logic [4:0] pop_queue;
  logic [4:0] pop_cell;
  logic [4:0] pop_next;

  assign pop = dequeue | flush_pop | zero_pop;

  // The queue is chosen by the cycle alone, because a dequeue comes only at
  // the boundary and a zero pop never in a cycle that can flush. The grant,
  // the cut and the move then only enable the pop, and the head lookup
  // starts from flops.
  always_comb begin
    if (boundary) begin
      pop_queue = grant_queue;
    end else if (flush_slot) begin
      pop_queue = flush_queue;
    end else begin
      pop_queue = zero_queue;
    end
  end

  logic [31:0] pop_select;

  assign pop_cell   = head_q[pop_queue];
  assign pop_select = cell_select(pop_cell);

  always_comb begin
    pop_next = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      pop_next = pop_next | (next_q[c] & {5{pop_select[c]}});
    end
  end

  // --------------------------------------------------------------------------
  // Free list push port
  // --------------------------------------------------------------------------
  // A cut moving cell is linked behind the spliced packet so that one segment
  // goes to the free list.
  logic       free_push;
  logic [4:0] free_head;
  logic [4:0] free_tail;
  logic [5:0] free_cells;
  logic       refill;
  logic       lent_live;
  logic       lent_take;
  logic       lent_held_q;

  // The last word of a stripped slot cell is read from slot_next in slot
  // cycle 15, so a cut, drop or flush inside the slot must leave that cell
  // out of its free. It is held and freed behind the slot cell at the
  // boundary, since a link cell could otherwise take it before the read.
  // A freed lending cell always heads its segment, because it follows the
  // slot cell in its packet, so the rest of a spliced segment starts at its
  // own next pointer, which comes from a flop address.
  logic [31:0] slot_next_select;
  logic [4:0]  slot_next_link;

  assign slot_next_select = cell_select(slot_next);

  always_comb begin
    slot_next_link = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      slot_next_link = slot_next_link | (next_q[c] & {5{slot_next_select[c]}});
    end
  end

  assign lent_live = slot_valid & slot_strip & slot_next_valid & ((first_q & slot_next_select) == 32'd0);

  always_comb begin
    free_push  = 1'b1;
    free_head  = pending_head;
    free_tail  = pending_head;
    free_cells = 6'd1;
    lent_take  = 1'b0;
    if (boundary & slot_valid) begin
      free_head  = slot_cell;
      free_tail  = lent_held_q ? slot_next : slot_cell;
      free_cells = lent_held_q ? 6'd2 : 6'd1;
    end else if (cut_splice) begin
      free_head  = segment_head;
      free_tail  = cap_next ? pending_head : tail_q[packet_queue_q];
      free_cells = packet_count_q + {5'd0, cap_next};
    end else if (cap_next | drop_first | drop_next) begin
      free_head = pending_head;
    end else if (flush_pop | zero_pop) begin
      free_head = pop_cell;
      free_tail = pop_cell;
    end else begin
      free_push = 1'b0;
    end

    // Lending cell kept for the boundary
    if (free_push & ~boundary & lent_live & (free_head == slot_next)) begin
      lent_take  = 1'b1;
      free_push  = free_cells != 6'd1;
      free_head  = (cap_next & (packet_count_q == 6'd1)) ? pending_head : slot_next_link;
      free_cells = free_cells - 6'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      lent_held_q <= 1'b0;
    end else if (boundary) begin
      lent_held_q <= 1'b0;
    end else if (lent_take) begin
      lent_held_q <= 1'b1;
    end
  end

  // The spare only changes at div4 edges, so the link sees one cell per div4 cycle
  assign refill = cycle_q[0] & (~spare_valid_q | spare_taken_q) & (count_q[FREE] != 6'd0);

  // --------------------------------------------------------------------------
  // List update
  // --------------------------------------------------------------------------
  logic       append;
  logic       append_move;
  logic [4:0] append_list;
  logic [4:0] append_cell;
  logic [4:0] append_tail;
  logic       free_link;

  assign append_list = even ? 5'(PENDING) : enqueue_queue;
  assign append_cell = even ? word_cell : pending_head;
  assign append_tail = tail_q[append_list];
  assign append_move = (enqueue | (cap_next & (packet_count_q != 6'd0))) & head_valid[enqueue_queue];
  assign append      = even ? event_alloc & pending_any : append_move;
  assign free_link   = free_push & ((count_q[FREE] > 6'd1) | ((count_q[FREE] == 6'd1) & ~refill));

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      for (int c = 0; c < CELLS; c++) begin
        next_q[c] <= 5'(c + 1);
      end
    end else begin
      if (append) begin
        next_q[append_tail] <= append_cell;
      end
      if (free_link) begin
        next_q[tail_q[FREE]] <= free_head;
      end
      if (boundary & lent_held_q) begin
        next_q[slot_cell] <= slot_next;
      end
    end
  end

  // Queues. A pop, an enqueue and a splice never meet in one cycle. The pop
  // has its own decrement, so the cut that enables it only picks the result.
  logic       count_change;
  logic [4:0] count_queue;
  logic [5:0] count_step;
  logic [5:0] count_new;
  logic [5:0] count_popped;

  always_comb begin
    if (enqueue) begin
      count_queue = enqueue_queue;
      count_step  = 6'd1;
    end else begin
      count_queue = packet_queue_q;
      count_step  = 6'd0 - packet_count_q;
    end
  end

  assign count_change = enqueue | cut_splice;
  assign count_new    = count_q[count_queue] + count_step;
  assign count_popped = count_q[pop_queue] - 6'd1;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      for (int q = 0; q < QUEUES; q++) begin
        head_q[q]  <= 5'd0;
        tail_q[q]  <= 5'd0;
        count_q[q] <= 6'd0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pop & (pop_queue == 5'(q))) begin
          head_q[q] <= (count_q[q] == 6'd1) ? pending_head : pop_next;
        end else if (enqueue & (enqueue_queue == 5'(q)) & (count_q[q] == 6'd0)) begin
          head_q[q] <= pending_head;
        end
        if (enqueue & (enqueue_queue == 5'(q))) begin
          tail_q[q] <= pending_head;
        end else if (cut_splice & (packet_queue_q == 5'(q))) begin
          tail_q[q] <= packet_prior_q;
        end
        if (pop & (pop_queue == 5'(q))) begin
          count_q[q] <= count_popped;
        end else if (count_change & (count_queue == 5'(q))) begin
          count_q[q] <= count_new;
        end
      end
    end
  end

  // Pending list
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      head_q[PENDING]  <= 5'd0;
      tail_q[PENDING]  <= 5'd0;
      count_q[PENDING] <= 6'd0;
    end else begin
      if (move) begin
        head_q[PENDING] <= pending_link;
      end else if (event_alloc & ~pending_any) begin
        head_q[PENDING] <= word_cell;
      end
      if (event_alloc) begin
        tail_q[PENDING] <= word_cell;
      end
      count_q[PENDING] <= count_q[PENDING] - {5'd0, move} + {5'd0, event_alloc};
    end
  end

  // Free list
  logic [31:0] free_select;
  logic [4:0]  free_head_link;

  assign free_select = cell_select(head_q[FREE]);

  always_comb begin
    free_head_link = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      free_head_link = free_head_link | (next_q[c] & {5{free_select[c]}});
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      head_q[FREE]  <= 5'd0;
      tail_q[FREE]  <= 5'(CELLS - 1);
      count_q[FREE] <= 6'(CELLS);
    end else begin
      if (refill) begin
        head_q[FREE] <= (count_q[FREE] == 6'd1) ? free_head : free_head_link;
      end else if (free_push & (count_q[FREE] == 6'd0)) begin
        head_q[FREE] <= free_head;
      end
      if (free_push) begin
        tail_q[FREE] <= free_tail;
      end
      count_q[FREE] <= count_q[FREE] - {5'd0, refill} + (free_push ? free_cells : 6'd0);
    end
  end

  // Head attributes follow the cell that becomes head
  logic [31:0] pop_next_select;
  logic        pop_next_first;
  logic        pop_next_strip;
  logic        pop_next_lone;
  logic [7:0]  pop_next_tag;
  logic        zero_of_next;

  assign pop_next_select = cell_select(pop_next);
  assign pop_next_first  = (first_q & pop_next_select) != 32'd0;
  assign pop_next_strip  = (strip_q & pop_next_select) != 32'd0;
  assign pop_next_lone   = (lone_q & pop_next_select) != 32'd0;

  always_comb begin
    pop_next_tag = 8'd0;
    for (int c = 0; c < CELLS; c++) begin
      pop_next_tag = pop_next_tag | (tag_q[c] & {8{pop_next_select[c]}});
    end
  end

  assign zero_of_next = pop_next_strip & ~pop_next_first & pop_next_lone;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      head_first_q <= 17'd0;
      head_strip_q <= 17'd0;
      head_zero_q  <= 17'd0;
      zero_armed_q <= 17'd0;
      for (int q = 0; q < QUEUES; q++) begin
        head_tag_q[q] <= 8'd0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pop & (pop_queue == 5'(q)) & (count_q[q] != 6'd1)) begin
          head_first_q[q] <= pop_next_first;
          head_strip_q[q] <= pop_next_strip;
          head_zero_q[q]  <= zero_of_next;
          if ((q < 8) | (q == MULTICAST)) begin
            head_tag_q[q] <= pop_next_tag;
          end
        end else if (enqueue & (enqueue_queue == 5'(q)) & (count_q[q] == 6'(pop & (pop_queue == 5'(q))))) begin
          head_first_q[q] <= pending_first;
          head_strip_q[q] <= enqueue_strip;
          head_zero_q[q]  <= accept_next & next_zero;
          if ((q < 8) | (q == MULTICAST)) begin
            head_tag_q[q] <= enqueue_tag;
          end
        end
      end
      if (boundary) begin
        zero_armed_q <= head_valid & head_zero_q;
      end else begin
        for (int q = 0; q < QUEUES; q++) begin
          if ((pop & (pop_queue == 5'(q))) | (cut_splice & (packet_queue_q == 5'(q)))) begin
            zero_armed_q[q] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spare cell and free count
  // --------------------------------------------------------------------------
  logic spare_valid_n;
  logic spare_taken_n;
  logic [5:0] free_list_n;

  always_comb begin
    spare_valid_n = spare_valid_q;
    spare_taken_n = spare_taken_q | event_alloc;
    if (refill) begin
      spare_valid_n = 1'b1;
      spare_taken_n = 1'b0;
    end else if (cycle_q[0] & spare_taken_q) begin
      spare_valid_n = 1'b0;
      spare_taken_n = 1'b0;
    end
  end

  assign free_list_n = count_q[FREE] - {5'd0, refill} + (free_push ? free_cells : 6'd0);

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      spare_q       <= 5'd0;
      spare_valid_q <= 1'b0;
      spare_taken_q <= 1'b0;
      free_total_q  <= 6'(CELLS);
      shortfall_q   <= 9'd0;
    end else begin
      if (refill) begin
        spare_q <= head_q[FREE];
      end
      spare_valid_q <= spare_valid_n;
      spare_taken_q <= spare_taken_n;
      free_total_q  <= free_list_n + {5'd0, spare_valid_n & ~spare_taken_n};
      shortfall_q   <= shortfall;
    end
  end

  assign spare_cell = spare_q;
  assign free_count = free_total_q;

  // --------------------------------------------------------------------------
  // Cell attributes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      first_q      <= 32'd0;
      lone_q       <= 32'd0;
      strip_q      <= 32'd0;
      mark_q       <= 32'd0;
    end else begin
      if (event_alloc) begin
        first_q[word_cell]      <= word_sop;
        lone_q[word_cell]       <= word_eop;
        strip_q[word_cell]      <= 1'b0;
        mark_q[word_cell]       <= 1'b0;
      end
      if (cut_pending) begin
        mark_q[link_packet_cell_q] <= 1'b1;
      end
      if (enqueue) begin
        strip_q[pending_head] <= enqueue_strip;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (event_alloc) begin
      tag_q[word_cell] <= stream;
    end
    if (enqueue) begin
      tag_q[pending_head] <= enqueue_tag;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      sequence_q <= 6'd0;
    end else if (enqueue & (enqueue_queue < 5'd8)) begin
      sequence_q <= sequence_q + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup handshake
  // --------------------------------------------------------------------------
  logic [4:0] lookup_head;
  logic       lookup_head_new;
  logic       lookup_head_any;
  logic       lookup_head_first;
  logic [7:0] lookup_head_stream;

  logic [31:0] lookup_select;
  logic [7:0]  lookup_tag;

  assign lookup_head        = move ? pending_link : pending_head;
  assign lookup_select      = cell_select(lookup_head);
  assign lookup_head_new    = event_alloc & ~pending_any;
  assign lookup_head_any    = pending_any ? ~(move & (count_q[PENDING] == 6'd1)) : event_alloc;
  assign lookup_head_first  = lookup_head_new ? word_sop : (first_q & lookup_select) != 32'd0;
  assign lookup_head_stream = lookup_head_new ? stream : lookup_tag;

  always_comb begin
    lookup_tag = 8'd0;
    for (int c = 0; c < CELLS; c++) begin
      lookup_tag = lookup_tag | (tag_q[c] & {8{lookup_select[c]}});
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      lookup_state_q <= LOOKUP_IDLE;
      lookup_request <= 1'b0;
      lookup_stream  <= 8'd0;
      entry_bitmap_q <= 8'd0;
      entry_class_q  <= 1'b0;
      entry_strip_q  <= 1'b0;
    end else begin
      case (lookup_state_q)
        LOOKUP_IDLE: begin
          if (~lookup_done & lookup_head_any & lookup_head_first) begin
            lookup_state_q <= LOOKUP_WAIT;
            lookup_request <= 1'b1;
            lookup_stream  <= lookup_head_stream;
          end
        end
        LOOKUP_WAIT: begin
          if (lookup_done) begin
            lookup_state_q <= LOOKUP_HOLD;
            lookup_request <= 1'b0;
            entry_bitmap_q <= lookup_entry[7:0];
            entry_class_q  <= lookup_entry[ENTRY_CLASS_BIT];
            entry_strip_q  <= lookup_entry[ENTRY_STRIP_BIT];
          end
        end
        default: begin
          if (move_first) begin
            lookup_state_q <= LOOKUP_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Packet being moved and packet on the link
  // --------------------------------------------------------------------------
  logic pop_packet;
  logic pop_packet_first;

  assign pop_packet       = pop & (pop_queue == packet_queue_q) & packet_at_head;
  assign pop_packet_first = dequeue & head_first_q[grant_queue];

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      packet_drop_q  <= 1'b1;
      packet_queue_q <= 5'd0;
      packet_set_q   <= 8'd0;
      packet_strip_q <= 1'b0;
      packet_count_q <= 6'd0;
      packet_prior_q <= 5'd0;
      packet_sent_q  <= 1'b0;
    end else if (accept_first) begin
      packet_drop_q  <= 1'b0;
      packet_queue_q <= destination_queue;
      packet_set_q   <= destination;
      packet_strip_q <= entry_strip_q;
      packet_count_q <= 6'd1;
      packet_prior_q <= tail_q[destination_queue];
      packet_sent_q  <= 1'b0;
    end else if (drop_first | cut_packet) begin
      packet_drop_q  <= 1'b1;
      packet_count_q <= 6'd0;
    end else if (accept_next) begin
      packet_count_q <= packet_count_q + 6'd1;
    end else if (pop_packet) begin
      packet_count_q <= packet_count_q - 6'd1;
      if (pop_packet_first) begin
        packet_sent_q <= 1'b1;
      end
    end
  end

  logic first_is_link_packet;

  assign first_is_link_packet = move_first & link_packet_valid_q & (pending_head == link_packet_cell_q);

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      link_packet_valid_q <= 1'b0;
      link_packet_cell_q  <= 5'd0;
      link_packet_moved_q <= 1'b0;
      link_packet_tag_q   <= 1'b0;
      link_packet_strip_q <= 1'b0;
      drop_request        <= 1'b0;
      drop_tag            <= 1'b0;
    end else if (event_alloc & word_sop) begin
      link_packet_valid_q <= 1'b1;
      link_packet_cell_q  <= word_cell;
      link_packet_moved_q <= 1'b0;
      link_packet_tag_q   <= packet_tag;
      link_packet_strip_q <= 1'b0;
      drop_request        <= 1'b0;
    end else begin
      if (first_is_link_packet) begin
        link_packet_moved_q <= 1'b1;
        link_packet_strip_q <= entry_strip_q;
      end
      if (drop_first & first_is_link_packet) begin
        drop_request <= 1'b1;
        drop_tag     <= link_packet_tag_q;
      end else if (cut_packet & cut_moved) begin
        drop_request <= 1'b1;
        drop_tag     <= cut_tag;
      end
    end
  end

  // A move sets the bit at a div4 edge, so the link judges a gap on a settled value
  assign link_strip = link_packet_strip_q;

  // --------------------------------------------------------------------------
  // Ownership, abort and events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      granted_q <= 17'd0;
    end else begin
      if (dequeue & head_first_q[grant_queue]) begin
        granted_q[grant_queue] <= 1'b1;
      end
      if (flush_pop & (head_first_q[flush_queue] | flush_abort)) begin
        granted_q[flush_queue] <= 1'b0;
      end
      if (cut_abort) begin
        granted_q[packet_queue_q] <= 1'b0;
      end
    end
  end

  // Packet bits, toggled with every grant of a first cell as the arbiter
  // toggles its copy. The packet that holds a queue's outputs is always the
  // last one started in it.
  logic [16:0] packet_bit_q;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      packet_bit_q <= 17'd0;
    end else if (boundary & grant_valid & grant_first) begin
      packet_bit_q[grant_queue] <= ~packet_bit_q[grant_queue];
    end
  end

  logic [4:0] abort_queue;

  assign abort_queue = cut_abort ? packet_queue_q : flush_queue;

  // Cells dropped behind a down output are counted one per cycle, so a
  // spliced packet leaves a backlog of pulses.
  logic [5:0] down_backlog_q;
  logic [6:0] down_total;
  logic       down_pulse;

  always_comb begin
    down_total = {1'b0, down_backlog_q} + {6'd0, flush_pop} + {6'd0, drop_down};
    if (flush_packet) begin
      down_total = down_total + {1'b0, packet_count_q};
    end
  end

  assign down_pulse = down_total != 7'd0;

  // A held cut and a pending cut in cycle 0 are two packets, so the second
  // is counted in a later cycle. Cycle 7 has no cut or flush, so one such
  // count at most is waiting.
  logic truncated_now;
  logic truncated_pair;
  logic truncated_extra_q;

  assign truncated_now  = cut_packet | cut_pending | flush_abort | (flush_pop & head_first_q[flush_queue]);
  assign truncated_pair = cut_linked & cut_pending;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      truncated_extra_q <= 1'b0;
    end else begin
      truncated_extra_q <= truncated_pair | (truncated_extra_q & truncated_now);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      down_backlog_q <= 6'd0;
    end else if (down_total != 7'd0) begin
      down_backlog_q <= 6'(down_total - 7'd1);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      abort_valid          <= 1'b0;
      abort_kind           <= 2'd0;
      abort_output         <= 3'd0;
      abort_packet         <= 1'b0;
      event_rx_packet      <= 1'b0;
      event_rx_drop_filter <= 1'b0;
      event_rx_drop_cap    <= 1'b0;
      event_rx_drop_down   <= 1'b0;
      event_rx_link_error  <= 1'b0;
      event_rx_truncated   <= 1'b0;
      rx_link_up           <= 1'b0;
    end else begin
      abort_valid          <= cut_abort | flush_abort;
      abort_output         <= abort_queue[2:0];
      abort_packet         <= packet_bit_q[abort_queue];
      if (abort_queue == 5'(MULTICAST)) begin
        abort_kind <= KIND_MULTICAST;
      end else if (abort_queue[3]) begin
        abort_kind <= KIND_BEST_EFFORT;
      end else begin
        abort_kind <= KIND_RESERVED;
      end
      event_rx_packet      <= accept_first;
      event_rx_drop_filter <= drop_filter;
      event_rx_drop_cap    <= drop_cap | cap_next;
      event_rx_drop_down   <= down_pulse;
      event_rx_link_error  <= event_error;
      event_rx_truncated   <= truncated_now | truncated_extra_q;
      rx_link_up           <= link_up;
    end
  end

  // --------------------------------------------------------------------------
  // Slot cell
  // --------------------------------------------------------------------------
  // The cell that lends its first word to a stripped slot cell is the next
  // cell of its packet. It follows in the same queue, or it is the pending
  // head, or it is still to come and is taken from the link when allocated.
  // When the packet ends in the slot cell that word is never used.
  //
  // A pending head that is a first cell belongs to a new packet, so the
  // packet of the slot cell has ended or was cut by that sop. The tail is then
  // left unread and crosses unwritten, because a stripped head can be granted
  // before its next link cell and the sender may open a new packet instead.
  //
  // A later cell at the pending head belongs to the packet being moved. It
  // lends its word only if that packet is the slot cell's, which then has the
  // slot cell as its one queued cell. Otherwise the slot cell's packet ended
  // in it and the pending head continues a packet filed in another queue.
  logic grant_last;
  logic grant_moving;

  assign grant_last   = count_q[grant_queue] == 6'd1;
  assign grant_moving = (packet_queue_q == grant_queue) & (packet_count_q == 6'd1);

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      slot_valid      <= 1'b0;
      slot_cell       <= 5'd0;
      slot_first      <= 1'b0;
      slot_strip      <= 1'b0;
      slot_next       <= 5'd0;
      slot_next_valid <= 1'b0;
    end else if (boundary) begin
      slot_valid <= dequeue;
      if (dequeue) begin
        slot_cell       <= grant_cell;
        slot_first      <= head_first_q[grant_queue];
        slot_strip      <= head_strip_q[grant_queue];
        slot_next       <= grant_last ? pending_head : next_q[grant_cell];
        slot_next_valid <= ~grant_last | (grant_moving & pending_any & ~pending_first);
      end
    end else if (event_alloc & prior_valid & (prior_cell == slot_cell)) begin
      slot_next       <= word_cell;
      slot_next_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic [10:0] cells_held;
  logic        lists_shaped;
  logic        lists_apart;

  always_comb begin
    cells_held   = {10'd0, spare_valid_q & ~spare_taken_q} + {10'd0, slot_valid} + {10'd0, lent_held_q};
    lists_shaped = 1'b1;
    lists_apart  = 1'b1;
    for (int l = 0; l < LISTS; l++) begin
      cells_held = cells_held + {5'd0, count_q[l]};
      if ((count_q[l] == 6'd1) & (head_q[l] != tail_q[l])) begin
        lists_shaped = 1'b0;
      end
      if ((count_q[l] > 6'd1) & (head_q[l] == tail_q[l])) begin
        lists_shaped = 1'b0;
      end
      for (int m = l + 1; m < LISTS; m++) begin
        if ((count_q[l] != 6'd0) & (count_q[m] != 6'd0) & ((head_q[l] == head_q[m]) | (tail_q[l] == tail_q[m]))) begin
          lists_apart = 1'b0;
        end
      end
    end
  end

  // Checks start after the first reset, because two-state simulation begins
  // with the domain reset low and the state unset.
  logic reset_seen;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      reset_seen <= 1'b1;
    end
  end

  // A cell pushed twice or lost, or a count that disagrees with its list ends,
  // breaks one of these. Proving that no cell sits inside two lists needs a
  // walk of the lists, which only a testbench can afford.
  always_ff @(posedge clk_div2) begin
    if (~reset_div2 & reset_seen) begin
      cells_conserved: assert (cells_held == 11'(CELLS));
      lists_consistent: assert (lists_shaped);
      lists_disjoint: assert (lists_apart);
      spare_ready: assert (~event_alloc | (spare_valid_q & ~spare_taken_q & (word_cell == spare_q)));
      counts_apart: assert ({1'b0, pop} + {1'b0, enqueue} + {1'b0, cut_splice} <= 2'd1);
      cut_late_alone: assert (~(cut_late & link_linked));
      truncated_counted: assert (~(truncated_pair & truncated_extra_q));
      // No head named by the request of cycle 4 leaves before the dequeue,
      // since cuts of moved packets seen in cycle 6 wait for cycle 0,
      // flushes skip cycle 6, only unrequested heads are flushed and a
      // refused later cell waits in cycle 5. A lost head would leave its
      // outputs owned.
      granted_head_kept: assert (~(boundary & grant_valid) | dequeue);
      // A lending cell freed before slot cycle 15 can be taken by a link
      // cell, whose first word then replaces the slot cell's last word.
      lent_cell_kept: assert (~(free_push & ~boundary & lent_live & ((free_head == slot_next) | (free_tail == slot_next))));
    end
  end

endmodule
