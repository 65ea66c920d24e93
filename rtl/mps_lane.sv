// One correlator lane: four 17-bit sums (I and Q of both antennas)
module mps_lane
  import mps_pkg::*;
(
  input  logic             clk,
  input  logic [1:0][8:0]  sample_sum,
  input  logic [1:0][8:0]  sample_difference,
  input  logic             code_i,
  input  logic             code_q,
  input  code_tap_t        term_code,
  output logic [3:0][16:0] sums
);

  // sample times conjugate code, with A = sI + sQ and B = sI - sQ:
  //   code 00: I' = A,  Q' = -B     code 01: I' = B,  Q' = A
  //   code 10: I' = -B, Q' = -A     code 11: I' = -A, Q' = B
  // A term is held inverted when negative and the missing 1 enters the sum
  // as a carry, so no term needs a negation of its own. The code of a
  // registered term is the next tap of the delay line (term_code).
  logic [8:0]  term_i0;
  logic [8:0]  term_q0;
  logic [8:0]  term_i1;
  logic [8:0]  term_q1;
  logic [16:0] sum_i0;
  logic [16:0] sum_q0;
  logic [16:0] sum_i1;
  logic [16:0] sum_q1;

  logic        swap;
  logic [8:0]  invert_i;
  logic [8:0]  invert_q;
  logic        negate_i;
  logic        negate_q;

  function automatic logic [16:0] accumulate(input logic [16:0] sum, input logic first, input logic [8:0] term, input logic negate);
    return (first ? 17'd0 : sum) + {{8{term[8]}}, term} + {16'd0, negate};
  endfunction

  assign swap = code_i ^ code_q;
  assign invert_i = {9{code_i}};
  assign invert_q = {9{~code_q}};

  // per-chip terms
  always_ff @(posedge clk) begin
    term_i0 <= (swap ? sample_difference[0] : sample_sum[0]) ^ invert_i;
    term_q0 <= (swap ? sample_sum[0] : sample_difference[0]) ^ invert_q;
    term_i1 <= (swap ? sample_difference[1] : sample_sum[1]) ^ invert_i;
    term_q1 <= (swap ? sample_sum[1] : sample_difference[1]) ^ invert_q;
  end

  // accumulate, one chip a cycle
  assign negate_i = term_code.code_i;
  assign negate_q = ~term_code.code_q;

  always_ff @(posedge clk) begin
    if (term_code.valid) begin
      sum_i0 <= accumulate(sum_i0, term_code.first, term_i0, negate_i);
      sum_q0 <= accumulate(sum_q0, term_code.first, term_q0, negate_q);
      sum_i1 <= accumulate(sum_i1, term_code.first, term_i1, negate_i);
      sum_q1 <= accumulate(sum_q1, term_code.first, term_q1, negate_q);
    end
  end

  assign sums = {sum_q1, sum_i1, sum_q0, sum_i0};

endmodule
