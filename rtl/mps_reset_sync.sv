// Reset synchronizer: asserts at a clock edge, releases at the second clock edge
//
// The first stage is cleared by the pin at once, so a reset of any length is caught. The second
// stage, which drives the domain's reset, has no clear of its own: it falls and rises only at a
// clock edge. Every register of the domain therefore sees the reset change at the same edge, and
// a register whose reset is synchronous (the ports, the memories' strobes) takes it at the next
// edge with its inputs still those of the cycle before the clears. With the reset launched by the
// pin itself, registers cleared at once fed those inputs in mid-cycle, and a register with several
// bits could take some bits from before the clear and some from after.

module mps_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Scan shift takes the reset straight from the pin, so the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
