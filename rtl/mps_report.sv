// Record queue and the report port
module mps_report
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        correlation_push,
  input  record_t     correlation_record,
  input  logic        search_push,
  input  record_t     search_record,
  input  logic        search_claim,
  input  logic        overrun,
  output logic [2:0]  record_count,

  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [47:0] rpt_data
);

  record_t     queue [RECORD_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [23:0] overrun_count;
  logic        overrun_push;
  logic        push;
  record_t     pushed;
  logic        load;
  logic        pop;

  // The overrun record waits for an empty queue and a cycle in which the
  // engine sends nothing, so that it never takes the room of an engine record.
  assign overrun_push = (overrun_count != 24'd0) & ~correlation_push & ~search_push & ~search_claim & (record_count == 3'd0);
  assign push = correlation_push | search_push | overrun_push;

  always_comb begin
    pushed = '0;
    if (correlation_push) begin
      pushed = correlation_record;
    end else if (search_push) begin
      pushed = search_record;
    end else begin
      pushed.kind = RECORD_OVERRUN;
      pushed.power = overrun_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (overrun_push) begin
      overrun_count <= {23'd0, overrun};
    end else if (overrun && (overrun_count != 24'hFFFFFF)) begin
      overrun_count <= overrun_count + 24'd1;
    end
  end

  // rpt_ready is used unregistered: it loads the port registers and pops
  assign load = ~rpt_valid | rpt_ready;
  assign pop = load & (record_count != 3'd0);

  // The queue loads only with a push, and the port's data only with a pop or
  // in reset (one cycle in 10,000 or fewer in the sustained workload)
  logic queue_clock;
  logic data_clock;

  mps_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (queue_clock)
  );

  mps_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue[queue_write] <= pushed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      record_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      record_count <= record_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (load) begin
      rpt_valid <= (record_count != 3'd0);
    end
  end

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= queue[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (record_count == 3'(RECORD_DEPTH))));
      assert (!(correlation_push && search_push));
    end
  end

endmodule
