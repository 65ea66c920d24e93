// Four-state check: no output of mps is unknown once its reset has acted
`timescale 1ns/1ps

module mps_fourstate_tb;

  localparam real ClkPeriod = 8.68;
  localparam real RingPeriod = 40.0;
  localparam int SlotChips = 400;

  localparam logic [7:0] CommandRead = 8'h01;
  localparam logic [7:0] CommandWrite = 8'h02;

  localparam logic [15:0] AddressCtrl = 16'h0001;
  localparam logic [15:0] AddressSegOffset = 16'h0002;
  localparam logic [15:0] AddressNcSlots = 16'h0003;
  localparam logic [15:0] AddressThreshold = 16'h0004;
  localparam logic [15:0] AddressStatus = 16'h0005;
  localparam logic [15:0] AddressCodeNum = 16'h0010;
  localparam logic [15:0] AddressTail = 16'h0100;

  typedef logic [24:0][7:0] frame_t;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(ClkPeriod / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(RingPeriod / 2.0) ring_clk = ~ring_clk;
  end

  // Ports; inputs that the interface leaves free start unknown
  logic rst_n = 1'b1;
  logic [63:0] smp_data = 'x;
  logic smp_valid = 1'b0;
  logic smp_sos = 1'bx;
  logic smp_sof = 1'bx;
  logic rpt_ready = 1'bx;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = 'x;
  logic ring_in_frame = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 'x;
  wire [47:0] rpt_data;
  wire rpt_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [8:0] scan_out;

  mps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_sos        (smp_sos),
    .smp_sof        (smp_sof),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Faults that must make the check fail: the core reset never asserted, or
  // smp_valid unknown between chips
  string fault = "none";
  int errors = 0;
  longint cycle = 0;
  int ring_edges = 0;
  int records = 0;
  int reports [8];

  always @(posedge clk) cycle <= cycle + 1;
  logic [7:0] ring_out_log [64];

  always @(posedge ring_clk) ring_edges <= ring_edges + 1;
  always @(negedge ring_clk) ring_out_log[ring_edges % 64] = ring_out_data;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("FOURSTATE FAIL %s (cycle %0d, time %0t)", text, cycle, $time);
  endfunction

  // Output checks
  // Each domain's outputs are judged from its second clock edge after its
  // reset pin falls, then at every change and every falling edge.
  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;

  function automatic void check_core(input string when);
    if (!judge_core) return;
    if ($isunknown(rpt_valid)) fail($sformatf("rpt_valid is %b %s", rpt_valid, when));
    if ($isunknown(rpt_data)) fail($sformatf("rpt_data is %h %s", rpt_data, when));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b %s", scan_out, when));
  endfunction

  function automatic void check_ring(input string when);
    if (!judge_ring) return;
    if ($isunknown(ring_out_frame)) fail($sformatf("ring_out_frame is %b %s", ring_out_frame, when));
    if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data is %h %s", ring_out_data, when));
  endfunction

  always @(rpt_valid or rpt_data or scan_out) check_core("at a change");
  always @(ring_out_frame or ring_out_data) check_ring("at a change");
  always @(negedge clk) check_core("at a falling clk edge");
  always @(negedge ring_clk) check_ring("at a falling ring_clk edge");

  // Report port: rpt_ready is random while a record is offered, unknown otherwise
  always @(negedge clk) begin
    if (!judge_core || rpt_valid !== 1'b1) begin
      rpt_ready = 1'bx;
    end else begin
      rpt_ready = ($urandom % 4) != 0;
    end
  end

  always @(posedge clk) begin
    if (judge_core && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      records++;
      reports[rpt_data[47:45]]++;
    end
  end

  // Ring master
  function automatic logic [7:0] crc8(input frame_t bytes, input int first, input int last);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = first; i <= last; i++) begin
      crc = crc ^ bytes[i];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  task automatic ring_put(input logic frame, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  // One frame served by this node. The response bytes that the node replaces
  // are sent unknown, and the idle bytes after the frame are 0, since bytes
  // outside a frame are forwarded.
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    frame_t request;
    frame_t response;
    int first_edge;
    request[0] = 8'h00;
    request[1] = command;
    request[2] = address[15:8];
    request[3] = address[7:0];
    request[4] = data[31:24];
    request[5] = data[23:16];
    request[6] = data[15:8];
    request[7] = data[7:0];
    request[8] = crc8(request, 1, 7);
    for (int i = 9; i <= 18; i++) request[i] = 8'hA0 + 8'(i);
    for (int i = 19; i <= 24; i++) request[i] = 8'hxx;
    for (int i = 0; i < 25; i++) begin
      ring_put(i == 0, request[i]);
      if (i == 0) first_edge = ring_edges;
    end
    ring_put(1'b0, 8'h00);
    while (ring_edges < first_edge + 27) @(negedge ring_clk);
    for (int j = 0; j < 25; j++) response[j] = ring_out_log[(first_edge + 2 + j) % 64];
    status = response[19];
    read_data = {response[20], response[21], response[22], response[23]};
    if (response[24] !== crc8(response, 1, 23)) fail("response check byte");
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 10; attempt++) begin
      access(CommandWrite, address, data, status, read_data);
      if (status !== 8'h02) break;
    end
    if (status !== 8'h00) fail($sformatf("write %04h: status %02h", address, status));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] read_data);
    logic [7:0] status;
    for (int attempt = 0; attempt < 10; attempt++) begin
      access(CommandRead, address, 32'h0, status, read_data);
      if (status !== 8'h02) break;
    end
    if (status !== 8'h00) fail($sformatf("read %04h: status %02h", address, status));
  endtask

  // Chip driver: data and slot flags are unknown between chips
  bit slot_go = 1'b0;
  int slot_number = 0;
  int chip_number = 0;

  task automatic send_slot(input bit frame_start);
    for (int chip = 0; chip < SlotChips; chip++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_sos = (chip == 0);
      smp_sof = (chip == 0) && frame_start;
      smp_data = {$urandom, $urandom};
      chip_number = chip;
      @(negedge clk);
      smp_valid = (fault == "valid_x") ? 1'bx : 1'b0;
      smp_sos = 1'bx;
      smp_sof = 1'bx;
      smp_data = 'x;
      repeat ($urandom % 3) @(negedge clk);
    end
    slot_number++;
  endtask

  initial begin : chips
    wait (slot_go);
    send_slot(1'b1);
    send_slot(1'b0);
    send_slot(1'b0);
    @(negedge clk);
    smp_valid = 1'b0;
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog");
    $display("FOURSTATE FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin : director
    logic [31:0] value;
    int seed;
    seed = 11;
    void'($urandom(seed));
    if (!$value$plusargs("fault=%s", fault)) fault = "none";

    // Both resets, with both clocks running
    #1;
    if (fault != "no_reset") rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    judge_core = 1'b1;
    check_core("after the core reset");
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1;
    judge_ring = 1'b1;
    check_ring("after the ring reset");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) ring_put(1'b0, 8'hxx);

    // Settings: one-slot windows, user 0 with dump, every tail entry loaded
    read(16'h0000, value);
    if (value[31:16] !== 16'h4D50) fail($sformatf("ID read %08h", value));
    write(AddressNcSlots, 32'd1);
    write(AddressSegOffset, 32'd8);
    write(AddressThreshold, 32'd0);
    write(AddressCodeNum, 32'h00_5A_C3_96);
    for (int d = 0; d < 256; d++) write(AddressTail + 16'(d), (d == 128) ? 32'hFFFF : 32'h0400 + 32'(d));

    // The user aligns in the first slot, and the second slot's window searches it
    slot_go = 1'b1;
    wait (slot_number == 0 && chip_number > 20);
    write(AddressCtrl, 32'h11);
    wait (slot_number == 1 && chip_number > 20);
    write(AddressCtrl, 32'h00);
    read(AddressStatus, value);
    wait (slot_number == 3 && reports[1] != 0);
    repeat (500) @(negedge clk);
    read(AddressStatus, value);
    if (value[1] !== 1'b0) fail("search still running at the end");

    if (reports[3] == 0 || reports[2] != 256 || reports[0] == 0 || reports[1] == 0) begin
      fail($sformatf("records taken: %0d correlation done, %0d profile, %0d path, %0d search end",
                     reports[3], reports[2], reports[0], reports[1]));
    end
    $display("fourstate: %0d records, %0d cycles", records, cycle);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
    end
    $finish(0);
  end

endmodule
