// Power unit and the profile memory registers.
// Both lanes of a pair are taken in the cycle after the pair's last chip,
// rounded to 10 bits and queued. One lane a cycle is then squared, summed over
// I, Q and both antennas and accumulated into the user's profile: the first
// segment of a window writes copy A, later ones read one copy and write the
// other. The cancel unit drives the same memory registers during a search.
module mps_power
  import mps_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // lane sums and the round they belong to
  input  logic                              code_end,
  input  logic [LANES-1:0][3:0][16:0]       lane_sums,
  input  logic [PAIRS-1:0]                  pair_restart,
  input  logic [1:0]                        round_user,
  input  logic [ROUND_BITS-1:0]             round_index,
  input  logic                              round_first,
  input  logic                              round_copy,
  output logic                              busy,

  // profile requests of the cancel unit
  input  logic                              search_busy,
  input  logic [1:0]                        search_user,
  input  logic                              search_read_valid,
  input  logic                              search_read_copy,
  input  logic [7:0]                        search_read_hypothesis,
  input  logic                              search_write_valid,
  input  logic                              search_write_copy,
  input  logic [7:0]                        search_write_hypothesis,
  input  logic [23:0]                       search_write_data,
  output logic [23:0]                       read_data,

  // profile memories: users 0 and 1 copy A and B, then users 2 and 3
  output logic [3:0]                        prof_men,
  output logic [3:0]                        prof_wen,
  output logic [3:0]                        prof_ren,
  output logic [3:0][8:0]                   prof_addr,
  output logic [3:0][31:0]                  prof_din,
  input  logic [3:0][31:0]                  prof_dout
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int QUEUE_BITS = $clog2(POWER_QUEUE_DEPTH + 1);
  localparam int PAIR_SUM_BITS = 2 * 4 * 17;
  localparam int PAIR_ROUNDED_BITS = 2 * 4 * 10;

  typedef logic signed [9:0] rounded_t;

  logic                                     gclk;

  // round tags, latched when pair 0 finishes
  logic [1:0]                               tag_user;
  logic [ROUND_BITS-1:0]                    tag_round;
  logic                                     tag_first;
  logic                                     tag_copy;

  // pair queue; a pair is eight values, lane then I0, Q0, I1, Q1
  logic [PAIRS-1:0]                         take_pair;
  logic [PAIRS*PAIR_SUM_BITS-1:0]           lane_bits;
  logic [PAIR_SUM_BITS-1:0]                 pair_sums;
  logic [PAIR_ROUNDED_BITS-1:0]             pair_rounded;
  logic [PAIR_ROUNDED_BITS-1:0]             queue [POWER_QUEUE_DEPTH];
  logic [PAIR_ROUNDED_BITS-1:0]             queue_head;
  logic [QUEUE_BITS-1:0]                    queue_write;
  logic [QUEUE_BITS-1:0]                    queue_read;
  logic [QUEUE_BITS-1:0]                    queue_count;
  logic                                     queue_push;
  logic                                     queue_pop;
  logic                                     lane_read;
  logic [LANE_BITS-1:0]                     lane_count;

  // lane pipeline
  logic [3:0][9:0]                          lane_value;
  logic                                     lane_valid;
  logic [7:0]                               lane_hypothesis;
  logic [3:0][18:0]                         square;
  logic                                     square_valid;
  logic [7:0]                               square_hypothesis;
  logic [18:0]                              power_sum;
  logic                                     sum_valid;
  logic [7:0]                               sum_hypothesis;
  logic [24:0]                              accumulated;

  // memory requests
  logic [1:0]                               request_user;
  logic                                     request_read_valid;
  logic                                     request_read_copy;
  logic [7:0]                               request_read_hypothesis;
  logic                                     request_write_valid;
  logic                                     request_write_copy;
  logic [7:0]                               request_write_hypothesis;
  logic [23:0]                              request_write_data;
  logic [3:0]                               read_hit;
  logic [3:0]                               write_hit;
  logic [3:0][23:0]                         prof_data;
  logic [5:0]                               read_select;
  logic [31:0]                              read_word;
  logic [PAIRS-1:0]                         pair_unread;

  // the low 19 bits of the product hold every square up to 512 x 512
  function automatic logic [18:0] square_of(input logic signed [9:0] value);
    logic signed [18:0] product;
    product = value * value;
    return product;
  endfunction

  // (x + 64) >> 7 of a 17-bit sum is at least -512, so only the upper bound
  // of [-512, 511] needs a clamp
  function automatic rounded_t round_sum(input logic signed [16:0] value);
    logic signed [17:0] biased;
    logic signed [10:0] shifted;
    biased = 18'(value) + 18'sd64;
    shifted = 11'(biased >>> 7);
    if (shifted > 11'sd511) begin
      return 10'sd511;
    end else begin
      return 10'(shifted);
    end
  endfunction

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign busy = code_end | (|take_pair) | (queue_count != '0) | lane_valid | square_valid | sum_valid;

  // take pair k in the cycle after its last chip, then round
  assign lane_bits = lane_sums;

  always_comb begin
    pair_sums = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (take_pair[k]) begin
        pair_sums = pair_sums | lane_bits[PAIR_SUM_BITS * k +: PAIR_SUM_BITS];
      end
    end
    for (int value = 0; value < 8; value++) begin
      pair_rounded[10 * value +: 10] = round_sum(pair_sums[17 * value +: 17]);
    end
  end

  assign queue_push = |take_pair;
  assign lane_read = (queue_count != '0);
  assign queue_pop = lane_read & lane_count[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      take_pair <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      lane_count <= '0;
      lane_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      take_pair <= {take_pair[PAIRS-2:0], code_end};
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_BITS'(POWER_QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(POWER_QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_BITS'(queue_push) - QUEUE_BITS'(queue_pop);
      if (lane_read) begin
        lane_count <= lane_count + 1'b1;
      end
      lane_valid <= lane_read;
      square_valid <= lane_valid;
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (code_end) begin
      tag_user <= round_user;
      tag_round <= round_index;
      tag_first <= round_first;
      tag_copy <= round_copy;
    end
    if (queue_push) begin
      queue[queue_write] <= pair_rounded;
    end
  end

  // one lane a cycle: square, then sum
  assign queue_head = queue[queue_read];

  always_ff @(posedge gclk) begin
    lane_value <= lane_count[0] ? queue_head[PAIR_ROUNDED_BITS-1:PAIR_ROUNDED_BITS/2] : queue_head[PAIR_ROUNDED_BITS/2-1:0];
    lane_hypothesis <= {tag_round, lane_count};
    for (int part = 0; part < 4; part++) begin
      square[part] <= square_of(lane_value[part]);
    end
    square_hypothesis <= lane_hypothesis;
    power_sum <= square[0] + square[1] + square[2] + square[3];
    sum_hypothesis <= square_hypothesis;
  end

  // accumulate, saturating at 2^24 - 1
  assign accumulated = {1'b0, read_data} + {6'd0, power_sum};

  // memory requests: the power unit and the cancel unit never overlap
  always_comb begin
    if (search_busy) begin
      request_user = search_user;
      request_read_valid = search_read_valid;
      request_read_copy = search_read_copy;
      request_read_hypothesis = search_read_hypothesis;
      request_write_valid = search_write_valid;
      request_write_copy = search_write_copy;
      request_write_hypothesis = search_write_hypothesis;
      request_write_data = search_write_data;
    end else begin
      request_user = tag_user;
      request_read_valid = lane_read & ~tag_first;
      request_read_copy = ~tag_copy;
      request_read_hypothesis = {tag_round, lane_count};
      request_write_valid = sum_valid;
      request_write_copy = tag_copy;
      request_write_hypothesis = sum_hypothesis;
      if (tag_first) begin
        request_write_data = {5'd0, power_sum};
      end else if (accumulated[24]) begin
        request_write_data = '1;
      end else begin
        request_write_data = accumulated[23:0];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign read_hit[m] = request_read_valid & (request_user[1] == m[1]) & (request_read_copy == m[0]);
    assign write_hit[m] = request_write_valid & (request_user[1] == m[1]) & (request_write_copy == m[0]);
    assign prof_din[m] = {8'd0, prof_data[m]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prof_men[m] <= 1'b0;
        prof_wen[m] <= 1'b0;
        prof_ren[m] <= 1'b0;
      end else begin
        prof_men[m] <= read_hit[m] | write_hit[m];
        prof_wen[m] <= write_hit[m];
        prof_ren[m] <= read_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      prof_addr[m] <= write_hit[m] ? {request_user[0], request_write_hypothesis} : {request_user[0], request_read_hypothesis};
      prof_data[m] <= request_write_data;
    end
  end

  // read data of the macro read three cycles earlier
  always_ff @(posedge clk) begin
    read_select <= {read_select[3:0], request_user[1], request_read_copy};
  end

  assign read_word = prof_dout[read_select[5:4]];
  assign read_data = read_word[23:0];

  // both lanes of a pair are taken before the next round restarts them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_unread <= '0;
    end else begin
      pair_unread <= (pair_unread | pair_restart) & ~take_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pair_restart & pair_unread) == '0);
      assert (!(queue_push && (queue_count == QUEUE_BITS'(POWER_QUEUE_DEPTH))));
      assert ((read_hit & write_hit) == 4'd0);
      assert (!(search_busy && busy));
    end
  end

endmodule
