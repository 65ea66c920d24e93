// Saltpeter-MPS sizes, record layout and the long code generator step
package mps_pkg;

  localparam int LANES = 8;

  // correlator
  localparam int PAIRS = LANES / 2;
  localparam int ROUNDS = 256 / LANES;
  localparam int ROUND_BITS = $clog2(ROUNDS);
  localparam int ROUND_CYCLES = 256 + PAIRS;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int POWER_QUEUE_DEPTH = LANES / 4 + 1;

  // capture and windows
  localparam int USERS = 4;
  localparam int SEGMENT_CHIPS = 384;
  localparam int FRAME_CHIPS = 38400;
  localparam int SEG_OFFSET_MAX = 2176;
  localparam int NC_SLOTS_MAX = 64;
  localparam int EVENT_DEPTH = 4;

  // search and reports
  localparam int RECORD_DEPTH = 4;
  localparam int MAX_PATHS = 8;

  localparam logic [2:0] RECORD_PATH = 3'd0;
  localparam logic [2:0] RECORD_SEARCH_END = 3'd1;
  localparam logic [2:0] RECORD_PROFILE = 3'd2;
  localparam logic [2:0] RECORD_CORRELATION = 3'd3;
  localparam logic [2:0] RECORD_OVERRUN = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  user;
    logic [6:0]  slots;
    logic [3:0]  index;
    logic [7:0]  delay;
    logic [23:0] power;
  } record_t;

  // one code chip on its way down the delay line
  typedef struct packed {
    logic valid;
    logic first;
    logic code_i;
    logic code_q;
  } code_tap_t;

  // generator state for one chip: both shift registers, the second code bit
  // of the last even chip, and the chip index within the user's frame
  typedef struct packed {
    logic [24:0] x;
    logic [24:0] y;
    logic        held;
    logic [15:0] index;
  } code_state_t;

  typedef struct packed {
    code_state_t state;
    logic [23:0] number;
  } code_capture_t;

  function automatic code_state_t code_restart(input logic [23:0] number);
    code_state_t state;
    state.x = {1'b1, number};
    state.y = '1;
    state.held = 1'b0;
    state.index = '0;
    return state;
  endfunction

  function automatic logic code_second(input logic [24:0] x, input logic [24:0] y);
    return x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];
  endfunction

  // state of the following chip; the chip index wraps to a restart at 38,400
  function automatic code_state_t code_step(input code_state_t state, input logic [23:0] number);
    code_state_t next;
    if (state.index == 16'(FRAME_CHIPS - 1)) begin
      next = code_restart(number);
    end else begin
      next.x = {state.x[0] ^ state.x[3], state.x[24:1]};
      next.y = {state.y[0] ^ state.y[1] ^ state.y[2] ^ state.y[3], state.y[24:1]};
      next.held = state.index[0] ? state.held : code_second(state.x, state.y);
      next.index = state.index + 16'd1;
    end
    return next;
  endfunction

  // code bits of a chip, 0 for +1 and 1 for -1
  function automatic logic [1:0] code_chip(input code_state_t state);
    logic first;
    logic second;
    first = state.x[0] ^ state.y[0];
    second = state.index[0] ? state.held : code_second(state.x, state.y);
    return {first, first ^ second ^ state.index[0]};
  endfunction

endpackage
