// Reset synchronizer: asserts and releases at a clock edge
//
// The pin clears the first stage at once, so a reset of any length is caught. The second and third
// stages have no clear: they form a two-flop synchronizer, and the third drives the domain's reset,
// which therefore falls and rises only just after a clock edge, after the second stage has had a
// whole cycle to settle. Every register of the domain sees the reset change at one edge, and a
// register with a synchronous reset (the ports, the memories' strobes) takes it at the next edge
// with its inputs still those of the cycle before the clears.

module mps_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // Scan shift takes the reset straight from the pin, so the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : third_stage;

endmodule
