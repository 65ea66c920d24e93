// Correlator lanes with the code delay line and the per-group sample copies.
// The sample word read from the buffer is turned into I + Q and I - Q for
// every antenna and half-chip sample, and copied once per group of four lanes
// so that no copy drives more than four lane inputs. Lane j takes its code
// from tap j/2 and the even or odd sample by the parity of j. Tap k + 1 is
// tap k one cycle later, so it also carries the code of pair k's registered
// terms to their accumulators.
module mps_lane_array
  import mps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        read_buffer,
  input  logic [63:0]                 sample0,
  input  logic [63:0]                 sample1,
  input  code_tap_t                   code,
  input  logic                        code_next,

  output logic [LANES-1:0][3:0][16:0] lane_sums,
  output logic                        code_end,
  output logic [PAIRS-1:0]            pair_restart
);

  // the read data of a request is valid three cycles after it
  logic [2:0]             buffer_stage;
  logic [63:0]            sample;
  logic [1:0][1:0][8:0]   word_sum;
  logic [1:0][1:0][8:0]   word_difference;

  logic [PAIRS:0]         tap_valid;
  logic [PAIRS:0]         tap_first;
  logic [PAIRS:0]         tap_code_i;
  logic [PAIRS:0]         tap_code_q;
  logic                   group_clock [GROUPS];

  always_ff @(posedge clk) begin
    buffer_stage <= {buffer_stage[1:0], read_buffer};
  end

  assign sample = buffer_stage[2] ? sample1 : sample0;

  // sum and difference of I and Q, indexed by half-chip sample and antenna
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      localparam int BASE = 32 * antenna + 16 * parity;

      assign word_sum[parity][antenna] = {sample[BASE + 7], sample[BASE +: 8]} + {sample[BASE + 15], sample[BASE + 8 +: 8]};
      assign word_difference[parity][antenna] = {sample[BASE + 7], sample[BASE +: 8]} - {sample[BASE + 15], sample[BASE + 8 +: 8]};
    end
  end

  // code delay line; tap 0 is the replay generator's output, and the last
  // tap only times the last pair's accumulators
  assign {tap_valid[0], tap_first[0], tap_code_i[0], tap_code_q[0]} = code;

  for (genvar k = 1; k <= PAIRS; k++) begin : g_tap
    localparam int GROUP = (k < PAIRS) ? k / 2 : GROUPS - 1;

    code_tap_t code_delayed;

    always_ff @(posedge group_clock[GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        code_delayed <= '0;
      end else begin
        code_delayed <= {tap_valid[k - 1], tap_first[k - 1], tap_code_i[k - 1], tap_code_q[k - 1]};
      end
    end

    assign {tap_valid[k], tap_first[k], tap_code_i[k], tap_code_q[k]} = code_delayed;
  end

  assign code_end = tap_valid[1] & ~tap_valid[0];

  // lane groups, each with its clock gate and sample copy
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                 enable;
    logic [1:0][1:0][8:0] sample_sum_copy;
    logic [1:0][1:0][8:0] sample_difference_copy;

    // on while a chip enters, moves through or accumulates in the group
    if (g == 0) begin : g_first
      assign enable = code_next | (|tap_valid[2:0]);
    end else begin : g_next
      assign enable = |tap_valid[2 * g + 2 -: 4];
    end

    mps_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      sample_sum_copy <= word_sum;
      sample_difference_copy <= word_difference;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mps_lane u_lane (
      .clk               (group_clock[j / GROUP_LANES]),
      .sample_sum        (g_group[j / GROUP_LANES].sample_sum_copy[j % 2]),
      .sample_difference (g_group[j / GROUP_LANES].sample_difference_copy[j % 2]),
      .code_i            (tap_code_i[j / 2]),
      .code_q            (tap_code_q[j / 2]),
      .term_code         ({tap_valid[j / 2 + 1], tap_first[j / 2 + 1], tap_code_i[j / 2 + 1], tap_code_q[j / 2 + 1]}),
      .sums              (lane_sums[j])
    );
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    assign pair_restart[k] = tap_valid[k + 1] & tap_first[k + 1];
  end

endmodule
