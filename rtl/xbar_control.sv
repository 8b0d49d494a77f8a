// ----------------------------------------------------------------------------
// xbar_control.sv : AXI4-Lite registers, counters and table access
// ----------------------------------------------------------------------------
module xbar_control
  import xbar_pkg::*;
(
  input  logic             clk_div2,
  input  logic             reset_div2,
  input  logic             scan_en,

  input  logic             s_axi_aresetn,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [15:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [7:0][7:0]  zone_mask,
  output logic [7:0][5:0]  cap_reserved,
  output logic [7:0][5:0]  cap_best_effort,
  output logic [7:0][5:0]  cap_multicast,
  output logic [7:0][5:0]  min_reserved,
  output logic [15:0]      stall_timeout,
  output logic [15:0]      down_timeout,
  output logic             calendar_enable,

  input  logic             align_mismatch,
  output logic             align_clear,
  input  logic             table_sweep_busy,
  input  logic             calendar_sweep_busy,
  input  logic [7:0]       output_down,
  input  logic [7:0]       tx_link_up,
  input  logic [7:0]       rx_link_up,

  input  logic [7:0]       event_rx_packet,
  input  logic [7:0]       event_rx_drop_filter,
  input  logic [7:0]       event_rx_drop_cap,
  input  logic [7:0]       event_rx_drop_down,
  input  logic [7:0]       event_rx_link_error,
  input  logic [7:0]       event_rx_truncated,
  input  logic [7:0]       event_tx_packet,
  input  logic [7:0]       event_tx_truncated,

  output logic             table_request,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic             table_done,
  input  logic [31:0]      table_read_data,

  output logic             calendar_request,
  output logic             calendar_write,
  output logic [4:0]       calendar_address,
  output logic [31:0]      calendar_write_data,
  input  logic             calendar_done,
  input  logic [31:0]      calendar_read_data
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  // An address that is not a multiple of four is treated as unmapped.
  typedef enum logic [3:0] {
    TARGET_ID,
    TARGET_STATUS,
    TARGET_CONTROL,
    TARGET_DOWN_TIMEOUT,
    TARGET_STALL_TIMEOUT,
    TARGET_ZONE_MASK,
    TARGET_QUEUE_CAPS,
    TARGET_CALENDAR,
    TARGET_STREAM,
    TARGET_COUNTER,
    TARGET_NONE
  } target_t;

  function automatic target_t decode(input logic [15:0] address);
    logic [15:2] word;
    word = address[15:2];
    if (address[1:0] != 2'b00) begin
      return TARGET_NONE;
    end
    else if (word == ADDRESS_ID[15:2]) begin
      return TARGET_ID;
    end
    else if (word == ADDRESS_STATUS[15:2]) begin
      return TARGET_STATUS;
    end
    else if (word == ADDRESS_CONTROL[15:2]) begin
      return TARGET_CONTROL;
    end
    else if (word == ADDRESS_DOWN_TIMEOUT[15:2]) begin
      return TARGET_DOWN_TIMEOUT;
    end
    else if (word == ADDRESS_STALL_TIMEOUT[15:2]) begin
      return TARGET_STALL_TIMEOUT;
    end
    else if (word[15:5] == ADDRESS_ZONE_MASK[15:5]) begin
      return TARGET_ZONE_MASK;
    end
    else if (word[15:5] == ADDRESS_QUEUE_CAPS[15:5]) begin
      return TARGET_QUEUE_CAPS;
    end
    else if (word[15:7] == ADDRESS_CALENDAR[15:7]) begin
      return TARGET_CALENDAR;
    end
    else if (word[15:10] == ADDRESS_STREAM[15:10]) begin
      return TARGET_STREAM;
    end
    else if (word[15:8] == ADDRESS_COUNTER[15:8]) begin
      return TARGET_COUNTER;
    end
    else begin
      return TARGET_NONE;
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI channel capture
  // --------------------------------------------------------------------------
  // Only s_axi_aresetn clears the channel and response state. A transfer
  // stays held until its response is given, so one taken just before rst_n
  // still ends. A write caught by the fabric reset is answered with SLVERR, and
  // a read is served after the reset. A table or calendar access already
  // started when s_axi_aresetn falls runs to its end and its response is
  // dropped, so that the four-phase handshake with the RAM owner stays whole.
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;
  logic        start_write;
  logic        start_read;
  logic        write_respond;
  logic        read_respond;

  always_ff @(posedge clk_div2) begin
    if (!s_axi_aresetn) begin
      write_address_held <= 1'b0;
      s_axi_awready      <= 1'b0;
    end
    else if (s_axi_awvalid && s_axi_awready) begin
      write_address_held <= 1'b1;
      s_axi_awready      <= 1'b0;
    end
    else if (write_respond) begin
      write_address_held <= 1'b0;
      s_axi_awready      <= !reset_div2;
    end
    else begin
      s_axi_awready <= !write_address_held && !reset_div2;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!s_axi_aresetn) begin
      write_data_held <= 1'b0;
      s_axi_wready    <= 1'b0;
    end
    else if (s_axi_wvalid && s_axi_wready) begin
      write_data_held <= 1'b1;
      s_axi_wready    <= 1'b0;
    end
    else if (write_respond) begin
      write_data_held <= 1'b0;
      s_axi_wready    <= !reset_div2;
    end
    else begin
      s_axi_wready <= !write_data_held && !reset_div2;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!s_axi_aresetn) begin
      read_address_held <= 1'b0;
      s_axi_arready     <= 1'b0;
    end
    else if (s_axi_arvalid && s_axi_arready) begin
      read_address_held <= 1'b1;
      s_axi_arready     <= 1'b0;
    end
    else if (read_respond) begin
      read_address_held <= 1'b0;
      s_axi_arready     <= !reset_div2;
    end
    else begin
      s_axi_arready <= !read_address_held && !reset_div2;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Operation start
  // --------------------------------------------------------------------------
  // A complete write goes ahead of a read held in the same cycle.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_CALENDAR
  } access_t;

  access_t access_state;
  target_t write_target;
  target_t read_target;
  logic    write_ready;
  logic    full_strobe;

  assign write_target = decode(write_address);
  assign read_target  = decode(read_address);
  assign full_strobe  = write_strobe == 4'hF;
  assign write_ready  = write_address_held && write_data_held;
  assign start_write  = !reset_div2 && s_axi_aresetn && access_state == ACCESS_IDLE && write_ready && !s_axi_bvalid;
  assign start_read   = !reset_div2 && s_axi_aresetn && access_state == ACCESS_IDLE && read_address_held && !write_ready && !s_axi_rvalid;

  // --------------------------------------------------------------------------
  // Table and calendar access
  // --------------------------------------------------------------------------
  logic access_write;
  logic access_abandoned;
  logic access_finished;
  logic start_table_write;
  logic start_calendar_write;

  assign start_table_write    = start_write && write_target == TARGET_STREAM && full_strobe;
  assign start_calendar_write = start_write && write_target == TARGET_CALENDAR && full_strobe;

  always_comb begin
    case (access_state)
      ACCESS_TABLE: begin
        access_finished = table_request && table_done;
      end
      ACCESS_CALENDAR: begin
        access_finished = calendar_request && calendar_done;
      end
      default: begin
        access_finished = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      access_state     <= ACCESS_IDLE;
      access_write     <= 1'b0;
      access_abandoned <= 1'b0;
      table_request    <= 1'b0;
      calendar_request <= 1'b0;
    end
    else begin
      if (start_table_write || (start_read && read_target == TARGET_STREAM)) begin
        access_state     <= ACCESS_TABLE;
        access_write     <= start_write;
        access_abandoned <= 1'b0;
      end
      else if (start_calendar_write || (start_read && read_target == TARGET_CALENDAR)) begin
        access_state     <= ACCESS_CALENDAR;
        access_write     <= start_write;
        access_abandoned <= 1'b0;
      end
      else if (access_finished) begin
        access_state <= ACCESS_IDLE;
      end
      else if (!s_axi_aresetn && access_state != ACCESS_IDLE) begin
        access_abandoned <= 1'b1;
      end

      // Raise a request only after the previous done has fallen
      if (access_state == ACCESS_TABLE && !table_request && !table_done) begin
        table_request <= 1'b1;
      end
      else if (table_request && table_done) begin
        table_request <= 1'b0;
      end

      if (access_state == ACCESS_CALENDAR && !calendar_request && !calendar_done) begin
        calendar_request <= 1'b1;
      end
      else if (calendar_request && calendar_done) begin
        calendar_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (start_write) begin
      table_write         <= 1'b1;
      calendar_write      <= 1'b1;
      table_address       <= write_address[9:2];
      calendar_address    <= write_address[6:2];
      table_write_data    <= write_data;
      calendar_write_data <= write_data;
    end
    else if (start_read) begin
      table_write      <= 1'b0;
      calendar_write   <= 1'b0;
      table_address    <= read_address[9:2];
      calendar_address <= read_address[6:2];
    end
  end

  // --------------------------------------------------------------------------
  // Settings registers
  // --------------------------------------------------------------------------
  logic [2:0] write_port;

  assign write_port = write_address[4:2];

  always_ff @(posedge clk_div2) begin
    if (reset_div2) begin
      calendar_enable <= 1'b0;
      down_timeout    <= DOWN_TIMEOUT_RESET;
      stall_timeout   <= STALL_TIMEOUT_RESET;
      align_clear     <= 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        zone_mask[port]       <= ZONE_MASK_RESET;
        cap_reserved[port]    <= QUEUE_CAPS_RESET[5:0];
        cap_best_effort[port] <= QUEUE_CAPS_RESET[13:8];
        cap_multicast[port]   <= QUEUE_CAPS_RESET[21:16];
        min_reserved[port]    <= QUEUE_CAPS_RESET[29:24];
      end
    end
    else begin
      align_clear <= start_write && write_target == TARGET_STATUS && write_strobe[0] && write_data[0];

      if (start_write) begin
        case (write_target)
          TARGET_CONTROL: begin
            if (write_strobe[0]) begin
              calendar_enable <= write_data[0];
            end
          end
          TARGET_DOWN_TIMEOUT: begin
            if (write_strobe[0]) begin
              down_timeout[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              down_timeout[15:8] <= write_data[15:8];
            end
          end
          TARGET_STALL_TIMEOUT: begin
            if (write_strobe[0]) begin
              stall_timeout[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              stall_timeout[15:8] <= write_data[15:8];
            end
          end
          TARGET_ZONE_MASK: begin
            if (write_strobe[0]) begin
              zone_mask[write_port] <= write_data[7:0];
            end
          end
          TARGET_QUEUE_CAPS: begin
            if (write_strobe[0]) begin
              cap_reserved[write_port] <= write_data[5:0];
            end
            if (write_strobe[1]) begin
              cap_best_effort[write_port] <= write_data[13:8];
            end
            if (write_strobe[2]) begin
              cap_multicast[write_port] <= write_data[21:16];
            end
            if (write_strobe[3]) begin
              min_reserved[write_port] <= write_data[29:24];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // Each counter has its own clock gate, opened by its event or by reset.
  logic [7:0][COUNTER_KINDS-1:0]       events;
  logic [PORTS*COUNTER_KINDS-1:0][31:0] counters;

  generate
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign events[port][COUNT_RX_PACKET]      = event_rx_packet[port];
      assign events[port][COUNT_RX_DROP_FILTER] = event_rx_drop_filter[port];
      assign events[port][COUNT_RX_DROP_CAP]    = event_rx_drop_cap[port];
      assign events[port][COUNT_RX_DROP_DOWN]   = event_rx_drop_down[port];
      assign events[port][COUNT_RX_LINK_ERROR]  = event_rx_link_error[port];
      assign events[port][COUNT_RX_TRUNCATED]   = event_rx_truncated[port];
      assign events[port][COUNT_TX_PACKET]      = event_tx_packet[port];
      assign events[port][COUNT_TX_TRUNCATED]   = event_tx_truncated[port];

      for (genvar kind = 0; kind < COUNTER_KINDS; kind++) begin : g_kind
        logic        counter_clock;
        logic [31:0] count;

        xbar_clock_gate u_gate (
          .clock       (clk_div2),
          .enable      (events[port][kind] || reset_div2),
          .test_enable (scan_en),
          .gated_clock (counter_clock)
        );

        always_ff @(posedge counter_clock) begin
          if (reset_div2) begin
            count <= 32'd0;
          end
          else begin
            count <= count + 32'd1;
          end
        end

        assign counters[port * COUNTER_KINDS + kind] = count;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [2:0]  register_port;
  logic [5:0]  counter_index;
  logic [31:0] register_value;

  assign register_port = read_address[4:2];
  assign counter_index = read_address[7:2];

  // Counter select as an AND-OR over a decoded index, which maps smaller than
  // the 64-way index
  logic [31:0] counter_value;

  always_comb begin
    counter_value = 32'd0;
    for (int c = 0; c < PORTS * COUNTER_KINDS; c++) begin
      counter_value = counter_value | (counters[c] & {32{counter_index == 6'(c)}});
    end
  end

  always_comb begin
    case (read_target)
      TARGET_ID: begin
        register_value = BLOCK_ID;
      end
      TARGET_STATUS: begin
        register_value = {rx_link_up, tx_link_up, output_down, 6'd0, table_sweep_busy || calendar_sweep_busy, align_mismatch};
      end
      TARGET_CONTROL: begin
        register_value = {31'd0, calendar_enable};
      end
      TARGET_DOWN_TIMEOUT: begin
        register_value = {16'd0, down_timeout};
      end
      TARGET_STALL_TIMEOUT: begin
        register_value = {16'd0, stall_timeout};
      end
      TARGET_ZONE_MASK: begin
        register_value = {24'd0, zone_mask[register_port]};
      end
      TARGET_QUEUE_CAPS: begin
        register_value = {2'd0, min_reserved[register_port], 2'd0, cap_multicast[register_port], 2'd0, cap_best_effort[register_port], 2'd0, cap_reserved[register_port]};
      end
      TARGET_COUNTER: begin
        register_value = counter_value;
      end
      default: begin
        register_value = 32'd0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  logic write_done_now;
  logic read_done_now;
  logic write_access_done;
  logic read_access_done;
  logic write_lost;

  assign write_done_now    = start_write && write_target != TARGET_STREAM && write_target != TARGET_CALENDAR;
  assign read_done_now     = start_read && read_target != TARGET_STREAM && read_target != TARGET_CALENDAR;
  assign write_access_done = access_finished && access_write && !access_abandoned;
  assign read_access_done  = access_finished && !access_write && !access_abandoned;
  assign write_lost        = reset_div2 && write_ready && !s_axi_bvalid;
  assign write_respond     = write_done_now || (start_write && !full_strobe) || write_access_done || write_lost;
  assign read_respond      = read_done_now || read_access_done;

  always_ff @(posedge clk_div2) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESPONSE_OKAY;
    end
    else if (write_done_now) begin
      s_axi_bvalid <= 1'b1;
      if (write_target == TARGET_NONE) begin
        s_axi_bresp <= RESPONSE_SLVERR;
      end
      else begin
        s_axi_bresp <= RESPONSE_OKAY;
      end
    end
    else if (start_write && !full_strobe) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= RESPONSE_SLVERR;
    end
    else if (write_access_done) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= RESPONSE_OKAY;
    end
    else if (write_lost) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= RESPONSE_SLVERR;
    end
    else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESPONSE_OKAY;
      s_axi_rdata  <= 32'd0;
    end
    else if (read_done_now) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= register_value;
      if (read_target == TARGET_NONE) begin
        s_axi_rresp <= RESPONSE_SLVERR;
      end
      else begin
        s_axi_rresp <= RESPONSE_OKAY;
      end
    end
    else if (read_access_done) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= RESPONSE_OKAY;
      if (access_state == ACCESS_TABLE) begin
        s_axi_rdata <= table_read_data;
      end
      else begin
        s_axi_rdata <= calendar_read_data;
      end
    end
    else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
