// Mutant of mps_cancel: path_stop loaded at every edge of the unit's clock
module path_stop_proof;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  (* anyseq *) wire rst_n_any;
  (* anyseq *) wire start_any;
  (* anyseq *) wire [1:0] user_any;
  (* anyseq *) wire sum_copy_any;
  (* anyseq *) wire [6:0] slots_any;
  (* anyseq *) wire dump_enable_any;
  (* anyseq *) wire [23:0] threshold_any;
  (* anyseq *) wire [23:0] read_data_any;
  (* anyseq *) wire [2:0] record_count_any;
  (* anyseq *) wire host_tail_valid_any;
  (* anyseq *) wire host_tail_write_any;
  (* anyseq *) wire [7:0] host_tail_address_any;
  (* anyseq *) wire [15:0] host_tail_data_any;
  (* anyseq *) wire [15:0] tail_dout_any;

  reg rst_n = 1'b0;
  reg start = 1'b0;
  reg [1:0] user = 2'd0;
  reg sum_copy = 1'b0;
  reg [6:0] slots = 7'd0;
  reg dump_enable = 1'b0;
  reg [23:0] threshold = 24'd0;
  reg [23:0] read_data = 24'd0;
  reg [2:0] record_count = 3'd0;
  reg host_tail_valid = 1'b0;
  reg host_tail_write = 1'b0;
  reg [7:0] host_tail_address = 8'd0;
  reg [15:0] host_tail_data = 16'd0;
  reg [15:0] tail_dout = 16'd0;

  wire busy;
  wire gclk;
  wire [2:0] state;
  wire [8:0] sweep_count;
  wire [23:0] peak_power;
  wire [23:0] peak_next_power;
  wire path_stop;

  // Inputs change at the falling edge. The sequencer holds a job from start until the unit is idle.
  always @(negedge clk) begin
    rst_n <= rst_n_any;
    read_data <= read_data_any;
    record_count <= record_count_any;
    host_tail_valid <= host_tail_valid_any;
    host_tail_write <= host_tail_write_any;
    host_tail_address <= host_tail_address_any;
    host_tail_data <= host_tail_data_any;
    tail_dout <= tail_dout_any;
    start <= start_any;
    if (!busy && !start) begin
      user <= user_any;
      sum_copy <= sum_copy_any;
      slots <= slots_any;
      dump_enable <= dump_enable_any;
      threshold <= threshold_any;
    end
  end

  mps_cancel design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .user(user),
    .sum_copy(sum_copy),
    .slots(slots),
    .dump_enable(dump_enable),
    .threshold(threshold),
    .busy(busy),
    .done(),
    .read_valid(),
    .read_copy(),
    .read_hypothesis(),
    .write_valid(),
    .write_copy(),
    .write_hypothesis(),
    .write_data(),
    .read_data(read_data),
    .record_count(record_count),
    .record_push(),
    .record(),
    .dumping(),
    .host_tail_valid(host_tail_valid),
    .host_tail_write(host_tail_write),
    .host_tail_address(host_tail_address),
    .host_tail_data(host_tail_data),
    .tail_men(),
    .tail_wen(),
    .tail_ren(),
    .tail_addr(),
    .tail_din(),
    .tail_dout(tail_dout),
    .gclk(gclk),
    .state(state),
    .sweep_count(sweep_count),
    .peak_power(peak_power),
    .peak_next_power(peak_next_power),
    .path_stop(path_stop)
  );

  // The mutant's register
  reg mutant_stop = 1'b0;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) mutant_stop <= 1'b0;
    else mutant_stop <= (peak_next_power < threshold) | (peak_next_power == 24'd0);
  end

  // path_stop is read only in DECIDE (state 3), so the two registers must agree there.
  // The fault task compares them in every cycle and must fail.
  always @* begin
`ifdef FAULT
    assert (mutant_stop == path_stop);
`else
    if (state == 3'd3) assert (mutant_stop == path_stop);
`endif
    if (state == 3'd3) assert (sweep_count == 9'd0);
    if (state == 3'd3 && !path_stop) assert (peak_power >= threshold && peak_power != 24'd0);
  end

endmodule
