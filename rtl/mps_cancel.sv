// Cancel-and-search for one user of a window.
// An optional dump sweep sends every profile value, then pass 0 finds the
// highest hypothesis and each later pass subtracts the last peak's power times
// its tail from every hypothesis, writes the result to the other profile copy
// and finds the next peak. A pass reads one hypothesis a cycle and takes 263
// cycles from its first read to the first read of the next pass.
module mps_cancel
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // job from the sequencer, held until done
  input  logic        start,
  input  logic [1:0]  user,
  input  logic        sum_copy,
  input  logic [6:0]  slots,
  input  logic        dump_enable,
  input  logic [23:0] threshold,
  output logic        busy,
  output logic        done,

  // profile access through the power unit's macro registers
  output logic        read_valid,
  output logic        read_copy,
  output logic [7:0]  read_hypothesis,
  output logic        write_valid,
  output logic        write_copy,
  output logic [7:0]  write_hypothesis,
  output logic [23:0] write_data,
  input  logic [23:0] read_data,

  // report queue
  input  logic [2:0]  record_count,
  output logic        record_push,
  output record_t     record,
  output logic        dumping,
  output logic        clip_take,

  // tail memory, shared with the register file
  input  logic        host_tail_valid,
  input  logic        host_tail_write,
  input  logic [7:0]  host_tail_address,
  input  logic [15:0] host_tail_data,
  output logic        tail_men,
  output logic        tail_wen,
  output logic        tail_ren,
  output logic [7:0]  tail_addr,
  output logic [15:0] tail_din,
  input  logic [15:0] tail_dout
);

  // the sweep counter runs 0..261 in a pass; reads use 0..255, and the
  // result of the read made at count c is compared and written at c + 6
  localparam logic [8:0] COMPARE_FIRST = 9'd6;
  localparam logic [8:0] COMPARE_LAST = 9'd261;

  typedef enum logic [2:0] {
    IDLE,
    DUMP,
    PASS,
    DECIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [8:0]  sweep_count;
  logic [7:0]  dump_hypothesis;
  logic [3:0]  path_count;
  logic [2:0]  read_stage;
  logic [2:0]  tail_stage;
  logic [8:0]  clip_count;

  logic [23:0] multiply_value;
  logic [23:0] multiply_low;
  logic [31:0] multiply_high;
  logic [23:0] product_value;
  logic [23:0] product;
  logic [23:0] result;
  logic [23:0] peak_power;
  logic [7:0]  peak_hypothesis;
  logic [23:0] path_power;
  logic [7:0]  path_hypothesis;
  logic        path_stop;

  logic        gclk;
  logic        record_room;
  logic [2:0]  in_flight;
  logic        dump_issue;
  logic        dump_push;
  logic        pass_read;
  logic        subtracting;
  logic [8:0]  tail_offset;
  logic        tail_read;
  logic [15:0] tail_value;
  logic [24:0] difference;
  logic        compare_window;
  logic [7:0]  compare_hypothesis;
  logic        peak_take;
  logic [23:0] peak_next_power;
  logic [7:0]  peak_next_hypothesis;
  logic        path_last;
  logic        decide_push;
  logic        finish_push;

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign busy = (state != IDLE);
  assign dumping = (state == DUMP);
  assign record_room = (record_count < 3'(RECORD_DEPTH));

  // dump reads are issued only while the queue can take every record in flight
  assign in_flight = {2'b00, read_stage[0]} + {2'b00, read_stage[1]} + {2'b00, read_stage[2]};
  assign dump_issue = dumping & ~sweep_count[8] & ((record_count + in_flight) < 3'(RECORD_DEPTH));
  assign dump_push = dumping & read_stage[2];

  // profile reads
  assign pass_read = (state == PASS) & ~sweep_count[8];
  assign subtracting = (path_count != 4'd0);
  assign read_valid = dump_issue | pass_read;
  assign read_copy = sum_copy ^ (subtracting & ~path_count[0]);
  assign read_hypothesis = sweep_count[7:0];

  // tail read at h - p + 128, skipped where h - p has no tail entry
  assign tail_offset = {1'b0, sweep_count[7:0]} - {1'b0, path_hypothesis};
  assign tail_read = pass_read & subtracting & (tail_offset[8] == tail_offset[7]);

  // tail memory registers; a host access never meets a pass read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_men <= 1'b0;
      tail_wen <= 1'b0;
      tail_ren <= 1'b0;
    end else begin
      tail_men <= host_tail_valid | tail_read;
      tail_wen <= host_tail_valid & host_tail_write;
      tail_ren <= (host_tail_valid & ~host_tail_write) | tail_read;
    end
  end

  always_ff @(posedge clk) begin
    tail_addr <= host_tail_valid ? host_tail_address : {~tail_offset[7], tail_offset[6:0]};
    tail_din <= host_tail_data;
  end

  // read pipeline tags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      tail_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_valid};
      tail_stage <= {tail_stage[1:0], tail_read};
    end
  end

  // multiply, first stage: two 24 x 8 products
  assign tail_value = tail_stage[2] ? tail_dout : 16'd0;

  // the low product's bits 7:0 cannot carry into bit 16 of the sum
  always_ff @(posedge gclk) begin
    multiply_value <= read_data;
    multiply_low <= 24'((32'(path_power) * 32'(tail_value[7:0])) >> 8);
    multiply_high <= 32'(path_power) * 32'(tail_value[15:8]);
  end

  // multiply, second stage: bits 39:16 of the 40-bit product
  always_ff @(posedge gclk) begin
    product_value <= multiply_value;
    product <= 24'((multiply_high + 32'(multiply_low)) >> 8);
  end

  // subtract and floor at zero
  assign difference = {1'b0, product_value} - {1'b0, product};

  always_ff @(posedge gclk) begin
    result <= difference[24] ? 24'd0 : difference[23:0];
  end

  // write back to the other copy
  assign compare_window = (state == PASS) & (sweep_count >= COMPARE_FIRST) & (sweep_count <= COMPARE_LAST);
  assign compare_hypothesis = 8'(sweep_count - COMPARE_FIRST);
  assign write_valid = compare_window & subtracting;
  assign write_copy = ~read_copy;
  assign write_hypothesis = compare_hypothesis;
  assign write_data = result;

  // peak search, lowest hypothesis on a tie
  assign peak_take = (sweep_count == COMPARE_FIRST) | (result > peak_power);
  assign peak_next_power = peak_take ? result : peak_power;
  assign peak_next_hypothesis = peak_take ? compare_hypothesis : peak_hypothesis;

  always_ff @(posedge gclk) begin
    if (compare_window) begin
      peak_power <= peak_next_power;
      peak_hypothesis <= peak_next_hypothesis;
    end
  end

  // pass 0 compares the profile itself, so it counts the clipped hypotheses
  assign clip_take = compare_window & ~subtracting & (result == 24'hFFFFFF);

  // Pass 0 multiplies the path power by zero, which must not be unknown. The
  // threshold test is registered with the peak to keep it off the push path.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      path_power <= '0;
      path_hypothesis <= '0;
      path_stop <= 1'b0;
    end else if (compare_window && (sweep_count == COMPARE_LAST)) begin
      path_power <= peak_next_power;
      path_hypothesis <= peak_next_hypothesis;
      path_stop <= (peak_next_power < threshold) | (peak_next_power == 24'd0);
    end
  end

  // pass control
  assign path_last = (path_count == 4'(MAX_PATHS - 1));
  assign decide_push = (state == DECIDE) & ~path_stop & record_room;
  assign finish_push = (state == FINISH) & record_room;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_count <= '0;
      dump_hypothesis <= '0;
      path_count <= '0;
      clip_count <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          sweep_count <= '0;
          dump_hypothesis <= '0;
          path_count <= '0;
          clip_count <= '0;
          if (start) begin
            if (slots == 7'd0) begin
              state <= FINISH;
            end else if (dump_enable) begin
              state <= DUMP;
            end else begin
              state <= PASS;
            end
          end
        end
        DUMP: begin
          if (dump_issue) begin
            sweep_count <= sweep_count + 9'd1;
          end
          if (dump_push) begin
            dump_hypothesis <= dump_hypothesis + 8'd1;
            if (dump_hypothesis == 8'hFF) begin
              state <= PASS;
              sweep_count <= '0;
            end
          end
        end
        PASS: begin
          if (clip_take) begin
            clip_count <= clip_count + 9'd1;
          end
          if (sweep_count == COMPARE_LAST) begin
            state <= DECIDE;
            sweep_count <= '0;
          end else begin
            sweep_count <= sweep_count + 9'd1;
          end
        end
        DECIDE: begin
          if (path_stop) begin
            state <= FINISH;
          end else if (record_room) begin
            path_count <= path_count + 4'd1;
            if (path_last) begin
              state <= FINISH;
            end else begin
              state <= PASS;
            end
          end
        end
        FINISH: begin
          if (record_room) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = finish_push;

  // records
  assign record_push = dump_push | decide_push | finish_push;

  always_comb begin
    record = '0;
    record.user = user;
    record.slots = slots;
    if (dumping) begin
      record.kind = RECORD_PROFILE;
      record.delay = dump_hypothesis;
      record.power = read_data;
    end else if (state == DECIDE) begin
      record.kind = RECORD_PATH;
      record.index = path_count;
      record.delay = path_hypothesis;
      record.power = path_power;
    end else begin
      record.kind = RECORD_SEARCH_END;
      record.index = path_count;
      record.power = 24'(clip_count);
    end
  end

  // the register file answers tail requests with BUSY during a search
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(host_tail_valid && tail_read));
    end
  end

endmodule
