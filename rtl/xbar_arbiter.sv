// ----------------------------------------------------------------------------
// xbar_arbiter.sv : slot calendar, matcher and output accounting
// ----------------------------------------------------------------------------
module xbar_arbiter
  import xbar_pkg::*;
#(
  parameter int EGRESS_DEPTH = 8
) (
  input  logic                  clk_div2,
  input  logic                  reset_div2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0][7:0]       request_reserved,
  input  logic [7:0][7:0]       request_best_effort,
  input  logic [7:0][7:0]       first_reserved,
  input  logic [7:0][7:0]       first_best_effort,
  input  logic [7:0][7:0]       multicast_set,
  input  logic [7:0]            request_multicast,
  input  logic [7:0]            first_multicast,
  input  logic [7:0][2:0]       oldest_reserved,

  output logic [7:0]            grant_valid,
  output logic [7:0][1:0]       grant_kind,
  output logic [7:0][2:0]       grant_output,
  output logic [7:0]            grant_first,

  input  logic [7:0]            abort_valid,
  input  logic [7:0][1:0]       abort_kind,
  input  logic [7:0][2:0]       abort_output,
  input  logic [7:0]            abort_packet,

  output logic [7:0]            select_valid,
  output logic [7:0][2:0]       select_input,
  output logic [7:0]            output_down,
  output logic [7:0][7:0]       ingress_down,

  input  logic                  calendar_enable,
  input  logic [15:0]           down_timeout,
  input  logic                  calendar_request,
  input  logic                  calendar_write,
  input  logic [4:0]            calendar_address,
  input  logic [31:0]           calendar_write_data,
  output logic                  calendar_done,
  output logic [31:0]           calendar_read_data,
  output logic                  calendar_sweep_busy,

  output logic [7:0]            egress_close,
  input  logic [7:0]            egress_packet_end,
  input  logic [7:0][5:0]       egress_words_freed,
  input  logic [7:0][5:0]       egress_cells_done,
  input  logic [7:0][5:0]       egress_credits,
  input  logic [7:0]            egress_link_up
);

  // Committed egress words allowed before one more cell is charged. A cell
  // that lands behind W committed words peaks at W + 1 words in the buffer,
  // because the older words leave one per div4 cycle from two div2 cycles
  // before the slot.
  localparam logic [5:0] READY_LIMIT     = 6'(EGRESS_DEPTH + LANDING_WORDS - 1);

  localparam logic [5:0] WORDS_PER_GRANT = 6'(WORDS_PER_CELL);

  // --------------------------------------------------------------------------
  // Settings on arrival
  // --------------------------------------------------------------------------
  logic        calendar_enabled;
  logic [15:0] down_limit;

  always_ff @(posedge clk_div2) begin
    calendar_enabled <= calendar_enable;
    down_limit       <= down_timeout;
  end

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  logic [2:0] slot_cycle;
  logic [4:0] slot_number;
  logic       calendar_cycle;
  logic       match_cycle;
  logic       slot_end;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      slot_cycle  <= 3'd0;
      slot_number <= 5'd0;
    end
    else begin
      slot_cycle <= slot_cycle + 3'd1;
      if (slot_cycle == 3'd7) begin
        slot_number <= slot_number + 5'd1;
      end
    end
  end

  assign calendar_cycle = slot_cycle == 3'd1;
  assign match_cycle    = slot_cycle == 3'd6;
  assign slot_end       = slot_cycle == 3'd7;

  // --------------------------------------------------------------------------
  // Calendar memory
  // --------------------------------------------------------------------------
  logic        ram_enable;
  logic        ram_write;
  logic [4:0]  ram_address;
  logic [45:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sweep_busy;
  logic [4:0]  sweep_address;
  logic        host_serve;
  logic        host_read_wait;
  logic        slot_read_wait;

  assign host_serve = calendar_request && !calendar_done && !host_read_wait && !sweep_busy && !calendar_cycle;

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = slot_number + 5'd2;
    ram_write_data = '0;

    if (sweep_busy) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = sweep_address;
    end
    else if (calendar_cycle) begin
      ram_enable = 1'b1;
    end
    else if (host_serve) begin
      ram_enable     = 1'b1;
      ram_write      = calendar_write;
      ram_address    = calendar_address;
      ram_write_data = {14'd0, calendar_write_data};
    end
  end

  xbar_calendar_ram u_calendar_ram (
    .clock      (clk_div2),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Sweep after reset
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      sweep_busy    <= 1'b1;
      sweep_address <= 5'd0;
    end
    else if (sweep_busy) begin
      sweep_address <= sweep_address + 5'd1;
      if (sweep_address == 5'd31) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign calendar_sweep_busy = sweep_busy;

  // Register access
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      calendar_done  <= 1'b0;
      host_read_wait <= 1'b0;
    end
    else if (host_read_wait) begin
      calendar_done  <= 1'b1;
      host_read_wait <= 1'b0;
    end
    else if (host_serve) begin
      calendar_done  <= calendar_write;
      host_read_wait <= !calendar_write;
    end
    else if (!calendar_request) begin
      calendar_done <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      calendar_read_data <= '0;
    end
    else if (host_read_wait) begin
      calendar_read_data <= ram_read_data[31:0];
    end
  end

  // Entries of the next two slots
  logic [31:0] calendar_next;
  logic [31:0] calendar_after;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      slot_read_wait <= 1'b0;
      calendar_after <= '0;
      calendar_next  <= '0;
    end
    else begin
      slot_read_wait <= calendar_cycle && !sweep_busy;
      if (slot_read_wait) begin
        calendar_after <= ram_read_data[31:0];
      end
      if (slot_end) begin
        calendar_next <= calendar_after;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output accounting
  // --------------------------------------------------------------------------
  logic [7:0][5:0]  words_charged;
  logic [7:0][5:0]  cells_charged;
  logic [7:0][5:0]  words_committed;
  logic [7:0][5:0]  cells_pending;
  logic [7:0]       ready;
  logic [7:0]       credit_ok;
  logic [7:0]       output_ok;
  logic [7:0]       charge;
  logic [7:0][15:0] starve_count;
  logic [7:0]       down_next;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      words_committed[o] = words_charged[o] - egress_words_freed[o];
      cells_pending[o]   = cells_charged[o] - egress_cells_done[o];
      ready[o]           = words_committed[o] <= READY_LIMIT;
      credit_ok[o]       = egress_credits[o] > cells_pending[o];
      charge[o]          = select_valid[o] || egress_close[o];
      down_next[o]       = !egress_link_up[o] || (down_limit != 16'd0 && starve_count[o] >= down_limit);
    end
  end

  // Readiness is registered a cycle ahead of the match inputs. The older
  // egress counts only understate free words and credits, so this is safe.
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      output_ok <= '0;
    end
    else begin
      output_ok <= ready & credit_ok & ~output_down & egress_link_up;
    end
  end

  // While the link is unusable the egress drops everything, so the charges
  // follow its counts and nothing stays pending when it comes back. The
  // charges are held in the first cycle of a fall, because the egress counts
  // still take the refunds and departures of its last accepting cycle then.
  logic [7:0] link_was_up;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      link_was_up <= '0;
    end
    else begin
      link_was_up <= egress_link_up;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      words_charged <= '0;
      cells_charged <= '0;
    end
    else begin
      for (int o = 0; o < 8; o++) begin
        if (!egress_link_up[o] && !link_was_up[o]) begin
          words_charged[o] <= egress_words_freed[o];
          cells_charged[o] <= egress_cells_done[o];
        end
        else if (!egress_link_up[o]) begin
          words_charged[o] <= words_charged[o];
          cells_charged[o] <= cells_charged[o];
        end
        else if (slot_end && charge[o]) begin
          words_charged[o] <= words_charged[o] + WORDS_PER_GRANT;
          cells_charged[o] <= cells_charged[o] + 6'd1;
        end
      end
    end
  end

  // Credit starvation, counted once per div4 cycle
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      starve_count <= '0;
    end
    else begin
      for (int o = 0; o < 8; o++) begin
        if (!egress_link_up[o] || egress_credits[o] != 6'd0) begin
          starve_count[o] <= 16'd0;
        end
        else if (!slot_cycle[0] && starve_count[o] != 16'hFFFF) begin
          starve_count[o] <= starve_count[o] + 16'd1;
        end
      end
    end
  end

  // Down changes only at the slot boundary, after the ingresses have taken
  // the grants of the slot, so no ingress drops a cell that was just granted.
  (* keep *)
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      output_down <= '0;
    end
    else if (slot_end) begin
      output_down <= down_next;
    end
  end

  // Every ingress gets its own copy, which is placed beside the VOQ logic it
  // feeds, so the crossing of the block ends at a flop. The keep attribute,
  // also on output_down, stops synthesis from merging the copies.
  generate
    for (genvar i = 0; i < 8; i++) begin : g_ingress_down
      (* keep *)
      always_ff @(posedge clk_div2) begin
        if (reset_div2) begin
          ingress_down[i] <= '0;
        end
        else if (slot_end) begin
          ingress_down[i] <= down_next;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Ownership and close requests
  // --------------------------------------------------------------------------
  logic [7:0]      owner_valid;
  logic [7:0][2:0] owner_input;
  logic [7:0][1:0] owner_kind;
  logic [7:0]      close_pending;
  logic [7:0]      abort_release;
  logic [7:0]      owner_packet;
  logic [7:0]      slot_select_valid;
  logic [7:0][2:0] slot_select_input;
  logic [7:0]      slot_grant_first;
  logic [7:0][1:0] slot_grant_kind;
  logic [7:0]      slot_grant_valid;
  logic [7:0][2:0] slot_grant_output;
  logic [7:0]      select_first;
  logic [7:0][1:0] select_kind;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      abort_release[o] = 1'b0;
      select_first[o]  = slot_grant_first[slot_select_input[o]];
      select_kind[o]   = slot_grant_kind[slot_select_input[o]];
      for (int i = 0; i < 8; i++) begin
        if (abort_valid[i] && owner_valid[o] && owner_input[o] == 3'(i) && owner_kind[o] == abort_kind[i]
            && owner_packet[o] == abort_packet[i]) begin
          if (abort_kind[i] == KIND_MULTICAST || abort_output[i] == 3'(o)) begin
            abort_release[o] = 1'b1;
          end
        end
      end
    end
  end

  // Packet bits. Each queue of each input toggles its bit with every grant
  // of a first cell, as its ingress does when it takes the grant, so that an
  // abort names the packet that holds the outputs and not only its queue.
  logic [7:0][16:0] packet_bit;
  logic [7:0][4:0]  granted_queue;
  logic [7:0]       granted_bit;

  always_comb begin
    logic [16:0] queue_bits;
    for (int i = 0; i < 8; i++) begin
      granted_queue[i] = slot_grant_kind[i] == KIND_MULTICAST ? 5'd16 : {1'b0, slot_grant_kind[i] == KIND_BEST_EFFORT, slot_grant_output[i]};
      queue_bits       = packet_bit[i];
      granted_bit[i]   = queue_bits[granted_queue[i]];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      packet_bit <= '0;
    end
    else if (slot_end) begin
      for (int i = 0; i < 8; i++) begin
        if (slot_grant_valid[i] && slot_grant_first[i]) begin
          packet_bit[i] <= packet_bit[i] ^ (17'd1 << granted_queue[i]);
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      owner_valid <= '0;
      owner_input <= '0;
      owner_kind  <= '0;
      owner_packet <= '0;
    end
    else begin
      for (int o = 0; o < 8; o++) begin
        if (slot_end && down_next[o]) begin
          owner_valid[o] <= 1'b0;
        end
        else if (abort_release[o] || egress_packet_end[o]) begin
          owner_valid[o] <= 1'b0;
        end
        else if (slot_end && slot_select_valid[o] && select_first[o]) begin
          owner_valid[o] <= 1'b1;
          owner_input[o] <= slot_select_input[o];
          owner_kind[o]  <= select_kind[o];
          // The packet bit as toggled at this edge
          owner_packet[o] <= !granted_bit[slot_select_input[o]];
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      close_pending <= '0;
    end
    else begin
      for (int o = 0; o < 8; o++) begin
        if (!egress_link_up[o]) begin
          close_pending[o] <= 1'b0;
        end
        else if (slot_end && down_next[o] && owner_valid[o]) begin
          close_pending[o] <= 1'b1;
        end
        else if (abort_release[o]) begin
          close_pending[o] <= 1'b1;
        end
        else if (slot_end && egress_close[o]) begin
          close_pending[o] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Owed reservations
  // --------------------------------------------------------------------------
  // Each input keeps, for each output, a count of the reservations that it
  // could not use because the output was held, unready or owed to another
  // input. An output with owed reservations is reserved for its lowest owed
  // input until that input's own count is paid, so the inputs waiting on one
  // output form a fixed order and no two of them wait for each other.
  logic [7:0][6:0] owed_count [8];
  logic [7:0]      owed_mark [8];
  logic [7:0]      mark_any;
  logic [7:0]      owed_any;
  logic [7:0]      owed_pick [8];

  // The pick settles beside the readiness compare, which is deeper
  always_comb begin
    logic [6:0] count;
    mark_any = '0;
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        count           = owed_count[i][o];
        owed_mark[i][o] = !count[6] && count != 7'd0;
      end
      owed_pick[i] = owed_mark[i] & ~mark_any;
      mark_any     = mark_any | owed_mark[i];
    end
    owed_any = mark_any;
  end

  // --------------------------------------------------------------------------
  // Requests qualified in cycle 5
  // --------------------------------------------------------------------------
  // Each ingress registers its requests at the end of cycle 4, in its own
  // column. The arbiter qualifies them in cycle 5 with the ownership and
  // readiness that its registers will hold in cycle 6, and registers the
  // result beside the match, so the wires across the strip and every fanout of
  // ownership and readiness get a cycle of their own. The stages themselves
  // all run in cycle 6. These registers load in every cycle and are read only
  // in cycle 6.
  //
  // Outside the slot boundary an owner is only released (abort or packet
  // end), and a close only raised by an abort. A close that the link clears
  // needs no care, because the output is then not ready in cycle 6 anyway.
  // The calendar enable is read at its input, which is what its register
  // holds in cycle 6.
  logic [2:0]      priority_diagonal;
  logic [2:0]      token;
  logic [7:0]      token_refused;
  logic            token_aged;
  logic [7:0]      plan_refused [8];
  logic [7:0]      ready_next;
  logic [7:0]      owner_kept;
  logic [7:0]      available_next;
  logic [7:0]      owned_ready_next;
  logic [7:0]      plan_named;
  logic [7:0]      plan_named_for [8];
  logic [7:0]      plan_owed;
  logic [7:0]      plan_reserved_now [8];
  logic [7:0]      plan_holder [8];
  logic [7:0]      plan_waiting [8];
  logic [7:0]      plan_owed_waiting [8];
  logic [7:0]      plan_held;
  logic [7:0]      plan_holdoff [8];
  logic [7:0]      plan_owned_reserved [8];
  logic [7:0]      plan_owned_best_effort [8];
  logic [7:0]      plan_owned_multicast [8];
  logic [7:0]      plan_new_reserved [8];
  logic [7:0]      plan_new_multicast;
  logic [7:0]      plan_new_best_effort [8];
  logic [7:0]      plan_tail_reserved [8];
  logic [7:0]      plan_tail_best_effort [8];
  logic [7:0]      plan_wave [8];
  logic [7:0]      plan_live [8];
  logic [7:0]      plan_candidates [8];
  logic [7:0]      plan_continue_reserved [8];
  logic [7:0]      plan_continue_best_effort [8];
  logic [7:0]      plan_orphan_reserved [8];
  logic [7:0]      plan_orphan_best_effort [8];
  logic [7:0]      plan_target [8];
  logic [7:0]      plan_multicast_head;
  logic [7:0]      plan_multicast_tail;
  logic [7:0]      plan_multicast_whole;
  logic [7:0]      plan_multicast_reserved;
  logic [7:0]      plan_continue_multicast;
  logic [7:0]      plan_continue_any;
  logic [7:0][1:0] plan_drain_kind;
  logic [7:0][2:0] plan_drain_output;
  logic [7:0][1:0] plan_continue_kind;
  logic [7:0][2:0] plan_continue_output;
  logic [7:0]      plan_continue_outputs [8];
  logic [7:0][1:0] plan_stage_kind;
  logic [7:0][2:0] plan_stage_output;
  logic [7:0]      plan_stage_mask [8];
  logic [7:0]      plan_oldest_hit;
  logic [7:0]      plan_lower_found [8];
  logic [7:0]      plan_reserved_single [8];
  logic [7:0]      plan_reserved_first;
  logic [7:0]      plan_reserved_take;
  logic [7:0]      plan_drain;
  logic [7:0]      plan_busy;
  logic [2:0]      plan_token_input;
  logic            plan_token_found;
  logic            plan_token_ready;
  logic            plan_token_relaxed;
  logic            plan_token_block;

  always_comb begin
    ready_next       = ready & credit_ok & ~output_down & egress_link_up;
    owner_kept       = owner_valid & ~abort_release & ~egress_packet_end;
    available_next   = ~owner_kept & ~close_pending & ~abort_release & ready_next;
    owned_ready_next = owner_kept & ready_next;

    plan_held = '0;
    for (int o = 0; o < 8; o++) begin
      plan_named[o] = calendar_enable && calendar_next[4*o+3];
      plan_owed[o]  = calendar_enable && owed_any[o];
    end

    // An output with owed reservations is reserved for its lowest owed
    // input in place of the calendar entry.
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        plan_named_for[i][o]         = plan_named[o] && calendar_next[4*o +: 3] == 3'(i);
        plan_reserved_now[i][o]      = plan_owed[o] ? owed_pick[i][o] : plan_named_for[i][o];
        plan_holder[i][o]            = calendar_enable && calendar_after[4*o+3] && calendar_after[4*o +: 3] == 3'(i);
        plan_owned_reserved[i][o]    = owner_input[o] == 3'(i) && owner_kind[o] == KIND_RESERVED;
        plan_owned_best_effort[i][o] = owner_input[o] == 3'(i) && owner_kind[o] == KIND_BEST_EFFORT;
        plan_owned_multicast[i][o]   = owner_input[o] == 3'(i) && owner_kind[o] == KIND_MULTICAST;
      end

      plan_live[i]             = multicast_set[i] & ~output_down;

      // Heads that a reservation can serve. A multicast head counts only for
      // a slot that reserves its whole set for it, because the reserved
      // stage takes it in no other slot.
      plan_new_reserved[i]     = request_reserved[i] & first_reserved[i];
      plan_new_multicast[i]    = request_multicast[i] && first_multicast[i];
      plan_waiting[i]          = plan_new_reserved[i]
                               | (plan_new_multicast[i] && (plan_live[i] & ~plan_holder[i]) == 8'd0 ? plan_live[i] : 8'd0);
      plan_owed_waiting[i]     = plan_new_reserved[i] | (owner_kept & (plan_owned_reserved[i] | plan_owned_multicast[i]))
                               | (plan_new_multicast[i] && (plan_live[i] & ~(owed_mark[i] | plan_named_for[i])) == 8'd0 ? plan_live[i] : 8'd0);
      plan_held                = plan_held | (plan_holder[i] & plan_waiting[i]);
      plan_new_best_effort[i]  = request_best_effort[i] & first_best_effort[i];
      plan_tail_reserved[i]    = request_reserved[i] & ~first_reserved[i];
      plan_tail_best_effort[i] = request_best_effort[i] & ~first_best_effort[i];

      // Stage qualifications
      plan_refused[i]              = token == 3'(i) || !token_aged ? 8'd0 : token_refused & ~plan_owed;
      plan_candidates[i]           = (plan_new_reserved[i] & plan_reserved_now[i] & available_next & ~plan_refused[i])
                                   | (plan_tail_reserved[i] & plan_reserved_now[i] & plan_owned_reserved[i] & owned_ready_next);
      plan_continue_reserved[i]    = plan_tail_reserved[i] & plan_owned_reserved[i] & owned_ready_next;
      plan_continue_best_effort[i] = plan_tail_best_effort[i] & plan_owned_best_effort[i] & owned_ready_next;
      plan_orphan_reserved[i]      = plan_tail_reserved[i] & ~(plan_owned_reserved[i] & owner_kept) & ~output_down;
      plan_orphan_best_effort[i]   = plan_tail_best_effort[i] & ~(plan_owned_best_effort[i] & owner_kept) & ~output_down;
      plan_target[i]               = plan_live[i] & plan_owned_multicast[i] & owner_kept;

      plan_multicast_head[i]     = request_multicast[i] && first_multicast[i] && plan_live[i] != 8'd0;
      plan_multicast_tail[i]     = request_multicast[i] && !first_multicast[i] && plan_live[i] != 8'd0;
      plan_multicast_whole[i]    = plan_multicast_head[i] && (plan_live[i] & ~plan_reserved_now[i]) == 8'd0;
      plan_multicast_reserved[i] = plan_multicast_whole[i] && (plan_live[i] & (~available_next | plan_refused[i])) == 8'd0;
      plan_continue_multicast[i] = plan_multicast_tail[i] && plan_target[i] != 8'd0 && (plan_target[i] & ~ready_next) == 8'd0;
      plan_continue_any[i]       = plan_continue_multicast[i] || (plan_continue_reserved[i] | plan_continue_best_effort[i]) != 8'd0;
      plan_drain[i]              = (plan_orphan_reserved[i] | plan_orphan_best_effort[i]) != 8'd0
                                || (plan_multicast_tail[i] && plan_target[i] == 8'd0);
      plan_busy[i]               = plan_drain[i] || plan_multicast_reserved[i] || plan_candidates[i] != 8'd0 || plan_continue_any[i];

      // Drain and continuation picks, reserved queues first
      plan_drain_kind[i]   = KIND_MULTICAST;
      plan_drain_output[i] = 3'd0;
      for (int o = 7; o >= 0; o--) begin
        if (plan_orphan_best_effort[i][o]) begin
          plan_drain_kind[i]   = KIND_BEST_EFFORT;
          plan_drain_output[i] = 3'(o);
        end
      end
      for (int o = 7; o >= 0; o--) begin
        if (plan_orphan_reserved[i][o]) begin
          plan_drain_kind[i]   = KIND_RESERVED;
          plan_drain_output[i] = 3'(o);
        end
      end

      plan_continue_kind[i]   = KIND_MULTICAST;
      plan_continue_output[i] = 3'd0;
      if (!plan_continue_multicast[i]) begin
        for (int o = 7; o >= 0; o--) begin
          if (plan_continue_best_effort[i][o]) begin
            plan_continue_kind[i]   = KIND_BEST_EFFORT;
            plan_continue_output[i] = 3'(o);
          end
        end
        for (int o = 7; o >= 0; o--) begin
          if (plan_continue_reserved[i][o]) begin
            plan_continue_kind[i]   = KIND_RESERVED;
            plan_continue_output[i] = 3'(o);
          end
        end
      end
      plan_continue_outputs[i] = plan_continue_multicast[i] ? plan_target[i] : 8'd1 << plan_continue_output[i];

      // Reserved pick. The oldest reserved head if it can go, else the
      // lowest-numbered output. A free output holds no packet of the input,
      // so its head is new.
      plan_oldest_hit[i]     = plan_candidates[i][oldest_reserved[i]];
      plan_lower_found[i][0] = 1'b0;
      for (int o = 1; o < 8; o++) begin
        plan_lower_found[i][o] = plan_lower_found[i][o-1] || plan_candidates[i][o-1];
      end
      plan_reserved_single[i] = plan_oldest_hit[i] ? 8'd1 << oldest_reserved[i] : plan_candidates[i] & ~plan_lower_found[i];
      plan_reserved_first[i]  = (plan_reserved_single[i] & available_next) != 8'd0;
      plan_reserved_take[i]   = !plan_drain[i] && (plan_multicast_reserved[i] || plan_candidates[i] != 8'd0);

      // A drain excludes a continuation and a reserved multicast head
      // excludes both, so they share the stage registers.
      plan_stage_kind[i]   = plan_drain[i] ? plan_drain_kind[i] : plan_continue_kind[i];
      plan_stage_output[i] = plan_drain[i] ? plan_drain_output[i] : plan_continue_output[i];
      plan_stage_mask[i]   = plan_multicast_reserved[i] ? plan_live[i] : plan_continue_outputs[i];
    end

    // While a reserved input waits with a head that its reservation in the
    // next slot can serve, other inputs start no packet on that output,
    // because the new packet would still own it at the reserved match.
    // Outputs with owed reservations take no new packet outside the reserved
    // stage, which is applied to the column masks.
    for (int i = 0; i < 8; i++) begin
      plan_holdoff[i] = plan_held & ~plan_holder[i];
      plan_wave[i]    = (plan_new_reserved[i] | plan_new_best_effort[i]) & ~plan_holdoff[i];
    end

    // The token serves the first input at or after it that holds a new
    // multicast head. Stepping the token there first would leave every output
    // of the set idle for one slot.
    plan_token_input = token;
    plan_token_found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (!plan_token_found && plan_multicast_head[token + 3'(k)]) begin
        plan_token_input = token + 3'(k);
        plan_token_found = 1'b1;
      end
    end

    // A holder refused in the last match is still the first input at the
    // token, and its claim passes hold-offs and owed closures.
    plan_token_relaxed = token_refused != 8'd0 && plan_multicast_head[token];
    if (plan_token_relaxed) begin
      plan_token_ready = !plan_busy[token] && (plan_live[token] & ~available_next) == 8'd0;
    end
    else begin
      plan_token_ready = plan_token_found && !plan_busy[plan_token_input]
                      && (plan_live[plan_token_input] & (plan_holdoff[plan_token_input] | plan_owed | ~available_next)) == 8'd0;
    end
    plan_token_block = plan_token_found && !plan_multicast_reserved[plan_token_input];
  end

  // Stage inputs
  logic [7:0]      reserved_single [8];
  logic [7:0]      reserved_first;
  logic [7:0]      reserved_take;
  logic [7:0]      owed_waiting [8];
  logic [7:0]      owed_requested [8];
  logic [7:0]      owed_holds [8];
  logic [7:0]      owed_continues [8];
  logic [7:0]      owed_now;
  logic [7:0]      stage_mask [8];
  logic [7:0][1:0] stage_kind;
  logic [7:0][2:0] stage_output;
  logic [7:0]      reserved_multicast;
  logic [7:0]      continue_any;
  logic [7:0]      drain;
  logic [7:0]      column_open;

  always_ff @(posedge clk_div2) begin
    for (int i = 0; i < 8; i++) begin
      reserved_single[i]      <= plan_reserved_single[i];
      stage_mask[i]           <= plan_stage_mask[i];
      stage_kind[i]           <= plan_stage_kind[i];
      stage_output[i]         <= plan_stage_output[i];
      owed_waiting[i]         <= plan_owed_waiting[i];
      owed_requested[i]       <= request_reserved[i] | (request_multicast[i] ? plan_live[i] : 8'd0);
      owed_holds[i]           <= owned_ready_next & (plan_owned_reserved[i] | plan_owned_multicast[i]);
      owed_continues[i]       <= owner_kept & ((plan_owned_reserved[i] & plan_tail_reserved[i])
                                             | (plan_owned_multicast[i] & (plan_multicast_tail[i] ? plan_live[i] : 8'd0)));
    end
    reserved_multicast <= plan_multicast_reserved;
    reserved_first     <= plan_reserved_first;
    reserved_take      <= plan_reserved_take;
    continue_any       <= plan_continue_any;
    drain              <= plan_drain;
    owed_now           <= plan_owed;
  end

  // Wavefront rows, token and rotation. Row r holds input r plus the priority
  // diagonal, so the diagonal moves by rotating rows, and the output masks,
  // which settle last, need no rotation. The rows are rotated in three steps
  // of 1, 2 and 4, which the request vectors share.
  logic [7:0]      row_request [8];
  logic [7:0]      row_reserved_request [8];
  logic [7:0]      row_of [8];
  logic [7:0][2:0] row_input;
  logic [7:0]      row_token;
  logic [7:0]      row_busy;
  logic [7:0]      token_of;
  logic [7:0]      plan_token_of;
  logic [7:0]      diagonal_of;
  logic [17:0]     rotate_in [8];
  logic [17:0]     rotate_step [4][8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      plan_token_of[i] = plan_token_input == 3'(i);
      rotate_in[i]     = {plan_busy[i], plan_token_of[i], plan_new_reserved[i], plan_wave[i]};
    end
    for (int r = 0; r < 8; r++) begin
      rotate_step[0][r] = rotate_in[r];
    end
    for (int s = 0; s < 3; s++) begin
      for (int r = 0; r < 8; r++) begin
        rotate_step[s+1][r] = priority_diagonal[s] ? rotate_step[s][(r + (1 << s)) % 8] : rotate_step[s][r];
      end
    end

    diagonal_of = 8'd1 << priority_diagonal;
    for (int r = 0; r < 8; r++) begin
      row_input[r] = 3'(r) + priority_diagonal;
      for (int i = 0; i < 8; i++) begin
        row_of[r][i] = diagonal_of[(i - r + 8) % 8];
      end
    end
  end
  logic [2:0]      token_input;
  logic            token_found;
  logic            token_ready;
  logic            token_relaxed;
  logic            token_block;
  logic [7:0]      token_outputs;

  always_ff @(posedge clk_div2) begin
    for (int r = 0; r < 8; r++) begin
      row_request[r]          <= rotate_step[3][r][7:0];
      row_reserved_request[r] <= rotate_step[3][r][15:8];
      row_token[r]            <= rotate_step[3][r][16];
      row_busy[r]             <= rotate_step[3][r][17];
    end
    token_of      <= plan_token_of;
    token_input   <= plan_token_input;
    token_found   <= plan_token_found;
    token_ready   <= plan_token_ready;
    token_relaxed <= plan_token_relaxed;
    token_block   <= plan_token_block;
    token_outputs <= plan_live[plan_token_input];
  end

  // --------------------------------------------------------------------------
  // Match, cycle 6
  // --------------------------------------------------------------------------
  // Drain, reserved, continuation and token stages are evaluated side by side
  // from the registers above. Owned outputs are never free, so a stage that
  // serves a new packet cannot collide with a continuation, and an input is
  // busy as soon as any earlier stage could serve it.

  // Drain. A continuation cell whose packet no longer owns the output (abort,
  // truncation or down) is granted without a select, so the ingress frees it.
  // Its kind and output are picked in cycle 5.

  // Reserved. The pick is one-hot, because the outputs it takes mask the
  // wavefront and the index is only needed for the grant. It is made in
  // cycle 5.
  logic [7:0][7:0] reserved_outputs;
  logic [7:0][2:0] reserved_pick;
  logic [7:0]      reserved_taken;

  always_comb begin
    reserved_taken = '0;
    for (int i = 0; i < 8; i++) begin
      if (drain[i]) begin
        reserved_outputs[i] = 8'd0;
      end
      else if (reserved_multicast[i]) begin
        reserved_outputs[i] = stage_mask[i];
      end
      else begin
        reserved_outputs[i] = reserved_single[i];
      end
      reserved_taken = reserved_taken | reserved_outputs[i];

      reserved_pick[i] = 3'd0;
      for (int o = 0; o < 8; o++) begin
        if (reserved_single[i][o]) begin
          reserved_pick[i] = reserved_pick[i] | 3'(o);
        end
      end
    end
  end

  // Continuation. The next cell of a packet that owns its outputs goes ahead
  // of every new packet, because nothing else may use those outputs. Owned
  // outputs of two inputs never overlap, so the picks cannot collide.
  logic [7:0]      continue_go;
  logic [7:0][7:0] continue_outputs;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      continue_go[i]      = !drain[i] && !reserved_take[i] && continue_any[i];
      continue_outputs[i] = continue_go[i] ? stage_mask[i] : 8'd0;
    end
  end

  // Multicast token. Its outputs are closed to new packets both when it
  // claims them and when it waits for them, which is whenever its head is a
  // new multicast packet that does not qualify for the reserved stage. That
  // mask is therefore known in cycle 5, and only the claim waits for the
  // reserved stage. A served holder passes the token to the next input, and
  // one that waits keeps it.
  logic       token_claim;
  logic       token_served;

  always_comb begin
    token_claim  = token_ready && (token_outputs & reserved_taken) == 8'd0;
    token_served = token_claim || ((reserved_take & reserved_multicast & token_of) != 8'd0);
  end

  // Wavefront over new unicast packets. A token holder that could claim
  // stays out of it even when the reserved stage then takes one of its
  // outputs, so every row is known from registers.
  //
  // Round robin. Each column keeps the row whose turn comes first, in row
  // order and as a thermometer (bit j set while that row is j or above), and
  // ranks the rows cyclically from it. A column sees a row's request only when
  // no enabled row that requests the column later in its wavefront order
  // ranks ahead of it, so the wave meets the first requester in turn first.
  // The mask comes from registers and settles beside the reserved stage.
  logic [7:0] close_now;
  logic [7:0] column_enable;
  logic [7:0] row_enable;
  logic [7:0] row_abort;
  logic [7:0] row_eligible [8];
  logic [7:1] turn_first [8];
  logic [8:0] first_at_or_above [8];
  logic [7:0] waited_longer [8][8];
  logic [7:0] column_held;
  logic [7:0] request_later [8];
  logic [7:0] wave_request [8];
  logic [7:0] wave_grant [8];
  logic [7:0] row_granted;
  logic [7:0] column_granted;

  always_comb begin
    close_now     = close_pending & output_ok;
    column_enable = column_open & ~reserved_taken;
    for (int r = 0; r < 8; r++) begin
      row_abort[r]    = (abort_valid & row_of[r]) != 8'd0;
      row_enable[r]   = !row_busy[r] && !(token_ready && row_token[r]);
      row_eligible[r] = row_enable[r] ? row_request[r] : 8'd0;
    end

    // Row a < b ranks ahead of row b unless the first row lies in a + 1 to b
    for (int c = 0; c < 8; c++) begin
      first_at_or_above[c] = {1'b0, turn_first[c], 1'b1};
    end
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        for (int c = 0; c < 8; c++) begin
          if (a < b) begin
            waited_longer[a][b][c] = !first_at_or_above[c][a+1] || first_at_or_above[c][b+1];
          end
          else if (a > b) begin
            waited_longer[a][b][c] = first_at_or_above[c][b+1] && !first_at_or_above[c][a+1];
          end
          else begin
            waited_longer[a][b][c] = 1'b0;
          end
        end
      end
    end

    // Column c meets row r at wave step (r + c) mod 8
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        request_later[r][c] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          if ((k + c) % 8 > (r + c) % 8) begin
            request_later[r][c] = request_later[r][c] | (row_eligible[k][c] & waited_longer[k][r][c]);
          end
        end
      end
      wave_request[r] = row_request[r] & ~request_later[r];
    end
  end

  // Turn kept. A column whose first row in turn is busy in an earlier stage
  // but requests it starts no packet in the wavefront, once between its
  // wavefront grants, so that row is still first in the next match. The rows
  // and turn come from cycle 5 registers, so this is formed in cycle 5.
  logic [7:0] plan_open;
  logic [7:0] plan_turn_hold;
  logic [7:0] plan_row_busy;
  logic [7:0] plan_busy_request [8];
  logic [2:0] plan_first_row [8];
  logic [7:0] turn_hold;
  logic [7:0] turn_spent;

  always_comb begin
    plan_open = available_next & ~plan_owed & ~(plan_token_block ? plan_live[plan_token_input] : 8'd0);
    for (int r = 0; r < 8; r++) begin
      plan_row_busy[r] = rotate_step[3][r][17] || (plan_token_ready && rotate_step[3][r][16]);
    end
    for (int c = 0; c < 8; c++) begin
      plan_first_row[c] = {turn_first[c][4],
                           (turn_first[c][2] && !turn_first[c][4]) || turn_first[c][6],
                           (turn_first[c][1] && !turn_first[c][2]) || (turn_first[c][3] && !turn_first[c][4])
                           || (turn_first[c][5] && !turn_first[c][6]) || turn_first[c][7]};
      for (int r = 0; r < 8; r++) begin
        plan_busy_request[c][r] = plan_row_busy[r] && rotate_step[3][r][c];
      end
      plan_turn_hold[c] = plan_busy_request[c][plan_first_row[c]] && plan_open[c] && !turn_spent[c];
    end
  end

  always_ff @(posedge clk_div2) begin
    column_open <= plan_open & ~plan_turn_hold;
    turn_hold   <= plan_turn_hold;
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      turn_spent <= '0;
    end
    else if (match_cycle) begin
      turn_spent <= turn_hold | (turn_spent & ~column_granted);
    end
  end

  xbar_matcher_wavefront u_wavefront (
    .request        (wave_request),
    .row_enable     (row_enable),
    .column_enable  (column_enable),
    .grant          (wave_grant),
    .row_granted    (row_granted),
    .column_granted (column_granted)
  );

  // --------------------------------------------------------------------------
  // Grant merge
  // --------------------------------------------------------------------------
  // The stages and the wavefront serve disjoint inputs and outputs, so their
  // selects are merged with an OR. An abort seen in the match cycle cancels
  // the input's grant and selects, because its requests were registered
  // before the cut and may name the freed cells.
  logic [7:0]      stage_grant_valid;
  logic [7:0][1:0] stage_grant_kind;
  logic [7:0][2:0] stage_grant_output;
  logic [7:0]      stage_grant_first;
  logic [7:0]      stage_outputs [8];
  logic [7:0]      stage_select_valid;
  logic [7:0][2:0] stage_select_input;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_grant_valid[i]  = 1'b1;
      stage_grant_kind[i]   = KIND_MULTICAST;
      stage_grant_output[i] = 3'd0;
      stage_grant_first[i]  = 1'b0;
      stage_outputs[i]      = reserved_outputs[i] | continue_outputs[i] | (token_claim && token_of[i] ? token_outputs : 8'd0);

      if (drain[i]) begin
        stage_grant_kind[i]   = stage_kind[i];
        stage_grant_output[i] = stage_output[i];
      end
      else if (reserved_take[i]) begin
        if (reserved_multicast[i]) begin
          stage_grant_first[i] = 1'b1;
        end
        else begin
          stage_grant_kind[i]   = KIND_RESERVED;
          stage_grant_output[i] = reserved_pick[i];
          stage_grant_first[i]  = reserved_first[i];
        end
      end
      else if (continue_go[i]) begin
        stage_grant_kind[i]   = stage_kind[i];
        stage_grant_output[i] = stage_output[i];
      end
      else if (token_claim && token_of[i]) begin
        stage_grant_first[i] = 1'b1;
      end
      else begin
        stage_grant_valid[i] = 1'b0;
      end
    end

    for (int o = 0; o < 8; o++) begin
      stage_select_valid[o] = 1'b0;
      stage_select_input[o] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (stage_outputs[i][o] && !abort_valid[i]) begin
          stage_select_valid[o] = 1'b1;
        end
        if (stage_outputs[i][o]) begin
          stage_select_input[o] = stage_select_input[o] | 3'(i);
        end
      end
    end
  end

  logic [7:0]      wave_valid;
  logic [7:0]      wave_reserved;
  logic [7:0][2:0] wave_output;
  logic [7:0][2:0] row_output;
  logic [7:0]      row_reserved;
  logic [7:0]      column_abort;
  logic [7:0][2:0] column_input;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_reserved[r] = (wave_grant[r] & row_reserved_request[r]) != 8'd0;
      row_output[r]   = 3'd0;
      for (int o = 0; o < 8; o++) begin
        if (wave_grant[r][o]) begin
          row_output[r] = row_output[r] | 3'(o);
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      wave_valid[i]    = 1'b0;
      wave_reserved[i] = 1'b0;
      wave_output[i]   = 3'd0;
      for (int r = 0; r < 8; r++) begin
        if (row_of[r][i]) begin
          wave_valid[i]    = wave_valid[i] | row_granted[r];
          wave_reserved[i] = wave_reserved[i] | row_reserved[r];
          wave_output[i]   = wave_output[i] | row_output[r];
        end
      end
    end

    for (int o = 0; o < 8; o++) begin
      column_abort[o] = 1'b0;
      column_input[o] = 3'd0;
      for (int r = 0; r < 8; r++) begin
        if (wave_grant[r][o]) begin
          column_abort[o] = column_abort[o] | row_abort[r];
          column_input[o] = column_input[o] | row_input[r];
        end
      end
    end
  end

  logic [7:0]      match_grant_valid;
  logic [7:0][1:0] match_grant_kind;
  logic [7:0][2:0] match_grant_output;
  logic [7:0]      match_grant_first;
  logic [7:0]      match_select_valid;
  logic [7:0][2:0] match_select_input;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match_grant_valid[i] = (stage_grant_valid[i] || wave_valid[i]) && !abort_valid[i];
      if (stage_grant_valid[i]) begin
        match_grant_kind[i]   = stage_grant_kind[i];
        match_grant_output[i] = stage_grant_output[i];
        match_grant_first[i]  = stage_grant_first[i];
      end
      else begin
        match_grant_kind[i]   = wave_reserved[i] ? KIND_RESERVED : KIND_BEST_EFFORT;
        match_grant_output[i] = wave_output[i];
        match_grant_first[i]  = 1'b1;
      end
    end

    match_select_valid = stage_select_valid | (column_granted & ~column_abort);
    match_select_input = stage_select_input | column_input;
  end

  // --------------------------------------------------------------------------
  // Grant and select registers
  // --------------------------------------------------------------------------
  // The arbiter's own copies hold the result for the slot. The port copies
  // load it in the match cycle and reload the own copy otherwise, rather than
  // hold through their own output. A port flop then connects to the spine only
  // through its input, and the placer can move it toward the ingress or the
  // crossbar that it drives. Both copies have the same next state, so the keep
  // attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      slot_grant_valid  <= '0;
      slot_grant_kind   <= '0;
      slot_grant_output <= '0;
      slot_grant_first  <= '0;
      slot_select_valid <= '0;
      slot_select_input <= '0;
      egress_close      <= '0;
    end
    else if (match_cycle) begin
      slot_grant_valid  <= match_grant_valid;
      slot_grant_kind   <= match_grant_kind;
      slot_grant_output <= match_grant_output;
      slot_grant_first  <= match_grant_first;
      slot_select_valid <= match_select_valid;
      slot_select_input <= match_select_input;
      egress_close      <= close_now;
    end
  end

  (* keep *)
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      grant_valid  <= '0;
      grant_kind   <= '0;
      grant_output <= '0;
      grant_first  <= '0;
      select_valid <= '0;
      select_input <= '0;
    end
    else begin
      grant_valid  <= match_cycle ? match_grant_valid : slot_grant_valid;
      grant_kind   <= match_cycle ? match_grant_kind : slot_grant_kind;
      grant_output <= match_cycle ? match_grant_output : slot_grant_output;
      grant_first  <= match_cycle ? match_grant_first : slot_grant_first;
      select_valid <= match_cycle ? match_select_valid : slot_select_valid;
      select_input <= match_cycle ? match_select_input : slot_select_input;
    end
  end

  // --------------------------------------------------------------------------
  // State moved by the match
  // --------------------------------------------------------------------------
  // Owed counts. The input that an output is reserved for pays one back with
  // each cell that the reserved stage grants it outside its own calendar
  // entry. A reserved or multicast packet takes one from its input's count,
  // down to -32, in each match in which another input named by the entry gains
  // while a continuation cell of the packet is granted on the output or still
  // crosses from the last match, or while the packet holds the output ready
  // and idle since the last match, so that a packet repays the entries that it
  // costs other inputs. The input named by the entry gains one when it waits
  // for the output with a requested head, no reserved or multicast packet of
  // it continues there and no cell of it goes there in the match, and either
  // the match gives it no reserved grant or the output is owed to another
  // input. Once its input no longer waits for the output, a count above 0 is
  // dropped, and one below 0 as soon as the output is owed to no input. Only a
  // count above 0 is owed.
  logic [7:0] named_now [8];
  logic [7:0] named_taken;
  logic [7:0] named_waits;
  logic [7:0] named_used;
  logic [7:0] pick_named;
  logic [7:0] owed_gain;
  logic [7:0] pay_back;

  always_comb begin
    named_taken = '0;
    named_waits = '0;
    named_used  = '0;
    pick_named  = '0;
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        named_now[i][o] = calendar_enabled && calendar_next[4*o+3] && calendar_next[4*o +: 3] == 3'(i);
      end
      named_taken = named_taken | (reserved_take[i] ? named_now[i] : 8'd0);
      named_waits = named_waits | (named_now[i] & owed_waiting[i] & owed_requested[i]);
      named_used  = named_used | (named_now[i] & (owed_continues[i] | stage_outputs[i] | (wave_valid[i] ? 8'd1 << wave_output[i] : 8'd0)));
      pick_named  = pick_named | (owed_pick[i] & named_now[i]);
    end
    for (int o = 0; o < 8; o++) begin
      owed_gain[o] = named_waits[o] && !named_used[o] && ((owed_now[o] && !pick_named[o]) || !named_taken[o]);
    end
    pay_back = owed_now & reserved_taken & ~pick_named;
  end

  // The gaining input is named and the paying or charged one is not, so no
  // count moves both ways in one match. Counts stay within -32 and 32, so the
  // two top bits and the five below them mark both limits.
  logic [6:0] owed_step [8][8];
  logic [6:0] owed_kept [8][8];
  logic [7:0] continued_last [8];

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      for (int i = 0; i < 8; i++) begin
        continued_last[i] <= '0;
      end
    end
    else if (match_cycle) begin
      for (int i = 0; i < 8; i++) begin
        continued_last[i] <= continue_go[i] && stage_kind[i] != KIND_BEST_EFFORT ? stage_mask[i] : 8'd0;
      end
    end
  end

  always_comb begin
    logic [6:0] count;
    logic       charge;
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        count  = owed_count[i][o];
        owed_kept[i][o] = count[6] ? count : 7'd0;
        charge = owed_gain[o] && !named_now[i][o] && !(count[6:5] == 2'b11 && count[4:0] == 5'd0)
              && ((continue_go[i] && stage_kind[i] != KIND_BEST_EFFORT && stage_mask[i][o])
                  || continued_last[i][o] || (owed_holds[i][o] && !slot_select_valid[o]));
        if ((pay_back[o] && owed_pick[i][o]) || charge) begin
          owed_step[i][o] = 7'h7f;
        end
        else begin
          owed_step[i][o] = 7'(owed_gain[o] && named_now[i][o] && count[6:5] != 2'b01);
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      for (int i = 0; i < 8; i++) begin
        owed_count[i] <= '0;
      end
    end
    else if (match_cycle) begin
      for (int i = 0; i < 8; i++) begin
        for (int o = 0; o < 8; o++) begin
          if (!calendar_enabled || output_down[o]) begin
            owed_count[i][o] <= 7'd0;
          end
          else if (!owed_waiting[i][o]) begin
            owed_count[i][o] <= owed_now[o] ? owed_kept[i][o] : 7'd0;
          end
          else begin
            owed_count[i][o] <= owed_count[i][o] + owed_step[i][o];
          end
        end
      end
    end
  end

  // Round robin turn. A column that the wavefront grants, outside a match in
  // which it is held for the next slot's reservation, gives the first turn
  // to the row after the granted one. The rows move by one with the
  // diagonal. Reset puts input 0 first.
  logic [7:1] turn_next [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int j = 1; j < 8; j++) begin
        turn_next[c][j] = 1'b0;
        for (int k = j; k < 8; k++) begin
          turn_next[c][j] = turn_next[c][j] | wave_grant[k][c];
        end
        if (!column_granted[c] || column_held[c]) begin
          turn_next[c][j] = first_at_or_above[c][j+1] || !first_at_or_above[c][1];
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    column_held <= plan_held;
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      for (int c = 0; c < 8; c++) begin
        turn_first[c] <= '0;
      end
    end
    else if (match_cycle) begin
      for (int c = 0; c < 8; c++) begin
        turn_first[c] <= turn_next[c];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      priority_diagonal <= 3'd0;
      token             <= 3'd0;
      token_refused     <= 8'd0;
      token_aged        <= 1'b0;
    end
    else if (match_cycle) begin
      priority_diagonal <= priority_diagonal + 3'd1;
      token             <= token_input + 3'(token_served);
      token_refused     <= token_found && !token_served ? token_outputs : 8'd0;
      token_aged        <= token_relaxed && !token_served;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic reset_seen;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!reset_div2 && reset_seen) begin
      assert (!(slot_end && abort_valid != 8'd0))
        else $error("abort_valid in the grant cycle of a slot");
      for (int o = 0; o < 8; o++) begin
        assert (words_committed[o] <= 6'd40)
          else $error("egress %0d word accounting out of range", o);
        assert (!(select_valid[o] && egress_close[o]))
          else $error("egress %0d given a cell and a close in one slot", o);
      end
    end
  end

endmodule
