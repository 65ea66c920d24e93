// Long scrambling code generator of one user, with one capture set per buffer
module mps_codegen
  import mps_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                chip_valid,
  input  logic                chip_sof,
  input  logic [15:0]         frame_next,
  input  logic [23:0]         code_number,
  input  logic [15:0]         user_offset,
  input  logic                settings_write,
  input  logic                capture_valid,
  input  logic                capture_buffer,

  output logic                aligned,
  output code_capture_t [1:0] captures
);

  // state holds the next chip; the user's frame start overrides it
  code_state_t state;
  code_state_t current;
  logic        restart_due;
  logic        restart;

  // Whether the next chip starts the user's frame is decided a cycle ahead,
  // from the index that it will have unless it carries smp_sof. A
  // USER_OFFSET write therefore applies from the second cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_due <= 1'b0;
    end else begin
      restart_due <= (frame_next == user_offset);
    end
  end

  assign restart = chip_valid & (chip_sof ? (user_offset == 16'd0) : restart_due);
  assign current = restart ? code_restart(code_number) : state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (settings_write) begin
      aligned <= 1'b0;
    end else if (restart) begin
      aligned <= 1'b1;
    end
  end

  // The generator state and the capture sets change only with a chip, and a
  // capture comes only with a chip, so their clock runs only in chip cycles
  // (one in 30 in the sustained workload).
  logic gclk;

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (restart) begin
      state <= code_step(code_restart(code_number), code_number);
    end else begin
      state <= code_step(state, code_number);
    end
    if (capture_valid) begin
      captures[capture_buffer] <= {current, code_number};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!capture_valid || chip_valid);
    end
  end

endmodule
