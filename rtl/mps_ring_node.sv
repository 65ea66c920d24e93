// Configuration ring node.
//
// Every byte leaves one ring_clk cycle after it is sampled, and byte 0 of a frame carries the
// hop count, which is decremented on the way. The node that receives a hop count of 0 serves the
// frame: it checks bytes 1 to 8, hands a valid read or write to the core over the four-phase
// crossing during the gap, and replaces bytes 19 to 24 with the status, the read data and a new
// check byte. Either domain's reset is latched until the other side has confirmed it, and frames
// for this node are answered NOT_READY meanwhile.

module mps_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        host_valid,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [7:0]  host_status,
  input  logic [31:0] host_rdata
);

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h02;
  localparam logic [7:0] STATUS_CHECK_ERROR = 8'h03;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'h04;
  localparam logic [7:0] STATUS_DROPPED = 8'h05;
  localparam logic [7:0] HOP_SERVED = 8'hFF;
  localparam logic [4:0] CHECK_BYTE = 5'd8;
  localparam logic [4:0] LAST_BYTE = 5'd24;
  localparam logic [4:0] OUTSIDE_FRAME = 5'd25;

  // CRC-8, polynomial 0x07, most significant bit first
  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  logic [7:0]  in_data;
  logic        in_frame;
  logic [4:0]  body_index;
  logic        in_body;
  logic        serving;
  logic        hold_idle;
  logic [7:0]  check;
  logic [7:0]  out_data_next;
  logic        out_frame_next;

  logic        command_read;
  logic        command_write;
  logic [15:0] frame_address;
  logic [31:0] frame_wdata;
  logic        decide;
  logic        check_match;
  logic        command_valid;
  logic        crossing_ready;
  logic        issue;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  logic        request;
  logic        releasing;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;
  logic        core_reset_flag;
  logic        core_reset_sync;
  logic        core_reset_seen;
  logic        ring_reset_flag;
  logic        ring_reset_seen;
  logic        ring_reset_seen_sync;

  // Input registers at the pins
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= ring_in_frame;
    end
  end

  // Frame position
  // body_index is the place of the byte in in_data unless that byte carries a frame bit, which
  // starts a new frame at any time.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      body_index <= OUTSIDE_FRAME;
    end else if (in_frame) begin
      body_index <= 5'd1;
    end else if (body_index != OUTSIDE_FRAME) begin
      body_index <= body_index + 5'd1;
    end
  end

  assign in_body = !in_frame && body_index != OUTSIDE_FRAME;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      serving <= 1'b0;
    end else if (in_frame) begin
      serving <= in_data == 8'h00;
    end
  end

  // The tail of a frame cut by a reset must never look like a frame downstream
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold_idle <= 1'b1;
    end else if (in_frame) begin
      hold_idle <= 1'b0;
    end
  end

  // Outgoing byte
  always_comb begin
    out_frame_next = in_frame;
    out_data_next = in_data;
    if (in_frame) begin
      if (in_data == 8'h00 || in_data == HOP_SERVED) begin
        out_data_next = HOP_SERVED;
      end else begin
        out_data_next = in_data - 8'd1;
      end
    end else if (in_body && serving) begin
      case (body_index)
        5'd19: out_data_next = response_status;
        5'd20: out_data_next = response_data[31:24];
        5'd21: out_data_next = response_data[23:16];
        5'd22: out_data_next = response_data[15:8];
        5'd23: out_data_next = response_data[7:0];
        LAST_BYTE: out_data_next = check;
        default: out_data_next = in_data;
      endcase
    end
    if (hold_idle && !in_frame) begin
      out_frame_next = 1'b0;
      out_data_next = 8'h00;
    end
  end

  // Running check over bytes 1 to 23 as sent
  always_ff @(posedge ring_clk) begin
    if (in_frame) begin
      check <= 8'hFF;
    end else if (in_body && body_index != LAST_BYTE) begin
      check <= crc8_update(check, out_data_next);
    end
  end

  // Output registers
  // These take the reset synchronously, so the next node never sees them change in mid-cycle.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_data_next;
      ring_out_frame <= out_frame_next;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // Request fields
  always_ff @(posedge ring_clk) begin
    if (in_body && serving) begin
      case (body_index)
        5'd1: begin
          command_read <= in_data == COMMAND_READ;
          command_write <= in_data == COMMAND_WRITE;
        end
        5'd2: frame_address[15:8] <= in_data;
        5'd3: frame_address[7:0] <= in_data;
        5'd4: frame_wdata[31:24] <= in_data;
        5'd5: frame_wdata[23:16] <= in_data;
        5'd6: frame_wdata[15:8] <= in_data;
        5'd7: frame_wdata[7:0] <= in_data;
        default: begin
        end
      endcase
    end
  end

  // Request check
  // The running check holds bytes 1 to 7 here, because the serving node forwards them unchanged.
  assign decide = in_body && serving && body_index == CHECK_BYTE;
  assign check_match = in_data == check;
  assign command_valid = command_read || command_write;
  assign crossing_ready = !request && !releasing && !acknowledge_sync && !core_reset_sync
                          && !core_reset_seen && !ring_reset_flag && !ring_reset_seen_sync;
  assign issue = decide && check_match && command_valid && crossing_ready;

  // Response
  always_ff @(posedge ring_clk) begin
    if (decide) begin
      response_data <= '0;
      if (!check_match) begin
        response_status <= STATUS_CHECK_ERROR;
      end else if (!command_valid) begin
        response_status <= STATUS_BAD_REQUEST;
      end else if (!crossing_ready) begin
        response_status <= STATUS_NOT_READY;
      end
    end else if (request && core_reset_sync) begin
      response_status <= STATUS_DROPPED;
      response_data <= '0;
    end else if (request && acknowledge_sync) begin
      response_status <= answer_status;
      response_data <= answer_data;
    end
  end

  // Request handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (core_reset_sync) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && !acknowledge_sync) begin
      releasing <= 1'b0;
    end
  end

  // The request fields take no reset, so a ring reset cannot change them under a request that
  // the core side may be sampling at that moment.
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      request_write <= command_write;
      request_address <= frame_address;
      request_wdata <= frame_wdata;
    end
  end

  // Reset latches
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset_sync && !request && !releasing;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_flag <= 1'b1;
    end else if (ring_reset_seen_sync) begin
      ring_reset_flag <= 1'b0;
    end
  end

  // Synchronizers from the core domain
  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // After a ring reset the core reset is taken as pending until its level has been sampled
  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_sync)
  );

  mps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_ring_reset_seen (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ring_reset_seen),
    .q     (ring_reset_seen_sync)
  );

  // Core side
  mps_ring_crossing u_crossing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .core_reset_flag (core_reset_flag),
    .core_reset_seen (core_reset_seen),
    .ring_reset_flag (ring_reset_flag),
    .ring_reset_seen (ring_reset_seen),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_status     (host_status),
    .host_rdata      (host_rdata)
  );

endmodule
