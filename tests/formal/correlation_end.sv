// Mutant of mps_seq: the CORRELATE term of correlation_end stuck at 1
module correlation_end_proof (
  input clk,
  input rst_n,
  input [3:0] user_enable,
  input [3:0] aligned,
  input [3:0] user_write,
  input dump_enable,
  input [23:0] threshold,
  input window_start,
  input segment_accept,
  input segment_drop,
  input segment_last,
  input segment_buffer,
  input [5:0] segment_position,
  input [1:0] buffer_writing,
  input power_busy,
  input search_done,
  input [2:0] record_count
);

  wire [1:0] state;
  wire [4:0] round;
  wire [8:0] round_cycle;
  wire [3:0] head_users;
  wire user_last;
  wire correlation_end;

  mps_seq design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .user_enable(user_enable),
    .aligned(aligned),
    .user_write(user_write),
    .dump_enable(dump_enable),
    .threshold(threshold),
    .searching(),
    .window_start(window_start),
    .segment_accept(segment_accept),
    .segment_drop(segment_drop),
    .segment_last(segment_last),
    .segment_buffer(segment_buffer),
    .segment_position(segment_position),
    .buffer_writing(buffer_writing),
    .event_room(),
    .buffer_release(),
    .read_valid(),
    .read_buffer(),
    .read_address(),
    .round_start(),
    .round_user(),
    .round_index(),
    .round_first(),
    .round_copy(),
    .power_busy(power_busy),
    .search_start(),
    .search_user(),
    .search_copy(),
    .search_slots(),
    .search_dump(),
    .search_threshold(),
    .search_done(search_done),
    .record_count(record_count),
    .record_push(),
    .record(),
    .state(state),
    .round(round),
    .round_cycle(round_cycle),
    .head_users(head_users),
    .user_last(user_last),
    .correlation_end(correlation_end)
  );

  // The fault task holds the state and head_ready tests of the IDLE term at 1 instead, which must show
  wire mutant_end;

`ifdef FAULT
  assign mutant_end = correlation_end | (head_users == 4'd0);
`else
  assign mutant_end = correlation_end | user_last;
`endif

  // Rounds only count in CORRELATE (state 1)
  always @* begin
    assert (mutant_end == correlation_end);
    assert (state == 2'd1 || (round == 5'd0 && round_cycle == 9'd0));
  end

endmodule
