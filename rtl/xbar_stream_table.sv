// ----------------------------------------------------------------------------
// xbar_stream_table.sv : stream table and its lookup arbiter
// ----------------------------------------------------------------------------
module xbar_stream_table
  import xbar_pkg::*;
(
  input  logic             clk_core,
  input  logic             reset_core,

  input  logic [7:0]       lookup_request,
  input  logic [7:0][7:0]  lookup_stream,
  output logic [7:0]       lookup_done,
  output logic [7:0][31:0] lookup_entry,

  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_write_data,
  output logic             table_done,
  output logic [31:0]      table_read_data,
  output logic             table_sweep_busy
);

  // Ports take requester indices 0 to 7 and the register interface takes 8.
  localparam int REQUESTERS = PORTS + 1;
  localparam int CONTROL    = PORTS;

  // --------------------------------------------------------------------------
  // Requests on arrival
  // --------------------------------------------------------------------------
  // The requesters are spread along the block, so their requests are taken
  // into flops here before the round-robin choice uses them. The four-phase
  // handshake absorbs the extra cycle.
  logic [REQUESTERS-1:0] request;
  logic [7:0]            stream [PORTS];
  logic                  control_write;
  logic [7:0]            control_address;
  logic [31:0]           control_write_data;

  always_ff @(posedge clk_core) begin
    request            <= {table_request, lookup_request};
    control_write      <= table_write;
    control_address    <= table_address;
    control_write_data <= table_write_data;
    for (int port = 0; port < PORTS; port++) begin
      stream[port] <= lookup_stream[port];
    end
  end

  // --------------------------------------------------------------------------
  // Requester state
  // --------------------------------------------------------------------------
  logic [REQUESTERS-1:0] done;
  logic [REQUESTERS-1:0] in_flight;
  logic [REQUESTERS-1:0] pending;

  assign pending = request & ~done & ~in_flight;

  // --------------------------------------------------------------------------
  // Choice, ports round robin ahead of control
  // --------------------------------------------------------------------------
  // Control is served only in a cycle without a port request, so that a port
  // waits behind the other seven ports at most. Its wait stays within 9
  // cycles, because a port's handshake brings its next request to the table
  // no sooner than 9 cycles after its grant.
  logic [PORTS-1:0]      port_pending;
  logic [PORTS-1:0]      priority_mask;
  logic                  grant;
  logic [3:0]            grant_index;
  logic [REQUESTERS-1:0] grant_onehot;
  logic [7:0]            grant_address;

  // Both one-hot picks are formed in parallel and the mask only selects one
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] pick_masked;
  logic [PORTS-1:0] pick_any;

  always_comb begin
    port_pending = pending[PORTS-1:0];
    masked       = port_pending & priority_mask;
    for (int index = 0; index < PORTS; index++) begin
      pick_masked[index] = masked[index] && (masked & ((PORTS'(1) << index) - PORTS'(1))) == '0;
      pick_any[index]    = port_pending[index] && (port_pending & ((PORTS'(1) << index) - PORTS'(1))) == '0;
    end

    grant_onehot[PORTS-1:0] = masked != '0 ? pick_masked : pick_any;
    grant_onehot[CONTROL]   = pending[CONTROL] && port_pending == '0;

    grant_index = 4'd0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (grant_onehot[index]) begin
        grant_index = grant_index | 4'(index);
      end
    end

    grant = !table_sweep_busy && pending != '0;
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      priority_mask <= '1;
    end
    else if (grant && port_pending != '0) begin
      priority_mask <= ~(grant_onehot[PORTS-1:0] | (grant_onehot[PORTS-1:0] - PORTS'(1)));
    end
  end

  // The address is taken with the one-hot choice, which is shallower than a
  // multiplexer behind the encoded index.
  always_comb begin
    grant_address = grant_onehot[CONTROL] ? control_address : 8'd0;
    for (int port = 0; port < PORTS; port++) begin
      grant_address = grant_address | (grant_onehot[port] ? stream[port] : 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Sweep after reset
  // --------------------------------------------------------------------------
  logic [7:0] sweep_address;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      table_sweep_busy <= 1'b1;
      sweep_address    <= 8'd0;
    end
    else if (table_sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'(TABLE_ENTRIES - 1)) begin
        table_sweep_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // RAM access stage
  // --------------------------------------------------------------------------
  logic        access_valid;
  logic        access_reply;
  logic        access_write;
  logic [3:0]  access_owner;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      access_valid <= 1'b0;
      access_reply <= 1'b0;
      access_write <= 1'b0;
    end
    else if (table_sweep_busy) begin
      access_valid <= 1'b1;
      access_reply <= 1'b0;
      access_write <= 1'b1;
    end
    else if (grant) begin
      access_valid <= 1'b1;
      access_reply <= 1'b1;
      access_write <= grant_onehot[CONTROL] && control_write;
    end
    else begin
      access_valid <= 1'b0;
      access_reply <= 1'b0;
      access_write <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_sweep_busy) begin
      access_address <= sweep_address;
      access_data    <= 32'd0;
    end
    else if (grant) begin
      access_owner   <= grant_index;
      access_address <= grant_address;
      access_data    <= control_write_data;
    end
  end

  logic [31:0] ram_read_data;

  xbar_table_ram u_ram (
    .clock      (clk_core),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------
  logic       result_valid;
  logic       result_read;
  logic [3:0] result_owner;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= access_valid && access_reply;
    end
  end

  always_ff @(posedge clk_core) begin
    result_read  <= !access_write;
    result_owner <= access_owner;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < REQUESTERS; index++) begin
      if (reset_core) begin
        done[index]      <= 1'b0;
        in_flight[index] <= 1'b0;
      end
      else if (result_valid && result_owner == 4'(index)) begin
        done[index]      <= 1'b1;
        in_flight[index] <= 1'b0;
      end
      else begin
        if (!request[index]) begin
          done[index] <= 1'b0;
        end
        if (grant && grant_onehot[index]) begin
          in_flight[index] <= 1'b1;
        end
      end
    end
  end

  // The answers to the ports are copies of done, set and cleared with it,
  // so that the round-robin loop keeps its own flops next to the RAM. Both
  // sets carry keep, which stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (reset_core) begin
        lookup_done[port] <= 1'b0;
      end
      else if (result_valid && result_owner == 4'(port)) begin
        lookup_done[port] <= 1'b1;
      end
      else if (!request[port]) begin
        lookup_done[port] <= 1'b0;
      end
    end
  end

  assign table_done = done[CONTROL];

  always_ff @(posedge clk_core) begin
    if (result_valid && result_read) begin
      if (result_owner == 4'(CONTROL)) begin
        table_read_data <= ram_read_data;
      end
      else begin
        lookup_entry[result_owner[2:0]] <= ram_read_data;
      end
    end
  end

endmodule
