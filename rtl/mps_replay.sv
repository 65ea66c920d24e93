// Replay generator: the user's captured code state, one chip a cycle
module mps_replay
  import mps_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 start,
  input  logic [1:0]                           user,
  input  logic                                 buffer,
  input  logic [ROUND_BITS-1:0]                round,
  input  logic                                 first_segment,
  input  logic                                 write_copy,
  input  code_capture_t [USERS-1:0][1:0]       captures,

  output code_tap_t                            code,
  output logic                                 code_next,
  output logic [1:0]                           round_user,
  output logic [ROUND_BITS-1:0]                round_index,
  output logic                                 round_first,
  output logic                                 round_copy
);

  logic        gclk;
  code_state_t state;
  logic [23:0] number;
  logic [7:0]  chip_count;
  logic        active;
  code_capture_t [1:0] user_captures;
  code_capture_t       selected;

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | active | code.valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      chip_count <= '0;
      code <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        chip_count <= '0;
      end else if (active) begin
        active <= (chip_count != 8'hFF);
        chip_count <= chip_count + 8'd1;
      end
      code.valid <= active;
      code.first <= (chip_count == 8'd0);
      {code.code_i, code.code_q} <= code_chip(state);
    end
  end

  assign user_captures = captures[user];
  assign selected = user_captures[buffer];

  always_ff @(posedge gclk) begin
    if (start) begin
      state <= selected.state;
      number <= selected.number;
      round_user <= user;
      round_index <= round;
      round_first <= first_segment;
      round_copy <= write_copy;
    end else begin
      state <= code_step(state, number);
    end
  end

  assign code_next = active;

endmodule
