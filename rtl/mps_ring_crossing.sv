// Core side of the ring crossing.
//
// A request from the ring node is taken when its synchronized level rises while this side is
// idle. It goes to the register file as a one-cycle host_valid, and the answer is returned by
// raising acknowledge with the status and read data held until the request falls. A core reset
// sets core_reset_flag, which stays up until the ring side confirms that it has dropped its
// request, and a latched ring reset is confirmed back once no access is left in flight here.

module mps_ring_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [7:0]  answer_status,
  output logic [31:0] answer_data,

  output logic        core_reset_flag,
  input  logic        core_reset_seen,
  input  logic        ring_reset_flag,
  output logic        ring_reset_seen,

  output logic        host_valid,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [7:0]  host_status,
  input  logic [31:0] host_rdata
);

  localparam logic [7:0] STATUS_OK = 8'h00;

  typedef enum logic [1:0] {
    WAIT_RELEASE,
    IDLE,
    ACCESS
  } state_t;

  state_t state;
  logic   request_sync;
  logic   core_reset_seen_sync;
  logic   ring_reset_sync;
  logic   blocked;
  logic   take;
  logic   answered;

  // Synchronizers from the ring domain
  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_core_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_seen),
    .q     (core_reset_seen_sync)
  );

  // After a core reset the ring reset is taken as pending until its level has been sampled
  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_ring_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_flag),
    .q     (ring_reset_sync)
  );

  assign blocked = core_reset_flag || ring_reset_sync;
  assign take = state == IDLE && !blocked && request_sync;
  assign answered = state == ACCESS && host_done;

  // Core reset latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_seen_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Request handshake
  // WAIT_RELEASE is left only once the request is seen low, so a request raised before a reset
  // of either domain is never taken as a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_RELEASE;
    end else begin
      case (state)
        WAIT_RELEASE: begin
          if (!blocked && !request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (blocked) begin
            state <= WAIT_RELEASE;
          end else if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (host_done) begin
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          state <= WAIT_RELEASE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (ring_reset_sync) begin
      acknowledge <= 1'b0;
    end else if (answered) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_reset_seen <= 1'b0;
    end else begin
      ring_reset_seen <= ring_reset_sync && state != ACCESS && !acknowledge;
    end
  end

  // Host bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= take;
    end
  end

  // The request fields load only when a request is taken, and the answer only
  // when it is given, so each has its own clock gate.
  logic take_clock;
  logic answer_clock;

  mps_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  mps_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answered),
    .test_enable (scan_en),
    .gclk        (answer_clock)
  );

  always_ff @(posedge take_clock) begin
    host_write <= request_write;
    host_addr <= request_address;
    host_wdata <= request_wdata;
  end

  // Answer, held for the ring side
  always_ff @(posedge answer_clock) begin
    answer_status <= host_status;
    if (host_status == STATUS_OK && !host_write) begin
      answer_data <= host_rdata;
    end else begin
      answer_data <= '0;
    end
  end

endmodule
