// ----------------------------------------------------------------------------
// weywot_xbar_tb_axi.svh : AXI4-Lite master and register tasks
// ----------------------------------------------------------------------------

// ============================================================================
// clk_div2 schedule
// ============================================================================
// Drive points are the falling edges just after a bench clk_div2 edge, sample
// points the falling edges just before one.

task automatic wait_div2_drive();
  do @(negedge clk_core); while (!(phase == 0 || phase == 2));
endtask

task automatic wait_div2_sample();
  do @(negedge clk_core); while (!(phase == 1 || (phase == 3 && hold == 0)));
endtask

task automatic wait_div4(input int cycles);
  repeat (cycles) begin
    do @(negedge clk_core); while (!(phase == 0));
  end
endtask

// ============================================================================
// Transactions
// ============================================================================
task automatic axi_timeout_check(input int waited, input string what);
  if (waited > AXI_TIMEOUT) begin
    fatal($sformatf("AXI %s got no answer within %0d clk_div2 cycles", what, AXI_TIMEOUT));
  end
endtask

// Write and read presented in the same cycle when both are asked for.
task automatic axi_access(input bit do_write, input logic [15:0] write_address,
                          input logic [31:0] write_data, input logic [3:0] strobe,
                          input bit do_read, input logic [15:0] read_address,
                          output logic [1:0] write_response,
                          output logic [31:0] read_data, output logic [1:0] read_response,
                          input bit already_at_drive = 0);
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_done;
  bit r_done;
  int waited;

  if (!already_at_drive) wait_div2_drive();
  axi_busy = 1;
  s_axi_awvalid = do_write;
  s_axi_awaddr = write_address;
  s_axi_wvalid = do_write;
  s_axi_wdata = write_data;
  s_axi_wstrb = strobe;
  s_axi_arvalid = do_read;
  s_axi_araddr = read_address;
  s_axi_bready = 1;
  s_axi_rready = 1;
  aw_done = !do_write;
  w_done = !do_write;
  ar_done = !do_read;
  b_done = !do_write;
  r_done = !do_read;
  write_response = 2'b00;
  read_response = 2'b00;
  read_data = '0;
  waited = 0;

  while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
    wait_div2_sample();
    if (s_axi_bvalid && !b_done && aw_done && w_done) begin
      write_response = s_axi_bresp;
      b_done = 1;
    end
    else if (s_axi_bvalid && !b_done) begin
      error("AXI bvalid before the write address and data were taken");
    end
    if (s_axi_rvalid && !r_done && ar_done) begin
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      r_done = 1;
    end
    else if (s_axi_rvalid && !r_done) begin
      error("AXI rvalid before the read address was taken");
    end
    if (s_axi_awvalid && s_axi_awready) aw_done = 1;
    if (s_axi_wvalid && s_axi_wready) w_done = 1;
    if (s_axi_arvalid && s_axi_arready) ar_done = 1;
    if (axi_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      error("AXI ready high while the logic behind it is in reset");
    end
    wait_div2_drive();
    if (aw_done) s_axi_awvalid = 0;
    if (w_done) s_axi_wvalid = 0;
    if (ar_done) s_axi_arvalid = 0;
    waited++;
    axi_timeout_check(waited, $sformatf("access to %04h/%04h", write_address, read_address));
  end
  axi_busy = 0;
endtask

task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output logic [1:0] response);
  logic [31:0] unused_data;
  logic [1:0] unused_response;
  axi_access(1, address, data, strobe, 0, 0, response, unused_data, unused_response);
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                        output logic [1:0] response);
  logic [1:0] unused_response;
  axi_access(0, 0, 0, 0, 1, address, unused_response, data, response);
endtask

