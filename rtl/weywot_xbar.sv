// ----------------------------------------------------------------------------
// weywot_xbar.sv : eight-port stream switching fabric
// ----------------------------------------------------------------------------
module weywot_xbar #(
  parameter int EGRESS_DEPTH = 6
) (
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        div_align,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  input  logic        rx0_valid,
  input  logic        rx0_sop,
  input  logic        rx0_eop,
  input  logic [2:0]  rx0_empty,
  input  logic [63:0] rx0_data,
  output logic        rx0_credit,
  output logic        rx0_up,
  input  logic        rx0_peer_up,
  output logic        tx0_valid,
  output logic        tx0_sop,
  output logic        tx0_eop,
  output logic [2:0]  tx0_empty,
  output logic [63:0] tx0_data,
  input  logic        tx0_credit,
  output logic        tx0_up,
  input  logic        tx0_peer_up,

  input  logic        rx1_valid,
  input  logic        rx1_sop,
  input  logic        rx1_eop,
  input  logic [2:0]  rx1_empty,
  input  logic [63:0] rx1_data,
  output logic        rx1_credit,
  output logic        rx1_up,
  input  logic        rx1_peer_up,
  output logic        tx1_valid,
  output logic        tx1_sop,
  output logic        tx1_eop,
  output logic [2:0]  tx1_empty,
  output logic [63:0] tx1_data,
  input  logic        tx1_credit,
  output logic        tx1_up,
  input  logic        tx1_peer_up,

  input  logic        rx2_valid,
  input  logic        rx2_sop,
  input  logic        rx2_eop,
  input  logic [2:0]  rx2_empty,
  input  logic [63:0] rx2_data,
  output logic        rx2_credit,
  output logic        rx2_up,
  input  logic        rx2_peer_up,
  output logic        tx2_valid,
  output logic        tx2_sop,
  output logic        tx2_eop,
  output logic [2:0]  tx2_empty,
  output logic [63:0] tx2_data,
  input  logic        tx2_credit,
  output logic        tx2_up,
  input  logic        tx2_peer_up,

  input  logic        rx3_valid,
  input  logic        rx3_sop,
  input  logic        rx3_eop,
  input  logic [2:0]  rx3_empty,
  input  logic [63:0] rx3_data,
  output logic        rx3_credit,
  output logic        rx3_up,
  input  logic        rx3_peer_up,
  output logic        tx3_valid,
  output logic        tx3_sop,
  output logic        tx3_eop,
  output logic [2:0]  tx3_empty,
  output logic [63:0] tx3_data,
  input  logic        tx3_credit,
  output logic        tx3_up,
  input  logic        tx3_peer_up,

  input  logic        rx4_valid,
  input  logic        rx4_sop,
  input  logic        rx4_eop,
  input  logic [2:0]  rx4_empty,
  input  logic [63:0] rx4_data,
  output logic        rx4_credit,
  output logic        rx4_up,
  input  logic        rx4_peer_up,
  output logic        tx4_valid,
  output logic        tx4_sop,
  output logic        tx4_eop,
  output logic [2:0]  tx4_empty,
  output logic [63:0] tx4_data,
  input  logic        tx4_credit,
  output logic        tx4_up,
  input  logic        tx4_peer_up,

  input  logic        rx5_valid,
  input  logic        rx5_sop,
  input  logic        rx5_eop,
  input  logic [2:0]  rx5_empty,
  input  logic [63:0] rx5_data,
  output logic        rx5_credit,
  output logic        rx5_up,
  input  logic        rx5_peer_up,
  output logic        tx5_valid,
  output logic        tx5_sop,
  output logic        tx5_eop,
  output logic [2:0]  tx5_empty,
  output logic [63:0] tx5_data,
  input  logic        tx5_credit,
  output logic        tx5_up,
  input  logic        tx5_peer_up,

  input  logic        rx6_valid,
  input  logic        rx6_sop,
  input  logic        rx6_eop,
  input  logic [2:0]  rx6_empty,
  input  logic [63:0] rx6_data,
  output logic        rx6_credit,
  output logic        rx6_up,
  input  logic        rx6_peer_up,
  output logic        tx6_valid,
  output logic        tx6_sop,
  output logic        tx6_eop,
  output logic [2:0]  tx6_empty,
  output logic [63:0] tx6_data,
  input  logic        tx6_credit,
  output logic        tx6_up,
  input  logic        tx6_peer_up,

  input  logic        rx7_valid,
  input  logic        rx7_sop,
  input  logic        rx7_eop,
  input  logic [2:0]  rx7_empty,
  input  logic [63:0] rx7_data,
  output logic        rx7_credit,
  output logic        rx7_up,
  input  logic        rx7_peer_up,
  output logic        tx7_valid,
  output logic        tx7_sop,
  output logic        tx7_eop,
  output logic [2:0]  tx7_empty,
  output logic [63:0] tx7_data,
  input  logic        tx7_credit,
  output logic        tx7_up,
  input  logic        tx7_peer_up,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clock_root;
  logic clock_core;
  logic clock_div2;
  logic clock_div4;
  logic due_div4;
  logic due_middle;
  logic align_mismatch;
  logic align_clear;
  logic reset_release;
  logic reset_clkgen;
  logic reset_table;
  logic reset_arbiter;

  xbar_clkgen u_clkgen (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .div_align      (div_align),
    .reset_core     (reset_clkgen),
    .align_clear    (align_clear),
    .clock_root     (clock_root),
    .clock_core     (clock_core),
    .clock_div2     (clock_div2),
    .clock_div4     (clock_div4),
    .due_div4       (due_div4),
    .due_middle     (due_middle),
    .align_mismatch (align_mismatch)
  );

  xbar_reset u_reset (
    .clock_root    (clock_root),
    .clock_core    (clock_core),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .reset_release (reset_release)
  );

  // Units with a single reset input take a local copy here. The others make
  // their own copies.
  xbar_reset_local u_reset_clkgen (
    .clock_core    (clock_core),
    .clock_div4    (clock_div4),
    .reset_release (reset_release),
    .reset_local   (reset_clkgen)
  );

  xbar_reset_local u_reset_table (
    .clock_core    (clock_core),
    .clock_div4    (clock_div4),
    .reset_release (reset_release),
    .reset_local   (reset_table)
  );

  xbar_reset_local u_reset_arbiter (
    .clock_core    (clock_core),
    .clock_div4    (clock_div4),
    .reset_release (reset_release),
    .reset_local   (reset_arbiter)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 32'd0;

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------
  logic [7:0]       lookup_request;
  logic [7:0][7:0]  lookup_stream;
  logic [7:0]       lookup_done;
  logic [7:0][31:0] lookup_entry;

  logic [7:0][7:0]  zone_mask;
  logic [7:0][5:0]  cap_reserved;
  logic [7:0][5:0]  cap_best_effort;
  logic [7:0][5:0]  cap_multicast;
  logic [7:0][5:0]  min_reserved;
  logic [15:0]      stall_timeout;
  logic [15:0]      down_timeout;
  logic             calendar_enable;
  logic [7:0]       output_down;
  logic [7:0][7:0]  ingress_down;

  logic [7:0][7:0]  request_reserved;
  logic [7:0][7:0]  request_best_effort;
  logic [7:0][7:0]  first_reserved;
  logic [7:0][7:0]  first_best_effort;
  logic [7:0]       request_multicast;
  logic [7:0]       first_multicast;
  logic [7:0][7:0]  multicast_set;
  logic [7:0][2:0]  oldest_reserved;
  logic [7:0]       grant_valid;
  logic [7:0][1:0]  grant_kind;
  logic [7:0][2:0]  grant_output;
  logic [7:0]       abort_valid;
  logic [7:0][1:0]  abort_kind;
  logic [7:0][2:0]  abort_output;
  logic [7:0]       grant_first;
  logic [7:0]       abort_packet;

  logic [7:0][31:0] input_data;
  logic [7:0][2:0]  input_tag;
  logic [7:0]       select_valid;
  logic [7:0][2:0]  select_input;
  logic [7:0][31:0] output_data;
  logic [7:0][2:0]  output_tag;
  logic [7:0]       output_valid;

  logic [7:0]       egress_close;
  logic [7:0]       egress_packet_end;
  logic [7:0][5:0]  egress_words_freed;
  logic [7:0][5:0]  egress_cells_done;
  logic [7:0][5:0]  egress_credits;
  logic [7:0]       egress_link_up;

  logic [7:0]       event_rx_packet;
  logic [7:0]       event_rx_drop_filter;
  logic [7:0]       event_rx_drop_cap;
  logic [7:0]       event_rx_drop_down;
  logic [7:0]       event_rx_link_error;
  logic [7:0]       event_rx_truncated;
  logic [7:0]       event_tx_packet;
  logic [7:0]       event_tx_truncated;
  logic [7:0]       rx_link_up;
  logic [7:0]       tx_link_up;

  logic [7:0]       port_div2;
  logic [7:0]       port_div4;
  logic [7:0]       port_phase_div2;
  logic [7:0]       port_phase_div4;
  logic [7:0]       ingress_quiet;
  logic [7:0]       egress_quiet;
  logic [7:0]       port_idle;

  logic             table_request;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_write_data;
  logic             table_done;
  logic [31:0]      table_read_data;
  logic             table_sweep_busy;
  logic             calendar_request;
  logic             calendar_write;
  logic [4:0]       calendar_address;
  logic [31:0]      calendar_write_data;
  logic             calendar_done;
  logic [31:0]      calendar_read_data;
  logic             calendar_sweep_busy;

  // --------------------------------------------------------------------------
  // Idle port gates
  // --------------------------------------------------------------------------
  // Each port's ingress and egress run on their own gated branches of
  // clk_div2 and clk_div4, which stop while both links of the port are down
  // and it holds nothing.
  xbar_port_idle u_idle0 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx0_peer_up),
    .tx_peer_up      (tx0_peer_up),
    .ingress_quiet   (ingress_quiet[0]),
    .egress_quiet    (egress_quiet[0]),
    .output_down     (output_down[0]),
    .gated_div2      (port_div2[0]),
    .gated_div4      (port_div4[0]),
    .port_phase_div2 (port_phase_div2[0]),
    .port_phase_div4 (port_phase_div4[0]),
    .port_idle       (port_idle[0])
  );

  xbar_port_idle u_idle1 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx1_peer_up),
    .tx_peer_up      (tx1_peer_up),
    .ingress_quiet   (ingress_quiet[1]),
    .egress_quiet    (egress_quiet[1]),
    .output_down     (output_down[1]),
    .gated_div2      (port_div2[1]),
    .gated_div4      (port_div4[1]),
    .port_phase_div2 (port_phase_div2[1]),
    .port_phase_div4 (port_phase_div4[1]),
    .port_idle       (port_idle[1])
  );

  xbar_port_idle u_idle2 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx2_peer_up),
    .tx_peer_up      (tx2_peer_up),
    .ingress_quiet   (ingress_quiet[2]),
    .egress_quiet    (egress_quiet[2]),
    .output_down     (output_down[2]),
    .gated_div2      (port_div2[2]),
    .gated_div4      (port_div4[2]),
    .port_phase_div2 (port_phase_div2[2]),
    .port_phase_div4 (port_phase_div4[2]),
    .port_idle       (port_idle[2])
  );

  xbar_port_idle u_idle3 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx3_peer_up),
    .tx_peer_up      (tx3_peer_up),
    .ingress_quiet   (ingress_quiet[3]),
    .egress_quiet    (egress_quiet[3]),
    .output_down     (output_down[3]),
    .gated_div2      (port_div2[3]),
    .gated_div4      (port_div4[3]),
    .port_phase_div2 (port_phase_div2[3]),
    .port_phase_div4 (port_phase_div4[3]),
    .port_idle       (port_idle[3])
  );

  xbar_port_idle u_idle4 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx4_peer_up),
    .tx_peer_up      (tx4_peer_up),
    .ingress_quiet   (ingress_quiet[4]),
    .egress_quiet    (egress_quiet[4]),
    .output_down     (output_down[4]),
    .gated_div2      (port_div2[4]),
    .gated_div4      (port_div4[4]),
    .port_phase_div2 (port_phase_div2[4]),
    .port_phase_div4 (port_phase_div4[4]),
    .port_idle       (port_idle[4])
  );

  xbar_port_idle u_idle5 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx5_peer_up),
    .tx_peer_up      (tx5_peer_up),
    .ingress_quiet   (ingress_quiet[5]),
    .egress_quiet    (egress_quiet[5]),
    .output_down     (output_down[5]),
    .gated_div2      (port_div2[5]),
    .gated_div4      (port_div4[5]),
    .port_phase_div2 (port_phase_div2[5]),
    .port_phase_div4 (port_phase_div4[5]),
    .port_idle       (port_idle[5])
  );

  xbar_port_idle u_idle6 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx6_peer_up),
    .tx_peer_up      (tx6_peer_up),
    .ingress_quiet   (ingress_quiet[6]),
    .egress_quiet    (egress_quiet[6]),
    .output_down     (output_down[6]),
    .gated_div2      (port_div2[6]),
    .gated_div4      (port_div4[6]),
    .port_phase_div2 (port_phase_div2[6]),
    .port_phase_div4 (port_phase_div4[6]),
    .port_idle       (port_idle[6])
  );

  xbar_port_idle u_idle7 (
    .clk_core        (clock_core),
    .clk_div2        (clock_div2),
    .clk_div4        (clock_div4),
    .div_align       (div_align),
    .due_div4        (due_div4),
    .due_middle      (due_middle),
    .reset_release   (reset_release),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rx_peer_up      (rx7_peer_up),
    .tx_peer_up      (tx7_peer_up),
    .ingress_quiet   (ingress_quiet[7]),
    .egress_quiet    (egress_quiet[7]),
    .output_down     (output_down[7]),
    .gated_div2      (port_div2[7]),
    .gated_div4      (port_div4[7]),
    .port_phase_div2 (port_phase_div2[7]),
    .port_phase_div4 (port_phase_div4[7]),
    .port_idle       (port_idle[7])
  );

  // --------------------------------------------------------------------------
  // Ingress ports
  // --------------------------------------------------------------------------
  xbar_ingress #(
    .PORT (0)
  ) u_ingress0 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[0]),
    .clk_div4             (port_div4[0]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx0_valid),
    .rx_sop               (rx0_sop),
    .rx_eop               (rx0_eop),
    .rx_empty             (rx0_empty),
    .rx_data              (rx0_data),
    .rx_peer_up           (rx0_peer_up),
    .rx_credit            (rx0_credit),
    .rx_up                (rx0_up),
    .lookup_request       (lookup_request[0]),
    .lookup_stream        (lookup_stream[0]),
    .lookup_done          (lookup_done[0]),
    .lookup_entry         (lookup_entry[0]),
    .zone_mask            (zone_mask[0]),
    .cap_reserved         (cap_reserved[0]),
    .cap_best_effort      (cap_best_effort[0]),
    .cap_multicast        (cap_multicast[0]),
    .min_reserved         (min_reserved[0]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[0]),
    .request_reserved     (request_reserved[0]),
    .request_best_effort  (request_best_effort[0]),
    .first_reserved       (first_reserved[0]),
    .first_best_effort    (first_best_effort[0]),
    .request_multicast    (request_multicast[0]),
    .first_multicast      (first_multicast[0]),
    .multicast_set        (multicast_set[0]),
    .oldest_reserved      (oldest_reserved[0]),
    .grant_valid          (grant_valid[0]),
    .grant_kind           (grant_kind[0]),
    .grant_output         (grant_output[0]),
    .grant_first          (grant_first[0]),
    .abort_valid          (abort_valid[0]),
    .abort_kind           (abort_kind[0]),
    .abort_output         (abort_output[0]),
    .abort_packet         (abort_packet[0]),
    .xbar_data            (input_data[0]),
    .xbar_tag             (input_tag[0]),
    .event_rx_packet      (event_rx_packet[0]),
    .event_rx_drop_filter (event_rx_drop_filter[0]),
    .event_rx_drop_cap    (event_rx_drop_cap[0]),
    .event_rx_drop_down   (event_rx_drop_down[0]),
    .event_rx_link_error  (event_rx_link_error[0]),
    .event_rx_truncated   (event_rx_truncated[0]),
    .rx_link_up           (rx_link_up[0]),
    .port_quiet           (ingress_quiet[0])
  );

  xbar_ingress #(
    .PORT (1)
  ) u_ingress1 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[1]),
    .clk_div4             (port_div4[1]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx1_valid),
    .rx_sop               (rx1_sop),
    .rx_eop               (rx1_eop),
    .rx_empty             (rx1_empty),
    .rx_data              (rx1_data),
    .rx_peer_up           (rx1_peer_up),
    .rx_credit            (rx1_credit),
    .rx_up                (rx1_up),
    .lookup_request       (lookup_request[1]),
    .lookup_stream        (lookup_stream[1]),
    .lookup_done          (lookup_done[1]),
    .lookup_entry         (lookup_entry[1]),
    .zone_mask            (zone_mask[1]),
    .cap_reserved         (cap_reserved[1]),
    .cap_best_effort      (cap_best_effort[1]),
    .cap_multicast        (cap_multicast[1]),
    .min_reserved         (min_reserved[1]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[1]),
    .request_reserved     (request_reserved[1]),
    .request_best_effort  (request_best_effort[1]),
    .first_reserved       (first_reserved[1]),
    .first_best_effort    (first_best_effort[1]),
    .request_multicast    (request_multicast[1]),
    .first_multicast      (first_multicast[1]),
    .multicast_set        (multicast_set[1]),
    .oldest_reserved      (oldest_reserved[1]),
    .grant_valid          (grant_valid[1]),
    .grant_kind           (grant_kind[1]),
    .grant_output         (grant_output[1]),
    .grant_first          (grant_first[1]),
    .abort_valid          (abort_valid[1]),
    .abort_kind           (abort_kind[1]),
    .abort_output         (abort_output[1]),
    .abort_packet         (abort_packet[1]),
    .xbar_data            (input_data[1]),
    .xbar_tag             (input_tag[1]),
    .event_rx_packet      (event_rx_packet[1]),
    .event_rx_drop_filter (event_rx_drop_filter[1]),
    .event_rx_drop_cap    (event_rx_drop_cap[1]),
    .event_rx_drop_down   (event_rx_drop_down[1]),
    .event_rx_link_error  (event_rx_link_error[1]),
    .event_rx_truncated   (event_rx_truncated[1]),
    .rx_link_up           (rx_link_up[1]),
    .port_quiet           (ingress_quiet[1])
  );

  xbar_ingress #(
    .PORT (2)
  ) u_ingress2 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[2]),
    .clk_div4             (port_div4[2]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx2_valid),
    .rx_sop               (rx2_sop),
    .rx_eop               (rx2_eop),
    .rx_empty             (rx2_empty),
    .rx_data              (rx2_data),
    .rx_peer_up           (rx2_peer_up),
    .rx_credit            (rx2_credit),
    .rx_up                (rx2_up),
    .lookup_request       (lookup_request[2]),
    .lookup_stream        (lookup_stream[2]),
    .lookup_done          (lookup_done[2]),
    .lookup_entry         (lookup_entry[2]),
    .zone_mask            (zone_mask[2]),
    .cap_reserved         (cap_reserved[2]),
    .cap_best_effort      (cap_best_effort[2]),
    .cap_multicast        (cap_multicast[2]),
    .min_reserved         (min_reserved[2]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[2]),
    .request_reserved     (request_reserved[2]),
    .request_best_effort  (request_best_effort[2]),
    .first_reserved       (first_reserved[2]),
    .first_best_effort    (first_best_effort[2]),
    .request_multicast    (request_multicast[2]),
    .first_multicast      (first_multicast[2]),
    .multicast_set        (multicast_set[2]),
    .oldest_reserved      (oldest_reserved[2]),
    .grant_valid          (grant_valid[2]),
    .grant_kind           (grant_kind[2]),
    .grant_output         (grant_output[2]),
    .grant_first          (grant_first[2]),
    .abort_valid          (abort_valid[2]),
    .abort_kind           (abort_kind[2]),
    .abort_output         (abort_output[2]),
    .abort_packet         (abort_packet[2]),
    .xbar_data            (input_data[2]),
    .xbar_tag             (input_tag[2]),
    .event_rx_packet      (event_rx_packet[2]),
    .event_rx_drop_filter (event_rx_drop_filter[2]),
    .event_rx_drop_cap    (event_rx_drop_cap[2]),
    .event_rx_drop_down   (event_rx_drop_down[2]),
    .event_rx_link_error  (event_rx_link_error[2]),
    .event_rx_truncated   (event_rx_truncated[2]),
    .rx_link_up           (rx_link_up[2]),
    .port_quiet           (ingress_quiet[2])
  );

  xbar_ingress #(
    .PORT (3)
  ) u_ingress3 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[3]),
    .clk_div4             (port_div4[3]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx3_valid),
    .rx_sop               (rx3_sop),
    .rx_eop               (rx3_eop),
    .rx_empty             (rx3_empty),
    .rx_data              (rx3_data),
    .rx_peer_up           (rx3_peer_up),
    .rx_credit            (rx3_credit),
    .rx_up                (rx3_up),
    .lookup_request       (lookup_request[3]),
    .lookup_stream        (lookup_stream[3]),
    .lookup_done          (lookup_done[3]),
    .lookup_entry         (lookup_entry[3]),
    .zone_mask            (zone_mask[3]),
    .cap_reserved         (cap_reserved[3]),
    .cap_best_effort      (cap_best_effort[3]),
    .cap_multicast        (cap_multicast[3]),
    .min_reserved         (min_reserved[3]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[3]),
    .request_reserved     (request_reserved[3]),
    .request_best_effort  (request_best_effort[3]),
    .first_reserved       (first_reserved[3]),
    .first_best_effort    (first_best_effort[3]),
    .request_multicast    (request_multicast[3]),
    .first_multicast      (first_multicast[3]),
    .multicast_set        (multicast_set[3]),
    .oldest_reserved      (oldest_reserved[3]),
    .grant_valid          (grant_valid[3]),
    .grant_kind           (grant_kind[3]),
    .grant_output         (grant_output[3]),
    .grant_first          (grant_first[3]),
    .abort_valid          (abort_valid[3]),
    .abort_kind           (abort_kind[3]),
    .abort_output         (abort_output[3]),
    .abort_packet         (abort_packet[3]),
    .xbar_data            (input_data[3]),
    .xbar_tag             (input_tag[3]),
    .event_rx_packet      (event_rx_packet[3]),
    .event_rx_drop_filter (event_rx_drop_filter[3]),
    .event_rx_drop_cap    (event_rx_drop_cap[3]),
    .event_rx_drop_down   (event_rx_drop_down[3]),
    .event_rx_link_error  (event_rx_link_error[3]),
    .event_rx_truncated   (event_rx_truncated[3]),
    .rx_link_up           (rx_link_up[3]),
    .port_quiet           (ingress_quiet[3])
  );

  xbar_ingress #(
    .PORT (4)
  ) u_ingress4 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[4]),
    .clk_div4             (port_div4[4]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx4_valid),
    .rx_sop               (rx4_sop),
    .rx_eop               (rx4_eop),
    .rx_empty             (rx4_empty),
    .rx_data              (rx4_data),
    .rx_peer_up           (rx4_peer_up),
    .rx_credit            (rx4_credit),
    .rx_up                (rx4_up),
    .lookup_request       (lookup_request[4]),
    .lookup_stream        (lookup_stream[4]),
    .lookup_done          (lookup_done[4]),
    .lookup_entry         (lookup_entry[4]),
    .zone_mask            (zone_mask[4]),
    .cap_reserved         (cap_reserved[4]),
    .cap_best_effort      (cap_best_effort[4]),
    .cap_multicast        (cap_multicast[4]),
    .min_reserved         (min_reserved[4]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[4]),
    .request_reserved     (request_reserved[4]),
    .request_best_effort  (request_best_effort[4]),
    .first_reserved       (first_reserved[4]),
    .first_best_effort    (first_best_effort[4]),
    .request_multicast    (request_multicast[4]),
    .first_multicast      (first_multicast[4]),
    .multicast_set        (multicast_set[4]),
    .oldest_reserved      (oldest_reserved[4]),
    .grant_valid          (grant_valid[4]),
    .grant_kind           (grant_kind[4]),
    .grant_output         (grant_output[4]),
    .grant_first          (grant_first[4]),
    .abort_valid          (abort_valid[4]),
    .abort_kind           (abort_kind[4]),
    .abort_output         (abort_output[4]),
    .abort_packet         (abort_packet[4]),
    .xbar_data            (input_data[4]),
    .xbar_tag             (input_tag[4]),
    .event_rx_packet      (event_rx_packet[4]),
    .event_rx_drop_filter (event_rx_drop_filter[4]),
    .event_rx_drop_cap    (event_rx_drop_cap[4]),
    .event_rx_drop_down   (event_rx_drop_down[4]),
    .event_rx_link_error  (event_rx_link_error[4]),
    .event_rx_truncated   (event_rx_truncated[4]),
    .rx_link_up           (rx_link_up[4]),
    .port_quiet           (ingress_quiet[4])
  );

  xbar_ingress #(
    .PORT (5)
  ) u_ingress5 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[5]),
    .clk_div4             (port_div4[5]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx5_valid),
    .rx_sop               (rx5_sop),
    .rx_eop               (rx5_eop),
    .rx_empty             (rx5_empty),
    .rx_data              (rx5_data),
    .rx_peer_up           (rx5_peer_up),
    .rx_credit            (rx5_credit),
    .rx_up                (rx5_up),
    .lookup_request       (lookup_request[5]),
    .lookup_stream        (lookup_stream[5]),
    .lookup_done          (lookup_done[5]),
    .lookup_entry         (lookup_entry[5]),
    .zone_mask            (zone_mask[5]),
    .cap_reserved         (cap_reserved[5]),
    .cap_best_effort      (cap_best_effort[5]),
    .cap_multicast        (cap_multicast[5]),
    .min_reserved         (min_reserved[5]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[5]),
    .request_reserved     (request_reserved[5]),
    .request_best_effort  (request_best_effort[5]),
    .first_reserved       (first_reserved[5]),
    .first_best_effort    (first_best_effort[5]),
    .request_multicast    (request_multicast[5]),
    .first_multicast      (first_multicast[5]),
    .multicast_set        (multicast_set[5]),
    .oldest_reserved      (oldest_reserved[5]),
    .grant_valid          (grant_valid[5]),
    .grant_kind           (grant_kind[5]),
    .grant_output         (grant_output[5]),
    .grant_first          (grant_first[5]),
    .abort_valid          (abort_valid[5]),
    .abort_kind           (abort_kind[5]),
    .abort_output         (abort_output[5]),
    .abort_packet         (abort_packet[5]),
    .xbar_data            (input_data[5]),
    .xbar_tag             (input_tag[5]),
    .event_rx_packet      (event_rx_packet[5]),
    .event_rx_drop_filter (event_rx_drop_filter[5]),
    .event_rx_drop_cap    (event_rx_drop_cap[5]),
    .event_rx_drop_down   (event_rx_drop_down[5]),
    .event_rx_link_error  (event_rx_link_error[5]),
    .event_rx_truncated   (event_rx_truncated[5]),
    .rx_link_up           (rx_link_up[5]),
    .port_quiet           (ingress_quiet[5])
  );

  xbar_ingress #(
    .PORT (6)
  ) u_ingress6 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[6]),
    .clk_div4             (port_div4[6]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx6_valid),
    .rx_sop               (rx6_sop),
    .rx_eop               (rx6_eop),
    .rx_empty             (rx6_empty),
    .rx_data              (rx6_data),
    .rx_peer_up           (rx6_peer_up),
    .rx_credit            (rx6_credit),
    .rx_up                (rx6_up),
    .lookup_request       (lookup_request[6]),
    .lookup_stream        (lookup_stream[6]),
    .lookup_done          (lookup_done[6]),
    .lookup_entry         (lookup_entry[6]),
    .zone_mask            (zone_mask[6]),
    .cap_reserved         (cap_reserved[6]),
    .cap_best_effort      (cap_best_effort[6]),
    .cap_multicast        (cap_multicast[6]),
    .min_reserved         (min_reserved[6]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[6]),
    .request_reserved     (request_reserved[6]),
    .request_best_effort  (request_best_effort[6]),
    .first_reserved       (first_reserved[6]),
    .first_best_effort    (first_best_effort[6]),
    .request_multicast    (request_multicast[6]),
    .first_multicast      (first_multicast[6]),
    .multicast_set        (multicast_set[6]),
    .oldest_reserved      (oldest_reserved[6]),
    .grant_valid          (grant_valid[6]),
    .grant_kind           (grant_kind[6]),
    .grant_output         (grant_output[6]),
    .grant_first          (grant_first[6]),
    .abort_valid          (abort_valid[6]),
    .abort_kind           (abort_kind[6]),
    .abort_output         (abort_output[6]),
    .abort_packet         (abort_packet[6]),
    .xbar_data            (input_data[6]),
    .xbar_tag             (input_tag[6]),
    .event_rx_packet      (event_rx_packet[6]),
    .event_rx_drop_filter (event_rx_drop_filter[6]),
    .event_rx_drop_cap    (event_rx_drop_cap[6]),
    .event_rx_drop_down   (event_rx_drop_down[6]),
    .event_rx_link_error  (event_rx_link_error[6]),
    .event_rx_truncated   (event_rx_truncated[6]),
    .rx_link_up           (rx_link_up[6]),
    .port_quiet           (ingress_quiet[6])
  );

  xbar_ingress #(
    .PORT (7)
  ) u_ingress7 (
    .clk_core             (clock_core),
    .clk_div2             (port_div2[7]),
    .clk_div4             (port_div4[7]),
    .ungated_div2         (clock_div2),
    .ungated_div4         (clock_div4),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .rx_valid             (rx7_valid),
    .rx_sop               (rx7_sop),
    .rx_eop               (rx7_eop),
    .rx_empty             (rx7_empty),
    .rx_data              (rx7_data),
    .rx_peer_up           (rx7_peer_up),
    .rx_credit            (rx7_credit),
    .rx_up                (rx7_up),
    .lookup_request       (lookup_request[7]),
    .lookup_stream        (lookup_stream[7]),
    .lookup_done          (lookup_done[7]),
    .lookup_entry         (lookup_entry[7]),
    .zone_mask            (zone_mask[7]),
    .cap_reserved         (cap_reserved[7]),
    .cap_best_effort      (cap_best_effort[7]),
    .cap_multicast        (cap_multicast[7]),
    .min_reserved         (min_reserved[7]),
    .stall_timeout        (stall_timeout),
    .output_down          (ingress_down[7]),
    .request_reserved     (request_reserved[7]),
    .request_best_effort  (request_best_effort[7]),
    .first_reserved       (first_reserved[7]),
    .first_best_effort    (first_best_effort[7]),
    .request_multicast    (request_multicast[7]),
    .first_multicast      (first_multicast[7]),
    .multicast_set        (multicast_set[7]),
    .oldest_reserved      (oldest_reserved[7]),
    .grant_valid          (grant_valid[7]),
    .grant_kind           (grant_kind[7]),
    .grant_output         (grant_output[7]),
    .grant_first          (grant_first[7]),
    .abort_valid          (abort_valid[7]),
    .abort_kind           (abort_kind[7]),
    .abort_output         (abort_output[7]),
    .abort_packet         (abort_packet[7]),
    .xbar_data            (input_data[7]),
    .xbar_tag             (input_tag[7]),
    .event_rx_packet      (event_rx_packet[7]),
    .event_rx_drop_filter (event_rx_drop_filter[7]),
    .event_rx_drop_cap    (event_rx_drop_cap[7]),
    .event_rx_drop_down   (event_rx_drop_down[7]),
    .event_rx_link_error  (event_rx_link_error[7]),
    .event_rx_truncated   (event_rx_truncated[7]),
    .rx_link_up           (rx_link_up[7]),
    .port_quiet           (ingress_quiet[7])
  );

  // --------------------------------------------------------------------------
  // Stream table
  // --------------------------------------------------------------------------
  xbar_stream_table u_table (
    .clk_core         (clock_core),
    .reset_core       (reset_table),
    .lookup_request   (lookup_request),
    .lookup_stream    (lookup_stream),
    .lookup_done      (lookup_done),
    .lookup_entry     (lookup_entry),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .table_sweep_busy (table_sweep_busy)
  );

  // --------------------------------------------------------------------------
  // Arbiter and crossbar
  // --------------------------------------------------------------------------
  xbar_arbiter #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_arbiter (
    .clk_div2            (clock_div2),
    .reset_div2          (reset_arbiter),
    .scan_en             (scan_en),
    .request_reserved    (request_reserved),
    .request_best_effort (request_best_effort),
    .first_reserved      (first_reserved),
    .first_best_effort   (first_best_effort),
    .multicast_set       (multicast_set),
    .request_multicast   (request_multicast),
    .first_multicast     (first_multicast),
    .oldest_reserved     (oldest_reserved),
    .grant_valid         (grant_valid),
    .grant_kind          (grant_kind),
    .grant_output        (grant_output),
    .grant_first         (grant_first),
    .abort_valid         (abort_valid),
    .abort_kind          (abort_kind),
    .abort_output        (abort_output),
    .abort_packet        (abort_packet),
    .select_valid        (select_valid),
    .select_input        (select_input),
    .output_down         (output_down),
    .ingress_down        (ingress_down),
    .calendar_enable     (calendar_enable),
    .down_timeout        (down_timeout),
    .calendar_request    (calendar_request),
    .calendar_write      (calendar_write),
    .calendar_address    (calendar_address),
    .calendar_write_data (calendar_write_data),
    .calendar_done       (calendar_done),
    .calendar_read_data  (calendar_read_data),
    .calendar_sweep_busy (calendar_sweep_busy),
    .egress_close        (egress_close),
    .egress_packet_end   (egress_packet_end),
    .egress_words_freed  (egress_words_freed),
    .egress_cells_done   (egress_cells_done),
    .egress_credits      (egress_credits),
    .egress_link_up      (egress_link_up)
  );

  xbar_crossbar u_crossbar (
    .clk_core      (clock_core),
    .clk_div2      (clock_div2),
    .clk_div4      (clock_div4),
    .reset_release (reset_release),
    .input_data    (input_data),
    .input_tag     (input_tag),
    .select_valid  (select_valid),
    .select_input  (select_input),
    .output_data   (output_data),
    .output_tag    (output_tag),
    .output_valid  (output_valid)
  );

  // --------------------------------------------------------------------------
  // Egress ports
  // --------------------------------------------------------------------------
  xbar_egress #(
    .PORT (0),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress0 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[0]),
    .clk_div4           (port_div4[0]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[0]),
    .port_phase_div4    (port_phase_div4[0]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[0]),
    .beat_tag           (output_tag[0]),
    .beat_valid         (output_valid[0]),
    .tx_valid           (tx0_valid),
    .tx_sop             (tx0_sop),
    .tx_eop             (tx0_eop),
    .tx_empty           (tx0_empty),
    .tx_data            (tx0_data),
    .tx_up              (tx0_up),
    .tx_credit          (tx0_credit),
    .tx_peer_up         (tx0_peer_up),
    .egress_close       (egress_close[0]),
    .egress_packet_end  (egress_packet_end[0]),
    .egress_words_freed (egress_words_freed[0]),
    .egress_cells_done  (egress_cells_done[0]),
    .egress_credits     (egress_credits[0]),
    .egress_link_up     (egress_link_up[0]),
    .event_tx_packet    (event_tx_packet[0]),
    .event_tx_truncated (event_tx_truncated[0]),
    .tx_link_up         (tx_link_up[0]),
    .port_quiet         (egress_quiet[0])
  );

  xbar_egress #(
    .PORT (1),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress1 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[1]),
    .clk_div4           (port_div4[1]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[1]),
    .port_phase_div4    (port_phase_div4[1]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[1]),
    .beat_tag           (output_tag[1]),
    .beat_valid         (output_valid[1]),
    .tx_valid           (tx1_valid),
    .tx_sop             (tx1_sop),
    .tx_eop             (tx1_eop),
    .tx_empty           (tx1_empty),
    .tx_data            (tx1_data),
    .tx_up              (tx1_up),
    .tx_credit          (tx1_credit),
    .tx_peer_up         (tx1_peer_up),
    .egress_close       (egress_close[1]),
    .egress_packet_end  (egress_packet_end[1]),
    .egress_words_freed (egress_words_freed[1]),
    .egress_cells_done  (egress_cells_done[1]),
    .egress_credits     (egress_credits[1]),
    .egress_link_up     (egress_link_up[1]),
    .event_tx_packet    (event_tx_packet[1]),
    .event_tx_truncated (event_tx_truncated[1]),
    .tx_link_up         (tx_link_up[1]),
    .port_quiet         (egress_quiet[1])
  );

  xbar_egress #(
    .PORT (2),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress2 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[2]),
    .clk_div4           (port_div4[2]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[2]),
    .port_phase_div4    (port_phase_div4[2]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[2]),
    .beat_tag           (output_tag[2]),
    .beat_valid         (output_valid[2]),
    .tx_valid           (tx2_valid),
    .tx_sop             (tx2_sop),
    .tx_eop             (tx2_eop),
    .tx_empty           (tx2_empty),
    .tx_data            (tx2_data),
    .tx_up              (tx2_up),
    .tx_credit          (tx2_credit),
    .tx_peer_up         (tx2_peer_up),
    .egress_close       (egress_close[2]),
    .egress_packet_end  (egress_packet_end[2]),
    .egress_words_freed (egress_words_freed[2]),
    .egress_cells_done  (egress_cells_done[2]),
    .egress_credits     (egress_credits[2]),
    .egress_link_up     (egress_link_up[2]),
    .event_tx_packet    (event_tx_packet[2]),
    .event_tx_truncated (event_tx_truncated[2]),
    .tx_link_up         (tx_link_up[2]),
    .port_quiet         (egress_quiet[2])
  );

  xbar_egress #(
    .PORT (3),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress3 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[3]),
    .clk_div4           (port_div4[3]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[3]),
    .port_phase_div4    (port_phase_div4[3]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[3]),
    .beat_tag           (output_tag[3]),
    .beat_valid         (output_valid[3]),
    .tx_valid           (tx3_valid),
    .tx_sop             (tx3_sop),
    .tx_eop             (tx3_eop),
    .tx_empty           (tx3_empty),
    .tx_data            (tx3_data),
    .tx_up              (tx3_up),
    .tx_credit          (tx3_credit),
    .tx_peer_up         (tx3_peer_up),
    .egress_close       (egress_close[3]),
    .egress_packet_end  (egress_packet_end[3]),
    .egress_words_freed (egress_words_freed[3]),
    .egress_cells_done  (egress_cells_done[3]),
    .egress_credits     (egress_credits[3]),
    .egress_link_up     (egress_link_up[3]),
    .event_tx_packet    (event_tx_packet[3]),
    .event_tx_truncated (event_tx_truncated[3]),
    .tx_link_up         (tx_link_up[3]),
    .port_quiet         (egress_quiet[3])
  );

  xbar_egress #(
    .PORT (4),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress4 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[4]),
    .clk_div4           (port_div4[4]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[4]),
    .port_phase_div4    (port_phase_div4[4]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[4]),
    .beat_tag           (output_tag[4]),
    .beat_valid         (output_valid[4]),
    .tx_valid           (tx4_valid),
    .tx_sop             (tx4_sop),
    .tx_eop             (tx4_eop),
    .tx_empty           (tx4_empty),
    .tx_data            (tx4_data),
    .tx_up              (tx4_up),
    .tx_credit          (tx4_credit),
    .tx_peer_up         (tx4_peer_up),
    .egress_close       (egress_close[4]),
    .egress_packet_end  (egress_packet_end[4]),
    .egress_words_freed (egress_words_freed[4]),
    .egress_cells_done  (egress_cells_done[4]),
    .egress_credits     (egress_credits[4]),
    .egress_link_up     (egress_link_up[4]),
    .event_tx_packet    (event_tx_packet[4]),
    .event_tx_truncated (event_tx_truncated[4]),
    .tx_link_up         (tx_link_up[4]),
    .port_quiet         (egress_quiet[4])
  );

  xbar_egress #(
    .PORT (5),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress5 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[5]),
    .clk_div4           (port_div4[5]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[5]),
    .port_phase_div4    (port_phase_div4[5]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[5]),
    .beat_tag           (output_tag[5]),
    .beat_valid         (output_valid[5]),
    .tx_valid           (tx5_valid),
    .tx_sop             (tx5_sop),
    .tx_eop             (tx5_eop),
    .tx_empty           (tx5_empty),
    .tx_data            (tx5_data),
    .tx_up              (tx5_up),
    .tx_credit          (tx5_credit),
    .tx_peer_up         (tx5_peer_up),
    .egress_close       (egress_close[5]),
    .egress_packet_end  (egress_packet_end[5]),
    .egress_words_freed (egress_words_freed[5]),
    .egress_cells_done  (egress_cells_done[5]),
    .egress_credits     (egress_credits[5]),
    .egress_link_up     (egress_link_up[5]),
    .event_tx_packet    (event_tx_packet[5]),
    .event_tx_truncated (event_tx_truncated[5]),
    .tx_link_up         (tx_link_up[5]),
    .port_quiet         (egress_quiet[5])
  );

  xbar_egress #(
    .PORT (6),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress6 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[6]),
    .clk_div4           (port_div4[6]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[6]),
    .port_phase_div4    (port_phase_div4[6]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[6]),
    .beat_tag           (output_tag[6]),
    .beat_valid         (output_valid[6]),
    .tx_valid           (tx6_valid),
    .tx_sop             (tx6_sop),
    .tx_eop             (tx6_eop),
    .tx_empty           (tx6_empty),
    .tx_data            (tx6_data),
    .tx_up              (tx6_up),
    .tx_credit          (tx6_credit),
    .tx_peer_up         (tx6_peer_up),
    .egress_close       (egress_close[6]),
    .egress_packet_end  (egress_packet_end[6]),
    .egress_words_freed (egress_words_freed[6]),
    .egress_cells_done  (egress_cells_done[6]),
    .egress_credits     (egress_credits[6]),
    .egress_link_up     (egress_link_up[6]),
    .event_tx_packet    (event_tx_packet[6]),
    .event_tx_truncated (event_tx_truncated[6]),
    .tx_link_up         (tx_link_up[6]),
    .port_quiet         (egress_quiet[6])
  );

  xbar_egress #(
    .PORT (7),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_egress7 (
    .clk_core           (clock_core),
    .clk_div2           (port_div2[7]),
    .clk_div4           (port_div4[7]),
    .ungated_div2       (clock_div2),
    .ungated_div4       (clock_div4),
    .port_phase_div2    (port_phase_div2[7]),
    .port_phase_div4    (port_phase_div4[7]),
    .reset_release      (reset_release),
    .scan_en            (scan_en),
    .beat_data          (output_data[7]),
    .beat_tag           (output_tag[7]),
    .beat_valid         (output_valid[7]),
    .tx_valid           (tx7_valid),
    .tx_sop             (tx7_sop),
    .tx_eop             (tx7_eop),
    .tx_empty           (tx7_empty),
    .tx_data            (tx7_data),
    .tx_up              (tx7_up),
    .tx_credit          (tx7_credit),
    .tx_peer_up         (tx7_peer_up),
    .egress_close       (egress_close[7]),
    .egress_packet_end  (egress_packet_end[7]),
    .egress_words_freed (egress_words_freed[7]),
    .egress_cells_done  (egress_cells_done[7]),
    .egress_credits     (egress_credits[7]),
    .egress_link_up     (egress_link_up[7]),
    .event_tx_packet    (event_tx_packet[7]),
    .event_tx_truncated (event_tx_truncated[7]),
    .tx_link_up         (tx_link_up[7]),
    .port_quiet         (egress_quiet[7])
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------
  logic control_phase_div2;

  xbar_phase_enable u_phase_control (
    .clock_core (clock_core),
    .div_align  (div_align),
    .due_div4   (due_div4),
    .due_middle (due_middle),
    .scan_mode  (scan_mode),
    .phase_div2 (control_phase_div2),
    .phase_div4 ()
  );

  xbar_control u_control (
    .clk_core             (clock_core),
    .clk_div2             (clock_div2),
    .clk_div4             (clock_div4),
    .phase_div2           (control_phase_div2),
    .reset_release        (reset_release),
    .scan_en              (scan_en),
    .s_axi_aresetn        (s_axi_aresetn),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .zone_mask            (zone_mask),
    .cap_reserved         (cap_reserved),
    .cap_best_effort      (cap_best_effort),
    .cap_multicast        (cap_multicast),
    .min_reserved         (min_reserved),
    .stall_timeout        (stall_timeout),
    .down_timeout         (down_timeout),
    .calendar_enable      (calendar_enable),
    .align_mismatch       (align_mismatch),
    .align_clear          (align_clear),
    .table_sweep_busy     (table_sweep_busy),
    .calendar_sweep_busy  (calendar_sweep_busy),
    .output_down          (output_down),
    .tx_link_up           (tx_link_up),
    .rx_link_up           (rx_link_up),
    .event_rx_packet      (event_rx_packet),
    .event_rx_drop_filter (event_rx_drop_filter),
    .event_rx_drop_cap    (event_rx_drop_cap),
    .event_rx_drop_down   (event_rx_drop_down),
    .event_rx_link_error  (event_rx_link_error),
    .event_rx_truncated   (event_rx_truncated),
    .event_tx_packet      (event_tx_packet),
    .event_tx_truncated   (event_tx_truncated),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .calendar_request     (calendar_request),
    .calendar_write       (calendar_write),
    .calendar_address     (calendar_address),
    .calendar_write_data  (calendar_write_data),
    .calendar_done        (calendar_done),
    .calendar_read_data   (calendar_read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // An idle-gated port is offered nothing that only its gated logic could take
  always_ff @(posedge clock_div2) begin
    for (int p = 0; p < 8; p++) begin
      if (port_idle[p]) begin
        assert (!grant_valid[p] && !select_valid[p] && !output_valid[p] && !egress_close[p] && !lookup_done[p])
          else $error("port %0d offered a transfer while its clocks are gated", p);
      end
    end
  end

endmodule
