// ----------------------------------------------------------------------------
// weywot_xbar_tb_links.svh : link neighbours and scoreboard
// ----------------------------------------------------------------------------

// ============================================================================
// Word contents
// ============================================================================
// Every word names its input, packet serial and word index, so a delivered
// packet is found from its first word. Byte 0 of the header is the stream.

function automatic logic [63:0] word_data(input int source, input int serial, input int index,
                                          input int stream);
  logic [63:0] data;
  logic [31:0] mix;
  mix = (source * 32'h9E37_79B1) ^ (serial * 32'h85EB_CA77) ^ (index * 32'hC2B2_AE3D);
  data[7:0] = (index == 0) ? stream[7:0] : index[7:0];
  data[15:8] = {1'b1, source[2:0], index[11:8]};
  data[31:16] = serial[15:0];
  data[63:32] = mix ^ {mix[15:0], mix[31:16]};
  return data;
endfunction

function automatic logic [63:0] byte_mask(input int empty);
  return empty == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'h1 << (8 * (8 - empty))) - 1;
endfunction

function automatic logic [63:0] garbage_word(input int salt);
  logic [63:0] data;
  data = {salt[15:0] * 16'h2F1B, 16'hC0DE ^ salt[15:0], salt[15:0], 16'h0077};
  data[15] = 1'b0;
  return data;
endfunction

// ============================================================================
// Destinations
// ============================================================================
function automatic int alternative(input int record, input int k);
  return (records[record].alternatives >> (8 * k)) & 8'hFF;
endfunction

function automatic logic [7:0] union_of_alternatives(input int record);
  logic [7:0] result;
  result = 0;
  for (int k = 0; k < records[record].alternative_count; k++) result |= alternative(record, k);
  return result & ~records[record].excluded;
endfunction

task automatic add_alternative(input int record, input logic [7:0] set);
  for (int k = 0; k < records[record].alternative_count; k++) begin
    if (alternative(record, k) == set) return;
  end
  if (records[record].alternative_count == 4) begin
    error("more than four destination sets for one packet");
    return;
  end
  records[record].alternatives |= 32'(set) << (8 * records[record].alternative_count);
  records[record].alternative_count++;
endtask

function automatic logic [7:0] lookup_set(input int source, input int stream, input bit strip, input int words);
  if (words - int'(strip) <= 0) return 8'h00;
  return mirror_table[stream][7:0] & mirror_zone[source];
endfunction

// An output counts as down when the bench has withheld its credits for longer
// than DOWN_TIMEOUT, or while its link is down. Near either edge of that
// window the outcome of a lookup is left open.
function automatic int down_state(input int output_port, input longint cycle);
  longint since;
  longint sure_since;
  if (!tx_link_up[output_port] || cycle - tx_link_change[output_port] < DOWN_MARGIN) begin
    return 1;
  end
  if (mirror_down_timeout == 0) return 0;
  if (receiver_promised[output_port] > 0) begin
    return (cycle - receiver_credit_back[output_port] < DOWN_MARGIN && receiver_was_down[output_port]) ? 1 : 0;
  end
  since = cycle - receiver_empty_since[output_port];
  sure_since = cycle - (down_timeout_cycle > receiver_empty_since[output_port] ? down_timeout_cycle
                                                                               : receiver_empty_since[output_port]);
  if (since + LOOKUP_MARGIN <= mirror_down_timeout - DOWN_MARGIN) return 0;

  // Credits about to be given back bring the output up again
  if (receiver_budget[output_port] != 0) return 1;
  return (sure_since > mirror_down_timeout + DOWN_MARGIN) ? 2 : 1;
endfunction

// ============================================================================
// Records
// ============================================================================
// The cut cycle is that of the word on the rx pins which the fabric registers
// together with the event that cuts the packet. The earliest event counts.
task automatic mark_cut(input int record, input longint cycle);
  if (!records[record].rx_cut || cycle < records[record].cut_cycle) records[record].cut_cycle = cycle;
  records[record].rx_cut = 1;
endtask

task automatic launch(input int record, input longint cycle);
  int source;
  logic [31:0] entry;
  logic [7:0] set;
  source = records[record].source;
  entry = mirror_table[records[record].stream];
  records[record].launched = 1;
  records[record].serial = record_of[source].size();
  record_of[source].push_back(record);
  records[record].epoch = epoch;
  records[record].sop_cycle = cycle;
  records[record].held_back = credit_wait_total[source];
  records[record].first_cycle = cycle + entry[9];
  records[record].strip = entry[9];
  records[record].forwarded = records[record].words - int'(entry[9]);

  // Latest filing of the first cell. A sop that finds an earlier first cell
  // of its port still unfiled waits for that lookup, and the bench gives its
  // own lookup FILED_LAST cycles from there.
  records[record].filed_by = (cycle > lookup_filed_by[source] ? cycle : lookup_filed_by[source]) + FILED_LAST;
  lookup_filed_by[source] = records[record].filed_by;

  set = lookup_set(source, records[record].stream, entry[9], records[record].words);
  records[record].alternatives = {24'h0, set};
  records[record].alternative_count = 1;
  records[record].optional |= phase_optional;
  for (int o = 0; o < PORTS; o++) begin
    int state;
    if (!set[o]) continue;
    state = down_state(o, cycle);
    if (state == 1) records[record].optional[o] = 1;
    if (state == 2) records[record].excluded[o] = 1;
  end
  if (records[record].close_after > 0) begin
    records[record].cut_limit = records[record].whole_allowed ? records[record].forwarded : records[record].close_after;
    if (!records[record].cap_cut) mark_cut(record, cycle + records[record].close_after);
  end
  if (mid_write_open) mid_write_records.push_back(record);
endtask

// A mid-traffic write that changes lookups gives the packets around it a
// second destination set, since the lookup may see either entry.
task automatic mid_write_done(input longint issue_cycle);
  for (int k = 0; k < mid_write_records.size(); k++) begin
    int record;
    record = mid_write_records[k];
    add_alternative(record, lookup_set(records[record].source, records[record].stream,
                                       records[record].strip, records[record].words));
  end
  mid_write_records.delete();
  for (int record = 0; record < record_total; record++) begin
    if (records[record].launched && records[record].sop_cycle + LOOKUP_MARGIN >= issue_cycle
        && records[record].epoch == epoch) begin
      add_alternative(record, lookup_set(records[record].source, records[record].stream,
                                         records[record].strip, records[record].words));
    end
  end
endtask

task automatic allow_cut(input int record, input int forwarded_words);
  if (records[record].cut_limit < 0 || forwarded_words > records[record].cut_limit) begin
    records[record].cut_limit = forwarded_words < 0 ? 0 : forwarded_words;
  end
  if (records[record].close_after == 0) records[record].droppable = 1;
endtask

// Packets still in flight on an output whose delivery became uncertain
task automatic loosen_output(input int output_port);
  for (int record = 0; record < record_total; record++) begin
    if (records[record].launched && records[record].epoch == epoch
        && !records[record].complete[output_port]) begin
      records[record].optional[output_port] = 1;
      if (records[record].started[output_port]) allow_cut(record, records[record].forwarded);
    end
  end
endtask

// Once an output is surely down, the cells queued for it are dropped. A packet
// that has not begun there never will, and one that has begun is cut.
task automatic flush_output(input int output_port);
  for (int record = 0; record < record_total; record++) begin
    logic [7:0] set;
    if (!records[record].launched || records[record].epoch != epoch) continue;
    set = union_of_alternatives(record) | records[record].optional;
    if (!set[output_port] || records[record].complete[output_port]) continue;
    if (records[record].started[output_port]) begin
      allow_cut(record, records[record].forwarded);
    end
    else begin
      records[record].optional[output_port] = 0;
      records[record].excluded[output_port] = 1;
    end

    // Packets whose fate the traffic fixes
    if (records[record].down_flush && records[record].fate == 0) begin
      if (sender_record[records[record].source] == record) begin
        error($sformatf("packet %0d still arriving when output %0d went down", record, output_port));
      end
      records[record].fate = records[record].started[output_port] ? FATE_DOWN_CUT : FATE_FLUSHED;
      records[record].flushed_cells = (records[record].forwarded + WORDS - 1) / WORDS - records[record].cells_seen;
    end
  end
endtask

// ============================================================================
// Sender (rx neighbour)
// ============================================================================
task automatic sender_step(input int port, input longint cycle);
  bit link_up;
  bit bound;
  int record;
  int word;

  next_rx_valid[port] = 0;
  next_rx_sop[port] = 0;
  next_rx_eop[port] = 0;
  next_rx_empty[port] = 0;
  next_rx_data[port] = 0;

  // A sender that went down inside a packet comes back up
  if (sender_down_left[port] > 0) begin
    sender_down_left[port]--;
    if (sender_down_left[port] == 0) rx_peer_up[port] = 1;
  end
  link_up = sampled_rx_up[port] && rx_peer_up[port];

  if (garbage_on[port]) begin
    next_rx_valid[port] = 1;
    next_rx_sop[port] = 1;
    next_rx_eop[port] = cycle[0];
    next_rx_data[port] = garbage_word(int'(cycle) + port);
    return;
  end

  if (!link_up) begin
    sender_credits[port] = 0;
    sender_recent[port] = 0;
    if (sender_record[port] >= 0) begin
      record = sender_record[port];
      allow_cut(record, sender_word[port] - int'(records[record].strip));
      mark_cut(record, cycle - 1);
      sender_record[port] = -1;
    end
    if (sender_cut_record[port] >= 0) mark_cut(sender_cut_record[port], cycle - 1);
    sender_cut_record[port] = -1;
    return;
  end

  if (sampled_rx_credit[port]) begin
    sender_credits[port]++;
    sender_credit_cycle[port] = cycle;
    last_activity = cycle;
    if (sender_credits[port] > CELLS) begin
      error($sformatf("rx%0d holds %0d credits, more than its %0d cells", port, sender_credits[port], CELLS));
    end
  end

  // Credits of the last four cycles do not yet bind the sender to the next link cell
  sender_recent[port] = {sender_recent[port][2:0], sampled_rx_credit[port]};
  bound = sender_credits[port] > $countones(sender_recent[port]);

  if (sender_record[port] < 0) begin
    if (sender_queue[port].size() == 0) return;
    record = sender_queue[port][0];
    if (records[record].gap > sender_idle[port] && !sender_follow[port]) begin
      sender_idle[port]++;
      return;
    end
    void'(sender_queue[port].pop_front());
    sender_record[port] = record;
    sender_word[port] = 0;
    sender_pause[port] = 0;
    sender_stray_done[port] = 0;
    sender_overrun_wait[port] = 0;
    sender_follow[port] = 0;
  end
  record = sender_record[port];
  word = sender_word[port];

  // Stray word ahead of the packet, sent without a credit
  if (records[record].fault == FAULT_STRAY && !sender_stray_done[port]) begin
    sender_stray_done[port] = 1;
    next_rx_valid[port] = 1;
    next_rx_data[port] = garbage_word(port * 977 + word);
    link_errors_expected[port]++;
    last_activity = cycle;
    return;
  end

  // Up level falls in place of a word. The fabric registers the level with
  // the word before, which it then discards, and the sender abandons the
  // packet in the next cycle, when it sees its link down.
  if (records[record].fault == FAULT_DOWN && word == records[record].fault_word) begin
    rx_peer_up[port] = 0;
    sender_down_left[port] = records[record].fault_length;
    mark_cut(record, cycle - 1);
    last_activity = cycle;
    return;
  end

  // Pause before a word. Between link cells it is a gap only while the
  // sender is bound by a credit and the packet strips its header, and only
  // once the strip bit is known. The cases mark a packet whose lookup waits
  // behind others, and the rest leave no backlog of lookups.
  if (records[record].fault == FAULT_PAUSE && word == records[record].fault_word
      && sender_pause[port] < records[record].fault_length) begin
    if (sender_pause[port] == 0) begin
      if (word % WORDS == 0 && word > 0 && bound) bound_pauses[records[record].strip]++;
      if (word % WORDS == 0 && word > 0 && records[record].strip && sender_credits[port] == 1) begin
        if (cycle - sender_credit_cycle[port] == 4) edge_pauses[0]++;
        if (cycle - sender_credit_cycle[port] == 3) edge_pauses[1]++;
      end
      if (word % WORDS == 0 && word > 0 && bound && records[record].late_lookup) late_pauses++;
      if (word % WORDS != 0 || (word > 0 && bound && records[record].strip && !records[record].late_lookup)) begin
        link_errors_expected[port]++;
        mark_cut(record, cycle);
        allow_cut(record, word - int'(records[record].strip));
      end
      else if (mirror_stall_timeout != 0 && records[record].fault_length >= mirror_stall_timeout) begin
        mark_cut(record, cycle + mirror_stall_timeout);
        allow_cut(record, word - int'(records[record].strip));
      end
    end
    sender_pause[port]++;
    return;
  end

  // Legal pause between link cells, kept up after the awaited credit arrives
  if (records[record].fault == FAULT_STALL && word % WORDS == 0 && sender_credits[port] > 0
      && sender_pause[port] + sender_credit_wait[port] > 0 && sender_pause[port] < records[record].fault_length) begin
    if (sender_pause[port] == 0) begin
      sender_credit_wait[port] = 0;
      if (mirror_stall_timeout != 0 && records[record].fault_length >= mirror_stall_timeout) begin
        mark_cut(record, cycle + mirror_stall_timeout);
        allow_cut(record, word - int'(records[record].strip));
      end
    end
    sender_pause[port]++;
    return;
  end

  // Credit for each link cell, spent with its first word
  if (word % WORDS == 0) begin
    if (records[record].fault == FAULT_OVERRUN && word == 0) begin
      if (sender_credits[port] > 0) begin
        error($sformatf("rx%0d overrun could not be forced: a credit arrived", port));
        sender_credits[port]--;
      end
      else if (sender_overrun_wait[port] < records[record].fault_length) begin
        sender_overrun_wait[port]++;
        return;
      end
      else begin
        link_errors_expected[port]++;
        records[record].overrun = 1;
        allow_cut(record, 0);
      end
    end
    else if (sender_credits[port] == 0) begin
      sender_credit_wait[port]++;
      credit_wait_total[port]++;
      if (sender_credit_wait[port] > longest_credit_wait[port]) begin
        longest_credit_wait[port] = sender_credit_wait[port];
      end
      return;
    end
    else begin
      sender_credits[port]--;
    end
    sender_credit_wait[port] = 0;
  end

  if (word == 0) begin
    launch(record, cycle);
    if (sender_cut_record[port] >= 0) records[sender_cut_record[port]].cut_cycle = cycle;
    sender_cut_record[port] = -1;
  end
  if (word == int'(records[record].strip)) records[record].first_cycle = cycle;
  next_rx_valid[port] = 1;
  next_rx_sop[port] = (word == 0);
  next_rx_eop[port] = (word == records[record].words - 1);
  next_rx_empty[port] = next_rx_eop[port] ? records[record].empty[2:0] : 3'd0;
  next_rx_data[port] = word_data(port, records[record].serial, word, records[record].stream);
  last_activity = cycle;
  sender_word[port] = word + 1;

  if (records[record].fault == FAULT_CUT && sender_word[port] == records[record].fault_word) begin
    // Cut by the sop of the next packet, or by STALL_TIMEOUT if none follows
    link_errors_expected[port]++;
    mark_cut(record, cycle + 1 + mirror_stall_timeout);
    sender_cut_record[port] = record;
    allow_cut(record, sender_word[port] - int'(records[record].strip));
    sender_record[port] = -1;
    sender_idle[port] = 0;
    sender_follow[port] = 1;
  end
  else if (sender_word[port] == records[record].words) begin
    sender_record[port] = -1;
    sender_idle[port] = 0;
  end
endtask

// ============================================================================
// Receiver (tx neighbour) and scoreboard
// ============================================================================
task automatic receiver_step(input int port, input longint cycle);
  bit link_up;

  next_tx_credit[port] = 0;
  link_up = sampled_tx_up[port] && tx_peer_up[port];
  if (down_state(port, cycle) != 0) down_last[port] = cycle;
  if (link_up != tx_link_up[port]) begin
    tx_link_up[port] = link_up;
    tx_link_change[port] = cycle;
    if (!link_up) loosen_output(port);
  end

  if (!(link_up ? down_state(port, cycle) == 2 : cycle - tx_link_change[port] >= DOWN_MARGIN)) begin
    down_since[port] = -1;
  end
  else if (down_since[port] < 0) begin
    down_since[port] = cycle;
  end
  else if (cycle - down_since[port] == FLUSH_MARGIN) begin
    flush_output(port);
  end

  if (!link_up) begin
    receiver_promised[port] = 0;
    if (receiver_open[port]) begin
      if (receiver_record[port] >= 0) begin
        records[receiver_record[port]].discarded[port] = 1;
        allow_cut(receiver_record[port], records[receiver_record[port]].forwarded);
        if (records[receiver_record[port]].fault == FAULT_RECEIVER_DOWN) abandoned_packets[port]++;
      end
      receiver_open[port] = 0;
      discarded_packets[port]++;
    end
    receiver_cell_word[port] = 0;
    if (sampled_tx_valid[port] && cycle - tx_link_change[port] > 2) begin
      error($sformatf("tx%0d valid while its link is down", port));
    end
    return;
  end

  if (sampled_tx_valid[port]) begin
    last_activity = cycle;
    if (receiver_cell_word[port] == 0) begin
      if (receiver_promised[port] == 0) begin
        error($sformatf("tx%0d started a cell without a credit", port));
      end
      else begin
        receiver_promised[port]--;
      end
      if (receiver_promised[port] == 0) receiver_empty_since[port] = cycle;
      phase_cells[port]++;
      if (measuring) cell_times[port].push_back(cycle);
    end
    take_word(port, cycle);
  end
  else if (receiver_cell_word[port] != 0) begin
    error($sformatf("tx%0d valid dropped inside a cell (word %0d of the cell)", port, receiver_cell_word[port]));
    receiver_cell_word[port] = 0;
  end

  // Credits back as cells drain, after the link has been up for two cycles
  if (cycle - tx_link_change[port] >= 2 && receiver_promised[port] < RECEIVER_CELLS
      && receiver_budget[port] != 0) begin
    next_tx_credit[port] = 1;
    if (receiver_promised[port] == 0) begin
      receiver_credit_back[port] = cycle;
      receiver_was_down[port] = (cycle - receiver_empty_since[port]) > mirror_down_timeout - DOWN_MARGIN
                                && mirror_down_timeout != 0;
    end
    receiver_promised[port]++;
    if (receiver_budget[port] > 0) receiver_budget[port]--;
    last_activity = cycle;
  end
endtask

task automatic take_word(input int port, input longint cycle);
  logic [63:0] data;
  logic [63:0] expected;
  logic [63:0] mask;
  int record;
  int index;
  int source;
  int serial;
  bit last;

  data = sampled_tx_data[port];

  if (sampled_tx_sop[port]) begin
    if (receiver_open[port]) begin
      error($sformatf("tx%0d sop while packet %0d is open: packets interleave", port, receiver_record[port]));
    end
    receiver_open[port] = 1;
    receiver_word[port] = 0;
    receiver_cell_word[port] = 0;
    receiver_record[port] = -1;
    source = data[14:12];
    serial = data[31:16];
    if (!data[15] || serial >= record_of[source].size()) begin
      error($sformatf("tx%0d delivered a packet that was never sent (first word %016h)", port, data));
    end
    else begin
      record = record_of[source][serial];
      receiver_record[port] = record;
      start_delivery(port, record, cycle);
    end
  end
  else if (!receiver_open[port]) begin
    error($sformatf("tx%0d word without a packet (%016h)", port, data));
    return;
  end

  index = receiver_word[port];
  record = receiver_record[port];
  last = sampled_tx_eop[port];
  if (record >= 0 && receiver_cell_word[port] == 0) records[record].cells_seen++;
  receiver_word[port] = index + 1;
  receiver_cell_word[port] = last ? 0 : (receiver_cell_word[port] + 1) % WORDS;
  if (record < 0) begin
    if (last) receiver_open[port] = 0;
    return;
  end

  expected = word_data(records[record].source, records[record].serial,
                       index + int'(records[record].strip), records[record].stream);
  mask = byte_mask(last ? int'(sampled_tx_empty[port]) : 0);

  if (!last) begin
    if (index >= records[record].forwarded - 1) begin
      error($sformatf("tx%0d packet %0d runs past its %0d words without eop", port, record,
                      records[record].forwarded));
    end
    else if (records[record].cut_limit >= 0 && index >= records[record].cut_limit) begin
      error($sformatf("tx%0d packet %0d forwards word %0d after it was cut at %0d", port, record,
                      index, records[record].cut_limit));
    end
    else if (data != expected) begin
      error($sformatf("tx%0d packet %0d word %0d is %016h, expected %016h", port, record, index, data, expected));
    end
    return;
  end

  receiver_open[port] = 0;
  phase_packets[port]++;
  if (cycle > records[record].last_cycle) records[record].last_cycle = cycle;
  if (index == records[record].forwarded - 1 && (records[record].close_after == 0 || records[record].whole_allowed)
      && sampled_tx_empty[port] == records[record].empty[2:0] && (data & mask) == (expected & mask)) begin
    records[record].complete[port] = 1;
    complete_packets[port]++;
    return;
  end
  if (records[record].cut_limit >= 0 && index >= 1 && index <= records[record].cut_limit) begin
    if (records[record].close_after > 0) begin
      if (!(index == records[record].close_after
            || (records[record].whole_allowed && index > records[record].close_after && index % WORDS == 0))
          || data != 0 || sampled_tx_empty[port] != 0) begin
        error($sformatf("tx%0d packet %0d: expected a closing word after %0d words, saw word %0d = %016h empty %0d",
                        port, record, records[record].close_after, index, data, sampled_tx_empty[port]));
      end
      records[record].complete[port] = 1;
    end
    records[record].cut[port] = 1;
    cut_packets[port]++;
    return;
  end
  error($sformatf("tx%0d packet %0d ends at word %0d (empty %0d, %016h), expected %0d words (empty %0d, %016h)",
                  port, record, index, sampled_tx_empty[port], data, records[record].forwarded,
                  records[record].empty, expected));
endtask

// Each input of the set is served once before any is served twice, while
// every one of them still has packets for the output
task automatic turn_take(input int port, input int source);
  if (!turns_on || turns_left[port][source] == 0) return;
  turns_count[port]++;
  if (turns_open[port] && turns_last[port][source] > 0) begin
    for (int other = 0; other < PORTS; other++) begin
      if (other == source || turns_left[port][other] == 0) continue;
      if (turns_last[port][other] < turns_last[port][source]) begin
        error($sformatf("tx%0d served input %0d twice while input %0d waited (service %0d)", port, source, other,
                        turns_count[port]));
        turns_open[port] = 0;
        break;
      end
    end
  end
  turns_last[port][source] = turns_count[port];
  turns_left[port][source]--;
  if (turns_left[port][source] == 0) turns_open[port] = 0;
endtask

task automatic start_delivery(input int port, input int record, input longint cycle);
  int key;
  if (records[record].epoch != epoch) begin
    error($sformatf("tx%0d delivered packet %0d from before rst_n", port, record));
  end
  if (!union_of_alternatives(record)[port] && !records[record].optional[port]) begin
    error($sformatf("tx%0d got packet %0d of input %0d stream %02h, whose destinations are %02h",
                    port, record, records[record].source, records[record].stream, union_of_alternatives(record)));
  end
  if (records[record].started[port]) begin
    error($sformatf("tx%0d got packet %0d twice", port, record));
  end
  records[record].started[port] = 1;
  turn_take(port, records[record].source);

  // The receiver goes down just after the first word
  if (records[record].fault == FAULT_RECEIVER_DOWN) begin
    receiver_fall[port] = cycle + records[record].fault_word;
    receiver_rise[port] = receiver_fall[port] + records[record].fault_length;
  end

  // Packets in a row from one input
  if (records[record].source == last_source[port]) begin
    source_run[port]++;
  end
  else begin
    last_source[port] = records[record].source;
    source_run[port] = 1;
  end
  if (source_run[port] > longest_source_run[port]) longest_source_run[port] = source_run[port];

  // Oldest reserved cell first
  if (records[record].serial > 0) begin
    int older;
    older = record_of[records[record].source][records[record].serial - 1];
    if (records[older].before_next && records[older].started == 0) begin
      error($sformatf("tx%0d started packet %0d of input %0d before the older packet %0d", port, record,
                      records[record].source, older));
    end
  end

  key = (records[record].source << 16) | (records[record].stream << 3) | port;
  if (last_sequence.exists(key) && last_sequence[key] > records[record].serial) begin
    error($sformatf("tx%0d packet %0d of stream %02h from input %0d overtook a later one", port, record,
                    records[record].stream, records[record].source));
  end
  last_sequence[key] = records[record].serial;

  // Every output of a multicast packet is measured
  if (records[record].measure) begin
    longint latency;
    int length;
    latency = cycle - records[record].first_cycle;
    length = records[record].forwarded > WORDS ? WORDS + 1 : records[record].forwarded;
    if (records[record].strip) begin
      if (latency > worst_strip_latency) worst_strip_latency = latency;
    end
    else if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > worst_by_length[records[record].strip][length]) begin
      worst_by_length[records[record].strip][length] = latency;
    end
    if (!records[record].latency_done) measured_latencies++;
    if (latency > records[record].latency) records[record].latency = latency;
    records[record].latency_done = 1;
  end
endtask

// ============================================================================
// Completion
// ============================================================================
task automatic check_records(input int phase_index);
  for (int record = 0; record < record_total; record++) begin
    logic [7:0] reached;
    logic [7:0] whole;
    bit matched;
    if (!records[record].launched || records[record].epoch != epoch) continue;
    if (phase_index >= 0 && records[record].phase != phase_index) continue;
    reached = records[record].started;
    whole = records[record].complete;
    matched = 0;
    for (int k = 0; k < records[record].alternative_count; k++) begin
      logic [7:0] allowed;
      logic [7:0] required;
      allowed = (alternative(record, k) & ~records[record].excluded) | records[record].optional;
      required = alternative(record, k) & ~records[record].excluded & ~records[record].optional;
      if (records[record].droppable || records[record].unsure) required = 0;
      if ((reached & ~allowed) == 0 && (required & ~whole) == 0) matched = 1;
    end
    if (!matched) begin
      string when;
      when = phase_index >= 0 ? " by the end of its phase" : "";
      error($sformatf("packet %0d (input %0d stream %02h, %0d words, phase %0d) reached %02h whole %02h%s, destinations %08h/%0d optional %02h excluded %02h",
                      record, records[record].source, records[record].stream, records[record].words,
                      records[record].phase, reached, whole, when,
                      records[record].alternatives,
                      records[record].alternative_count, records[record].optional, records[record].excluded));
    end
  end
endtask