// ============================================================================
// Registers with a mirror of what was written
// ============================================================================
task automatic mirror_write(input logic [15:0] address, input logic [31:0] data);
  if (address >= ADDRESS_STREAM && address < ADDRESS_STREAM + 1024) begin
    mirror_table[(address - ADDRESS_STREAM) >> 2] = data;
  end
  else if (address >= ADDRESS_CALENDAR && address < ADDRESS_CALENDAR + 128) begin
    mirror_calendar[(address - ADDRESS_CALENDAR) >> 2] = data;
  end
  else if (address >= ADDRESS_ZONE_MASK && address < ADDRESS_ZONE_MASK + 32) begin
    mirror_zone[(address - ADDRESS_ZONE_MASK) >> 2] = data[7:0];
  end
  else if (address >= ADDRESS_QUEUE_CAPS && address < ADDRESS_QUEUE_CAPS + 32) begin
    mirror_caps[(address - ADDRESS_QUEUE_CAPS) >> 2] = data & 32'h3F3F_3F3F;
  end
  else if (address == ADDRESS_CONTROL) begin
    mirror_control = data & 32'h1;
  end
  else if (address == ADDRESS_DOWN_TIMEOUT) begin
    mirror_down_timeout = data & 32'hFFFF;
    down_timeout_cycle = div4_cycle;
  end
  else if (address == ADDRESS_STALL_TIMEOUT) begin
    mirror_stall_timeout = data & 32'hFFFF;
  end
endtask

task automatic mirror_reset();
  for (int i = 0; i < 256; i++) mirror_table[i] = 0;
  for (int s = 0; s < 32; s++) mirror_calendar[s] = 0;
  for (int p = 0; p < PORTS; p++) begin
    mirror_zone[p] = 8'hFF;
    mirror_caps[p] = QUEUE_CAPS_RESET;
  end
  mirror_control = 0;
  mirror_down_timeout = DOWN_TIMEOUT_RESET;
  mirror_stall_timeout = STALL_TIMEOUT_RESET;
endtask

