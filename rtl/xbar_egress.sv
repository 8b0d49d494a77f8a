// ----------------------------------------------------------------------------
// xbar_egress.sv : output buffer, rate matching and tx link
// ----------------------------------------------------------------------------
module xbar_egress
  import xbar_pkg::*;
#(
  parameter int PORT         = 0,
  parameter int EGRESS_DEPTH = 8
) (
  input  logic                  clk_core,
  input  logic                  clk_div2,
  input  logic                  clk_div4,
  input  logic                  ungated_div2,
  input  logic                  ungated_div4,
  input  logic                  port_phase_div2,
  input  logic                  port_phase_div4,
  input  logic                  reset_release,
  input  logic                  scan_en,

  input  logic [31:0]           beat_data,
  input  logic [2:0]            beat_tag,
  input  logic                  beat_valid,

  output logic                  tx_valid,
  output logic                  tx_sop,
  output logic                  tx_eop,
  output logic [2:0]            tx_empty,
  output logic [63:0]           tx_data,
  output logic                  tx_up,
  input  logic                  tx_credit,
  input  logic                  tx_peer_up,

  input  logic                  egress_close,
  output logic                  egress_packet_end,
  output logic [5:0]            egress_words_freed,
  output logic [5:0]            egress_cells_done,
  output logic [5:0]            egress_credits,
  output logic                  egress_link_up,

  output logic                  event_tx_packet,
  output logic                  event_tx_truncated,
  output logic                  tx_link_up,
  output logic                  port_quiet
);

  localparam int ENTRIES    = EGRESS_DEPTH + LANDING_WORDS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX  = INDEX_BITS'(ENTRIES - 1);
  localparam logic [INDEX_BITS:0]   ENTRY_COUNT = (INDEX_BITS + 1)'(ENTRIES);

  // --------------------------------------------------------------------------
  // Local reset and phase
  // --------------------------------------------------------------------------
  logic       reset_local;
  logic       reset_core;
  logic       reset_div2;
  logic       reset_div4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] core_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       core_hold;

  xbar_reset_local u_reset_local (
    .clock_core    (clk_core),
    .clock_div4    (ungated_div4),
    .reset_release (reset_release),
    .reset_local   (reset_local)
  );

  assign reset_core = reset_local;
  assign reset_div2 = reset_local;
  assign reset_div4 = reset_local;

  xbar_phase_local u_phase_local (
    .clock_core (clk_core),
    .clock_div2 (ungated_div2),
    .clock_div4 (ungated_div4),
    .reset      (reset_local),
    .core_phase (core_phase),
    .core_hold  (core_hold)
  );

  // --------------------------------------------------------------------------
  // Beat pairing, core clock
  // --------------------------------------------------------------------------
  // An even beat leaves the crossbar in a cycle of odd phase and its odd
  // partner in the next cycle, so a whole word stands in word_data through
  // each cycle that ends on a div2 edge.
  logic [31:0] low_data;
  logic [2:0]  low_tag;
  logic        low_valid;
  logic [63:0] word_data;
  logic        word_written;
  logic        word_sop;
  logic        word_eop;
  logic [2:0]  word_empty;
  logic        word_valid;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      low_valid  <= 1'b0;
      word_valid <= 1'b0;
    end
    else if (!core_hold) begin
      if (core_phase[0]) begin
        low_valid <= beat_valid;
      end
      else begin
        word_valid <= low_valid && beat_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_hold) begin
      if (core_phase[0]) begin
        low_data <= beat_data;
        low_tag  <= beat_tag;
      end
      else begin
        word_data    <= {beat_data, low_data};
        word_written <= low_tag[2];
        word_sop     <= low_tag[1];
        word_eop     <= low_tag[0];
        word_empty   <= beat_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot counter, div2
  // --------------------------------------------------------------------------
  logic [2:0] slot_cycle;
  logic       word_first;
  logic       word_last;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      slot_cycle <= 3'd0;
    end
    else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  // Word w of the slot's cell is taken at the edge that ends cycle w + 3.
  assign word_first = slot_cycle == 3'd3;
  assign word_last  = slot_cycle == 3'd2;

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  logic       up;
  logic       peer_up;
  logic       credit_in;
  logic       link_up;
  logic [4:0] quarantine;
  logic       accept;

  // After a fall, the up level stays low for one round trip of the link (3
  // clk_div4 cycles), so that a credit sent before the receiver saw the fall
  // is never taken as fresh.
  logic [1:0] quiet;
  logic       quiet_done;

  always_ff @(posedge ungated_div4) begin
    if (reset_div4) begin
      quiet <= 2'd0;
    end
    else if (!quiet_done) begin
      quiet <= quiet + 2'd1;
    end
  end

  assign quiet_done = quiet == 2'd2;

  // tx_up has its own flop, which is placed at the pin, while up stays with
  // the link logic. Both carry keep so that synthesis does not merge them.
  // The up levels and credits run on the ungated branch, so an idle-gated
  // port counts the credits that its receiver sends as soon as it comes up.
  (* keep *)
  always_ff @(posedge ungated_div4) begin
    if (reset_div4) begin
      up        <= 1'b0;
      peer_up   <= 1'b0;
      credit_in <= 1'b0;
    end
    else begin
      up        <= quiet_done;
      peer_up   <= tx_peer_up;
      credit_in <= tx_credit;
    end
  end

  (* keep *)
  always_ff @(posedge ungated_div4) begin
    if (reset_div4) begin
      tx_up <= 1'b0;
    end
    else begin
      tx_up <= quiet_done;
    end
  end

  assign link_up = up && peer_up;

  // Cells granted before the arbiter saw the link fall can still arrive for
  // about two slots, so the link is offered again only after four slots.
  always_ff @(posedge clk_div2) begin
    if (reset_div2 || !link_up) begin
      quarantine <= 5'd0;
      accept     <= 1'b0;
    end
    else if (quarantine != 5'd31) begin
      quarantine <= quarantine + 5'd1;
    end
    else begin
      accept <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      tx_link_up <= 1'b0;
    end
    else begin
      tx_link_up <= link_up;
    end
  end

  assign egress_link_up = accept;

  // --------------------------------------------------------------------------
  // Cell packer, div2
  // --------------------------------------------------------------------------
  logic                  packet_open;
  logic                  cell_active;
  logic                  cell_stopped;
  logic                  cell_ended;
  logic                  store;
  logic                  store_zero;
  logic                  open_next;
  logic                  stop_rest;
  logic                  ended;
  logic                  normal_end;
  logic                  cut;
  logic                  discard;
  logic [3:0]            refund;
  logic [5:0]            refunded;
  logic [5:0]            discarded;
  logic [68:0]           store_word;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;

  always_comb begin
    store      = 1'b0;
    store_zero = 1'b0;
    open_next  = packet_open;
    stop_rest  = 1'b0;
    ended      = 1'b0;
    normal_end = 1'b0;
    cut        = 1'b0;
    discard    = 1'b0;
    refund     = 4'd0;

    if (!accept) begin
      open_next = 1'b0;
    end
    else if (word_first) begin
      if (egress_close) begin
        if (packet_open) begin
          store      = 1'b1;
          store_zero = 1'b1;
          cut        = 1'b1;
          open_next  = 1'b0;
          refund     = 4'd7;
        end
        else begin
          discard = 1'b1;
          refund  = 4'd8;
        end
      end
      else if (word_valid) begin
        if (!word_written) begin
          stop_rest = 1'b1;
          if (packet_open) begin
            store      = 1'b1;
            store_zero = 1'b1;
            cut        = 1'b1;
            ended      = 1'b1;
            open_next  = 1'b0;
          end
          else begin
            discard = 1'b1;
            refund  = 4'd1;
          end
        end
        else if (word_sop || packet_open) begin
          store     = 1'b1;
          open_next = !word_eop;
          if (word_eop) begin
            stop_rest  = 1'b1;
            ended      = 1'b1;
            normal_end = 1'b1;
          end
        end
        else begin
          stop_rest = 1'b1;
          discard   = 1'b1;
          refund    = 4'd1;
        end
      end
    end
    else if (cell_active) begin
      if (cell_stopped || !word_valid) begin
        refund = 4'd1;
      end
      else if (!word_written) begin
        store      = 1'b1;
        store_zero = 1'b1;
        stop_rest  = 1'b1;
        ended      = 1'b1;
        cut        = 1'b1;
        open_next  = 1'b0;
      end
      else begin
        store = 1'b1;
        if (word_eop) begin
          stop_rest  = 1'b1;
          ended      = 1'b1;
          normal_end = 1'b1;
          open_next  = 1'b0;
        end
      end
    end
  end

  // A word that was not written ends the packet, and its stale data is
  // replaced with zeros.
  always_comb begin
    if (store_zero) begin
      store_word = {1'b0, 1'b1, 3'd0, 64'd0};
    end
    else begin
      store_word = {word_sop, word_eop, word_empty, word_data};
    end
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      packet_open        <= 1'b0;
      cell_active        <= 1'b0;
      cell_stopped       <= 1'b0;
      cell_ended         <= 1'b0;
      refunded           <= 6'd0;
      discarded          <= 6'd0;
      egress_packet_end  <= 1'b0;
      event_tx_packet    <= 1'b0;
      event_tx_truncated <= 1'b0;
    end
    else begin
      packet_open        <= open_next;
      refunded           <= refunded + 6'(refund);
      discarded          <= discarded + 6'(discard);
      egress_packet_end  <= word_last && (cell_ended || ended);
      event_tx_packet    <= normal_end;
      event_tx_truncated <= cut;

      if (word_first) begin
        cell_active  <= accept && word_valid && !egress_close;
        cell_stopped <= stop_rest;
        cell_ended   <= ended;
      end
      else begin
        if (word_last) begin
          cell_active <= 1'b0;
        end
        cell_stopped <= cell_stopped || stop_rest;
        cell_ended   <= cell_ended || ended;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][68:0] entry;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      write_index <= '0;
      write_lap   <= 1'b0;
    end
    else if (store) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap   <= !write_lap;
      end
      else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_clock;
    logic [68:0] stored;

    xbar_clock_gate u_gate_div2 (
      .clock       (clk_core),
      .enable      (port_phase_div2 && store && write_index == INDEX_BITS'(k)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= store_word;
    end

    assign entry[k] = stored;
  end

  // --------------------------------------------------------------------------
  // Transmitter, div4
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic                  buffer_empty;
  logic                  through;
  logic                  available;
  logic                  in_cell;
  logic [2:0]            cell_words;
  logic [2:0]            position;
  logic                  start;
  logic                  send;
  logic [68:0]           head;
  logic [5:0]            credits;
  logic [5:0]            departed;
  logic [5:0]            spent;

  // A word stored on a clk_div4 edge while the buffer is empty is taken by
  // the transmit register at that edge, so word 0 of a cell leaves on the
  // edge that lands it. Its entry is written and passed over.
  assign buffer_empty = write_index == read_index && write_lap == read_lap;
  assign through      = buffer_empty && store;
  assign available    = !buffer_empty || store;
  assign head         = through ? store_word : entry[read_index];
  assign start        = accept && !in_cell && available && credits != 6'd0;
  assign send         = start || (accept && in_cell && available);
  assign position     = start ? 3'd0 : cell_words;

  // While the link is unusable the buffer is emptied every cycle and its
  // words are not counted, because the arbiter resets its charges then.
  always_ff @(posedge clk_div4) begin
    if (reset_div4) begin
      read_index <= '0;
      read_lap   <= 1'b0;
      in_cell    <= 1'b0;
      cell_words <= 3'd0;
      departed   <= 6'd0;
      spent      <= 6'd0;
      tx_valid   <= 1'b0;
      tx_sop     <= 1'b0;
      tx_eop     <= 1'b0;
    end
    else if (!accept) begin
      read_index <= write_index;
      read_lap   <= write_lap;
      in_cell    <= 1'b0;
      tx_valid   <= 1'b0;
      tx_sop     <= 1'b0;
      tx_eop     <= 1'b0;
    end
    else begin
      tx_valid <= send;
      tx_sop   <= send && head[68];
      tx_eop   <= send && head[67];
      if (send) begin
        if (read_index == LAST_INDEX) begin
          read_index <= '0;
          read_lap   <= !read_lap;
        end
        else begin
          read_index <= read_index + 1'b1;
        end
        in_cell    <= !head[67] && position != 3'd7;
        cell_words <= position + 3'd1;
        departed   <= departed + 6'd1;
      end
      if (start) begin
        spent <= spent + 6'd1;
      end
    end
  end

  always_ff @(posedge ungated_div4) begin
    if (reset_div4 || !link_up) begin
      credits <= 6'd0;
    end
    else begin
      credits <= credits + 6'(credit_in) - 6'(start);
    end
  end

  // Output data register, clocked only when a word is sent
  logic tx_clock;

  xbar_clock_gate u_tx_gate_div4 (
    .clock       (clk_core),
    .enable      (port_phase_div4 && send),
    .test_enable (scan_en),
    .gated_clock (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_empty <= head[66:64];
    tx_data  <= head[63:0];
  end

  // --------------------------------------------------------------------------
  // Counts to the arbiter, div2
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      egress_words_freed <= 6'd0;
      egress_cells_done  <= 6'd0;
      egress_credits     <= 6'd0;
    end
    else begin
      egress_words_freed <= departed + refunded;
      egress_cells_done  <= spent + discarded;
      egress_credits     <= credits;
    end
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------
  // Link down and settled, buffer empty, no credit, cell or event
  assign port_quiet = up && !link_up && !accept && quarantine == 5'd0 && !tx_link_up && buffer_empty
                      && !in_cell && !tx_valid && credits == 6'd0 && !packet_open && !cell_active
                      && !egress_packet_end && !event_tx_packet && !event_tx_truncated;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic [INDEX_BITS:0] occupancy;

  assign occupancy = write_lap == read_lap ? (INDEX_BITS + 1)'(write_index) - (INDEX_BITS + 1)'(read_index) : ENTRY_COUNT + (INDEX_BITS + 1)'(write_index) - (INDEX_BITS + 1)'(read_index);

  logic reset_seen_div2;
  logic reset_seen_div4;

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      reset_seen_div2 <= 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (reset_div4) begin
      reset_seen_div4 <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!reset_div2 && reset_seen_div2) begin
      assert (!(store && occupancy >= ENTRY_COUNT))
        else $error("egress %0d buffer overflow", PORT);
      assert (!(accept && word_first && word_valid && egress_close))
        else $error("egress %0d given a cell and a close in one slot", PORT);
      assert (!(accept && word_first && word_valid && word_written && word_sop && packet_open))
        else $error("egress %0d packet started inside an open packet", PORT);
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!reset_div4 && reset_seen_div4) begin
      assert (!(accept && in_cell && !available))
        else $error("egress %0d valid low inside a tx link cell", PORT);
      assert (!(link_up && credit_in && credits == 6'd63))
        else $error("egress %0d tx credit count overflow", PORT);
    end
  end

endmodule
