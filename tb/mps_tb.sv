// Self-checking testbench of Saltpeter-MPS, run once per case of tests/cases
`timescale 1ns/1ps

module mps_tb;

  localparam int MaxSlots = 256;
  localparam int MaxSegments = 72;
  localparam int SegmentChips = 384;
  localparam int MaxRecords = 8192;
  localparam int MaxScript = 2048;
  localparam int MaxSections = 32;
  localparam int LogSize = 4096;
  localparam int QuietCycles = 4000;

  localparam logic [7:0] StatusOk = 8'h00;
  localparam logic [7:0] StatusNotReady = 8'h02;
  localparam logic [7:0] StatusDropped = 8'h05;

  localparam logic [7:0] CommandRead = 8'h01;
  localparam logic [7:0] CommandWrite = 8'h02;

  // Script operations, as written by model/gen_cases.py
  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpWaitChip = 8'h01;
  localparam logic [7:0] OpWaitRecords = 8'h02;
  localparam logic [7:0] OpWaitCycles = 8'h03;
  localparam logic [7:0] OpStartChips = 8'h04;
  localparam logic [7:0] OpWaitSection = 8'h05;
  localparam logic [7:0] OpWaitQuiet = 8'h06;
  localparam logic [7:0] OpWrite = 8'h10;
  localparam logic [7:0] OpRead = 8'h11;
  localparam logic [7:0] OpWriteRetry = 8'h12;
  localparam logic [7:0] OpReadRetry = 8'h13;
  localparam logic [7:0] OpTailLoad = 8'h14;
  localparam logic [7:0] OpTailCheck = 8'h15;
  localparam logic [7:0] OpReadId = 8'h16;
  localparam logic [7:0] OpRawFrame = 8'h17;
  localparam logic [7:0] OpForwardChain = 8'h18;
  localparam logic [7:0] OpCutFrame = 8'h19;
  localparam logic [7:0] OpAbortFrame = 8'h1A;
  localparam logic [7:0] OpJunk = 8'h1B;
  localparam logic [7:0] OpReady = 8'h20;
  localparam logic [7:0] OpCoreReset = 8'h30;
  localparam logic [7:0] OpShortReset = 8'h31;
  localparam logic [7:0] OpCheckDropped = 8'h32;
  localparam logic [7:0] OpRingReset = 8'h33;

  typedef logic [7:0] frame_t [25];

  // Clocks
  real clk_period = 8.68;
  real ring_phase = 3.217;
  realtime last_clk_rise = 0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.68;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock runs at 40 ns from an odd phase offset, set per run
  initial begin
    if (!$value$plusargs("ring_phase=%f", ring_phase)) ring_phase = 3.217;
    #(ring_phase);
    forever #20.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) last_clk_rise = $realtime;

  // Ports
  logic rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_sos = 1'b0;
  logic smp_sof = 1'b0;
  logic rpt_ready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_sos(smp_sos),
    .smp_sof(smp_sof),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name = "workload";
  logic [31:0] header [16];
  logic [127:0] slot_table [MaxSlots];
  logic [63:0] segment_words [MaxSegments * SegmentChips];
  logic [63:0] expected [MaxRecords];
  logic [127:0] section_table [MaxSections];
  logic [127:0] script [MaxScript];
  logic [15:0] tail_values [256];
  int slot_count = 0;
  int record_count = 0;
  int section_count = 0;
  bit loaded = 1'b0;
  bit print_figures = 1'b0;
  longint watchdog_limit = 64'd10_000_000;

  longint cycle = 0;
  int errors = 0;
  int lanes = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s (cycle %0d, time %0t)", text, cycle, $time);
  endfunction

  function automatic int section_first_record(input int section);
    return int'(section_table[section][127:96]);
  endfunction

  function automatic int section_end_record(input int section);
    return int'(section_table[section][127:96]) + int'(section_table[section][95:64]);
  endfunction

  function automatic string describe(input logic [47:0] value);
    return $sformatf("%012h (type %0d user %0d slots %0d index %0d delay %0d power %0d)", value,
                     value[47:45], value[44:43], value[42:36], value[35:32], value[31:24], value[23:0]);
  endfunction

  // Resets and sections
  bit judge_core = 1'b0;
  bit core_reset_on = 1'b0;
  longint reset_assert_cycle = 0;
  longint release_cycle = 0;
  int section_now = 0;
  int dropped_seen = 0;

  // Chip driver
  bit chips_started = 1'b0;
  int chip_slot = -1;
  int chip_index = -1;
  int chips_done_section = -1;
  longint segment_end_cycle [MaxSlots];

  function automatic logic [63:0] pattern(input int slot, input int chip);
    logic [31:0] hash;
    hash = (32'(slot) * 32'h9E37_79B1) ^ (32'(chip) * 32'h85EB_CA77);
    return {hash, hash ^ 32'h5A5A_C3C3};
  endfunction

  initial begin : chip_driver
    wait (loaded && chips_started);
    for (int section = 0; section < section_count; section++) begin
      int first;
      int count;
      first = int'(section_table[section][31:16]);
      count = int'(section_table[section][15:0]);

      // After a core reset: chips in reset and at the first two edges are ignored
      if (section > 0) begin
        while (!(section_now == section && cycle >= release_cycle + 2)) begin
          @(negedge clk);
          if (count > 0 && (!rst_n || section_now == section)) begin
            smp_valid = 1'b1;
            smp_sos = 1'b1;
            smp_sof = 1'b1;
            smp_data = pattern(section, int'(cycle));
          end else begin
            smp_valid = 1'b0;
            smp_sos = 1'b0;
            smp_sof = 1'b0;
          end
        end
      end else begin
        @(negedge clk);
      end

      for (int slot = first; slot < first + count && rst_n; slot++) begin
        int chips;
        int spacing;
        bit sof;
        bit random_spacing;
        int seg_start;
        int segment;
        int gap;
        chips = int'(slot_table[slot][127:112]);
        spacing = int'(slot_table[slot][111:96]);
        sof = slot_table[slot][88];
        random_spacing = slot_table[slot][89];
        seg_start = int'(slot_table[slot][87:72]);
        segment = int'(slot_table[slot][71:56]);
        gap = int'(slot_table[slot][55:24]);
        for (int chip = 0; chip < chips && rst_n; chip++) begin
          int space;
          smp_valid = 1'b1;
          smp_sos = (chip == 0);
          smp_sof = (chip == 0) && sof;
          if (segment != 16'hFFFF && chip >= seg_start && chip < seg_start + SegmentChips)
            smp_data = segment_words[segment * SegmentChips + chip - seg_start];
          else
            smp_data = pattern(slot, chip);
          @(negedge clk);
          chip_slot = slot;
          chip_index = chip;
          if (chip == seg_start + SegmentChips - 1) begin
            segment_end_cycle[slot] = cycle;
            if (verbose) $display("cycle %0d: slot %0d segment captured", cycle, slot);
          end
          smp_valid = 1'b0;
          smp_sos = 1'b0;
          smp_sof = 1'b0;
          space = random_spacing ? 1 + int'($urandom % spacing) : spacing;
          for (int idle = 1; idle < space && rst_n; idle++) @(negedge clk);
        end
        for (int idle = 0; idle < gap && rst_n; idle++) @(negedge clk);
      end
      smp_valid = 1'b0;
      smp_sos = 1'b0;
      smp_sof = 1'b0;
      chips_done_section = section;
    end
  end

  // Report port
  int ready_mode = 1;
  int ready_percent = 100;
  int record_index = 0;
  int record_section = 0;
  longint overrun_total [MaxSections];
  bit offered = 1'b0;
  logic [47:0] offered_data = '0;
  logic [2:0] previous_kind = 3'd7;
  logic [47:0] previous_record = '0;
  int previous_tag = -1;
  longint previous_take = 0;
  longint figure_user_cycles = 0;
  longint figure_window_cycles = 0;
  longint figure_pass_cycles = 0;
  longint records_checked = 0;
  longint last_valid_cycle = 0;
  bit verbose = 1'b0;

  function automatic void take(input logic [47:0] value);
    longint now;
    int tag;
    now = cycle + 1;
    if (verbose) $display("cycle %0d: record %s", now, describe(value));
    if (value[47:45] == 3'd4) begin
      if (value[44:24] != '0) fail($sformatf("overrun record with fields set: %s", describe(value)));
      overrun_total[record_section] += longint'(value[23:0]);
      return;
    end
    if (record_index >= section_end_record(record_section)) begin
      fail($sformatf("unexpected record %s after the %0d expected of section %0d", describe(value),
                     section_table[record_section][95:64], record_section));
      return;
    end
    if (value !== expected[record_index][47:0])
      fail($sformatf("record %0d: expected %s, got %s", record_index, describe(expected[record_index][47:0]),
                     describe(value)));
    records_checked++;

    // Figures at the port
    tag = int'(expected[record_index][63:48]) - 1;
    if (value[47:45] == 3'd3 && tag >= 0) begin
      if (previous_kind == 3'd3 && previous_tag == tag && now - previous_take > figure_user_cycles)
        figure_user_cycles = now - previous_take;
      if (now - segment_end_cycle[tag] > figure_window_cycles)
        figure_window_cycles = now - segment_end_cycle[tag];
    end
    if (value[47:45] == 3'd0 && previous_kind == 3'd0 && previous_record[44:43] == value[44:43]
        && previous_record[35:32] + 4'd1 == value[35:32] && ready_mode == 1
        && now - previous_take > figure_pass_cycles)
      figure_pass_cycles = now - previous_take;
    previous_kind = value[47:45];
    previous_record = value;
    previous_tag = tag;
    previous_take = now;
    record_index++;
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (loaded && record_section != section_now) begin
      record_section = section_now;
      record_index = section_first_record(section_now);
      previous_kind = 3'd7;
      offered = 1'b0;
    end
    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = ($urandom % 100) < ready_percent;
    endcase
    if (!rst_n || core_reset_on) ready = 1'b0;
    rpt_ready = ready;
    if (rpt_valid === 1'b1) last_valid_cycle = cycle;
    if (judge_core) begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) fail("rpt_valid unknown");
      if (!rst_n && cycle > reset_assert_cycle + 2 && rpt_valid === 1'b1) fail("rpt_valid high during core reset");
      if (offered && rst_n && !core_reset_on && (rpt_valid !== 1'b1 || rpt_data !== offered_data))
        fail($sformatf("offered record %s changed before it was taken", describe(offered_data)));
      offered = 1'b0;
      if (rpt_valid === 1'b1 && rst_n && !core_reset_on) begin
        if (ready) take(rpt_data);
        else begin
          offered = 1'b1;
          offered_data = rpt_data;
        end
      end
    end
  end

  // Ring logs and node monitor
  int ring_edges = 0;
  bit judge_ring = 1'b0;
  logic [8:0] ring_in_log [LogSize];
  logic [8:0] ring_out_log [LogSize];
  bit ring_reset_log [LogSize];
  int monitor_position = -1;
  bit monitor_served = 1'b0;
  bit monitor_idle = 1'b1;

  always @(posedge ring_clk) begin
    ring_in_log[ring_edges % LogSize] = {ring_in_frame, ring_in_data};
    ring_reset_log[ring_edges % LogSize] = ring_rst_n;
    ring_edges++;
  end

  function automatic bit node_in_reset(input int edge_index);
    if (edge_index < 2) return 1'b1;
    return !ring_reset_log[edge_index % LogSize] || !ring_reset_log[(edge_index - 1) % LogSize]
           || !ring_reset_log[(edge_index - 2) % LogSize];
  endfunction

  // Each output byte is checked against the input byte of the edge before: the
  // hop count rewritten, other bytes forwarded, idle after a reset until a
  // frame bit, and the response bytes of a served frame left to the request.
  always @(negedge ring_clk) begin
    int edge_index;
    logic [8:0] input_byte;
    logic [8:0] expect_byte;
    bit check;
    if (ring_edges > 0) begin
      edge_index = ring_edges - 1;
      ring_out_log[edge_index % LogSize] = {ring_out_frame, ring_out_data};
      if (edge_index >= 3) begin
        input_byte = ring_in_log[(edge_index - 1) % LogSize];
        check = 1'b1;
        expect_byte = 9'h000;
        if (node_in_reset(edge_index - 1)) begin
          monitor_idle = 1'b1;
          monitor_position = -1;
        end else if (input_byte[8]) begin
          monitor_idle = 1'b0;
          monitor_position = 0;
          monitor_served = (input_byte[7:0] == 8'h00);
          expect_byte = {1'b1, (input_byte[7:0] == 8'h00 || input_byte[7:0] == 8'hFF) ? 8'hFF
                                : input_byte[7:0] - 8'd1};
        end else if (monitor_position >= 0 && monitor_position < 24) begin
          monitor_position++;
          if (monitor_served && monitor_position >= 19) expect_byte = {1'b0, ring_out_data};
          else expect_byte = input_byte;
        end else begin
          monitor_position = -1;
          expect_byte = monitor_idle ? 9'h000 : input_byte;
        end
        if (!ring_reset_log[edge_index % LogSize]) begin
          expect_byte = 9'h000;
          // The first edge in reset clears the port registers; judged from the next one
          check = ring_reset_log[(edge_index - 1) % LogSize] == 1'b0;
        end
        if (judge_ring && check && {ring_out_frame, ring_out_data} !== expect_byte)
          fail($sformatf("ring_out %0d:%02h at ring edge %0d, expected %0d:%02h", ring_out_frame, ring_out_data,
                         edge_index, expect_byte[8], expect_byte[7:0]));
      end
    end
  end

  // Ring master
  function automatic logic [7:0] crc8(input frame_t bytes, input int first, input int last);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = first; i <= last; i++) begin
      crc = crc ^ bytes[i];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic frame_t build_frame(input logic [7:0] hop, input logic [7:0] command,
                                         input logic [15:0] address, input logic [31:0] data,
                                         input bit bad_check);
    frame_t bytes;
    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    bytes[8] = crc8(bytes, 1, 7) ^ (bad_check ? 8'h5A : 8'h00);
    for (int i = 9; i <= 18; i++) bytes[i] = 8'h90 + 8'(i);
    bytes[19] = 8'hEE;
    for (int i = 20; i <= 23; i++) bytes[i] = 8'hD0 + 8'(i);
    bytes[24] = crc8(bytes, 1, 23);
    return bytes;
  endfunction

  task automatic ring_put(input logic frame, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_put(1'b0, 8'h00);
  endtask

  int frame_first_edge = -1;

  // Sends the first `count` bytes of a frame; first_edge is the ring edge that samples byte 0
  task automatic send_bytes(input frame_t bytes, input int count, output int first_edge);
    first_edge = 0;
    for (int i = 0; i < count; i++) begin
      ring_put(i == 0, bytes[i]);
      if (i == 0) begin
        first_edge = ring_edges;
        frame_first_edge = ring_edges;
      end
    end
  endtask

  task automatic collect(input int first_edge, output frame_t bytes);
    while (ring_edges < first_edge + 28) @(negedge ring_clk);
    for (int j = 0; j < 25; j++) begin
      logic [8:0] entry;
      entry = ring_out_log[(first_edge + 1 + j) % LogSize];
      bytes[j] = entry[7:0];
      if (entry[8] !== (j == 0)) fail($sformatf("ring frame bit %0d on byte %0d of a returned frame", entry[8], j));
    end
  endtask

  // One frame out and back; checks forwarding or the served response
  task automatic ring_request(input frame_t request, output logic [7:0] status, output logic [31:0] read_data,
                              output frame_t response);
    int first_edge;
    send_bytes(request, 25, first_edge);
    ring_put(1'b0, 8'h00);
    collect(first_edge, response);
    for (int i = 1; i <= 18; i++)
      if (response[i] !== request[i]) fail($sformatf("ring byte %0d changed: sent %02h, got %02h", i, request[i], response[i]));
    if (request[0] == 8'h00) begin
      if (response[0] !== 8'hFF) fail($sformatf("served frame leaves with hop count %02h", response[0]));
      if (response[24] !== crc8(response, 1, 23)) fail("response check byte wrong");
    end else begin
      if (response[0] !== (request[0] == 8'hFF ? 8'hFF : request[0] - 8'd1))
        fail($sformatf("hop count %02h forwarded as %02h", request[0], response[0]));
      for (int i = 19; i <= 24; i++)
        if (response[i] !== request[i]) fail($sformatf("forwarded byte %0d changed", i));
    end
    status = response[19];
    read_data = {response[20], response[21], response[22], response[23]};
  endtask

  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    frame_t response;
    ring_request(build_frame(8'h00, command, address, data, 1'b0), status, read_data, response);
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] want,
                             input bit retry);
    logic [7:0] status;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(CommandWrite, address, data, status, read_data);
      if (!(retry && status == StatusNotReady)) break;
      ring_idle(10);
    end
    if (status !== want) fail($sformatf("write %04h = %08h: status %02h, expected %02h", address, data, status, want));
    else if (read_data !== '0) fail($sformatf("write %04h returned data %08h", address, read_data));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input logic [7:0] want_status, input bit retry);
    logic [7:0] status;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(CommandRead, address, 32'h0, status, read_data);
      if (!(retry && status == StatusNotReady)) break;
      ring_idle(10);
    end
    if (status !== want_status) fail($sformatf("read %04h: status %02h, expected %02h", address, status, want_status));
    else if (status == StatusOk && (read_data & mask) !== (want & mask))
      fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", address, read_data, want, mask));
    else if (status != StatusOk && read_data !== '0)
      fail($sformatf("read %04h refused with status %02h returned data %08h", address, status, read_data));
  endtask

  task automatic read_id();
    logic [7:0] status;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(CommandRead, 16'h0000, 32'h0, status, read_data);
      if (status != StatusNotReady) break;
      ring_idle(10);
    end
    if (status !== StatusOk || read_data[31:16] !== 16'h4D50 || read_data[7:0] !== 8'h01
        || !(read_data[15:8] inside {8'd8, 8'd16, 8'd32})) begin
      fail($sformatf("ID read %08h, status %02h", read_data, status));
    end else if (lanes == 0) begin
      lanes = int'(read_data[15:8]);
      if (lanes < int'(header[1]))
        fail($sformatf("the cases allow for %0d lanes or more, the build has %0d: run model/gen_cases.py --lanes %0d",
                       header[1], lanes, lanes));
    end else if (lanes != int'(read_data[15:8])) fail("ID changed");
  endtask

  task automatic forward_chain(input logic [15:0] address, input logic [31:0] data, input logic [7:0] hop);
    frame_t request;
    frame_t response;
    logic [7:0] status;
    logic [31:0] read_data;
    int passes;
    request = build_frame(hop, CommandWrite, address, data, 1'b0);
    passes = 0;
    while (1) begin
      ring_request(request, status, read_data, response);
      passes++;
      if (request[0] == 8'h00) break;
      // The frame comes back as the next node would send it, and goes round again
      request = response;
      if (passes > 8) break;
    end
    if (passes != int'(hop) + 1) fail($sformatf("hop count %0d served after %0d passes", hop, passes));
    if (status !== StatusOk) fail($sformatf("forwarded write served with status %02h", status));
  endtask

  task automatic cut_frame(input logic [15:0] address, input logic [31:0] data, input int count, input int idles);
    frame_t request;
    frame_t padded;
    int first_edge;
    request = build_frame(8'h00, CommandWrite, address, data, 1'b0);
    padded = request;
    for (int i = count; i < 25; i++) padded[i] = 8'h00;
    if (crc8(padded, 1, 7) == 8'h00) fail("cut frame test data: idle bytes would pass the check");
    send_bytes(request, count, first_edge);
    ring_idle(idles);
  endtask

  task automatic abort_frame(input logic [15:0] address, input logic [31:0] data, input int count,
                             input logic [31:0] want);
    frame_t request;
    int first_edge;
    request = build_frame(8'h00, CommandWrite, address, data, 1'b0);
    send_bytes(request, count, first_edge);
    check_read(address, want, want == 32'hFFFF_FFFF ? 32'h0 : 32'hFFFF_FFFF, StatusOk, 1'b0);
  endtask

  // Ring reset after byte `count`, held for `hold` ring cycles while the
  // upstream node goes on with the frame; the next frame bit comes at the
  // third edge after the release. With early_frame, the bytes at the first
  // two edges carry frame bits, which the node must ignore until it has left
  // reset at the second edge.
  task automatic ring_reset_cut(input logic [15:0] address, input logic [31:0] data, input int count,
                                input int hold, input logic [31:0] want, input bit early_frame);
    frame_t request;
    int first_edge;
    int next;
    request = build_frame(8'h00, CommandWrite, address, data, 1'b0);
    send_bytes(request, count + 1, first_edge);
    begin
      logic [8:0] held;
      held = {ring_out_frame, ring_out_data};
      ring_rst_n = 1'b0;
      #0.5;
      if ({ring_out_frame, ring_out_data} !== held) fail("ring output changed in mid-cycle at a ring reset");
    end
    next = count + 1;
    for (int i = 0; i < hold; i++) begin
      if (early_frame && i == hold - 1) ring_put(1'b1, 8'h00);
      else ring_put(1'b0, next < 25 ? request[next] : 8'h00);
      next++;
    end
    ring_rst_n = 1'b1;
    ring_put(early_frame, early_frame ? 8'h00 : (next < 25 ? request[next] : 8'h00));
    // Served from the third edge; NOT_READY until the reset is confirmed across the crossing
    check_read(address, want, 32'hFFFF_FFFF, StatusOk, 1'b1);
  endtask

  // The port registers take the reset at the next edge, never in mid-cycle
  task automatic assert_core_reset();
    logic [48:0] held;
    held = {rpt_valid, rpt_data};
    core_reset_on = 1'b1;
    rst_n = 1'b0;
    reset_assert_cycle = cycle;
    #0.5;
    if ({rpt_valid, rpt_data} !== held) fail("report port changed in mid-cycle at a core reset");
  endtask

  task automatic start_core_reset();
    @(negedge clk);
    assert_core_reset();
  endtask

  task automatic end_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    section_now++;
    core_reset_on = 1'b0;
  endtask

  // Core reset after byte `count` of a pending read, released `after` ring cycles after the frame
  task automatic core_reset_pending(input logic [15:0] address, input int count, input int after,
                                    input logic [7:0] want);
    frame_t request;
    frame_t response;
    int first_edge;
    request = build_frame(8'h00, CommandRead, address, 32'h0, 1'b0);
    send_bytes(request, count + 1, first_edge);
    start_core_reset();
    for (int i = count + 1; i < 25; i++) ring_put(1'b0, request[i]);
    ring_put(1'b0, 8'h00);
    collect(first_edge, response);
    if (response[19] !== want) fail($sformatf("frame during core reset: status %02h, expected %02h", response[19], want));
    begin
      // The node's own faults come before NOT_READY
      logic [7:0] status;
      logic [31:0] read_data;
      ring_request(build_frame(8'h00, 8'h03, address, 32'h0, 1'b0), status, read_data, response);
      if (status !== 8'h04) fail($sformatf("unknown command during core reset: status %02h", status));
      ring_request(build_frame(8'h00, CommandRead, address, 32'h0, 1'b1), status, read_data, response);
      if (status !== 8'h03) fail($sformatf("bad check byte during core reset: status %02h", status));
    end
    ring_idle(after);
    end_core_reset();
  endtask

  // A core reset of four clk cycles placed just after ring edge `edge_after`
  // counted from the edge that samples the request check byte, so that it
  // falls between two ring_clk edges.
  task automatic short_reset(input logic [15:0] address, input logic [31:0] data, input int edge_after);
    frame_t request;
    frame_t response;
    logic [7:0] status;
    logic [31:0] read_data;
    request = build_frame(8'h00, CommandWrite, address, data, 1'b0);
    frame_first_edge = -1;
    fork
      ring_request(request, status, read_data, response);
      begin
        realtime now;
        realtime next_rise;
        realtime assert_at;
        wait (frame_first_edge >= 0);
        wait (ring_edges == frame_first_edge + 8 + edge_after + 1);
        now = $realtime;
        next_rise = last_clk_rise + clk_period;
        while (next_rise <= now) next_rise = next_rise + clk_period;
        assert_at = now + 0.5;
        if (next_rise - assert_at < 1.5 || assert_at - (next_rise - clk_period) < 1.5) assert_at = next_rise + 1.5;
        #(assert_at - now);
        assert_core_reset();
        #(4 * clk_period - 0.5);
        rst_n = 1'b1;
        release_cycle = cycle;
        section_now++;
        core_reset_on = 1'b0;
      end
    join
    if (!(status inside {StatusOk, StatusDropped, StatusNotReady}))
      fail($sformatf("write with a short core reset after edge %0d: status %02h", edge_after, status));
    if (status == StatusDropped) dropped_seen++;
    $display("short core reset after check edge %0d: status %02h", edge_after, status);
    ring_idle(4);
  endtask

  // Director
  task automatic load_case();
    string directory;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    directory = {"tests/cases/", test_name, "/"};
    $readmemh({directory, "header.hex"}, header);
    if (header[0] !== 32'h4D50_5301) begin
      $display("BENCH FAIL case %s not found or unreadable", test_name);
      $finish;
    end
    $readmemh({directory, "slots.hex"}, slot_table);
    $readmemh({directory, "segments.hex"}, segment_words);
    $readmemh({directory, "records.hex"}, expected);
    $readmemh({directory, "sections.hex"}, section_table);
    $readmemh({directory, "script.hex"}, script);
    $readmemh({directory, "tail.hex"}, tail_values);
    slot_count = int'(header[2]);
    record_count = int'(header[3]);
    section_count = int'(header[5]);
    print_figures = header[6][0];
    watchdog_limit = longint'(header[7]);
    if (slot_count > MaxSlots || record_count > MaxRecords || int'(header[4]) > MaxScript
        || section_count > MaxSections || int'(header[8]) > MaxSegments) begin
      $display("BENCH FAIL case %s exceeds the testbench's tables", test_name);
      $finish;
    end
    for (int s = 0; s < MaxSections; s++) overrun_total[s] = 0;
    for (int s = 0; s < MaxSlots; s++) segment_end_cycle[s] = 0;
  endtask

  task automatic finish_run();
    for (int s = 0; s < section_count; s++) begin
      longint drops;
      drops = longint'(section_table[s][63:32]);
      if (s == section_now ? overrun_total[s] != drops : overrun_total[s] > drops)
        fail($sformatf("section %0d: overrun records count %0d drops, expected %0d", s, overrun_total[s], drops));
    end
    $display("test %s: %0d records checked, %0d segments reported dropped, %0d cycles", test_name, records_checked,
             overrun_total[section_now], cycle);
    if (print_figures) begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE user_cycles %0d", figure_user_cycles);
      $display("FIGURE window_cycles %0d", figure_window_cycles);
      $display("FIGURE pass_cycles %0d", figure_pass_cycles);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  int script_row = 0;

  always @(posedge clk) begin
    if (loaded && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, script row %0d", cycle, script_row));
      finish_run();
    end
  end

  initial begin : director
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    load_case();

    // Both resets, asserted before the first clock edge; both clocks run.
    // An edge on the reset pins is given so that no reset depends on a
    // simulator's treatment of a level that is low from time zero.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_assert_cycle = cycle;
    repeat (4) @(negedge clk);
    judge_core = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (3) @(negedge ring_clk);
    judge_ring = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(4);
    loaded = 1'b1;

    for (script_row = 0; script_row < MaxScript; script_row++) begin
      logic [127:0] row;
      logic [7:0] op;
      logic [7:0] status;
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [31:0] d;
      logic [31:0] e;
      row = script[script_row];
      op = row[127:120];
      status = row[119:112];
      a = row[111:96];
      b = row[95:80];
      c = row[79:64];
      d = row[63:32];
      e = row[31:0];
      if (op == OpEnd) break;
      case (op)
        OpWaitChip: while (!(chip_slot > int'(a) || (chip_slot == int'(a) && chip_index >= int'(b)))) @(negedge clk);
        OpWaitRecords: while (!(record_section == section_now && record_index >= section_first_record(section_now) + int'(d)))
          @(negedge clk);
        OpWaitCycles: repeat (d) @(negedge clk);
        OpStartChips: chips_started = 1'b1;
        OpWaitSection: begin
          while (!(chips_done_section >= section_now && record_section == section_now
                   && record_index >= section_end_record(section_now))) @(negedge clk);
        end
        OpWaitQuiet: begin
          longint since;
          since = cycle;
          while (cycle - (last_valid_cycle > since ? last_valid_cycle : since) < longint'(d)) @(negedge clk);
        end
        OpWrite: check_write(a, d, status, 1'b0);
        OpWriteRetry: check_write(a, d, status, 1'b1);
        OpRead: check_read(a, d, e, status, 1'b0);
        OpReadRetry: check_read(a, d, e, status, 1'b1);
        OpTailLoad: for (int i = 0; i < 256; i++) check_write(16'h0100 + 16'(i), {16'h0, tail_values[i]}, StatusOk, 1'b0);
        OpTailCheck: for (int i = 0; i < 256; i++) check_read(16'h0100 + 16'(i), {16'h0, tail_values[i]}, 32'hFFFF_FFFF, StatusOk, 1'b0);
        OpReadId: read_id();
        OpRawFrame: begin
          frame_t response;
          logic [7:0] got;
          logic [31:0] read_data;
          ring_request(build_frame(c[7:0], b[7:0], a, d, e[0]), got, read_data, response);
          if (c[7:0] == 8'h00 && got !== status)
            fail($sformatf("frame command %02h address %04h: status %02h, expected %02h", b[7:0], a, got, status));
          if (c[7:0] == 8'h00 && got != StatusOk && read_data !== '0)
            fail($sformatf("frame with status %02h returned data %08h", got, read_data));
        end
        OpForwardChain: forward_chain(a, d, c[7:0]);
        OpCutFrame: cut_frame(a, d, int'(b), int'(e));
        OpAbortFrame: abort_frame(a, d, int'(b), e);
        OpJunk: begin
          for (int i = 0; i < int'(e); i++) ring_put(1'b0, 8'h3C ^ 8'(i * 7));
          ring_idle(2);
        end
        OpReady: begin
          if (verbose) $display("cycle %0d: rpt_ready mode %0d", cycle, a);
          ready_mode = int'(a);
          ready_percent = int'(b);
        end
        OpCoreReset: core_reset_pending(a, int'(b), int'(c), status);
        OpShortReset: short_reset(a, d, int'(b));
        OpCheckDropped: if (dropped_seen == 0) fail("no short core reset caught a pending request (no DROPPED status)");
        OpRingReset: ring_reset_cut(a, d, int'(b), int'(c), e, status[0]);
        default: fail($sformatf("unknown script operation %02h", op));
      endcase
    end

    // Everything expected has come, and nothing more within a quiet time
    while (!((chips_done_section >= section_now || section_table[section_now][15:0] == 0)
             && record_section == section_now && record_index >= section_end_record(section_now))) @(negedge clk);
    repeat (QuietCycles) @(negedge clk);
    finish_run();
  end

endmodule