task automatic register_write(input logic [15:0] address, input logic [31:0] data);
  logic [1:0] response;
  axi_write(address, data, 4'hF, response);
  if (response != RESPONSE_OKAY) begin
    error($sformatf("write of %08h to %04h answered %0d", data, address, response));
  end
  mirror_write(address, data);
endtask

task automatic register_read(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;
  axi_read(address, data, response);
  if (response != RESPONSE_OKAY) begin
    error($sformatf("read of %04h answered %0d", address, response));
  end
endtask

task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string what);
  logic [31:0] data;
  register_read(address, data);
  if ((data & mask) != (expected & mask)) begin
    error($sformatf("%s: %04h reads %08h, expected %08h under mask %08h",
                    what, address, data, expected, mask));
  end
endtask

function automatic logic [31:0] mirror_value(input logic [15:0] address);
  if (address >= ADDRESS_STREAM && address < ADDRESS_STREAM + 1024) begin
    return mirror_table[(address - ADDRESS_STREAM) >> 2];
  end
  if (address >= ADDRESS_CALENDAR && address < ADDRESS_CALENDAR + 128) begin
    return mirror_calendar[(address - ADDRESS_CALENDAR) >> 2];
  end
  if (address >= ADDRESS_ZONE_MASK && address < ADDRESS_ZONE_MASK + 32) begin
    return {24'h0, mirror_zone[(address - ADDRESS_ZONE_MASK) >> 2]};
  end
  if (address >= ADDRESS_QUEUE_CAPS && address < ADDRESS_QUEUE_CAPS + 32) begin
    return mirror_caps[(address - ADDRESS_QUEUE_CAPS) >> 2];
  end
  if (address == ADDRESS_CONTROL) return mirror_control;
  if (address == ADDRESS_DOWN_TIMEOUT) return mirror_down_timeout;
  if (address == ADDRESS_STALL_TIMEOUT) return mirror_stall_timeout;
  return 32'h0;
endfunction

task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
  register_expect(ADDRESS_STATUS, expected, mask, what);
endtask

// Sweep of the stream table and calendar after rst_n
task automatic wait_sweep();
  logic [31:0] status;
  int polls;
  polls = 0;
  do begin
    register_read(ADDRESS_STATUS, status);
    polls++;
    if (polls > 200) fatal("STATUS sweep busy never cleared");
  end while (status[1]);
endtask

// ============================================================================
// Register map checks
// ============================================================================
localparam logic [15:0] UNMAPPED [7] = '{16'h0014, 16'h00FC, 16'h0120, 16'h0220, 16'h1080, 16'h2400, 16'h3100};

task automatic register_map_checks();
  logic [31:0] data;
  logic [1:0] response;
  logic [1:0] write_response;
  logic [1:0] read_response;

  // Reset values
  register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  register_expect(ADDRESS_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset value");
  register_expect(ADDRESS_DOWN_TIMEOUT, DOWN_TIMEOUT_RESET, 32'h0000_FFFF, "DOWN_TIMEOUT reset value");
  register_expect(ADDRESS_STALL_TIMEOUT, STALL_TIMEOUT_RESET, 32'h0000_FFFF, "STALL_TIMEOUT reset value");
  for (int p = 0; p < PORTS; p++) begin
    register_expect(ADDRESS_ZONE_MASK + 4 * p, 32'hFF, 32'hFF, "ZONE_MASK reset value");
    register_expect(ADDRESS_QUEUE_CAPS + 4 * p, QUEUE_CAPS_RESET, 32'h3F3F_3F3F, "QUEUE_CAPS reset value");
    for (int k = 0; k < 8; k++) begin
      register_expect(ADDRESS_COUNTER + 32 * p + 4 * k, 0, 32'hFFFF_FFFF, "counter reset value");
    end
  end
  register_expect(ADDRESS_CALENDAR + 4 * 7, 0, 32'hFFFF_FFFF, "swept calendar entry");
  register_expect(ADDRESS_STREAM + 4 * 200, 0, 32'hFFFF_FFFF, "swept stream entry");
  status_expect({8'hFF, 8'hFF, 8'h00, 8'h00}, 32'hFFFF_FF03, "STATUS after reset");

  // Stored and read back, spare entry bits included
  register_write(ADDRESS_STREAM + 4 * 201, 32'hA5C3_F1E2);
  register_expect(ADDRESS_STREAM + 4 * 201, 32'hA5C3_F1E2, 32'hFFFF_FFFF, "stream entry read back");
  register_write(ADDRESS_CALENDAR + 4 * 31, 32'h0000_9ABC);
  register_expect(ADDRESS_CALENDAR + 4 * 31, 32'h0000_9ABC, 32'hFFFF_FFFF, "calendar entry read back");
  register_write(ADDRESS_CALENDAR + 4 * 31, 32'h0);
  register_write(ADDRESS_STREAM + 4 * 201, 32'h0);

  // Byte strobes on registers
  register_write(ADDRESS_DOWN_TIMEOUT, 32'h0000_1234);
  axi_write(ADDRESS_DOWN_TIMEOUT, 32'h0000_AB00, 4'b0010, response);
  if (response != RESPONSE_OKAY) error("partial write of DOWN_TIMEOUT refused");
  register_expect(ADDRESS_DOWN_TIMEOUT, 32'h0000_AB34, 32'h0000_FFFF, "byte strobe on DOWN_TIMEOUT");
  register_write(ADDRESS_DOWN_TIMEOUT, DOWN_TIMEOUT_RESET);
  axi_write(ADDRESS_QUEUE_CAPS + 4 * 6, 32'h0508_0000, 4'b1000, response);
  register_expect(ADDRESS_QUEUE_CAPS + 4 * 6, 32'h0510_1010, 32'h3F3F_3F3F, "byte strobe on QUEUE_CAPS");
  register_write(ADDRESS_QUEUE_CAPS + 4 * 6, QUEUE_CAPS_RESET);

  // Table and calendar writes need every strobe
  register_write(ADDRESS_STREAM + 4 * 202, 32'h1111_2222);
  axi_write(ADDRESS_STREAM + 4 * 202, 32'h3333_4444, 4'b0011, response);
  if (response != RESPONSE_SLVERR) error("partial stream table write not answered with SLVERR");
  register_expect(ADDRESS_STREAM + 4 * 202, 32'h1111_2222, 32'hFFFF_FFFF, "partial stream write ignored");
  axi_write(ADDRESS_CALENDAR + 4 * 3, 32'h0000_0088, 4'b0001, response);
  if (response != RESPONSE_SLVERR) error("partial calendar write not answered with SLVERR");
  register_expect(ADDRESS_CALENDAR + 4 * 3, 0, 32'hFFFF_FFFF, "partial calendar write ignored");
  register_write(ADDRESS_STREAM + 4 * 202, 32'h0);

  // Other registers
  register_write(ADDRESS_CONTROL, 32'h1);
  register_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL read back");
  register_write(ADDRESS_CONTROL, 32'h0);
  register_write(ADDRESS_STALL_TIMEOUT, 32'h0000_0345);
  axi_write(ADDRESS_STALL_TIMEOUT, 32'h0000_0067, 4'b0001, response);
  register_expect(ADDRESS_STALL_TIMEOUT, 32'h0000_0367, 32'h0000_FFFF, "byte strobe on STALL_TIMEOUT");
  register_write(ADDRESS_STALL_TIMEOUT, STALL_TIMEOUT_RESET);
  axi_write(ADDRESS_ZONE_MASK + 4 * 1, 32'h0000_0000, 4'b0010, response);
  register_expect(ADDRESS_ZONE_MASK + 4 * 1, 32'hFF, 32'hFF, "ZONE_MASK write with only an unused byte strobed");
  register_write(ADDRESS_STATUS, 32'h0);
  status_expect(0, 32'h1, "STATUS after a write of 0");

  // Unmapped addresses
  foreach (UNMAPPED[k]) begin
    axi_read(UNMAPPED[k], data, response);
    if (response != RESPONSE_SLVERR || data != 0) begin
      error($sformatf("unmapped read of %04h answered %08h with %0d", UNMAPPED[k], data, response));
    end
  end
  axi_write(16'h0500, 32'hDEAD_BEEF, 4'hF, response);
  if (response != RESPONSE_SLVERR) error("unmapped write not answered with SLVERR");
  axi_write(ADDRESS_COUNTER + 4, 32'h1234, 4'hF, response);
  register_expect(ADDRESS_COUNTER + 4, 0, 32'hFFFF_FFFF, "counter written through the bus");
  axi_write(ADDRESS_ID, 32'h0, 4'hF, response);
  register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID written through the bus");

  // Write and read of one address in the same cycle: the write goes first
  axi_access(1, ADDRESS_ZONE_MASK + 4 * 3, 32'h0000_005A, 4'hF, 1, ADDRESS_ZONE_MASK + 4 * 3,
             write_response, data, read_response);
  if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY || data[7:0] != 8'h5A) begin
    error($sformatf("write and read in one cycle: read %08h, expected the new value 5A", data));
  end
  axi_access(1, ADDRESS_STREAM + 4 * 203, 32'h0000_0777, 4'hF, 1, ADDRESS_STREAM + 4 * 203,
             write_response, data, read_response);
  if (data != 32'h0000_0777) begin
    error($sformatf("table write and read in one cycle: read %08h, expected 00000777", data));
  end
  register_write(ADDRESS_ZONE_MASK + 4 * 3, 32'hFF);
  register_write(ADDRESS_STREAM + 4 * 203, 32'h0);

  // STATUS bit 0 clears by writing 1 and is not set by writing
  register_write(ADDRESS_STATUS, 32'h1);
  status_expect(0, 32'h1, "STATUS align_mismatch after a write of 1");
endtask
