// ----------------------------------------------------------------------------
// weywot_xbar_tb.sv : self-checking top-level testbench of the fabric
// ----------------------------------------------------------------------------
module weywot_xbar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "weywot_xbar_vectors.svh"

  // ==========================================================================
  // Sizes, codes and limits
  // ==========================================================================
  localparam int PORTS          = 8;
  localparam int WORDS          = 8;
  localparam int CELLS          = 32;
  localparam int RECEIVER_CELLS = 8;
  localparam int MAX_RECORDS    = 4096;
  localparam int LOOKUP_MARGIN  = 24;
  localparam int DOWN_MARGIN    = 12;
  localparam int LOOKUP_WORDS   = 6;
  localparam int FILED_FIRST    = 3;
  localparam int FILED_LAST     = 5;
  localparam int FLUSH_MARGIN   = 24;
  localparam int UP_LOW_CYCLES  = 3;
  localparam int IDLE_PORT      = 6;
  localparam int IDLE_START     = 20;
  localparam int IDLE_HOLD      = 120;
  localparam int AXI_TIMEOUT    = 2000;
  localparam int PHASE_LIMIT    = 30000;
  localparam int WATCHDOG_DIV4  = 80000;
  localparam int MAX_ERRORS     = 20;

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0008;
  localparam logic [15:0] ADDRESS_DOWN_TIMEOUT  = 16'h000C;
  localparam logic [15:0] ADDRESS_STALL_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDRESS_ZONE_MASK     = 16'h0100;
  localparam logic [15:0] ADDRESS_QUEUE_CAPS    = 16'h0200;
  localparam logic [15:0] ADDRESS_CALENDAR      = 16'h1000;
  localparam logic [15:0] ADDRESS_STREAM        = 16'h2000;
  localparam logic [15:0] ADDRESS_COUNTER       = 16'h3000;

  localparam logic [31:0] ID_VALUE             = 32'h5758_0100;
  localparam logic [31:0] QUEUE_CAPS_RESET     = 32'h0210_1010;
  localparam logic [31:0] DOWN_TIMEOUT_RESET   = 32'd128;
  localparam logic [31:0] STALL_TIMEOUT_RESET  = 32'd256;
  localparam logic [1:0]  RESPONSE_OKAY        = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR      = 2'b10;

  localparam int COUNTER_RX_PACKET      = 0;
  localparam int COUNTER_RX_DROP_FILTER = 1;
  localparam int COUNTER_RX_DROP_CAP    = 2;
  localparam int COUNTER_RX_DROP_DOWN   = 3;
  localparam int COUNTER_RX_LINK_ERROR  = 4;
  localparam int COUNTER_RX_TRUNCATED   = 5;
  localparam int COUNTER_TX_PACKET      = 6;
  localparam int COUNTER_TX_TRUNCATED   = 7;

  localparam int FAULT_PAUSE   = 1;
  localparam int FAULT_CUT     = 2;
  localparam int FAULT_STRAY   = 3;
  localparam int FAULT_OVERRUN = 4;
  localparam int FAULT_STALL   = 5;
  localparam int FAULT_DOWN    = 6;
  localparam int FAULT_RECEIVER_DOWN = 7;

  localparam int FATE_FLUSHED  = 1;
  localparam int FATE_DOWN_CUT = 2;

  localparam int CUT_UNFILED       = 1;
  localparam int CUT_BESIDE_FILING = 2;

  localparam int ACTION_CORE_RESET   = 1;
  localparam int ACTION_AXI_RESET    = 2;
  localparam int ACTION_RX_PEER_DOWN = 3;
  localparam int ACTION_TX_PEER_DOWN = 4;
  localparam int ACTION_ALIGN_AGREE  = 5;
  localparam int ACTION_ALIGN_SHIFT  = 6;
  localparam int ACTION_MID_WRITES   = 7;
  localparam int ACTION_ALIGN_CLEAR  = 8;

  localparam int TEST_WORKLOAD     = 0;
  localparam int TEST_LATENCY      = 1;
  localparam int TEST_RESERVED_ODD = 2;
  localparam int TEST_CONTENTION   = 3;
  localparam int TEST_MULTICAST    = 4;
  localparam int TEST_CREDITS      = 5;
  localparam int TEST_LINK_ERRORS  = 6;
  localparam int TEST_TABLES       = 7;
  localparam int TEST_RESET_CORE   = 8;
  localparam int TEST_RESET_AXI    = 9;
  localparam int TEST_NEIGHBOUR    = 10;
  localparam int TEST_ALIGN        = 11;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic              clk_core = 0;
  logic              scan_clk = 0;
  logic              rst_n = 0;
  logic              div_align = 0;
  logic              scan_mode = 0;
  logic              scan_en = 0;
  logic [31:0]       scan_in = '0;
  logic [31:0]       scan_out;

  logic [7:0]        rx_valid = '0;
  logic [7:0]        rx_sop = '0;
  logic [7:0]        rx_eop = '0;
  logic [7:0][2:0]   rx_empty = '0;
  logic [7:0][63:0]  rx_data = '0;
  logic [7:0]        rx_credit;
  logic [7:0]        rx_up;
  logic [7:0]        rx_peer_up = '1;
  logic [7:0]        tx_valid;
  logic [7:0]        tx_sop;
  logic [7:0]        tx_eop;
  logic [7:0][2:0]   tx_empty;
  logic [7:0][63:0]  tx_data;
  logic [7:0]        tx_credit = '0;
  logic [7:0]        tx_up;
  logic [7:0]        tx_peer_up = '1;

  logic              s_axi_aresetn = 0;
  logic              s_axi_awvalid = 0;
  logic              s_axi_awready;
  logic [15:0]       s_axi_awaddr = '0;
  logic [2:0]        s_axi_awprot = '0;
  logic              s_axi_wvalid = 0;
  logic              s_axi_wready;
  logic [31:0]       s_axi_wdata = '0;
  logic [3:0]        s_axi_wstrb = '0;
  logic              s_axi_bvalid;
  logic              s_axi_bready = 0;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arvalid = 0;
  logic              s_axi_arready;
  logic [15:0]       s_axi_araddr = '0;
  logic [2:0]        s_axi_arprot = '0;
  logic              s_axi_rvalid;
  logic              s_axi_rready = 0;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;

  // ==========================================================================
  // Design
  // ==========================================================================
  weywot_xbar dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_sop       (rx_sop[0]),
    .rx0_eop       (rx_eop[0]),
    .rx0_empty     (rx_empty[0]),
    .rx0_data      (rx_data[0]),
    .rx0_credit    (rx_credit[0]),
    .rx0_up        (rx_up[0]),
    .rx0_peer_up   (rx_peer_up[0]),
    .tx0_valid     (tx_valid[0]),
    .tx0_sop       (tx_sop[0]),
    .tx0_eop       (tx_eop[0]),
    .tx0_empty     (tx_empty[0]),
    .tx0_data      (tx_data[0]),
    .tx0_credit    (tx_credit[0]),
    .tx0_up        (tx_up[0]),
    .tx0_peer_up   (tx_peer_up[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_sop       (rx_sop[1]),
    .rx1_eop       (rx_eop[1]),
    .rx1_empty     (rx_empty[1]),
    .rx1_data      (rx_data[1]),
    .rx1_credit    (rx_credit[1]),
    .rx1_up        (rx_up[1]),
    .rx1_peer_up   (rx_peer_up[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_sop       (tx_sop[1]),
    .tx1_eop       (tx_eop[1]),
    .tx1_empty     (tx_empty[1]),
    .tx1_data      (tx_data[1]),
    .tx1_credit    (tx_credit[1]),
    .tx1_up        (tx_up[1]),
    .tx1_peer_up   (tx_peer_up[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_sop       (rx_sop[2]),
    .rx2_eop       (rx_eop[2]),
    .rx2_empty     (rx_empty[2]),
    .rx2_data      (rx_data[2]),
    .rx2_credit    (rx_credit[2]),
    .rx2_up        (rx_up[2]),
    .rx2_peer_up   (rx_peer_up[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_sop       (tx_sop[2]),
    .tx2_eop       (tx_eop[2]),
    .tx2_empty     (tx_empty[2]),
    .tx2_data      (tx_data[2]),
    .tx2_credit    (tx_credit[2]),
    .tx2_up        (tx_up[2]),
    .tx2_peer_up   (tx_peer_up[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_sop       (rx_sop[3]),
    .rx3_eop       (rx_eop[3]),
    .rx3_empty     (rx_empty[3]),
    .rx3_data      (rx_data[3]),
    .rx3_credit    (rx_credit[3]),
    .rx3_up        (rx_up[3]),
    .rx3_peer_up   (rx_peer_up[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_sop       (tx_sop[3]),
    .tx3_eop       (tx_eop[3]),
    .tx3_empty     (tx_empty[3]),
    .tx3_data      (tx_data[3]),
    .tx3_credit    (tx_credit[3]),
    .tx3_up        (tx_up[3]),
    .tx3_peer_up   (tx_peer_up[3]),
    .rx4_valid     (rx_valid[4]),
    .rx4_sop       (rx_sop[4]),
    .rx4_eop       (rx_eop[4]),
    .rx4_empty     (rx_empty[4]),
    .rx4_data      (rx_data[4]),
    .rx4_credit    (rx_credit[4]),
    .rx4_up        (rx_up[4]),
    .rx4_peer_up   (rx_peer_up[4]),
    .tx4_valid     (tx_valid[4]),
    .tx4_sop       (tx_sop[4]),
    .tx4_eop       (tx_eop[4]),
    .tx4_empty     (tx_empty[4]),
    .tx4_data      (tx_data[4]),
    .tx4_credit    (tx_credit[4]),
    .tx4_up        (tx_up[4]),
    .tx4_peer_up   (tx_peer_up[4]),
    .rx5_valid     (rx_valid[5]),
    .rx5_sop       (rx_sop[5]),
    .rx5_eop       (rx_eop[5]),
    .rx5_empty     (rx_empty[5]),
    .rx5_data      (rx_data[5]),
    .rx5_credit    (rx_credit[5]),
    .rx5_up        (rx_up[5]),
    .rx5_peer_up   (rx_peer_up[5]),
    .tx5_valid     (tx_valid[5]),
    .tx5_sop       (tx_sop[5]),
    .tx5_eop       (tx_eop[5]),
    .tx5_empty     (tx_empty[5]),
    .tx5_data      (tx_data[5]),
    .tx5_credit    (tx_credit[5]),
    .tx5_up        (tx_up[5]),
    .tx5_peer_up   (tx_peer_up[5]),
    .rx6_valid     (rx_valid[6]),
    .rx6_sop       (rx_sop[6]),
    .rx6_eop       (rx_eop[6]),
    .rx6_empty     (rx_empty[6]),
    .rx6_data      (rx_data[6]),
    .rx6_credit    (rx_credit[6]),
    .rx6_up        (rx_up[6]),
    .rx6_peer_up   (rx_peer_up[6]),
    .tx6_valid     (tx_valid[6]),
    .tx6_sop       (tx_sop[6]),
    .tx6_eop       (tx_eop[6]),
    .tx6_empty     (tx_empty[6]),
    .tx6_data      (tx_data[6]),
    .tx6_credit    (tx_credit[6]),
    .tx6_up        (tx_up[6]),
    .tx6_peer_up   (tx_peer_up[6]),
    .rx7_valid     (rx_valid[7]),
    .rx7_sop       (rx_sop[7]),
    .rx7_eop       (rx_eop[7]),
    .rx7_empty     (rx_empty[7]),
    .rx7_data      (rx_data[7]),
    .rx7_credit    (rx_credit[7]),
    .rx7_up        (rx_up[7]),
    .rx7_peer_up   (rx_peer_up[7]),
    .tx7_valid     (tx_valid[7]),
    .tx7_sop       (tx_sop[7]),
    .tx7_eop       (tx_eop[7]),
    .tx7_empty     (tx_empty[7]),
    .tx7_data      (tx_data[7]),
    .tx7_credit    (tx_credit[7]),
    .tx7_up        (tx_up[7]),
    .tx7_peer_up   (tx_peer_up[7]),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    int          source;
    int          serial;
    int          stream;
    int          words;
    int          empty;
    int          gap;
    int          fault;
    int          fault_word;
    int          fault_length;
    bit          measure;
    bit          droppable;
    bit          cap_cut;
    bit          whole_allowed;
    bit          before_next;
    bit          down_flush;
    bit          late_lookup;
    bit          rx_cut;
    bit          overrun;
    int          fate;
    int          flushed_cells;
    int          cells_seen;
    int          close_after;
    int          phase;
    int          epoch;
    bit          launched;
    bit          strip;
    int          forwarded;
    int          cut_limit;
    bit          unsure;
    longint      sop_cycle;
    longint      cut_cycle;
    longint      filed_by;
    longint      first_cycle;
    logic [31:0] alternatives;
    int          alternative_count;
    logic [7:0]  optional;
    logic [7:0]  excluded;
    logic [7:0]  started;
    logic [7:0]  complete;
    logic [7:0]  cut;
    logic [7:0]  discarded;
    bit          latency_done;
    bit          deadline;
    longint      latency;
    longint      last_cycle;
    int          held_back;
  } record_t;

  record_t     records [MAX_RECORDS];
  int          record_total = 0;
  int          record_of [PORTS][$];
  int          last_sequence [int];
  int          mid_write_records [$];
  bit          mid_write_open = 0;

  // Clock schedule
  real         period_ns = 0.84175;
  int          phase = 0;
  int          hold = 0;
  longint      div4_cycle = 0;
  longint      core_edge = 0;
  longint      exact_pulse_edge = -1;
  int          exact_pulse_phase = 0;
  longint      last_div2_edge = 0;
  bit          aligned = 0;
  bit          align_request = 0;
  int          stretch_request = 0;
  bit          edge_check_on = 0;
  logic [255:0] previous_link_signature = '0;
  logic [63:0]  previous_axi_signature = '0;

  // Neighbours
  logic [7:0]        sampled_rx_credit;
  logic [7:0]        sampled_rx_up;
  logic [7:0]        sampled_tx_valid;
  logic [7:0]        sampled_tx_sop;
  logic [7:0]        sampled_tx_eop;
  logic [7:0][2:0]   sampled_tx_empty;
  logic [7:0][63:0]  sampled_tx_data;
  logic [7:0]        sampled_tx_up;
  logic [7:0]        next_rx_valid = '0;
  logic [7:0]        next_rx_sop = '0;
  logic [7:0]        next_rx_eop = '0;
  logic [7:0][2:0]   next_rx_empty = '0;
  logic [7:0][63:0]  next_rx_data = '0;
  logic [7:0]        next_tx_credit = '0;
  logic [7:0]        garbage_on = '0;
  logic [7:0]        rx_credit_forbidden = '0;
  longint            receiver_fall [PORTS];
  longint            receiver_rise [PORTS];

  int          sender_queue [PORTS][$];
  int          sender_record [PORTS];
  int          sender_word [PORTS];
  int          sender_idle [PORTS];
  int          sender_pause [PORTS];
  bit          sender_stray_done [PORTS];
  bit          sender_follow [PORTS];
  int          sender_cut_record [PORTS];
  longint      lookup_filed_by [PORTS];
  int          sender_overrun_wait [PORTS];
  int          sender_down_left [PORTS];
  int          sender_credits [PORTS];
  logic [3:0]  sender_recent [PORTS];
  longint      sender_credit_cycle [PORTS];
  int          sender_credit_wait [PORTS];
  int          longest_credit_wait [PORTS];
  int          credit_wait_total [PORTS];

  int          receiver_promised [PORTS];
  int          receiver_budget [PORTS];
  bit          receiver_open [PORTS];
  int          receiver_record [PORTS];
  int          receiver_word [PORTS];
  int          receiver_cell_word [PORTS];
  longint      receiver_empty_since [PORTS];
  longint      down_last [PORTS];
  longint      down_since [PORTS];
  longint      down_timeout_cycle = 0;
  longint      receiver_credit_back [PORTS];
  bit          receiver_was_down [PORTS];
  bit          tx_link_up [PORTS];
  longint      tx_link_change [PORTS];

  // Register mirror
  logic [31:0] mirror_table [256];
  logic [31:0] mirror_calendar [32];
  logic [7:0]  mirror_zone [PORTS];
  logic [31:0] mirror_caps [PORTS];
  logic [31:0] mirror_control;
  logic [31:0] mirror_down_timeout;
  logic [31:0] mirror_stall_timeout;

  // Tallies since the last rst_n
  int          epoch = 0;
  int          link_errors_expected [PORTS];
  int          complete_packets [PORTS];
  int          cut_packets [PORTS];
  int          discarded_packets [PORTS];

  // Packets open when the receiver went down just after their first word.
  // Each may have stored its last word in the egress before the fall, and is
  // then counted in tx_packet or tx_truncated (interface specification, 4.2).
  int          abandoned_packets [PORTS];

  // Phase measurements
  longint      last_activity = 0;
  logic [7:0]  phase_optional = '0;
  int          phase_cells [PORTS];
  int          phase_packets [PORTS];
  bit          measuring = 0;
  longint      cell_times [PORTS][$];
  longint      worst_latency = 0;
  longint      worst_strip_latency = 0;
  longint      worst_by_length [2][WORDS + 2];
  longint      run_worst_latency = 0;
  longint      run_worst_strip_latency = 0;
  int          measured_latencies = 0;
  int          measured_packets = 0;
  int          last_source [PORTS];
  int          source_run [PORTS];
  int          longest_source_run [PORTS];

  // Pauses after a link cell while bound, unstripped and stripped, and
  // stripped pauses whose only credit came in cycle t - 4 and t - 3
  int          bound_pauses [2];
  int          late_pauses;
  int          edge_pauses [2];

  // Round robin turns: per output and input, packets left and the service
  // that last served the input, while every input of the set still waits
  bit          turns_on = 0;
  bit          turns_open [PORTS];
  int          turns_left [PORTS][PORTS];
  int          turns_last [PORTS][PORTS];
  int          turns_count [PORTS];

  // Run state
  string       test_name = "workload";
  int          test = TEST_WORKLOAD;
  int          errors = 0;
  string       first_error = "";
  bit          axi_busy = 0;
  bit          axi_in_reset = 0;
  bit          axi_quiet_check = 0;
  bit          reset_check_on = 0;
  bit          up_watch = 0;
  int          rx_up_low [PORTS];
  int          tx_up_low [PORTS];
  longint      rx_up_fall [PORTS];
  longint      rx_up_rise [PORTS];
  bit          action_done = 1;
  bit          idle_done = 1;
  int          credit_latency_ungated = -1;
  int          credit_latency_idle = -1;
  int          pending_action;
  int          pending_argument;
  int          pending_time;
  int          pending_first_write;
  int          pending_writes;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void error(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= MAX_ERRORS) $display("ERROR %0.1f ns, clk_div4 cycle %0d: %s", $realtime, div4_cycle, message);
  endfunction

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks and the bench's own clk_div4 phase
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = 1;
      #(period_ns / 2.0) clk_core = 0;
    end
  end

  // A stretch holds phase 3 for extra core cycles, so a divided period grows.
  // A pulse placed on one core edge moves the next clk_div4 edge to four
  // edges after it, as the block does when the pulse disagrees.
  always @(posedge clk_core) begin
    core_edge++;
    if (phase == 3 && hold > 0) begin
      hold--;
    end
    else begin
      phase = (phase + 1) % 4;
      if (phase == 0) div4_cycle++;
      if (phase == 0 || phase == 2) last_div2_edge = core_edge;
    end
    if (exact_pulse_edge >= 0 && div_align && phase != 0) hold = phase;
    if (core_edge == exact_pulse_edge) exact_pulse_phase = phase;
  end

  // ==========================================================================
  // Falling-edge schedule
  // ==========================================================================
  function automatic logic [255:0] link_signature();
    logic [255:0] signature;
    signature = '0;
    for (int p = 0; p < PORTS; p++) begin
      signature[32 * p +: 32] = {rx_credit[p], rx_up[p], tx_valid[p], tx_sop[p], tx_eop[p], tx_up[p],
                                 tx_empty[p], tx_data[p][21:0]};
    end
    return signature;
  endfunction

  function automatic logic [63:0] axi_signature();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
            s_axi_bresp, s_axi_rresp, s_axi_rdata[31:0], 21'h0};
  endfunction

  // Every up level stays low for one link round trip after it falls. The
  // levels are watched from the first reset on, since they start unknown.
  function automatic void up_level_check();
    if (!up_watch) begin
      if (rst_n || rx_up != 0 || tx_up != 0) return;
      up_watch = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rx_up[p]) begin
        if (rx_up_low[p] > 0 && rx_up_low[p] < UP_LOW_CYCLES) begin
          error($sformatf("rx%0d_up low for %0d clk_div4 cycles, fewer than a round trip", p, rx_up_low[p]));
        end
        if (rx_up_low[p] > 0) rx_up_rise[p] = div4_cycle;
        rx_up_low[p] = 0;
      end
      else begin
        if (rx_up_low[p] == 0) rx_up_fall[p] = div4_cycle;
        rx_up_low[p]++;
      end
      if (tx_up[p]) begin
        if (tx_up_low[p] > 0 && tx_up_low[p] < UP_LOW_CYCLES) begin
          error($sformatf("tx%0d_up low for %0d clk_div4 cycles, fewer than a round trip", p, tx_up_low[p]));
        end
        tx_up_low[p] = 0;
      end
      else begin
        tx_up_low[p]++;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    logic [255:0] link_now;
    logic [63:0] axi_now;

    // Outputs change only just after the clock edges of their own domain
    link_now = link_signature();
    axi_now = axi_signature();
    if (edge_check_on) begin
      if (link_now != previous_link_signature && phase != 0) begin
        error($sformatf("a clk_div4 output changed off the clk_div4 edge (bench phase %0d)", phase));
      end
      if (axi_now != previous_axi_signature && !(phase == 0 || phase == 2)) begin
        error($sformatf("an AXI output changed off the clk_div2 edge (bench phase %0d)", phase));
      end
    end
    previous_link_signature = link_now;
    previous_axi_signature = axi_now;

    // Stretch, align pulse
    if (exact_pulse_edge >= 0) begin
      div_align = (core_edge + 1 == exact_pulse_edge);
    end
    if (stretch_request > 0 && phase == 3 && hold == 0) begin
      hold = stretch_request;
      stretch_request = 0;
    end
    if (exact_pulse_edge < 0 && phase == 0 && div_align) begin
      div_align = 0;
      align_request = 0;
    end

    // Values the neighbours launched at the clk_div4 edge
    if (phase == 0) begin
      rx_valid = next_rx_valid;
      rx_sop = next_rx_sop;
      rx_eop = next_rx_eop;
      rx_empty = next_rx_empty;
      rx_data = next_rx_data;
      tx_credit = next_tx_credit;
      for (int p = 0; p < PORTS; p++) begin
        if (div4_cycle == receiver_fall[p]) tx_peer_up[p] = 0;
        if (div4_cycle == receiver_rise[p]) tx_peer_up[p] = 1;
      end
    end

    // Values the neighbours capture at the coming clk_div4 edge
    if (phase == 3 && hold == 0) begin
      if (align_request) div_align = 1;
      sampled_rx_credit = rx_credit;
      sampled_rx_up = rx_up;
      sampled_tx_valid = tx_valid;
      sampled_tx_sop = tx_sop;
      sampled_tx_eop = tx_eop;
      sampled_tx_empty = tx_empty;
      sampled_tx_data = tx_data;
      sampled_tx_up = tx_up;
      up_level_check();
      if (reset_check_on) begin
        if (rx_credit != 0 || rx_up != 0 || tx_up != 0 || tx_valid != 0) begin
          error($sformatf("a link port is active in reset: rx_credit %02h rx_up %02h tx_up %02h tx_valid %02h",
                          rx_credit, rx_up, tx_up, tx_valid));
        end
      end
      if ((rx_credit & rx_credit_forbidden) != 0) begin
        error($sformatf("rx credit issued while the sender's link is down (%02h)", rx_credit & rx_credit_forbidden));
      end
      if (aligned) begin
        for (int p = 0; p < PORTS; p++) begin
          sender_step(p, div4_cycle + 1);
          receiver_step(p, div4_cycle);
        end
      end
    end

    // AXI sample points
    if (phase == 1 || (phase == 3 && hold == 0)) begin
      if ((reset_check_on || axi_quiet_check) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        error("AXI ready high while the logic behind it is in reset");
      end
      if (axi_quiet_check && (s_axi_bvalid || s_axi_rvalid)) begin
        error("AXI response valid while s_axi_aresetn is low");
      end
    end
  end

`include "weywot_xbar_tb_axi.svh"
`include "weywot_xbar_tb_links.svh"

  // ==========================================================================
  // Clock alignment
  // ==========================================================================
  task automatic align_pulse();
    align_request = 1;
    while (align_request) @(negedge clk_core);
  endtask

  task automatic align_shift(input int cycles);
    edge_check_on = 0;
    stretch_request = cycles;
    align_request = 1;
    while (align_request) @(negedge clk_core);
    wait_div4(6);
    @(negedge clk_core);
    previous_link_signature = link_signature();
    previous_axi_signature = axi_signature();
    edge_check_on = 1;
  endtask

  // STATUS write of 1 to align_mismatch with a pulse on one clk_core edge
  // after the write is taken, with the links idle. The clear acts in the
  // clk_div2 cycle in which the write is answered, so a disagreeing pulse
  // sampled after the edge that raises bvalid must leave the bit set. An
  // earlier one may be cleared.
  task automatic align_clear_case(input int parity, input int offset);
    longint taken_edge;
    longint answer_edge;
    int taken_phase;
    bit aw_done;
    bit w_done;
    bit b_done;
    logic [1:0] response;
    logic [31:0] status;
    int waited;

    register_write(ADDRESS_STATUS, 32'h1);
    status_expect(0, 32'h1, "align_mismatch before a clear beside a pulse");
    wait_div4(2);
    do wait_div2_drive(); while (phase != 2 * parity);
    edge_check_on = 0;
    axi_busy = 1;
    s_axi_awvalid = 1;
    s_axi_awaddr = ADDRESS_STATUS;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    response = RESPONSE_OKAY;
    taken_edge = -1;
    waited = 0;
    while (!(b_done && taken_edge >= 0 && core_edge > taken_edge + offset + 8)) begin
      @(negedge clk_core);
      if (phase == 1 || (phase == 3 && hold == 0)) begin
        if (s_axi_bvalid && aw_done && w_done && !b_done) begin
          response = s_axi_bresp;
          answer_edge = last_div2_edge;
          b_done = 1;
        end
        if (s_axi_awvalid && s_axi_awready) aw_done = 1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1;
        if (aw_done && w_done && taken_edge < 0) begin
          taken_edge = core_edge + 1;
          taken_phase = (phase + 1) % 4;
          exact_pulse_edge = taken_edge + offset;
        end
      end
      if (phase == 0 || phase == 2) begin
        if (aw_done) s_axi_awvalid = 0;
        if (w_done) s_axi_wvalid = 0;
      end
      waited++;
      if (waited > 4 * AXI_TIMEOUT) fatal("STATUS write beside a pulse got no answer");
    end
    exact_pulse_edge = -1;
    axi_busy = 0;
    if (response != RESPONSE_OKAY) error($sformatf("STATUS write beside a pulse answered %0d", response));
    wait_div4(4);
    @(negedge clk_core);
    previous_link_signature = link_signature();
    previous_axi_signature = axi_signature();
    edge_check_on = 1;

    register_read(ADDRESS_STATUS, status);
    $display("align clear: write taken at phase %0d and answered %0d clk_core edges later, pulse %0d edges after the write at phase %0d, align_mismatch %0d",
             taken_phase, answer_edge - taken_edge, offset, exact_pulse_phase, status[0]);
    if (exact_pulse_phase == 0 && status[0]) begin
      error($sformatf("align_mismatch set by an agreeing pulse %0d clk_core edges after a STATUS write", offset));
    end
    if (exact_pulse_phase != 0 && taken_edge + offset > answer_edge && !status[0]) begin
      error($sformatf("align_mismatch reads 0 after a disagreeing pulse %0d clk_core edges after the STATUS write that clears it was taken, %0d after its answer",
                      offset, taken_edge + offset - answer_edge));
    end
  endtask

  task automatic align_clear_sweep();
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 1; offset <= BENCH_ALIGN_CLEAR_OFFSETS; offset++) align_clear_case(parity, offset);
    end
    register_write(ADDRESS_STATUS, 32'h1);
  endtask

  // The DUT's phase is taken from the first clk_div4 output that changes.
  task automatic discover_phase();
    logic previous;
    int waited;
    previous = rx_up[0];
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (rx_up[0] != previous) break;
      waited++;
      if (waited > 400) fatal("rx0_up never rose after rst_n without an align pulse");
    end
    phase = 0;
    hold = 0;
    div4_cycle++;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic bring_up(input bit with_align);
    int waited;
    mirror_reset();
    for (int p = 0; p < PORTS; p++) begin
      sender_record[p] = -1;
      sender_cut_record[p] = -1;
      lookup_filed_by[p] = -1;
      sender_recent[p] = 0;
      receiver_record[p] = -1;
      receiver_budget[p] = -1;
      receiver_fall[p] = -1;
      receiver_rise[p] = -1;
      tx_link_change[p] = 0;
      down_last[p] = -1;
      down_since[p] = -1;
    end
    repeat (12) @(negedge clk_core);
    if (with_align) begin
      align_pulse();
      aligned = 1;
    end
    repeat (16) @(negedge clk_core);
    reset_check_on = with_align;
    repeat (24) @(negedge clk_core);
    reset_check_on = 0;
    rst_n = 1;

    if (!with_align) begin
      discover_phase();
      aligned = 1;
    end
    waited = 0;
    while (!(rx_up == 8'hFF && tx_up == 8'hFF)) begin
      wait_div4(1);
      waited++;
      if (waited > 100) fatal($sformatf("links not up after reset: rx_up %02h tx_up %02h", rx_up, tx_up));
    end
    wait_div2_drive();
    wait_div2_drive();
    s_axi_aresetn = 1;
    wait_div2_drive();
    @(negedge clk_core);
    previous_link_signature = link_signature();
    previous_axi_signature = axi_signature();
    edge_check_on = 1;
    wait_sweep();
    status_expect({8'hFF, 8'hFF, 8'h00, 8'h00}, 32'hFFFF_FF03, "STATUS after bring-up");
  endtask

  // ==========================================================================
  // Actions in traffic
  // ==========================================================================
  task automatic mark_unsure();
    for (int record = 0; record < record_total; record++) begin
      if (records[record].launched && records[record].epoch == epoch) begin
        records[record].unsure = 1;
        records[record].optional = 8'hFF;
        allow_cut(record, records[record].forwarded);
      end
    end
  endtask

  task automatic clear_tallies();
    for (int p = 0; p < PORTS; p++) begin
      link_errors_expected[p] = 0;
      complete_packets[p] = 0;
      cut_packets[p] = 0;
      discarded_packets[p] = 0;
      abandoned_packets[p] = 0;
    end
  endtask

  task automatic core_reset_in_traffic();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    longint release_cycle;
    longint done_cycle;
    bit access_done;
    int waited;

    // Asserted between clk_div4 edges, as an asynchronous reset may be
    do @(negedge clk_core); while (phase != 1);
    mark_unsure();
    rst_n = 0;
    garbage_on[1] = 1;
    garbage_on[6] = 1;
    wait_div4(3);
    reset_check_on = 1;
    axi_in_reset = 1;

    // First access after reset, presented while still in reset
    access_done = 0;
    fork
      begin
        axi_access(1, ADDRESS_STREAM + 4 * 245, 32'h0000_0421, 4'hF, 1, ADDRESS_STREAM + 4 * 245,
                   write_response, read_data, read_response);
        done_cycle = div4_cycle;
        access_done = 1;
      end
    join_none

    // Align that disagrees, inside reset
    wait_div4(6);
    edge_check_on = 0;
    stretch_request = 2;
    align_request = 1;
    while (align_request) @(negedge clk_core);
    wait_div4(20);

    reset_check_on = 0;
    axi_in_reset = 0;
    garbage_on = '0;
    epoch++;
    for (int p = 0; p < PORTS; p++) lookup_filed_by[p] = -1;
    mirror_reset();
    clear_tallies();
    do @(negedge clk_core); while (phase != 2);
    rst_n = 1;
    release_cycle = div4_cycle;

    waited = 0;
    while (!(rx_up == 8'hFF && tx_up == 8'hFF)) begin
      wait_div4(1);
      waited++;
      if (waited > 100) fatal("links not up after rst_n in traffic");
    end
    align_pulse();
    @(negedge clk_core);
    previous_link_signature = link_signature();
    previous_axi_signature = axi_signature();
    edge_check_on = 1;

    waited = 0;
    while (!access_done) begin
      wait_div4(1);
      waited++;
      if (waited > 2000) fatal("the access presented during rst_n never completed");
    end
    if (done_cycle <= release_cycle) error("an AXI access completed while rst_n was low");
    if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY || read_data != 32'h0000_0421) begin
      error($sformatf("first access after rst_n: read %08h (%0d/%0d), expected the written 00000421",
                      read_data, write_response, read_response));
    end
    mirror_write(ADDRESS_STREAM + 4 * 245, 32'h0000_0421);
    status_expect(0, 32'h0000_0001, "align_mismatch after an align inside rst_n");
  endtask

  // The shortest rst_n the interface allows, with the links idle. The up
  // levels fall and must stay low for a round trip, and the block comes up
  // as after any reset.
  task automatic short_core_reset();
    longint pulse_cycle;
    longint release_cycle;
    int waited;
    do @(negedge clk_core); while (phase != 1);
    rst_n = 0;
    pulse_cycle = div4_cycle;
    wait_div4(2);
    do @(negedge clk_core); while (phase != 1);
    rst_n = 1;
    release_cycle = div4_cycle;
    mirror_reset();
    clear_tallies();

    waited = 0;
    while (!(rx_up == 8'hFF && tx_up == 8'hFF && rx_up_fall[0] > pulse_cycle && rx_up_rise[0] > rx_up_fall[0])) begin
      wait_div4(1);
      waited++;
      if (waited > 100) fatal("up levels did not fall and rise again after a short rst_n pulse");
    end
    $display("NOTE short rst_n pulse from clk_div4 cycle %0d to %0d: rx0_up low from %0d to %0d",
             pulse_cycle, release_cycle, rx_up_fall[0], rx_up_rise[0]);
    wait_sweep();
    status_expect({8'hFF, 8'hFF, 8'h00, 8'h00}, 32'hFFFF_FF03, "STATUS after a short rst_n pulse");
  endtask

  task automatic axi_reset_in_traffic();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    int waited;

    while (axi_busy) wait_div2_drive();

    // Leave a write and a read response pending, then reset the interface under them
    wait_div2_drive();
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awvalid = 1;
    s_axi_awaddr = ADDRESS_ZONE_MASK + 4 * 4;
    s_axi_wvalid = 1;
    s_axi_wdata = mirror_zone[4];
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1;
    s_axi_araddr = ADDRESS_ID;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || !s_axi_bvalid || !s_axi_rvalid) begin
      wait_div2_sample();
      if (s_axi_awvalid && s_axi_awready) aw_taken = 1;
      if (s_axi_wvalid && s_axi_wready) w_taken = 1;
      if (s_axi_arvalid && s_axi_arready) ar_taken = 1;
      wait_div2_drive();
      if (aw_taken) s_axi_awvalid = 0;
      if (w_taken) s_axi_wvalid = 0;
      if (ar_taken) s_axi_arvalid = 0;
      waited++;
      axi_timeout_check(waited, "access left pending before s_axi_aresetn");
    end
    s_axi_aresetn = 0;
    wait_div2_drive();
    wait_div2_drive();
    axi_quiet_check = 1;
    repeat (20) wait_div2_drive();
    axi_quiet_check = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    s_axi_aresetn = 1;

    // Write and read in the first cycle after the reset ends
    wait_div2_drive();
    axi_access(1, ADDRESS_DOWN_TIMEOUT, 32'd200, 4'hF, 1, ADDRESS_DOWN_TIMEOUT,
               write_response, read_data, read_response, 1);
    if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY || read_data[15:0] != 16'd200) begin
      error($sformatf("first access after s_axi_aresetn: read %08h (%0d/%0d), expected 200",
                      read_data, write_response, read_response));
    end
    mirror_write(ADDRESS_DOWN_TIMEOUT, 32'd200);

    // Registers and tables keep their contents
    register_expect(ADDRESS_ZONE_MASK + 4 * 4, mirror_value(ADDRESS_ZONE_MASK + 4 * 4), 32'hFF,
                    "ZONE_MASK across s_axi_aresetn");
    register_expect(ADDRESS_STREAM + 4 * 21, mirror_value(ADDRESS_STREAM + 4 * 21), 32'hFFFF_FFFF,
                    "stream entry across s_axi_aresetn");
    register_expect(ADDRESS_QUEUE_CAPS + 4 * 7, mirror_value(ADDRESS_QUEUE_CAPS + 4 * 7), 32'h3F3F_3F3F,
                    "QUEUE_CAPS across s_axi_aresetn");
  endtask

  task automatic rx_peer_reset(input int port);
    int waited;
    waited = 0;
    while (!(sender_record[port] >= 0 && sender_word[port] >= LOOKUP_WORDS)) begin
      wait_div4(1);
      waited++;
      if (waited > 400) fatal($sformatf("rx%0d never mid-packet for the sender reset", port));
    end
    rx_peer_up[port] = 0;
    wait_div4(3);
    rx_credit_forbidden[port] = 1;
    status_expect(0, 32'h1 << (24 + port), "rx link up bit while the sender is in reset");
    wait_div4(40);
    if (!rx_up[port]) error($sformatf("rx%0d_up dropped while only the sender was in reset", port));
    rx_credit_forbidden[port] = 0;
    rx_peer_up[port] = 1;
    fork
      credit_latency_wait(port, 0);
    join_none
    wait_div4(4);
  endtask

  // Cycles from a sender's up level to the first credit on its link
  task automatic credit_latency_wait(input int port, input bit idle);
    longint since;
    since = div4_cycle;
    while (!sampled_rx_credit[port]) begin
      wait_div4(1);
      if (div4_cycle - since > 40) begin
        error($sformatf("rx%0d gave no credit within 40 clk_div4 cycles of its sender coming up", port));
        break;
      end
    end
    if (idle) credit_latency_idle = int'(div4_cycle - since);
    else credit_latency_ungated = int'(div4_cycle - since);
  endtask

  // Both links of a port go down while the others carry traffic. The port
  // idles and its divided branches are gated, so its receive link comes up
  // 1 to 4 clk_div4 cycles later than that of a port that was not gated.
  task automatic port_idle_visit(input int port);
    int waited;

    // Each link drops inside a packet, the receive link past the lookup. The
    // egress counts tx_packet as it stores the eop word, up to 10 words ahead
    // of the link, so the transmit link drops more than 12 words before the end.
    waited = 0;
    while (!(sender_record[port] >= 0 && sender_word[port] >= LOOKUP_WORDS)) begin
      wait_div4(1);
      waited++;
      if (waited > 400) fatal($sformatf("rx%0d never mid-packet for the idle port", port));
    end
    rx_peer_up[port] = 0;
    waited = 0;
    while (!(receiver_open[port] && receiver_record[port] >= 0
             && records[receiver_record[port]].forwarded - receiver_word[port] > 12)) begin
      wait_div4(1);
      waited++;
      if (waited > 400) fatal($sformatf("tx%0d never mid-packet for the idle port", port));
    end
    phase_optional[port] = 1;
    tx_peer_up[port] = 0;
    wait_div4(3);
    rx_credit_forbidden[port] = 1;
    wait_div4(IDLE_HOLD);
    status_expect(32'h1 << (8 + port), (32'h1 << (24 + port)) | (32'h1 << (16 + port)) | (32'h1 << (8 + port)),
                  "link up and output_down bits of an idle port");
    if (!rx_up[port] || !tx_up[port]) error($sformatf("port %0d up levels dropped while it was idle", port));
    rx_credit_forbidden[port] = 0;
    rx_peer_up[port] = 1;
    tx_peer_up[port] = 1;
    credit_latency_wait(port, 1);
    wait_div4(DOWN_MARGIN + LOOKUP_MARGIN + 16);
    phase_optional[port] = 0;
    status_expect((32'h1 << (24 + port)) | (32'h1 << (16 + port)),
                  (32'h1 << (24 + port)) | (32'h1 << (16 + port)) | (32'h1 << (8 + port)),
                  "link up and output_down bits after an idle port came back");
  endtask

  // Every port idle at once after the traffic, and every one woken with the
  // delay of a gated port
  task automatic all_ports_idle();
    longint since;
    logic [7:0] seen;
    phase_optional = '1;
    rx_peer_up = '0;
    tx_peer_up = '0;
    wait_div4(3);
    rx_credit_forbidden = '1;
    wait_div4(IDLE_HOLD / 2);
    status_expect(32'h0000_FF00, 32'hFFFF_FF00, "link up and output_down bits with every port idle");
    rx_credit_forbidden = '0;
    rx_peer_up = '1;
    tx_peer_up = '1;
    since = div4_cycle;
    seen = '0;
    while (seen != '1) begin
      for (int p = 0; p < PORTS; p++) begin
        int latency;
        if (seen[p] || !sampled_rx_credit[p]) continue;
        seen[p] = 1;
        latency = int'(div4_cycle - since);
        if (latency < credit_latency_ungated + 1 || latency > credit_latency_ungated + 4) begin
          error($sformatf("idle port %0d gave its first credit after %0d clk_div4 cycles, not 1 to 4 more than the %0d of a port that was not gated",
                          p, latency, credit_latency_ungated));
        end
      end
      if (seen == '1) break;
      wait_div4(1);
      if (div4_cycle - since > 40) begin
        error($sformatf("idle ports %02h gave no credit within 40 clk_div4 cycles of waking", ~seen));
        break;
      end
    end
    wait_div4(DOWN_MARGIN + LOOKUP_MARGIN + 16);
    phase_optional = '0;
    status_expect(32'hFFFF_0000, 32'hFFFF_FF00, "link up and output_down bits after every port woke");
  endtask

  task automatic tx_peer_reset(input int port);
    int waited;
    waited = 0;
    while (!(receiver_open[port] && receiver_record[port] >= 0
             && records[receiver_record[port]].forwarded - receiver_word[port] > 3)) begin
      wait_div4(1);
      waited++;
      if (waited > 400) fatal($sformatf("tx%0d never mid-packet for the receiver reset", port));
    end
    phase_optional[port] = 1;
    tx_peer_up[port] = 0;
    wait_div4(20);
    status_expect(32'h1 << (8 + port), (32'h1 << (16 + port)) | (32'h1 << (8 + port)),
                  "tx link up and output_down bits while the receiver is in reset");
    wait_div4(40);
    if (!tx_up[port]) error($sformatf("tx%0d_up dropped while only the receiver was in reset", port));
    tx_peer_up[port] = 1;
    wait_div4(DOWN_MARGIN + LOOKUP_MARGIN + 16);
    phase_optional[port] = 0;
    status_expect(32'h1 << (16 + port), (32'h1 << (16 + port)) | (32'h1 << (8 + port)),
                  "tx link up and output_down bits after the receiver reset");
  endtask

  task automatic mid_writes(input int first, input int count);
    for (int k = 0; k < count; k++) begin
      logic [15:0] address;
      logic [31:0] data;
      longint issue_cycle;
      address = WRITE_TABLE[first + k][47:32];
      data = WRITE_TABLE[first + k][31:0];
      issue_cycle = div4_cycle;
      mid_write_open = 1;
      register_write(address, data);
      mid_write_open = 0;
      mid_write_done(issue_cycle);
      wait_div4(60);
    end
  endtask

  task automatic run_action(input int action, input int argument, input int first_mid, input int mid_count);
    case (action)
      ACTION_CORE_RESET: core_reset_in_traffic();
      ACTION_AXI_RESET: axi_reset_in_traffic();
      ACTION_RX_PEER_DOWN: rx_peer_reset(argument);
      ACTION_TX_PEER_DOWN: tx_peer_reset(argument);
      ACTION_ALIGN_AGREE: begin
        align_pulse();
        wait_div4(120);
        align_pulse();
      end
      ACTION_ALIGN_SHIFT: align_shift(argument);
      ACTION_MID_WRITES: mid_writes(first_mid, mid_count);
      ACTION_ALIGN_CLEAR: align_clear_sweep();
      default: error($sformatf("unknown action %0d", action));
    endcase
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================
  // A phase whose packets must all leave does not settle while a sender
  // waits for a credit, because a hung output leaves its inputs' senders
  // waiting for good.
  function automatic bit senders_settled(input bit all_delivered);
    for (int p = 0; p < PORTS; p++) begin
      if (sender_record[p] < 0 && sender_queue[p].size() == 0) continue;
      if (sender_overrun_wait[p] > 0) continue;
      if (sender_credit_wait[p] > 0 && !all_delivered) continue;
      return 0;
    end
    return 1;
  endfunction

  // Packets with a deadline that have not left whole in time end the run at
  // once, so a hung output fails within the bound
  function automatic bit deadline_passed(input int index, ref int watched [$]);
    int bound;
    bound = PHASE_TABLE[index][151:136];
    foreach (watched[k]) begin
      int record;
      logic [7:0] required;
      record = watched[k];
      if (!records[record].launched || div4_cycle - records[record].sop_cycle <= bound) continue;
      required = union_of_alternatives(record) & ~records[record].optional;
      if ((records[record].complete & required) == required) continue;
      error($sformatf("packet %0d of input %0d not whole on %02h within %0d clk_div4 cycles of its sop in cycle %0d (whole on %02h, started on %02h)",
                      record, records[record].source, required, bound, records[record].sop_cycle,
                      records[record].complete & required, records[record].started));
      return 1;
    end
    return 0;
  endfunction

  function automatic real cell_interval();
    real worst;
    worst = 0.0;
    for (int o = 0; o < PORTS; o++) begin
      int n;
      real interval;
      n = cell_times[o].size();
      if (n < 4) continue;
      interval = real'(cell_times[o][n - 1] - cell_times[o][2]) / real'(n - 3);
      if (interval > worst) worst = interval;
    end
    return worst;
  endfunction

  task automatic run_phase(input int index, input int local_phase);
    logic [167:0] entry;
    int checks;
    int action;
    int action_argument;
    int action_time;
    int first_packet;
    int packets;
    int first_write;
    int writes;
    int mid_count;
    int flags;
    int quiet;
    longint start;
    longint waited;
    real start_ns;
    int watched [$];

    entry = PHASE_TABLE[index];
    action = entry[7:4];
    action_argument = entry[15:8];
    action_time = entry[31:16];
    first_packet = entry[47:32];
    packets = entry[63:48];
    first_write = entry[79:64];
    writes = entry[87:80];
    mid_count = entry[95:88];
    phase_optional = entry[103:96];
    flags = entry[111:104];
    quiet = entry[127:112];
    checks = entry[135:128];

    for (int k = 0; k < writes; k++) begin
      register_write(WRITE_TABLE[first_write + k][47:32], WRITE_TABLE[first_write + k][31:0]);
    end
    for (int o = 0; o < PORTS; o++) begin
      logic [7:0] budget;
      budget = PHASE_BUDGET[index][8 * o +: 8];
      if (budget == 8'hFF) receiver_budget[o] = -1;
      else if (budget != 8'hFE) receiver_budget[o] = budget;
      phase_cells[o] = 0;
      phase_packets[o] = 0;
      cell_times[o].delete();
      longest_credit_wait[o] = 0;
      credit_wait_total[o] = 0;
      last_source[o] = -1;
      source_run[o] = 0;
      longest_source_run[o] = 0;
    end
    bound_pauses = '{default: 0};
    late_pauses = 0;
    edge_pauses = '{default: 0};
    worst_latency = 0;
    worst_strip_latency = 0;
    for (int strip = 0; strip < 2; strip++) begin
      for (int length = 0; length < WORDS + 2; length++) worst_by_length[strip][length] = 0;
    end
    measured_latencies = 0;
    measured_packets = 0;
    measuring = (flags & 8'h12) != 0 || checks[3];

    @(negedge clk_core);
    for (int k = 0; k < packets; k++) begin
      logic [71:0] word;
      int record;
      word = PACKET_TABLE[first_packet + k];
      record = record_total;
      if (record == MAX_RECORDS) fatal("too many packets for the bench's records");
      records[record] = '{default: 0};
      records[record].source = word[2:0];
      records[record].stream = word[10:3];
      records[record].words = word[20:11];
      records[record].empty = word[23:21];
      records[record].gap = word[35:24];
      records[record].fault = word[38:36];
      records[record].fault_word = word[48:39];
      records[record].fault_length = word[56:49];
      records[record].measure = word[57];
      measured_packets += int'(word[57]);
      records[record].droppable = word[58];
      records[record].cap_cut = word[59];
      records[record].before_next = word[60];
      records[record].down_flush = word[61];
      records[record].close_after = WORDS * int'(word[65:62]);
      records[record].late_lookup = word[66];
      records[record].whole_allowed = word[67];
      records[record].deadline = word[68];
      records[record].phase = index;
      records[record].cut_limit = -1;
      if (records[record].deadline) watched.push_back(record);
      record_total++;
      sender_queue[records[record].source].push_back(record);
    end
    for (int p = 0; p < PORTS; p++) sender_idle[p] = 0;
    turns_start(index, checks[2]);

    start = div4_cycle;
    start_ns = $realtime;
    last_activity = div4_cycle;
    action_done = (action == 0);
    if (action != 0) begin
      pending_action = action;
      pending_argument = action_argument;
      pending_time = action_time;
      pending_first_write = first_write + writes;
      pending_writes = mid_count;
      fork
        begin
          wait_div4(pending_time);
          run_action(pending_action, pending_argument, pending_first_write, pending_writes);
          action_done = 1;
        end
      join_none
    end
    idle_done = !(test == TEST_NEIGHBOUR && action == ACTION_RX_PEER_DOWN);
    if (!idle_done) begin
      fork
        begin
          wait_div4(IDLE_START);
          port_idle_visit(IDLE_PORT);
          idle_done = 1;
        end
      join_none
    end

    waited = 0;
    while (!(action_done && idle_done && div4_cycle - last_activity >= quiet && senders_settled(checks[0]))) begin
      wait_div4(1);
      waited++;
      if (deadline_passed(index, watched)) fatal($sformatf("phase %0d missed a deadline", local_phase));
      if (waited > PHASE_LIMIT) fatal($sformatf("phase %0d did not settle", local_phase));
    end
    measuring = 0;
    turns_on = 0;
    $display("phase %0d of %s settled after %0d clk_div4 cycles, cells per output %0d %0d %0d %0d %0d %0d %0d %0d",
             local_phase, test_name, div4_cycle - start, phase_cells[0], phase_cells[1], phase_cells[2],
             phase_cells[3], phase_cells[4], phase_cells[5], phase_cells[6], phase_cells[7]);

    // Model comparison
    if (flags & 1) begin
      for (int o = 0; o < PORTS; o++) begin
        int cells;
        int delivered;
        cells = PHASE_CELLS[index][16 * o +: 16];
        delivered = PHASE_DELIVERED[index][16 * o +: 16];
        if (phase_cells[o] != cells || phase_packets[o] != delivered) begin
          error($sformatf("phase %0d: tx%0d carried %0d cells in %0d packets, the model %0d cells in %0d packets",
                          local_phase, o, phase_cells[o], phase_packets[o], cells, delivered));
        end
      end
    end

    // Figures
    if (flags & 8'h02) begin
      real interval;
      interval = cell_interval();
      $display("FIGURE cell_interval %0.2f", interval);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      if (interval > 8.0) error($sformatf("worst output took %0.2f clk_div4 cycles per cell, above 8", interval));
    end
    if (flags & 8'h0C) begin
      if (measured_latencies != measured_packets) begin
        error($sformatf("%0d of %0d reserved packets measured", measured_latencies, measured_packets));
      end
    end
    if (flags & 8'h04) begin
      bit last;
      string lengths;
      if (worst_latency > run_worst_latency) run_worst_latency = worst_latency;
      if (worst_strip_latency > run_worst_strip_latency) run_worst_strip_latency = worst_strip_latency;
      $display("reserved latency: worst %0d unstripped, %0d stripped, over %0d packets (model bound %0d and %0d)",
               worst_latency, worst_strip_latency, measured_latencies, MODEL_RESERVED_BOUND,
               MODEL_RESERVED_STRIP_BOUND);
      for (int strip = 0; strip < 2; strip++) begin
        lengths = "";
        for (int length = 1; length <= WORDS + 1; length++) begin
          lengths = {lengths, $sformatf(" %0d", worst_by_length[strip][length])};
        end
        $display("reserved latency, %s, by forwarded words 1 to 8 and more:%s", strip ? "stripped" : "unstripped",
                 lengths);
      end

      // The figures cover every latency phase of the run, so they are printed after the last one
      last = 1;
      for (int k = index + 1; k < TEST_FIRST_PHASE[test] + TEST_PHASES[test]; k++) begin
        if (PHASE_TABLE[k][106]) last = 0;
      end
      if (last) begin
        $display("FIGURE reserved_latency %0d", run_worst_latency > run_worst_strip_latency ? run_worst_latency
                                                                                           : run_worst_strip_latency);
        $display("FIGURE reserved_latency_unstripped %0d", run_worst_latency);
        $display("FIGURE reserved_latency_stripped %0d", run_worst_strip_latency);
      end

      if (worst_latency > MODEL_RESERVED_LIMIT) begin
        error($sformatf("unstripped reserved latency %0d clk_div4 cycles, above %0d", worst_latency,
                        MODEL_RESERVED_LIMIT));
      end
      if (worst_strip_latency > MODEL_RESERVED_STRIP_BOUND) begin
        error($sformatf("stripped reserved latency %0d clk_div4 cycles, above %0d", worst_strip_latency,
                        MODEL_RESERVED_STRIP_BOUND));
      end
    end
    if (flags & 8'h08) begin
      int bound;
      string name;
      bound = MODEL_FLOOD_BOUND;
      name = "reserved_flood_latency";
      if (test == TEST_RESERVED_ODD) begin
        bound = MODEL_ODD_BOUND;
        name = "reserved_odd_latency";
      end
      $display("FIGURE %s %0d", name, worst_latency);
      if (worst_latency > bound) begin
        error($sformatf("reserved latency under a flood %0d clk_div4 cycles, above the bound %0d",
                        worst_latency, bound));
      end
    end
    if (flags & 8'h10) begin
      real interval;
      interval = cell_interval();
      $display("FIGURE broadcast_cell_interval %0.2f", interval);
      if (interval > 8.0) begin
        error($sformatf("worst output took %0.2f clk_div4 cycles per cell with broadcast cells in the load, above 8",
                        interval));
      end
    end
    if (checks[3]) begin
      real interval;
      interval = cell_interval();
      $display("full rate: worst output took %0.2f clk_div4 cycles per cell", interval);
      if (interval > 8.0) error($sformatf("phase %0d: worst output took %0.2f clk_div4 cycles per cell, above 8",
                                          local_phase, interval));
    end
    deadline_check(index);
    if (checks[4]) held_check(index);
    if (checks[0]) check_records(index);
    if (checks[1]) latency_trend(index);
    phase_hook(local_phase);
  endtask

  // ==========================================================================
  // Checks after particular phases
  // ==========================================================================
  // Each reserved stream of the phase, in the order its input sent it, must
  // not fall behind: the worst latency of its last quarter exceeds that of
  // its first quarter by one slot at most.
  task automatic latency_trend(input int index);
    longint first_worst;
    longint last_worst;
    int measured [$];
    int packets [$];
    int quarter;
    logic [255:0] streams;
    streams = '0;
    for (int record = 0; record < record_total; record++) begin
      if (records[record].phase == index && records[record].measure) begin
        measured.push_back(record);
        streams[records[record].stream] = 1'b1;
      end
    end
    if (measured_latencies != measured.size()) begin
      error($sformatf("%0d of %0d reserved packets measured beside best-effort packets", measured_latencies,
                      measured.size()));
    end

    for (int stream = 0; stream < 256; stream++) begin
      if (!streams[stream]) continue;
      packets.delete();
      foreach (measured[k]) if (records[measured[k]].stream == stream) packets.push_back(measured[k]);
      quarter = packets.size() / 4;
      first_worst = 0;
      last_worst = 0;
      for (int k = 0; k < packets.size(); k++) begin
        if (!records[packets[k]].latency_done) continue;
        if (k < quarter && records[packets[k]].latency > first_worst) first_worst = records[packets[k]].latency;
        if (k >= packets.size() - quarter && records[packets[k]].latency > last_worst) begin
          last_worst = records[packets[k]].latency;
        end
      end
      $display("reserved latency of stream %02h beside best-effort packets: worst %0d in the first quarter of %0d packets, %0d in the last",
               stream, first_worst, packets.size(), last_worst);
      if (last_worst > first_worst + BENCH_TREND_SLACK) begin
        error($sformatf("reserved stream %02h falls behind: worst latency %0d clk_div4 cycles in the last quarter, %0d in the first",
                        stream, last_worst, first_worst));
      end
    end
  endtask

  // Packets with a deadline leave whole on every destination within the
  // bound of their phase
  task automatic deadline_check(input int index);
    longint worst;
    int worst_record;
    int count;
    int late;
    int bound;
    worst = 0;
    worst_record = 0;
    count = 0;
    late = 0;
    bound = PHASE_TABLE[index][151:136];
    for (int record = 0; record < record_total; record++) begin
      logic [7:0] required;
      if (records[record].phase != index || !records[record].deadline) continue;
      count++;
      required = union_of_alternatives(record) & ~records[record].optional;
      if ((records[record].complete & required) != required) begin
        error($sformatf("packet %0d of input %0d left whole on %02h of %02h within %0d clk_div4 cycles of its sop, bound %0d",
                        record, records[record].source, records[record].complete & required, required,
                        div4_cycle - records[record].sop_cycle, bound));
        continue;
      end
      if (records[record].last_cycle - records[record].sop_cycle > bound) begin
        late++;
        error($sformatf("packet %0d of input %0d took %0d clk_div4 cycles from its sop in cycle %0d to its last word out, bound %0d",
                        record, records[record].source, records[record].last_cycle - records[record].sop_cycle,
                        records[record].sop_cycle, bound));
      end
      if (records[record].last_cycle - records[record].sop_cycle > worst) begin
        worst = records[record].last_cycle - records[record].sop_cycle;
        worst_record = record;
      end
    end
    if (count == 0) return;
    $display("packets with a deadline: %0d, %0d late, the last word out at most %0d clk_div4 cycles after the sop (packet %0d of input %0d), bound %0d",
             count, late, worst, worst_record, records[worst_record].source, bound);
  endtask

  // The sender of a packet with a deadline sends it on its plan. The cycles
  // it has waited for credits since the start of the phase are those by
  // which the packet's sop is late.
  task automatic held_check(input int index);
    int worst;
    int worst_record;
    int count;
    int bound;
    worst = -1;
    worst_record = 0;
    count = 0;
    bound = PHASE_TABLE[index][167:152];
    for (int record = 0; record < record_total; record++) begin
      if (records[record].phase != index || !records[record].deadline || !records[record].launched) continue;
      count++;
      if (records[record].held_back > worst) begin
        worst = records[record].held_back;
        worst_record = record;
      end
    end
    if (count == 0) return;
    $display("senders of packets with a deadline: at most %0d clk_div4 cycles behind their plan at the sop (packet %0d of input %0d), bound %0d",
             worst, worst_record, records[worst_record].source, bound);
    if (worst > bound) begin
      error($sformatf("packet %0d of input %0d started %0d clk_div4 cycles behind its plan, its sender waiting for credits, bound %0d",
                      worst_record, records[worst_record].source, worst, bound));
    end
  endtask

  task automatic turns_start(input int index, input bit on);
    turns_on = on;
    for (int o = 0; o < PORTS; o++) begin
      turns_open[o] = on;
      turns_count[o] = 0;
      for (int p = 0; p < PORTS; p++) begin
        turns_left[o][p] = 0;
        turns_last[o][p] = 0;
      end
    end
    if (!on) return;
    for (int record = 0; record < record_total; record++) begin
      logic [7:0] set;
      if (records[record].phase != index) continue;
      set = mirror_table[records[record].stream][7:0] & mirror_zone[records[record].source];
      for (int o = 0; o < PORTS; o++) if (set[o]) turns_left[o][records[record].source]++;
    end
  endtask

  task automatic phase_hook(input int local_phase);
    case (test)
      TEST_LATENCY: begin
        if (local_phase == 4 && longest_credit_wait[2] > 16) begin
          error($sformatf("rx2 waited %0d clk_div4 cycles for a credit beside a best-effort flood",
                          longest_credit_wait[2]));
        end
      end
      TEST_CREDITS: begin
        if (local_phase == 1) begin
          if (sender_credits[0] != 0 || sender_queue[0].size() + int'(sender_record[0] >= 0) == 0) begin
            error($sformatf("rx0 credits not exhausted: %0d credits, %0d packets waiting",
                            sender_credits[0], sender_queue[0].size()));
          end
        end
        if (local_phase == 3) begin
          status_expect(32'h1 << (8 + 3), 32'h1 << (8 + 3), "output 3 down after its credits were withheld");
          if (longest_credit_wait[0] > 24) begin
            error($sformatf("rx0 waited %0d clk_div4 cycles for a credit while output 3 was blocked",
                            longest_credit_wait[0]));
          end
        end
        if (local_phase == 5 || local_phase == 7) begin
          status_expect(0, 32'h1 << (8 + 3), "output 3 back after a credit");
        end
        if (local_phase == 6) begin
          status_expect(32'h1 << (8 + 3), 32'h1 << (8 + 3), "output 3 down under a waiting multicast head");
        end
      end
      TEST_MULTICAST: begin
        if (local_phase == 6) begin
          for (int o = 4; o <= 5; o++) begin
            if (longest_source_run[o] > 2) begin
              error($sformatf("tx%0d took %0d multicast packets in a row from one input while another input waited",
                              o, longest_source_run[o]));
            end
          end
        end
      end
      TEST_LINK_ERRORS: begin
        if (local_phase == 2 && sender_credits[4] != 0) begin
          error($sformatf("rx4 holds %0d credits before the overrun", sender_credits[4]));
        end
        if (local_phase == 17 && bound_pauses[0] < 8) begin
          error($sformatf("%0d of 8 unstripped pauses came while the sender was bound", bound_pauses[0]));
        end
        if (local_phase == 18 && late_pauses < 4) begin
          error($sformatf("%0d of 4 pauses before the lookup came while the sender was bound", late_pauses));
        end
        if (local_phase == 19 && sender_credits[1] != 2) begin
          error($sformatf("rx1 holds %0d credits with its pool held, not 2", sender_credits[1]));
        end
        if (local_phase == 20) begin
          $display("credit edge: %0d pauses bound by a credit in cycle t - 4, %0d free with it in t - 3",
                   edge_pauses[0], edge_pauses[1]);
          if (edge_pauses[0] == 0 || edge_pauses[1] == 0) begin
            error("the credit edge case put no credit in cycle t - 4 or none in t - 3");
          end
        end

        // A stripped packet closed after its head crossed had a cell refused
        // while the head was read, because a refusal after that slot finds
        // the head's cell free and admits the cell. Every phase with such
        // packets must close some.
        begin
          int refusable;
          int closed;
          refusable = 0;
          closed = 0;
          for (int record = 0; record < record_total; record++) begin
            if (records[record].phase == TEST_FIRST_PHASE[test] + local_phase && records[record].strip
                && records[record].cap_cut && records[record].whole_allowed) begin
              refusable++;
              if (records[record].cut != 0) closed++;
            end
          end
          if (refusable > 0) begin
            $display("cells refused while their head was read: %0d of %0d packets", closed, refusable);
            if (closed == 0) error("no cell was refused while its head was read");
          end
        end
      end
      TEST_NEIGHBOUR: begin
        if (local_phase == TEST_PHASES[test] - 1) all_ports_idle();
        if (local_phase == 1) begin
          $display("rx credit after the sender came up: %0d clk_div4 cycles, %0d at the idle port %0d",
                   credit_latency_ungated, credit_latency_idle, IDLE_PORT);
          if (credit_latency_ungated < 0 || credit_latency_idle < credit_latency_ungated + 1
              || credit_latency_idle > credit_latency_ungated + 4) begin
            error($sformatf("idle port %0d gave its first credit after %0d clk_div4 cycles, not 1 to 4 more than the %0d of a port that was not gated",
                            IDLE_PORT, credit_latency_idle, credit_latency_ungated));
          end
        end
      end
      TEST_ALIGN: begin
        if (local_phase == 1) begin
          status_expect(0, 32'h1, "align_mismatch after agreeing pulses");
        end
        if (local_phase >= 2 && local_phase <= 4) begin
          status_expect(1, 32'h1, "align_mismatch after a stretching pulse");
          register_write(ADDRESS_STATUS, 32'h1);
          status_expect(0, 32'h1, "align_mismatch after it was cleared");
        end
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  task automatic counter_expect(input int port, input int kind, input int expected, input logic [31:0] value,
                                input string name);
    if (value != expected) begin
      error($sformatf("counter %s of port %0d is %0d, expected %0d", name, port, value, expected));
    end
  endtask

  // A packet cut before its first cell was filed counts only in rx_truncated.
  // With the sop on the rx pins in cycle 0, the first cell is filed as cycle
  // FILED_FIRST ends at the earliest, and the fabric registers a cut one cycle
  // after its word. A cut registered from cycle FILED_FIRST up to the latest
  // filing may meet the packet either way, so both counts are accepted.
  function automatic int cut_before_filing(input int record, input bit capped_here);
    longint registered;
    if (!records[record].rx_cut || capped_here || records[record].started != 0) return 0;
    registered = records[record].cut_cycle + 1;
    if (registered < records[record].sop_cycle + FILED_FIRST) return CUT_UNFILED;
    return registered <= records[record].filed_by ? CUT_BESIDE_FILING : 0;
  endfunction

  // Every packet of the epoch is sorted by what the bench saw of it. Where an
  // output may have gone down, a lost packet was refused by a cap, dropped at
  // lookup for the down output, or queued and then dropped for it, and only
  // the sums of those outcomes are fixed.
  task automatic check_counters();
    logic [31:0] counter [PORTS][8];
    int flushed_cells [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) register_read(ADDRESS_COUNTER + 32 * p + 4 * k, counter[p][k]);
    end

    for (int p = 0; p < PORTS; p++) begin
      int filtered;
      int queued;
      int queued_open;
      int truncated;
      int capped;
      int exposed_lost;
      int exposed_started;
      int exposed_cells;
      bit exposed_multicell;
      filtered = 0;
      exposed_multicell = 0;
      flushed_cells[p] = 0;
      queued = 0;
      queued_open = 0;
      truncated = 0;
      capped = 0;
      exposed_lost = 0;
      exposed_started = 0;
      exposed_cells = 0;

      for (int record = 0; record < record_total; record++) begin
        bit any_empty;
        bit all_empty;
        bit exposed;
        bit capped_here;
        int lookup_wait;
        if (!records[record].launched || records[record].epoch != epoch || records[record].source != p) continue;
        if (records[record].overrun) continue;
        any_empty = 0;
        all_empty = 1;
        for (int k = 0; k < records[record].alternative_count; k++) begin
          if (alternative(record, k) == 0) any_empty = 1;
          else all_empty = 0;
        end
        if (all_empty || (any_empty && records[record].started == 0)) begin
          filtered++;
          continue;
        end

        exposed = 0;
        for (int o = 0; o < PORTS; o++) begin
          if (union_of_alternatives(record)[o] && down_last[o] >= records[record].sop_cycle) exposed = 1;
        end
        if ((records[record].optional | records[record].excluded) != 0) exposed = 1;
        if (records[record].cap_cut || records[record].down_flush) exposed = 0;
        if (records[record].started != 0 && records[record].complete == records[record].started
            && records[record].cut == 0) exposed = 0;
        if (records[record].fate != 0) begin
          queued++;
          truncated++;
          flushed_cells[p] += records[record].flushed_cells;
          continue;
        end
        if (exposed) begin
          exposed_cells += (records[record].forwarded + WORDS - 1) / WORDS;
          if (records[record].forwarded > WORDS) exposed_multicell = 1;
        end
        capped_here = records[record].cap_cut
                      && !(records[record].whole_allowed && records[record].complete != 0 && records[record].cut == 0);
        lookup_wait = cut_before_filing(record, capped_here);
        if (lookup_wait != 0) begin
          truncated++;
          if (lookup_wait == CUT_BESIDE_FILING) queued_open++;
        end
        else if (records[record].started != 0 || records[record].rx_cut || capped_here) begin
          queued++;
          if (records[record].rx_cut || capped_here) truncated++;
          if (capped_here) capped++;
          else if (exposed && !records[record].rx_cut) exposed_started++;
        end
        else if (exposed) begin
          exposed_lost++;
        end
        else begin
          capped++;
        end
      end

      $display("counters of port %0d: %0d %0d %0d %0d %0d %0d %0d %0d", p, counter[p][0], counter[p][1],
               counter[p][2], counter[p][3], counter[p][4], counter[p][5], counter[p][6], counter[p][7]);
      counter_expect(p, COUNTER_RX_LINK_ERROR, link_errors_expected[p], counter[p][COUNTER_RX_LINK_ERROR],
                     "rx_link_error");
      counter_expect(p, COUNTER_RX_DROP_FILTER, filtered, counter[p][COUNTER_RX_DROP_FILTER], "rx_drop_filter");
      if (abandoned_packets[p] == 0) begin
        counter_expect(p, COUNTER_TX_PACKET, complete_packets[p], counter[p][COUNTER_TX_PACKET], "tx_packet");
        counter_expect(p, COUNTER_TX_TRUNCATED, cut_packets[p], counter[p][COUNTER_TX_TRUNCATED], "tx_truncated");
      end
      else if (counter[p][COUNTER_TX_PACKET] < complete_packets[p] || counter[p][COUNTER_TX_TRUNCATED] < cut_packets[p]
               || counter[p][COUNTER_TX_PACKET] + counter[p][COUNTER_TX_TRUNCATED]
                  > complete_packets[p] + cut_packets[p] + abandoned_packets[p]) begin
        error($sformatf("counters tx_packet %0d and tx_truncated %0d of port %0d: %0d and %0d seen whole and cut, and up to %0d more for packets abandoned by the receiver",
                        counter[p][COUNTER_TX_PACKET], counter[p][COUNTER_TX_TRUNCATED], p, complete_packets[p],
                        cut_packets[p], abandoned_packets[p]));
      end

      if (exposed_lost == 0 && exposed_started == 0) begin
        if (queued_open == 0) begin
          counter_expect(p, COUNTER_RX_PACKET, queued, counter[p][COUNTER_RX_PACKET], "rx_packet");
        end
        else if (counter[p][COUNTER_RX_PACKET] < queued || counter[p][COUNTER_RX_PACKET] > queued + queued_open) begin
          error($sformatf("counter rx_packet of port %0d is %0d, expected %0d and up to %0d more for packets cut beside their filing",
                          p, counter[p][COUNTER_RX_PACKET], queued, queued_open));
        end
        counter_expect(p, COUNTER_RX_DROP_CAP, capped, counter[p][COUNTER_RX_DROP_CAP], "rx_drop_cap");
        counter_expect(p, COUNTER_RX_DROP_DOWN, flushed_cells[p], counter[p][COUNTER_RX_DROP_DOWN], "rx_drop_down");
        counter_expect(p, COUNTER_RX_TRUNCATED, truncated, counter[p][COUNTER_RX_TRUNCATED], "rx_truncated");
      end
      else begin
        int lost_queued;
        int lost_capped;
        int lost_down;
        int started_cut;
        int down_cells;
        bit sums;
        sums = 0;
        for (int open_queued = 0; open_queued <= queued_open; open_queued++) begin
          lost_queued = int'(counter[p][COUNTER_RX_PACKET]) - queued - open_queued;
          lost_capped = int'(counter[p][COUNTER_RX_DROP_CAP]) - capped;
          lost_down = exposed_lost - lost_queued - lost_capped;
          started_cut = int'(counter[p][COUNTER_RX_TRUNCATED]) - truncated - lost_queued;
          down_cells = int'(counter[p][COUNTER_RX_DROP_DOWN]) - flushed_cells[p];
          if (!(lost_queued < 0 || lost_capped < 0 || lost_down < 0 || started_cut < 0
                || started_cut > exposed_started || down_cells < lost_down + lost_queued + started_cut
                || down_cells > exposed_cells
                || (!exposed_multicell && down_cells != lost_down + lost_queued + started_cut))) sums = 1;
        end
        if (!sums) begin
          string seen;
          seen = $sformatf("rx_packet %0d, rx_drop_cap %0d, rx_drop_down %0d, rx_truncated %0d",
                           counter[p][COUNTER_RX_PACKET], counter[p][COUNTER_RX_DROP_CAP],
                           counter[p][COUNTER_RX_DROP_DOWN], counter[p][COUNTER_RX_TRUNCATED]);
          error($sformatf("port %0d counters %s do not add up: %0d queued and %0d cut for sure, %0d cut beside their filing, %0d capped, %0d lost and %0d started beside a down output (%0d cells)",
                          p, seen, queued, truncated, queued_open, capped, exposed_lost, exposed_started, exposed_cells));
        end
      end
    end

  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic final_checks();
    int waited;

    // Every cell back on the free list, every credit back with its sender
    waited = 0;
    while (1) begin
      bit settled;
      settled = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (sender_credits[p] != CELLS || sender_record[p] >= 0 || sender_queue[p].size() != 0) settled = 0;
      end
      if (settled) break;
      wait_div4(1);
      waited++;
      if (waited > 400) begin
        for (int p = 0; p < PORTS; p++) begin
          if (sender_credits[p] != CELLS || sender_queue[p].size() != 0) begin
            error($sformatf("rx%0d ends with %0d of %0d credits and %0d packets unsent", p,
                            sender_credits[p], CELLS, sender_queue[p].size() + int'(sender_record[p] >= 0)));
          end
        end
        break;
      end
    end

    for (int o = 0; o < PORTS; o++) begin
      if (receiver_open[o]) error($sformatf("tx%0d ends with a packet open", o));
    end
    check_records(-1);
    check_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  function automatic string covers(input int index);
    case (index)
      TEST_WORKLOAD:     return "all 8 inputs at full rate, cell interval, power workload, DR-01 and DR-02 at the built EGRESS_DEPTH";
      TEST_LATENCY:      return "reserved latency without contention, stripped packets of every length and stripped multicast included, every input starting a packet in one cycle in every slot phase, DR-03, DR-18, a stream of 4-cell reserved packets at one cell per reservation, alone on its output beside best-effort packets of 1 to 4 cells, that must not fall behind and whose packets must keep a deadline";
      TEST_RESERVED_ODD: return "DR-04 reserved stream on odd slots under a flood, DR-19 with tests/depth_sweep, a stream within its reservations of every fourth slot that must not fall behind packets of 1 to 4 cells, DR-70 two streams reserved every eighth slot on one output, the lower one sending twice its reservations, in two rounds an odd number of slots apart, where the higher one must not fall behind, DR-75 a lower reserved input whose packets pause 56 cycles after their first link cell beside a higher one whose packets must keep a deadline and whose sender must never wait for a credit";
      TEST_CONTENTION:   return "DR-01 multi-cell packets of four inputs on one output, DR-18 header strip and stripped senders that pause between link cells with a credit, round robin of 2 to 6 inputs for one output with the calendar off, a single cell of an input whose long packet for another output is granted in the same matches, served in its turn among 8 inputs, a stripped packet of 8k + 1 words whose one-word link cell waits behind its head and a packet after a pause into the emptied queue, an output at full rate while its pointer stops at inputs busy on other outputs";
      TEST_MULTICAST:    return "multicast sets that change from packet to packet, zone masks, DR-07 calendar pairs oldest first, DR-13 broadcast under load, a reserved multicast set beside a busy output, the token shared by two inputs, three multicast heads on pairwise shared outputs beside a calendar with a deadline, a multicast holder for two outputs whose reserved streams take every fourth slot, with unicast packets for one of them, under a deadline while the streams must not fall behind, a reserved stream every fourth and every second slot beside a back-to-back multicast flood on its output, with no reserved packet lost and each within its deadline";
      TEST_CREDITS:      return "credits exhausted on an input (inside stripped packets) and an output, DR-05 down outputs and queue flush, caps, DR-17 cap cut with a closing word, a cut during a flush, a reserved stripped packet whose sender waits for a credit behind 31 queued cells of its input on an output held by another input, with every packet delivered and other inputs served within a deadline";
      TEST_LINK_ERRORS:  return "DR-08 gap inside a cell and eop inside a cell, sop inside a packet, stray word, overrun, stall cut, cuts behind queued cells, a cut beside a stalled packet, a stall cut after a continuation cell, pauses between link cells with a credit, a stall cut after a wait for a credit, cuts by a gap, a sender going down, the reserved minimum and STALL_TIMEOUT while a stripped head reads its last word from a lending cell, DR-21 aborts beside a first cell of another queue, sops in consecutive cycles cutting a stripped reserved packet after its header, a cap refusal of a later packet behind a short stripped cell";
      TEST_TABLES:       return "register map, table, calendar and zone-mask writes in traffic";
      TEST_RESET_CORE:   return "shortest rst_n pulse with the up levels low for a round trip, rst_n alone in traffic with an access in the first cycle after, DR-16, DR-06 align inside reset";
      TEST_RESET_AXI:    return "s_axi_aresetn alone in traffic with an access in the first cycle after";
      TEST_NEIGHBOUR:    return "DR-15 sender and receiver resets alone with the up levels, DR-05 down by link, a receiver down just after the first word of a short cell, an idle port gated and woken in traffic";
      TEST_ALIGN:        return "DR-06 no align pulse, two agreeing pulses in traffic, stretches of 1, 2 and 3 core cycles between packets, a clear of align_mismatch beside a pulse on each core edge after the write";
      default:           return "";
    endcase
  endfunction

  function automatic int test_index(input string name);
    string names [VECTOR_TESTS];
    names = '{"workload", "latency", "reserved_odd", "contention", "multicast", "credits", "link_errors",
              "tables", "reset_core", "reset_axi", "neighbour", "align"};
    for (int k = 0; k < VECTOR_TESTS; k++) if (names[k] == name) return k;
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    test = test_index(test_name);
    if (test < 0) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    $display("RUN %s covers %s", test_name, covers(test));
    clear_tallies();

    bring_up(test != TEST_ALIGN);
    if (test == TEST_TABLES) register_map_checks();
    if (test == TEST_RESET_CORE) short_core_reset();
    for (int k = 0; k < TEST_PHASES[test]; k++) begin
      run_phase(TEST_FIRST_PHASE[test] + k, k);
    end
    final_checks();
    finish_run();
  end

  // Watchdog
  initial begin
    wait (div4_cycle >= WATCHDOG_DIV4);
    fatal($sformatf("watchdog: run still going after %0d clk_div4 cycles", WATCHDOG_DIV4));
  end

endmodule
