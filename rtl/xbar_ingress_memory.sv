// ----------------------------------------------------------------------------
// xbar_ingress_memory.sv : queue RAM schedule and crossbar beats
// ----------------------------------------------------------------------------
module xbar_ingress_memory (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic [1:0]  core_phase,
  input  logic        core_hold,

  input  logic        word_write,
  input  logic [4:0]  word_cell,
  input  logic [2:0]  word_index,
  input  logic [63:0] word_data,
  input  logic        word_eop,
  input  logic [2:0]  word_empty,

  input  logic [1:0]  slot_quarter,
  input  logic        slot_valid,
  input  logic [4:0]  slot_cell,
  input  logic        slot_first,
  input  logic        slot_strip,
  input  logic [4:0]  slot_next,
  input  logic        slot_next_valid,

  input  logic        fill_active,
  input  logic [4:0]  fill_cell,
  input  logic        link_gap,

  output logic [31:0] xbar_data,
  output logic [2:0]  xbar_tag,
  output logic        core_ready
);

  // --------------------------------------------------------------------------
  // Ready level
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // RAM schedule
  // --------------------------------------------------------------------------
  logic [2:0]  slot_word;
  logic        strip_tail;
  logic [4:0]  read_cell;
  logic [2:0]  read_index;
  logic        read_now;
  logic        write_now;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  // The quarter comes from the div2 slot counter, which changes only at the
  // start of P=0 and P=2. P=1 to P=3 and any hold cycles therefore agree on
  // it, and a core reset alone cannot move it.
  assign slot_word  = {slot_quarter, core_phase == 2'd3};
  assign strip_tail = slot_strip & (slot_word == 3'd7);
  assign read_cell  = strip_tail ? slot_next : slot_cell;
  assign read_index = slot_word + {2'd0, slot_strip};
  assign write_now  = word_write & (core_phase == 2'd0) & ~core_hold;

  // A read repeats through hold cycles, which may show P=1, P=2 or P=3, so
  // that rd_out is still valid in the next non-hold cycle. P=0 never holds.
  assign read_now = slot_valid & (~strip_tail | slot_next_valid) & ((core_phase != 2'd0) & ((core_phase != 2'd2) | core_hold));

  assign ram_enable  = write_now | read_now;
  assign ram_address = write_now ? {word_cell, word_index} : {read_cell, read_index};

  xbar_queue_ram ram (
    .clock      (clk_core),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (word_data),
    .read_data  (ram_data)
  );

  // --------------------------------------------------------------------------
  // Word metadata
  // --------------------------------------------------------------------------
  logic [3:0]  count_q [32];
  logic [31:0] eop_q;
  logic [2:0]  empty_q [32];

  // The metadata follows the RAM write one cycle later, in P=1, so that the
  // link logic ends at a few flops instead of the whole array. Captures take
  // place in P=2 and P=0, which both still see every earlier write.
  logic       staged_write;
  logic [4:0] staged_cell;
  logic [2:0] staged_index;
  logic       staged_eop;
  logic [2:0] staged_empty;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= write_now;
    end
  end

  always_ff @(posedge clk_core) begin
    staged_cell  <= word_cell;
    staged_index <= word_index;
    staged_eop   <= word_eop;
    staged_empty <= word_empty;
  end

  // Only cells that have been allocated are read, and the first word of a
  // cell rewrites its entry, so the metadata needs no reset.
  always_ff @(posedge clk_core) begin
    if (staged_write) begin
      count_q[staged_cell] <= {1'b0, staged_index} + 4'd1;
      eop_q[staged_cell]   <= staged_eop;
      empty_q[staged_cell] <= staged_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  logic        read_q;
  logic [4:0]  read_cell_q;
  logic [2:0]  read_index_q;
  logic        read_sop_q;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      read_q       <= 1'b0;
      read_cell_q  <= 5'd0;
      read_index_q <= 3'd0;
      read_sop_q   <= 1'b0;
    end else begin
      read_q       <= read_now;
      read_cell_q  <= read_cell;
      read_index_q <= read_index;
      read_sop_q   <= (slot_word == 3'd0) & slot_first;
    end
  end

  // The metadata of the cell read is taken with the read, and a metadata
  // write at the same edge is passed straight through, so the capture sees
  // the values it would find in the arrays.
  logic [3:0] read_count_q;
  logic       read_eop_q;
  logic [2:0] read_empty_q;

  always_ff @(posedge clk_core) begin
    if (staged_write & (staged_cell == read_cell)) begin
      read_count_q <= {1'b0, staged_index} + 4'd1;
      read_eop_q   <= staged_eop;
      read_empty_q <= staged_empty;
    end else begin
      read_count_q <= count_q[read_cell];
      read_eop_q   <= eop_q[read_cell];
      read_empty_q <= empty_q[read_cell];
    end
  end

  logic       capture;
  logic       written;
  logic       word_last;

  assign capture   = read_q & ~core_phase[0] & ~core_hold;
  assign written   = read_count_q > {1'b0, read_index_q};
  assign word_last = read_eop_q & (read_count_q == {1'b0, read_index_q} + 4'd1);

  logic [31:0] upper_q;
  logic [2:0]  upper_tag_q;
  logic        upper_valid_q;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      xbar_data     <= 32'd0;
      xbar_tag      <= 3'd0;
      upper_q       <= 32'd0;
      upper_tag_q   <= 3'd0;
      upper_valid_q <= 1'b0;
    end else if (~core_hold) begin
      if (capture) begin
        xbar_data     <= ram_data[31:0];
        xbar_tag      <= {written, read_sop_q, word_last};
        upper_q       <= ram_data[63:32];
        upper_tag_q   <= read_empty_q;
        upper_valid_q <= 1'b1;
      end else if (upper_valid_q) begin
        xbar_data     <= upper_q;
        xbar_tag      <= upper_tag_q;
        upper_valid_q <= 1'b0;
      end else begin
        xbar_data     <= 32'd0;
        xbar_tag      <= 3'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A word of the cell still being filled must have been written before its
  // read unless the sender has broken the link rule.
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (~reset_core & reset_seen & capture) begin
      read_after_write: assert (written | (read_cell_q != fill_cell) | ~fill_active | link_gap);
    end
  end

endmodule
