// Mutant of mps_lane_array: lane 4 accumulates sum_q1 at every edge of its clock
module lane_sum_proof;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  (* anyseq *) wire rst_n_any;
  (* anyseq *) wire read_buffer_any;
  (* anyseq *) wire [63:0] sample0_any;
  (* anyseq *) wire [63:0] sample1_any;
  (* anyseq *) wire [3:0] code_any;
  (* anyseq *) wire code_next_any;

  reg rst_n = 1'b0;
  reg read_buffer = 1'b0;
  reg [63:0] sample0 = 64'd0;
  reg [63:0] sample1 = 64'd0;
  reg code_valid = 1'b0;
  reg code_first = 1'b0;
  reg [1:0] code_chip = 2'd0;
  reg code_next = 1'b0;

  // Inputs change at the falling edge. The replay generator shares the reset, and each
  // run of valid code chips starts with a chip marked first.
  always @(negedge clk) begin
    rst_n <= rst_n_any;
    read_buffer <= read_buffer_any;
    sample0 <= sample0_any;
    sample1 <= sample1_any;
    code_valid <= code_any[3] & rst_n_any;
    code_first <= code_any[2] | (code_any[3] & !code_valid);
    code_chip <= code_any[1:0];
    code_next <= code_next_any;
  end

  wire [8*4*17-1:0] lane_sums;
  wire code_end;
  wire lane4_clk;
  wire [17:0] lane4_sample_sum;
  wire [17:0] lane4_sample_difference;
  wire lane4_code_i;
  wire lane4_code_q;
  wire [3:0] lane4_term_code;

  mps_lane_array design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read_buffer(read_buffer),
    .sample0(sample0),
    .sample1(sample1),
    .code({code_valid, code_first, code_chip}),
    .code_next(code_next),
    .lane_sums(lane_sums),
    .code_end(code_end),
    .pair_restart(),
    .lane4_clk(lane4_clk),
    .lane4_sample_sum(lane4_sample_sum),
    .lane4_sample_difference(lane4_sample_difference),
    .lane4_code_i(lane4_code_i),
    .lane4_code_q(lane4_code_q),
    .lane4_term_code(lane4_term_code)
  );

  // The mutant's lane 4 is the same lane with its valid bit held high
  wire [67:0] mutant_sums;

  mps_lane mutant (
    .clk(lane4_clk),
    .sample_sum(lane4_sample_sum),
    .sample_difference(lane4_sample_difference),
    .code_i(lane4_code_i),
    .code_q(lane4_code_q),
    .term_code({1'b1, lane4_term_code[2:0]}),
    .sums(mutant_sums)
  );

  // mps_power takes pair k in the (k + 1)th cycle after code_end, as take_pair[k]
  reg [3:0] take = 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) take <= 4'd0;
    else take <= {take[2:0], code_end};
  end

  // Lane 4 (pair 2) is read only in its take cycle. The fault task reads it a cycle late and must fail.
`ifdef FAULT
  wire read = take[3];
`else
  wire read = take[2];
`endif

  always @* begin
    if (read) assert (mutant_sums[67:51] == lane_sums[4*68 + 51 +: 17]);
  end

endmodule
