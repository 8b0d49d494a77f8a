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
  logic       precompute_cycle;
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

  assign calendar_cycle   = slot_cycle == 3'd1;
  assign precompute_cycle = slot_cycle == 3'd5;
  assign match_cycle      = slot_cycle == 3'd6;
  assign slot_end         = slot_cycle == 3'd7;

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

  // Reservation decode
  logic [7:0]      reserved_for [8];
  logic [7:0]      reserved_after [8];
  logic [7:0]      calendar_named;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      calendar_named[o] = calendar_enabled && calendar_next[4*o+3];
      for (int i = 0; i < 8; i++) begin
        reserved_for[i][o]   = calendar_named[o] && calendar_next[4*o +: 3] == 3'(i);
        reserved_after[i][o] = calendar_enabled && calendar_after[4*o+3] && calendar_after[4*o +: 3] == 3'(i);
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
  // follow its counts and nothing stays pending when it comes back.
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      words_charged <= '0;
      cells_charged <= '0;
    end
    else begin
      for (int o = 0; o < 8; o++) begin
        if (!egress_link_up[o]) begin
          words_charged[o] <= egress_words_freed[o];
          cells_charged[o] <= egress_cells_done[o];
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
  logic [7:0]      free;
  logic [7:0]      abort_release;
  logic [7:0]      owner_packet;
  logic [7:0]      select_first;
  logic [7:0][1:0] select_kind;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      free[o]          = !owner_valid[o] && !close_pending[o];
      abort_release[o] = 1'b0;
      select_first[o]  = grant_first[select_input[o]];
      select_kind[o]   = grant_kind[select_input[o]];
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

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      granted_queue[i] = grant_kind[i] == KIND_MULTICAST ? 5'd16 : {1'b0, grant_kind[i] == KIND_BEST_EFFORT, grant_output[i]};
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      packet_bit <= '0;
    end
    else if (slot_end) begin
      for (int i = 0; i < 8; i++) begin
        if (grant_valid[i] && grant_first[i]) begin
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
        else if (slot_end && select_valid[o] && select_first[o]) begin
          owner_valid[o] <= 1'b1;
          owner_input[o] <= select_input[o];
          owner_kind[o]  <= select_kind[o];
          // The packet bit as toggled at this edge
          owner_packet[o] <= (packet_bit[select_input[o]] & (17'd1 << granted_queue[select_input[o]])) == 17'd0;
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
  // Head cells
  // --------------------------------------------------------------------------
  logic [7:0]      own_reserved [8];
  logic [7:0]      own_best_effort [8];
  logic [7:0]      own_multicast [8];
  logic [7:0][7:0] reserved_ok;
  logic [7:0]      reserved_orphan [8];
  logic [7:0]      best_effort_orphan [8];
  logic [7:0][7:0] multicast_live;
  logic [7:0][7:0] multicast_target;
  logic [7:0]      multicast_first;
  logic [7:0]      multicast_next;
  logic [7:0]      multicast_orphan;
  logic [7:0]      drain;
  logic [7:0][1:0] drain_kind;
  logic [7:0][2:0] drain_output;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        own_reserved[i][o]       = owner_valid[o] && owner_input[o] == 3'(i) && owner_kind[o] == KIND_RESERVED;
        own_best_effort[i][o]    = owner_valid[o] && owner_input[o] == 3'(i) && owner_kind[o] == KIND_BEST_EFFORT;
        own_multicast[i][o]      = owner_valid[o] && owner_input[o] == 3'(i) && owner_kind[o] == KIND_MULTICAST;
      end

      reserved_ok[i]        = request_reserved[i] & ((first_reserved[i] & free) | (~first_reserved[i] & own_reserved[i])) & output_ok;
      reserved_orphan[i]    = request_reserved[i] & ~first_reserved[i] & ~own_reserved[i] & ~output_down;
      best_effort_orphan[i] = request_best_effort[i] & ~first_best_effort[i] & ~own_best_effort[i] & ~output_down;

      multicast_live[i]   = multicast_set[i] & ~output_down;
      multicast_target[i] = multicast_live[i] & own_multicast[i];
      multicast_first[i]  = request_multicast[i] && first_multicast[i] && multicast_live[i] != 8'd0;
      multicast_next[i]   = request_multicast[i] && !first_multicast[i] && multicast_target[i] != 8'd0;
      multicast_orphan[i] = request_multicast[i] && !first_multicast[i] && multicast_live[i] != 8'd0 && multicast_target[i] == 8'd0;
    end
  end

  // A continuation cell whose packet no longer owns the output (abort,
  // truncation or down) is granted without a select, so the ingress frees it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      drain[i]        = (reserved_orphan[i] | best_effort_orphan[i]) != 8'd0 || multicast_orphan[i];
      drain_kind[i]   = KIND_MULTICAST;
      drain_output[i] = 3'd0;
      for (int o = 7; o >= 0; o--) begin
        if (best_effort_orphan[i][o]) begin
          drain_kind[i]   = KIND_BEST_EFFORT;
          drain_output[i] = 3'(o);
        end
      end
      for (int o = 7; o >= 0; o--) begin
        if (reserved_orphan[i][o]) begin
          drain_kind[i]   = KIND_RESERVED;
          drain_output[i] = 3'(o);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Deferred reservations
  // --------------------------------------------------------------------------
  // A reservation whose input waits with a new packet for an output that
  // another packet holds is kept for that output. It joins the reserved stage
  // at every later match until it is served, the cell is gone, or a calendar
  // entry names the output again.
  logic [7:0]      deferred_valid;
  logic [7:0][2:0] deferred_input;
  logic [7:0]      deferred_for [8];
  logic [7:0][7:0] waiting;
  logic [7:0][7:0] reserved_now;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      waiting[i] = first_reserved[i] | (first_multicast[i] ? multicast_set[i] : 8'd0);
      for (int o = 0; o < 8; o++) begin
        deferred_for[i][o] = calendar_enabled && deferred_valid[o] && !calendar_named[o] && deferred_input[o] == 3'(i);
      end
      reserved_now[i] = reserved_for[i] | deferred_for[i];
    end
  end

  // --------------------------------------------------------------------------
  // Reserved stage
  // --------------------------------------------------------------------------
  logic [7:0]      reserved_candidates [8];
  logic [7:0][2:0] reserved_pick;
  logic [7:0]      reserved_multicast;
  logic [7:0]      reserved_take;
  logic [7:0][7:0] reserved_outputs;
  logic [7:0]      reserved_taken;

  always_comb begin
    reserved_taken = '0;
    for (int i = 0; i < 8; i++) begin
      reserved_candidates[i] = reserved_now[i] & reserved_ok[i];
      reserved_multicast[i]  = multicast_first[i] && (multicast_live[i] & ~reserved_now[i]) == 8'd0 && (multicast_live[i] & ~(free & output_ok)) == 8'd0;
      reserved_take[i]       = !drain[i] && (reserved_multicast[i] || reserved_candidates[i] != 8'd0);

      reserved_pick[i] = 3'd0;
      for (int o = 7; o >= 0; o--) begin
        if (reserved_candidates[i][o]) begin
          reserved_pick[i] = 3'(o);
        end
      end
      if (reserved_candidates[i][oldest_reserved[i]]) begin
        reserved_pick[i] = oldest_reserved[i];
      end

      if (!reserved_take[i]) begin
        reserved_outputs[i] = 8'd0;
      end
      else if (reserved_multicast[i]) begin
        reserved_outputs[i] = multicast_live[i];
      end
      else begin
        reserved_outputs[i] = 8'd1 << reserved_pick[i];
      end
      reserved_taken = reserved_taken | reserved_outputs[i];
    end
  end

  // --------------------------------------------------------------------------
  // Continuation stage
  // --------------------------------------------------------------------------
  // The next cell of a packet that owns its outputs goes ahead of every new
  // packet, because nothing else may use those outputs. Owned outputs of two
  // inputs never overlap, and the picks cannot collide.
  logic [7:0]      continue_reserved [8];
  logic [7:0]      continue_best_effort [8];
  logic [7:0]      continue_multicast;
  logic [7:0]      continue_go;
  logic [7:0][1:0] continue_kind;
  logic [7:0][2:0] continue_output;
  logic [7:0][7:0] continue_outputs;
  logic [7:0]      continue_taken;

  always_comb begin
    continue_taken = '0;
    for (int i = 0; i < 8; i++) begin
      continue_reserved[i]    = request_reserved[i] & ~first_reserved[i] & own_reserved[i] & output_ok;
      continue_best_effort[i] = request_best_effort[i] & ~first_best_effort[i] & own_best_effort[i] & output_ok;
      continue_multicast[i]   = multicast_next[i] && (multicast_target[i] & ~output_ok) == 8'd0;
      continue_go[i]          = !drain[i] && !reserved_take[i] && (continue_multicast[i] || (continue_reserved[i] | continue_best_effort[i]) != 8'd0);

      continue_kind[i]   = KIND_MULTICAST;
      continue_output[i] = 3'd0;
      if (!continue_multicast[i]) begin
        for (int o = 7; o >= 0; o--) begin
          if (continue_best_effort[i][o]) begin
            continue_kind[i]   = KIND_BEST_EFFORT;
            continue_output[i] = 3'(o);
          end
        end
        for (int o = 7; o >= 0; o--) begin
          if (continue_reserved[i][o]) begin
            continue_kind[i]   = KIND_RESERVED;
            continue_output[i] = 3'(o);
          end
        end
      end

      if (!continue_go[i]) begin
        continue_outputs[i] = 8'd0;
      end
      else if (continue_multicast[i]) begin
        continue_outputs[i] = multicast_target[i];
      end
      else begin
        continue_outputs[i] = 8'd1 << continue_output[i];
      end
      continue_taken = continue_taken | continue_outputs[i];
    end
  end

  // --------------------------------------------------------------------------
  // Hold for waiting reservations
  // --------------------------------------------------------------------------
  // While a reserved input waits with a new packet for an output, other inputs
  // start no packet there: in the slot before its reservation, because the new
  // packet would still own the output at the reserved match, and while its
  // deferred reservation is open.
  logic [7:0][7:0] holder;
  logic [7:0]      held;
  logic [7:0][7:0] holdoff;

  always_comb begin
    held = '0;
    for (int i = 0; i < 8; i++) begin
      holder[i] = reserved_after[i] | deferred_for[i];
      held      = held | (holder[i] & waiting[i]);
    end
    for (int i = 0; i < 8; i++) begin
      holdoff[i] = held & ~holder[i];
    end
  end

  // --------------------------------------------------------------------------
  // Multicast token stage
  // --------------------------------------------------------------------------
  logic [2:0] token;
  logic [2:0] token_next;
  logic       token_found;
  logic [2:0] token_probe;
  logic [7:0] token_holdoff;
  logic [7:0] token_outputs;
  logic       token_claim;
  logic       token_wait;
  logic       token_advance;
  logic [7:0] block_new;

  always_comb begin
    token_holdoff = '0;
    for (int i = 0; i < 8; i++) begin
      if (token == 3'(i)) begin
        token_holdoff = holdoff[i];
      end
    end
    token_outputs = multicast_live[token];
    token_claim   = multicast_first[token] && !drain[token] && !reserved_take[token] && !continue_go[token] && (token_outputs & ~(free & output_ok & ~reserved_taken & ~token_holdoff)) == 8'd0;
    token_wait    = multicast_first[token] && !token_claim && !reserved_multicast[token];
    block_new     = token_wait ? token_outputs : 8'd0;
    token_advance = !multicast_first[token] || token_claim || (reserved_take[token] && reserved_multicast[token]);

    token_next  = token + 3'd1;
    token_found = 1'b0;
    token_probe = token;
    for (int k = 1; k < 8; k++) begin
      token_probe = token + 3'(k);
      if (!token_found && multicast_first[token_probe]) begin
        token_next  = token_probe;
        token_found = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wavefront requests
  // --------------------------------------------------------------------------
  // Only new packets are left for the wavefront.
  logic [2:0]      priority_diagonal;
  logic [7:0]      close_now;
  logic [7:0]      input_free;
  logic [7:0]      output_free;
  logic [7:0]      new_packet_ok;
  logic [7:0]      wave_reserved [8];
  logic [7:0]      wave_best_effort [8];
  logic [7:0]      wave_request [8];
  logic [7:0]      rotated_request [8];

  always_comb begin
    close_now     = close_pending & output_ok;
    output_free   = output_ok & ~reserved_taken & ~continue_taken & ~(token_claim ? token_outputs : 8'd0) & ~close_now;
    new_packet_ok = free & output_free & ~block_new;

    for (int i = 0; i < 8; i++) begin
      input_free[i]       = !drain[i] && !reserved_take[i] && !continue_go[i] && !(token_claim && token == 3'(i));
      wave_reserved[i]    = request_reserved[i] & first_reserved[i] & new_packet_ok & ~holdoff[i];
      wave_best_effort[i] = request_best_effort[i] & first_best_effort[i] & new_packet_ok & ~holdoff[i];
      wave_request[i]     = input_free[i] ? (wave_reserved[i] | wave_best_effort[i]) : 8'd0;
    end

    // Column j of the rotated matrix is output j + priority_diagonal.
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        rotated_request[i][j]  = wave_request[i][3'(j) + priority_diagonal];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staged results, cycle 5
  // --------------------------------------------------------------------------
  logic [7:0]      staged_grant_valid;
  logic [7:0][1:0] staged_grant_kind;
  logic [7:0][2:0] staged_grant_output;
  logic [7:0]      staged_grant_first;
  logic [7:0]      staged_select_valid;
  logic [7:0][2:0] staged_select_input;
  logic [7:0]      staged_close;
  logic [7:0]      staged_request [8];
  logic [7:0]      staged_reserved [8];

  logic [7:0]      early_grant_valid;
  logic [7:0][1:0] early_grant_kind;
  logic [7:0][2:0] early_grant_output;
  logic [7:0]      early_grant_first;
  logic [7:0]      early_outputs [8];
  logic [7:0]      early_select_valid;
  logic [7:0][2:0] early_select_input;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      early_grant_valid[i]  = 1'b1;
      early_grant_kind[i]   = KIND_MULTICAST;
      early_grant_output[i] = 3'd0;
      early_grant_first[i]  = 1'b0;
      early_outputs[i]      = 8'd0;

      if (drain[i]) begin
        early_grant_kind[i]   = drain_kind[i];
        early_grant_output[i] = drain_output[i];
      end
      else if (reserved_take[i]) begin
        early_outputs[i] = reserved_outputs[i];
        if (reserved_multicast[i]) begin
          early_grant_first[i] = 1'b1;
        end
        else begin
          early_grant_kind[i]   = KIND_RESERVED;
          early_grant_output[i] = reserved_pick[i];
          early_grant_first[i]  = (first_reserved[i] & reserved_outputs[i]) != 8'd0;
        end
      end
      else if (continue_go[i]) begin
        early_outputs[i]      = continue_outputs[i];
        early_grant_kind[i]   = continue_kind[i];
        early_grant_output[i] = continue_output[i];
      end
      else if (token_claim && token == 3'(i)) begin
        early_outputs[i]     = token_outputs;
        early_grant_first[i] = 1'b1;
      end
      else begin
        early_grant_valid[i] = 1'b0;
      end
    end

    for (int o = 0; o < 8; o++) begin
      early_select_valid[o] = 1'b0;
      early_select_input[o] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (early_outputs[i][o]) begin
          early_select_valid[o] = 1'b1;
          early_select_input[o] = early_select_input[o] | 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      staged_grant_valid  <= '0;
      staged_select_valid <= '0;
      staged_close        <= '0;
      for (int i = 0; i < 8; i++) begin
        staged_request[i] <= 8'd0;
      end
    end
    else if (precompute_cycle) begin
      staged_grant_valid  <= early_grant_valid;
      staged_select_valid <= early_select_valid;
      staged_close        <= close_now;
      for (int i = 0; i < 8; i++) begin
        staged_request[i] <= rotated_request[i];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (precompute_cycle) begin
      staged_grant_kind   <= early_grant_kind;
      staged_grant_output <= early_grant_output;
      staged_grant_first  <= early_grant_first;
      staged_select_input <= early_select_input;
      for (int i = 0; i < 8; i++) begin
        staged_reserved[i] <= wave_reserved[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Match, cycle 6
  // --------------------------------------------------------------------------
  logic [7:0]      wave_grant [8];
  logic [7:0]      row_valid;
  logic [7:0][2:0] row_column;
  logic [7:0]      row_reserved;
  logic [7:0]      column_grant [8];
  logic [7:0]      column_valid;
  logic [7:0][2:0] column_input;
  logic [7:0]      column_abort;

  logic [7:0]      match_grant_valid;
  logic [7:0][1:0] match_grant_kind;
  logic [7:0][2:0] match_grant_output;
  logic [7:0]      match_grant_first;
  logic [7:0]      match_select_valid;
  logic [7:0][2:0] match_select_input;

  xbar_matcher_wavefront u_wavefront (
    .request (staged_request),
    .grant   (wave_grant)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_valid[i]    = wave_grant[i] != 8'd0;
      row_column[i]   = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (wave_grant[i][j]) begin
          row_column[i] = row_column[i] | 3'(j);
        end
      end
    end

    for (int o = 0; o < 8; o++) begin
      column_input[o] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        column_grant[o][i] = wave_grant[i][3'(o) - priority_diagonal];
        if (column_grant[o][i]) begin
          column_input[o] = column_input[o] | 3'(i);
        end
      end
      column_valid[o] = column_grant[o] != 8'd0;
      column_abort[o] = (column_grant[o] & abort_valid) != 8'd0;
    end

    // The reserved flags stay in output order, so they meet the columns
    for (int i = 0; i < 8; i++) begin
      row_reserved[i] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        row_reserved[i] = row_reserved[i] | (column_grant[o][i] & staged_reserved[i][o]);
      end
    end
  end

  // An abort seen in this cycle cancels the input's grant, because its
  // requests were read a cycle earlier and may name the dropped cells.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match_grant_valid[i] = (staged_grant_valid[i] || row_valid[i]) && !abort_valid[i];
      if (staged_grant_valid[i]) begin
        match_grant_kind[i]   = staged_grant_kind[i];
        match_grant_output[i] = staged_grant_output[i];
        match_grant_first[i]  = staged_grant_first[i];
      end
      else begin
        match_grant_kind[i]   = row_reserved[i] ? KIND_RESERVED : KIND_BEST_EFFORT;
        match_grant_output[i] = row_column[i] + priority_diagonal;
        match_grant_first[i]  = 1'b1;
      end
    end

    for (int o = 0; o < 8; o++) begin
      if (staged_select_valid[o]) begin
        match_select_valid[o] = !abort_valid[staged_select_input[o]];
        match_select_input[o] = staged_select_input[o];
      end
      else begin
        match_select_valid[o] = column_valid[o] && !column_abort[o];
        match_select_input[o] = column_input[o];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      grant_valid  <= '0;
      select_valid <= '0;
      egress_close <= '0;
    end
    else if (match_cycle) begin
      grant_valid  <= match_grant_valid;
      select_valid <= match_select_valid;
      egress_close <= staged_close;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      grant_kind   <= '0;
      grant_output <= '0;
      grant_first  <= '0;
      select_input <= '0;
    end
    else if (match_cycle) begin
      grant_kind   <= match_grant_kind;
      grant_output <= match_grant_output;
      grant_first  <= match_grant_first;
      select_input <= match_select_input;
    end
  end

  // Deferred reservations, updated with the match inputs of cycle 5
  logic [7:0] named_waiting;
  logic [7:0] deferred_waiting;
  logic [7:0] deferred_served;

  always_comb begin
    named_waiting    = '0;
    deferred_waiting = '0;
    deferred_served  = '0;
    for (int i = 0; i < 8; i++) begin
      named_waiting    = named_waiting | (reserved_for[i] & waiting[i]);
      deferred_waiting = deferred_waiting | (deferred_for[i] & waiting[i]);
      deferred_served  = deferred_served | (deferred_for[i] & reserved_outputs[i]);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      deferred_valid <= '0;
      deferred_input <= '0;
    end
    else if (precompute_cycle) begin
      for (int o = 0; o < 8; o++) begin
        if (!calendar_enabled || output_down[o]) begin
          deferred_valid[o] <= 1'b0;
        end
        else if (calendar_named[o]) begin
          deferred_valid[o] <= named_waiting[o] && !free[o];
          deferred_input[o] <= calendar_next[4*o +: 3];
        end
        else if (deferred_valid[o]) begin
          deferred_valid[o] <= deferred_waiting[o] && !deferred_served[o];
        end
      end
    end
  end

  // Priority diagonal and multicast token
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      priority_diagonal <= 3'd0;
      token             <= 3'd0;
    end
    else begin
      if (match_cycle) begin
        priority_diagonal <= priority_diagonal + 3'd1;
      end
      if (precompute_cycle && token_advance) begin
        token <= token_next;
      end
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
