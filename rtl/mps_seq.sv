// Sequencer: windows, event queue and the engine that runs one job at a time.
// Accepted segments and window ends wait in a four-entry event queue with the
// window's settings. For a segment the engine correlates every active user in
// (256/L) back-to-back rounds and sends a correlation done record per user.
// After a window's last event it runs the dump and search of every active
// user, and only then takes the next event.
module mps_seq
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // settings
  input  logic [USERS-1:0]      user_enable,
  input  logic [USERS-1:0]      aligned,
  input  logic [USERS-1:0]      user_write,
  input  logic                  dump_enable,
  input  logic [23:0]           threshold,
  output logic                  searching,

  // capture
  input  logic                  window_start,
  input  logic                  segment_accept,
  input  logic                  segment_drop,
  input  logic                  segment_last,
  input  logic                  segment_buffer,
  input  logic [5:0]            segment_position,
  input  logic [1:0]            buffer_writing,
  output logic                  event_room,
  output logic [1:0]            buffer_release,

  // sample reads and replay
  output logic                  read_valid,
  output logic                  read_buffer,
  output logic [8:0]            read_address,
  output logic                  round_start,
  output logic [1:0]            round_user,
  output logic [ROUND_BITS-1:0] round_index,
  output logic                  round_first,
  output logic                  round_copy,
  input  logic                  power_busy,

  // search
  output logic                  search_start,
  output logic [1:0]            search_user,
  output logic                  search_copy,
  output logic [6:0]            search_slots,
  output logic                  search_dump,
  output logic [23:0]           search_threshold,
  input  logic                  search_done,

  // report queue
  input  logic [2:0]            record_count,
  output logic                  record_push,
  output record_t               record
);

  localparam int EVENT_BITS = $clog2(EVENT_DEPTH);

  // fields that a later write can change are kept apart from the entry
  typedef struct packed {
    logic             marker;
    logic             buffer;
    logic [5:0]       position;
    logic             dump;
    logic [23:0]      threshold;
  } event_t;

  typedef enum logic [1:0] {
    IDLE,
    CORRELATE,
    SEARCH_WAIT,
    SEARCH
  } state_t;

  // window being captured
  logic [USERS-1:0]  window_users;
  logic              window_dump;
  logic [23:0]       window_threshold;
  logic              window_has_entry;
  logic [USERS-1:0]  users_now;
  logic              dump_now;
  logic [23:0]       threshold_now;
  logic              has_entry_now;

  // event queue
  event_t            events [EVENT_DEPTH];
  logic [USERS-1:0]  event_users [EVENT_DEPTH];
  logic [USERS-1:0]  event_search_users [EVENT_DEPTH];
  logic              event_last [EVENT_DEPTH];
  logic [EVENT_BITS-1:0] event_head;
  logic [EVENT_BITS-1:0] event_tail;
  logic [EVENT_BITS-1:0] event_newest;
  logic [EVENT_BITS:0]   event_count;
  event_t            head;
  logic [USERS-1:0]  head_users;
  logic [USERS-1:0]  head_search_users;
  logic              head_last;
  event_t            pushed;
  logic              push_marker;
  logic              take_end;
  logic              event_pop;

  // engine
  state_t            state;
  logic [1:0]        user;
  logic [ROUND_BITS-1:0] round;
  logic [8:0]        round_cycle;
  logic [6:0]        window_segments;
  logic              record_room;
  logic              head_ready;
  logic              round_last;
  logic              user_last;
  logic              correlation_end;
  logic [1:0]        first_user;
  logic [1:0]        next_correlation_user;
  logic              more_correlation_users;
  logic [1:0]        next_search_user;
  logic              more_search_users;
  logic              search_finish;

  function automatic logic [1:0] lowest(input logic [USERS-1:0] users);
    logic [1:0] index;
    index = 2'd0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (users[u]) begin
        index = 2'(u);
      end
    end
    return index;
  endfunction

  function automatic logic [USERS-1:0] after(input logic [USERS-1:0] users, input logic [1:0] current);
    return users & (4'b1110 << current);
  endfunction

  // window settings, latched at the smp_sos that starts the window; a code
  // number or offset write removes the user from the window being captured
  assign users_now = (window_start ? (user_enable & aligned) : window_users) & ~user_write;
  assign dump_now = window_start ? dump_enable : window_dump;
  assign threshold_now = window_start ? threshold : window_threshold;
  assign has_entry_now = ~window_start & window_has_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_users <= '0;
      window_has_entry <= 1'b0;
    end else begin
      window_users <= users_now;
      window_has_entry <= has_entry_now | segment_accept;
    end
  end

  // The window's dump setting and threshold change only at a window start. The
  // gate is also open in reset, because a simulator that starts with the reset
  // already low applies it only at a clock edge.
  logic window_clock;

  mps_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_start | ~rst_n),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_dump <= 1'b0;
      window_threshold <= '0;
    end else begin
      window_dump <= dump_now;
      window_threshold <= threshold_now;
    end
  end

  // event queue; with the queue full a window's end goes to its newest segment
  assign event_room = (event_count < (EVENT_BITS + 1)'(EVENT_DEPTH));
  assign push_marker = segment_drop & segment_last & event_room;
  assign take_end = segment_drop & segment_last & ~event_room & has_entry_now;
  assign event_newest = event_tail - 1'b1;
  assign head = events[event_head];
  assign head_users = event_users[event_head];
  assign head_search_users = event_search_users[event_head];
  assign head_last = event_last[event_head];

  assign pushed.marker = push_marker;
  assign pushed.buffer = segment_buffer;
  assign pushed.position = segment_position;
  assign pushed.dump = dump_now;
  assign pushed.threshold = threshold_now;

  // The entries' fixed fields load only with a push
  logic event_clock;

  mps_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (segment_accept | push_marker),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock) begin
    events[event_tail] <= pushed;
  end

  // a write while the newest segment is still captured takes the user out of
  // its correlation too, since the segment counts from its last chip
  always_ff @(posedge clk) begin
    if (segment_accept || push_marker) begin
      event_users[event_tail] <= users_now;
      event_search_users[event_tail] <= users_now;
      event_last[event_tail] <= segment_last;
    end
    if (buffer_writing != 2'b00) begin
      event_users[event_newest] <= event_users[event_newest] & ~user_write;
      event_search_users[event_newest] <= event_search_users[event_newest] & ~user_write;
    end
    if (take_end) begin
      event_last[event_newest] <= 1'b1;
      event_search_users[event_newest] <= users_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
    end else begin
      if (segment_accept || push_marker) begin
        event_tail <= event_tail + 1'b1;
      end
      if (event_pop) begin
        event_head <= event_head + 1'b1;
      end
      event_count <= event_count + (EVENT_BITS + 1)'(segment_accept | push_marker) - (EVENT_BITS + 1)'(event_pop);
    end
  end

  // engine
  assign record_room = (record_count < 3'(RECORD_DEPTH));
  assign head_ready = (event_count != '0) & ~head.marker & ~buffer_writing[head.buffer];
  assign round_last = (round == ROUND_BITS'(ROUNDS - 1)) & (round_cycle == 9'(ROUND_CYCLES - 1));
  assign first_user = lowest(head_users);
  assign next_correlation_user = lowest(after(head_users, user));
  assign more_correlation_users = |after(head_users, user);
  assign user_last = round_last & record_room & ~more_correlation_users;
  assign correlation_end = ((state == IDLE) & head_ready & (head_users == '0)) | ((state == CORRELATE) & user_last);
  assign next_search_user = lowest(after(head_search_users, search_user));
  assign more_search_users = |after(head_search_users, search_user);
  assign search_finish = ((state == SEARCH_WAIT) & ~power_busy & (head_search_users == '0)) | ((state == SEARCH) & search_done & ~more_search_users);
  assign event_pop = (correlation_end & ~head_last) | search_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      user <= '0;
      round <= '0;
      round_cycle <= '0;
      window_segments <= '0;
      search_user <= '0;
      search_start <= 1'b0;
      round_start <= 1'b0;
    end else begin
      search_start <= 1'b0;
      round_start <= (state == CORRELATE) & (round_cycle == 9'd1);
      if (correlation_end) begin
        window_segments <= window_segments + 7'd1;
      end
      if (search_finish) begin
        window_segments <= '0;
      end
      case (state)
        IDLE: begin
          round <= '0;
          round_cycle <= '0;
          user <= first_user;
          if ((event_count != '0) && head.marker) begin
            state <= SEARCH_WAIT;
          end else if (head_ready && (head_users != '0)) begin
            state <= CORRELATE;
          end else if (correlation_end && head_last) begin
            state <= SEARCH_WAIT;
          end
        end
        CORRELATE: begin
          if (round_cycle != 9'(ROUND_CYCLES - 1)) begin
            round_cycle <= round_cycle + 9'd1;
          end else if (round != ROUND_BITS'(ROUNDS - 1)) begin
            round <= round + 1'b1;
            round_cycle <= '0;
          end else if (record_room) begin
            round <= '0;
            round_cycle <= '0;
            user <= next_correlation_user;
            if (!more_correlation_users && head_last) begin
              state <= SEARCH_WAIT;
            end else if (!more_correlation_users) begin
              state <= IDLE;
            end
          end
        end
        SEARCH_WAIT: begin
          search_user <= lowest(head_search_users);
          if (!power_busy) begin
            if (head_search_users == '0) begin
              state <= IDLE;
            end else begin
              search_start <= 1'b1;
              state <= SEARCH;
            end
          end
        end
        SEARCH: begin
          if (search_done) begin
            search_user <= next_search_user;
            if (more_search_users) begin
              search_start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign searching = (state == SEARCH_WAIT) | (state == SEARCH);
  assign buffer_release = correlation_end ? (2'b01 << head.buffer) : 2'b00;

  // sample reads: round r starts at chip r * L/2 of the segment
  assign read_valid = (state == CORRELATE);
  assign read_buffer = head.buffer;
  assign read_address = 9'(round * PAIRS) + round_cycle;

  // replay tags; the generator is loaded in round cycle 2 so that chip 0
  // meets sample 0
  assign round_user = user;
  assign round_index = round;
  assign round_first = (window_segments == 7'd0);
  assign round_copy = window_segments[0];

  // correlation done record
  assign record_push = (state == CORRELATE) & round_last & record_room;

  always_comb begin
    record = '0;
    record.kind = RECORD_CORRELATION;
    record.user = user;
    record.slots = {1'b0, head.position};
  end

  // search job
  assign search_copy = ~window_segments[0];
  assign search_slots = window_segments;
  assign search_dump = head.dump;
  assign search_threshold = head.threshold;

endmodule
