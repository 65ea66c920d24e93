// Clipped-hypothesis count of the cancel unit, from no hypothesis to all 256
`timescale 1ns/1ps

module cancel_clip_tb;

  import mps_pkg::*;

  localparam real ClkPeriod = 8.68;
  localparam logic [23:0] Clipped = 24'hFF_FFFF;
  localparam int Slots = 33;
  localparam int MaxRecords = 300;
  localparam int Watchdog = 20000;

  logic clk = 1'b0;

  initial forever #(ClkPeriod / 2.0) clk = ~clk;

  // Cancel unit
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [1:0] user = 2'd0;
  logic sum_copy = 1'b0;
  logic [6:0] slots = 7'd0;
  logic dump_enable = 1'b0;
  logic [23:0] threshold = 24'd0;
  logic busy;
  logic done;
  logic read_valid;
  logic read_copy;
  logic [7:0] read_hypothesis;
  logic write_valid;
  logic write_copy;
  logic [7:0] write_hypothesis;
  logic [23:0] write_data;
  logic [23:0] read_data = '0;
  logic [2:0] record_count;
  logic record_push;
  record_t record;
  logic dumping;
  logic host_tail_valid = 1'b0;
  logic host_tail_write = 1'b0;
  logic [7:0] host_tail_address = '0;
  logic [15:0] host_tail_data = '0;
  logic tail_men;
  logic tail_wen;
  logic tail_ren;
  logic [7:0] tail_addr;
  logic [15:0] tail_din;
  logic [15:0] tail_dout;

  mps_cancel dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .user              (user),
    .sum_copy          (sum_copy),
    .slots             (slots),
    .dump_enable       (dump_enable),
    .threshold         (threshold),
    .busy              (busy),
    .done              (done),
    .read_valid        (read_valid),
    .read_copy         (read_copy),
    .read_hypothesis   (read_hypothesis),
    .write_valid       (write_valid),
    .write_copy        (write_copy),
    .write_hypothesis  (write_hypothesis),
    .write_data        (write_data),
    .read_data         (read_data),
    .record_count      (record_count),
    .record_push       (record_push),
    .record            (record),
    .dumping           (dumping),
    .host_tail_valid   (host_tail_valid),
    .host_tail_write   (host_tail_write),
    .host_tail_address (host_tail_address),
    .host_tail_data    (host_tail_data),
    .tail_men          (tail_men),
    .tail_wen          (tail_wen),
    .tail_ren          (tail_ren),
    .tail_addr         (tail_addr),
    .tail_din          (tail_din),
    .tail_dout         (tail_dout)
  );

  mps_sram_256x16 u_tail (
    .clk     (clk),
    .scan_en (1'b0),
    .men     (tail_men),
    .wen     (tail_wen),
    .ren     (tail_ren),
    .addr    (tail_addr),
    .din     (tail_din),
    .dout    (tail_dout)
  );

  // Profile copies with the power unit's timing: a request reaches the macro
  // at the second edge, and read data is registered at the third.
  logic [23:0] profile [2][256];
  logic macro_read = 1'b0;
  logic macro_read_copy;
  logic [7:0] macro_read_hypothesis;
  logic macro_write = 1'b0;
  logic macro_write_copy;
  logic [7:0] macro_write_hypothesis;
  logic [23:0] macro_write_data;
  logic [23:0] macro_dout;
  logic read_done = 1'b0;

  always_ff @(posedge clk) begin
    macro_read <= read_valid;
    macro_read_copy <= read_copy;
    macro_read_hypothesis <= read_hypothesis;
    macro_write <= write_valid;
    macro_write_copy <= write_copy;
    macro_write_hypothesis <= write_hypothesis;
    macro_write_data <= write_data;
    if (macro_write) profile[macro_write_copy][macro_write_hypothesis] <= macro_write_data;
    if (macro_read) macro_dout <= profile[macro_read_copy][macro_read_hypothesis];
    read_done <= macro_read;
    if (read_done) read_data <= macro_dout;
  end

  // Report queue, drained at random so that the dump, the paths and the
  // search end also wait for room
  int queue_level = 0;
  bit drain = 1'b1;

  assign record_count = 3'(queue_level);

  always_ff @(posedge clk) begin
    drain <= ($urandom % 100) < 40;
    queue_level <= queue_level + int'(record_push) - int'(queue_level > 0 && drain);
  end

  // Records
  logic [47:0] expected [MaxRecords];
  int expected_count = 0;
  int taken = 0;
  int errors = 0;
  int ends = 0;
  logic [47:0] last_end = '0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("CANCEL CLIP FAIL %s (time %0t)", text, $time);
  endfunction

  function automatic string describe(input logic [47:0] value);
    return $sformatf("%012h (type %0d user %0d slots %0d index %0d delay %0d power %0d)", value,
                     value[47:45], value[44:43], value[42:36], value[35:32], value[31:24], value[23:0]);
  endfunction

  function automatic void expect_record(input logic [2:0] kind, input logic [3:0] index, input logic [7:0] delay,
                                        input logic [23:0] power);
    expected[expected_count] = {kind, user, slots, index, delay, power};
    expected_count++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && record_push) begin
      if (queue_level >= RECORD_DEPTH) fail("record pushed into a full queue");
      if (taken >= expected_count) fail($sformatf("unexpected record %s", describe(record)));
      else if (record !== expected[taken]) fail($sformatf("record %0d: expected %s, got %s", taken,
                                                        describe(expected[taken]), describe(record)));
      if (done !== (record.kind == RECORD_SEARCH_END)) fail($sformatf("done %b with record %s", done, describe(record)));
      if (record.kind == RECORD_SEARCH_END) begin
        ends++;
        last_end = record;
      end
      taken++;
    end
  end

  // Tail entry 129 (offset +1) is 0, so that a clipped hypothesis just
  // after the peak keeps 2^24 - 1 through pass 1
  logic [15:0] tail [256];

  initial begin
    for (int d = 0; d < 256; d++) tail[d] = 16'h0100 + 16'((d * 37) & 16'h3F);
    tail[126] = 16'h0600;
    tail[127] = 16'h4000;
    tail[128] = 16'hFFFF;
    tail[129] = 16'h0000;
    tail[130] = 16'h0500;
  end

  // Reference search, as in the reference model, on the copy that the job names
  task automatic predict();
    logic [23:0] values [256];
    logic [23:0] power;
    longint cancel;
    bit stop;
    int clipped;
    int paths;
    int peak;
    int offset;
    expected_count = 0;
    taken = 0;
    clipped = 0;
    for (int h = 0; h < 256; h++) begin
      values[h] = profile[sum_copy][h];
      if (values[h] == Clipped) clipped++;
    end

    // Dump
    if (slots != 7'd0 && dump_enable) begin
      for (int h = 0; h < 256; h++) expect_record(RECORD_PROFILE, 4'd0, 8'(h), values[h]);
    end

    // Passes
    paths = 0;
    stop = (slots == 7'd0);
    while (!stop && paths < MAX_PATHS) begin
      peak = 0;
      for (int h = 1; h < 256; h++) if (values[h] > values[peak]) peak = h;
      power = values[peak];
      stop = (power < threshold) || (power == 24'd0);
      if (!stop) begin
        expect_record(RECORD_PATH, 4'(paths), 8'(peak), power);
        paths++;
        for (int h = 0; h < 256; h++) begin
          offset = h - peak;
          if (offset >= -128 && offset <= 127) begin
            cancel = (longint'(power) * longint'(tail[offset + 128])) >> 16;
            values[h] = (longint'(values[h]) > cancel) ? 24'(longint'(values[h]) - cancel) : 24'd0;
          end
        end
      end
    end

    // A search with no segment sends its end record alone, with a count of 0
    if (slots == 7'd0) clipped = 0;
    expect_record(RECORD_SEARCH_END, 4'(paths), 8'd0, 24'(clipped));
  endtask

  // One search: hypotheses below `count` clipped, the next one at 2^24 - 2
  // and the rest lower. The other copy is clipped everywhere, so that a read
  // of the wrong copy shows.
  task automatic search(input string name, input int count, input bit dump, input bit copy, input int job_slots);
    int cycles;
    for (int h = 0; h < 256; h++) begin
      profile[copy][h] = (h < count) ? Clipped : Clipped - 24'd1 - 24'((h - count) * 4099);
      profile[!copy][h] = Clipped;
    end
    sum_copy = copy;
    dump_enable = dump;
    slots = 7'(job_slots);
    user = 2'(count % 4);
    predict();

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (busy && cycles < Watchdog) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) fail($sformatf("%s: still busy after %0d cycles", name, Watchdog));
    if (taken != expected_count) fail($sformatf("%s: %0d records of %0d", name, taken, expected_count));
    $display("%s: %0d records in %0d cycles, search end %s", name, taken, cycles, describe(last_end));
    repeat (5) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Tail load through the register file's port
    for (int d = 0; d < 256; d++) begin
      host_tail_valid = 1'b1;
      host_tail_write = 1'b1;
      host_tail_address = 8'(d);
      host_tail_data = tail[d];
      @(negedge clk);
    end
    host_tail_valid = 1'b0;
    host_tail_write = 1'b0;
    repeat (4) @(negedge clk);

    // Counts
    search("256 clipped", 256, 1'b0, 1'b0, Slots);
    search("256 clipped, dump", 256, 1'b1, 1'b1, Slots);
    search("255 clipped", 255, 1'b0, 1'b1, Slots);
    search("255 clipped, dump", 255, 1'b1, 1'b0, Slots);
    search("1 clipped", 1, 1'b0, 1'b0, Slots);
    search("1 clipped, dump", 1, 1'b1, 1'b1, Slots);
    search("0 clipped", 0, 1'b0, 1'b1, Slots);
    search("0 clipped, dump", 0, 1'b1, 1'b0, Slots);

    // A search with no segment right after 256 clipped must send 0
    search("256 clipped again", 256, 1'b1, 1'b0, Slots);
    search("no segment", 256, 1'b1, 1'b0, 0);

    if (ends != 10) fail($sformatf("%0d search end records, expected 10", ends));
    if (errors == 0) $display("CANCEL CLIP PASS");
    else $display("CANCEL CLIP FAIL %0d errors", errors);
    $finish;
  end

endmodule
