// Reset race check: a gate-level netlist of mps in four-state simulation, with a reset pin unknown for
// one whole cycle of its clock, as a pin that falls at an unknown moment of that cycle. A net that can
// change in mid-cycle then reads unknown until it settles, and a register whose input is unknown at
// an edge takes an unknown value, bit by bit. The memories and the ports must still see a whole
// access, record or byte: whenever the tail memory may write, its address and data must be known and
// be those of the firmware's write, whenever rpt_valid may be high rpt_data must be known, a held
// record must not change, and the ring outputs must be known.
//
// A flip-flop of a reset synchronizer that samples an unknown input with its own reset inactive would
// go metastable in silicon. By default it keeps its old value until 0.05 ns after the edge and then
// settles to +resolve (0 or 1) until the next edge, as a flop that settles within its clock-to-output
// time. With +meta_ns=T its output is unknown for T ns after the edge before it settles. A register
// that turns unknown through its clear stays unknown.
//
// Scenarios (+scenario=tail, report or ring): a firmware write to TAIL[5]; a window whose profile
// records leave while rpt_ready is low one cycle in three, so that records are both held and taken
// with the next one offered at once; a frame for another node passing through. A run without a race
// prints the edges to race at, and +race_edge=N then puts the unknown cycle just before edge N of the
// scenario's clock (clk, or ring_clk for the ring scenario). +trace prints the ring port at each
// ring_clk edge. run.sh writes resetrace_names.svh, which names the tail memory and the synchronizers'
// flops in the netlist.
`timescale 1ns/1ps

module mps_resetrace_tb;

  localparam real ClkPeriod = 8.68;
  localparam real RingPeriod = 40.0;

  localparam logic [7:0] CommandRead = 8'h01;
  localparam logic [7:0] CommandWrite = 8'h02;
  localparam logic [15:0] TailAddress = 16'h0105;
  localparam logic [15:0] TailData = 16'hBEEF;

  typedef logic [24:0][7:0] frame_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(ClkPeriod / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #(RingPeriod / 2.0) ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_sos = 1'b0;
  logic smp_sof = 1'b0;
  logic rpt_ready = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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

  `include "resetrace_names.svh"

  int errors = 0;
  int edges = 0;
  int ring_edges = 0;
  int race_edge = 0;
  int resolve = 0;
  real meta_ns = 0.0;
  string scenario = "tail";
  bit judge = 1'b0;
  int write_edge = -1;
  int held_edge = -1;
  int next_edge = -1;
  int pass_edge = -1;
  bit profile_seen = 1'b0;
  logic held_valid = 1'b0;
  logic held_ready = 1'b0;
  logic [47:0] held_data = '0;

  always @(posedge clk) edges <= edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  logic [7:0] ring_out_log [64];
  always @(negedge ring_clk) ring_out_log[ring_edges % 64] = ring_out_data;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("RESETRACE FAIL %s (after clk edge %0d, ring_clk edge %0d, time %0t)", text, edges, ring_edges,
               $time);
    end
  endfunction

  // Tail memory and report port, judged at each falling clk edge
  always @(negedge clk) begin
    logic men;
    logic wen;
    logic [7:0] addr;
    logic [15:0] din;
    men = probe_men;
    wen = probe_wen;
    addr = probe_addr;
    din = probe_din;
    if (write_edge < 0 && men === 1'b1 && wen === 1'b1) write_edge = edges;
    if (judge) begin
      if (men !== 1'b0 && wen !== 1'b0) begin
        if ((^{addr, din}) === 1'bx) begin
          fail($sformatf("the tail memory may write at address %b with data %b (MEN %b, WEN %b)", addr, din, men,
                         wen));
        end else if (addr !== TailAddress[7:0] || din !== TailData) begin
          fail($sformatf("the tail memory may write %h at %h, not the firmware's %h at %h", din, addr, TailData,
                         TailAddress[7:0]));
        end else begin
          $display("resetrace: after clk edge %0d the tail memory may write %h at %h (MEN %b, WEN %b)", edges, din,
                   addr, men, wen);
        end
      end
      if (rpt_valid !== 1'b0 && (^rpt_data) === 1'bx) begin
        fail($sformatf("rpt_valid is %b with rpt_data %h", rpt_valid, rpt_data));
      end
      if (held_valid === 1'b1 && held_ready === 1'b0 && rpt_valid !== 1'b0 && rpt_data !== held_data) begin
        fail($sformatf("a held record changed from %h to %h with rpt_valid %b", held_data, rpt_data, rpt_valid));
      end
    end
    if (judge && scenario == "report" && profile_seen) begin
      if (held_valid === 1'b1 && held_ready === 1'b0 && rpt_valid === 1'b1 && held_edge < 0) begin
        held_edge = edges;
        $display("resetrace: a record is held through clk edge %0d", held_edge);
      end
      if (held_valid === 1'b1 && held_ready === 1'b1 && rpt_valid === 1'b1 && next_edge < 0) begin
        next_edge = edges;
        $display("resetrace: a record is taken at clk edge %0d and the next one offered at once", next_edge);
      end
    end
    held_valid = rpt_valid;
    held_ready = rpt_ready;
    held_data = rpt_data;
  end

  // Ring outputs, judged at each falling ring_clk edge
  always @(negedge ring_clk) begin
    if ($test$plusargs("trace")) $display("trace: ring_clk edge %0d ring_rst_n %b in %b:%h out %b:%h", ring_edges, ring_rst_n,
                                          ring_in_frame, ring_in_data, ring_out_frame, ring_out_data);
    if (judge && (^{ring_out_frame, ring_out_data}) === 1'bx) begin
      fail($sformatf("ring_out_frame %b, ring_out_data %b", ring_out_frame, ring_out_data));
    end
  end

  // rpt_ready is low one cycle in three
  always @(negedge clk) rpt_ready = (edges % 3) != 0;

  always @(posedge clk) begin
    if (judge && rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[47:45] === 3'd2) profile_seen = 1'b1;
  end

  // Ring master, as in the four-state check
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

  task automatic access(input logic [7:0] hops, input logic [7:0] command, input logic [15:0] address,
                        input logic [31:0] data, output logic [7:0] status, output logic [31:0] read_data);
    frame_t request;
    frame_t response;
    int first_edge;
    request[0] = hops;
    request[1] = command;
    request[2] = address[15:8];
    request[3] = address[7:0];
    request[4] = data[31:24];
    request[5] = data[23:16];
    request[6] = data[15:8];
    request[7] = data[7:0];
    request[8] = crc8(request, 1, 7);
    for (int i = 9; i <= 24; i++) request[i] = 8'hA0 + 8'(i);
    for (int i = 0; i < 25; i++) begin
      ring_put(i == 0, request[i]);
      if (i == 0) first_edge = ring_edges;
      if (i == 12 && hops != 8'h00 && pass_edge < 0) begin
        pass_edge = ring_edges + 1;
        $display("resetrace: a passing frame's bytes leave the node at ring_clk edge %0d", pass_edge);
      end
    end
    ring_put(1'b0, 8'h00);
    while (ring_edges < first_edge + 27) @(negedge ring_clk);
    for (int j = 0; j < 25; j++) response[j] = ring_out_log[(first_edge + 2 + j) % 64];
    status = response[19];
    read_data = {response[20], response[21], response[22], response[23]};
  endtask

  // Chip driver for the report scenario: 400-chip slots
  int slot_number = 0;
  int chip_number = 0;
  bit slot_go = 1'b0;

  task automatic send_slot(input bit frame_start);
    for (int chip = 0; chip < 400; chip++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_sos = (chip == 0);
      smp_sof = (chip == 0) && frame_start;
      smp_data = {$urandom, $urandom};
      chip_number = chip;
      @(negedge clk);
      smp_valid = 1'b0;
      smp_sos = 1'b0;
      smp_sof = 1'b0;
    end
    slot_number++;
  endtask

  initial begin : chips
    wait (slot_go);
    send_slot(1'b1);
    send_slot(1'b0);
    send_slot(1'b0);
  end

  function automatic void finish();
    if (errors == 0) begin
      $display("RESETRACE PASS");
    end else begin
      $display("RESETRACE FAIL %0d errors", errors);
    end
    $finish(0);
  endfunction

  // The race
  // The pin is unknown from just after edge race_edge - 1 to just after edge race_edge, then low. A
  // synchronizer flop about to sample an unknown input with its reset inactive is marked just before
  // the edge and settled after it.
  initial begin : race
    bit ring;
    bit marked;
    real period;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "tail";
    if (!$value$plusargs("race_edge=%d", race_edge)) race_edge = 0;
    if (!$value$plusargs("resolve=%d", resolve)) resolve = 0;
    if (!$value$plusargs("meta_ns=%f", meta_ns)) meta_ns = 0.0;
    ring = scenario == "ring";
    period = ring ? RingPeriod : ClkPeriod;
    if (race_edge > 0) begin
      if (ring) wait (ring_edges == race_edge - 1);
      else wait (edges == race_edge - 1);
      #0.2;
      if (ring) ring_rst_n = 1'bx;
      else rst_n = 1'bx;
      #(period - 0.3);
      marked = ring ? synchronizer_sampling_unknown_ring() : synchronizer_sampling_unknown_core();
      if (marked && meta_ns == 0.0) begin
        if (ring) hold_ring();
        else hold_core();
      end
      if (ring) wait (ring_edges == race_edge);
      else wait (edges == race_edge);
      #((meta_ns == 0.0) ? 0.05 : meta_ns);
      if (marked) begin
        if (ring) settle_ring(resolve[0]);
        else settle_core(resolve[0]);
        $display("resetrace: a synchronizer flop took an unknown input at edge %0d, settled to %0d after %.2f ns",
                 race_edge, resolve, (meta_ns == 0.0) ? 0.05 : meta_ns);
      end
      if (ring) ring_rst_n = 1'b0;
      else rst_n = 1'b0;
      if (ring) wait (ring_edges == race_edge + 1);
      else wait (edges == race_edge + 1);
      #0.05;
      if (marked) begin
        if (ring) release_ring();
        else release_core();
      end
      if (ring) wait (ring_edges == race_edge + 6);
      else wait (edges == race_edge + 6);
      #1;
      finish();
    end
  end

  initial begin
    #2_000_000;
    fail("watchdog");
    finish();
  end

  initial begin : director
    logic [7:0] status;
    logic [31:0] value;
    // Both resets with both clocks running, then released
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    judge = 1'b1;
    repeat (3) ring_put(1'b0, 8'h00);

    access(8'h00, CommandRead, 16'h0000, 32'h0, status, value);
    if (status !== 8'h00 || value[31:16] !== 16'h4D50) fail($sformatf("ID read: status %h, value %h", status, value));
    if (scenario == "tail") begin
      access(8'h00, CommandWrite, TailAddress, {16'h0, TailData}, status, value);
      if (race_edge == 0) begin
        if (status !== 8'h00) fail($sformatf("tail write: status %h", status));
        if (write_edge < 0) fail("the tail memory took no write");
        $display("resetrace: the tail write is loaded into the memory's pins at clk edge %0d", write_edge);
      end
    end else if (scenario == "ring") begin
      access(8'h03, CommandWrite, 16'h0004, 32'h0012_3456, status, value);
      if (race_edge == 0 && pass_edge < 0) fail("no frame passed the node");
    end else begin
      // User 0 aligns in the first slot, and the second slot's window searches it with its profile dumped
      access(8'h00, CommandWrite, 16'h0003, 32'd1, status, value);
      access(8'h00, CommandWrite, 16'h0002, 32'd8, status, value);
      access(8'h00, CommandWrite, 16'h0004, 32'd0, status, value);
      access(8'h00, CommandWrite, 16'h0010, 32'h00_5A_C3_96, status, value);
      slot_go = 1'b1;
      wait (slot_number == 0 && chip_number > 20);
      access(8'h00, CommandWrite, 16'h0001, 32'h11, status, value);
      if (status !== 8'h00) fail($sformatf("CTRL write: status %h", status));
      wait (slot_number == 1 && chip_number > 20);
      access(8'h00, CommandWrite, 16'h0001, 32'h00, status, value);
      wait (race_edge > 0 || (held_edge >= 0 && next_edge >= 0) || edges > 80000);
      if (race_edge == 0 && (held_edge < 0 || next_edge < 0)) fail("no record was held, or none taken with another behind it");
    end
    if (race_edge == 0) finish();
  end

endmodule
