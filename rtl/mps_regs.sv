// Register file on the core clock, reached from the ring node's host bus.
// Every request is answered within four cycles: registers in the next cycle,
// tail memory accesses after the memory read, and tail accesses during a
// search at once with BUSY.
module mps_regs
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // host bus from the ring node
  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [15:0]           host_addr,
  input  logic [31:0]           host_wdata,
  output logic                  host_done,
  output logic [7:0]            host_status,
  output logic [31:0]           host_rdata,

  // settings
  output logic [USERS-1:0]      user_enable,
  output logic                  dump_enable,
  output logic [11:0]           seg_offset,
  output logic [6:0]            nc_slots,
  output logic [23:0]           threshold,
  output logic [USERS-1:0][23:0] code_number,
  output logic [USERS-1:0][15:0] user_offset,
  output logic [USERS-1:0]      user_write,

  // status
  input  logic [USERS-1:0]      aligned,
  input  logic                  overrun,
  input  logic                  clipped,
  input  logic                  searching,

  // tail memory
  output logic                  tail_valid,
  output logic                  tail_write,
  output logic [7:0]            tail_address,
  output logic [15:0]           tail_data,
  input  logic [15:0]           tail_dout
);

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'h04;

  localparam logic [31:0] ID_VALUE = {16'h4D50, 8'(LANES), 8'h01};

  logic        gclk;
  logic        overrun_flag;
  logic        clipped_flag;
  logic [2:0]  tail_wait;

  logic        select_id;
  logic        select_ctrl;
  logic        select_seg_offset;
  logic        select_nc_slots;
  logic        select_threshold;
  logic        select_status;
  logic        select_user;
  logic [1:0]  user_index;
  logic        select_code_number;
  logic        select_user_offset;
  logic        select_user_status;
  logic        select_tail;
  logic        known;
  logic        read_only;
  logic        write_enable;
  logic [31:0] read_value;
  logic [7:0]  status_value;
  logic [11:0] offset_field;
  logic [6:0]  slots_field;
  logic [15:0] user_offset_field;

  // address decode
  assign select_id = (host_addr == 16'h0000);
  assign select_ctrl = (host_addr == 16'h0001);
  assign select_seg_offset = (host_addr == 16'h0002);
  assign select_nc_slots = (host_addr == 16'h0003);
  assign select_threshold = (host_addr == 16'h0004);
  assign select_status = (host_addr == 16'h0005);
  assign select_user = (host_addr[15:4] == 12'h001);
  assign user_index = host_addr[3:2];
  assign select_code_number = select_user & (host_addr[1:0] == 2'd0);
  assign select_user_offset = select_user & (host_addr[1:0] == 2'd1);
  assign select_user_status = select_user & (host_addr[1:0] == 2'd2);
  assign select_tail = (host_addr[15:8] == 8'h01);

  assign known = select_id | select_ctrl | select_seg_offset | select_nc_slots | select_threshold | select_status
               | select_code_number | select_user_offset | select_user_status | select_tail;
  assign read_only = select_id | select_user_status;

  always_comb begin
    if (!known || (host_write && read_only)) begin
      status_value = STATUS_BAD_REQUEST;
    end else if (select_tail && searching) begin
      status_value = STATUS_BUSY;
    end else begin
      status_value = STATUS_OK;
    end
  end

  assign write_enable = host_valid & host_write & (status_value == STATUS_OK);
  assign tail_valid = host_valid & select_tail & (status_value == STATUS_OK);
  assign tail_write = host_write;
  assign tail_address = host_addr[7:0];
  assign tail_data = host_wdata[15:0];

  // settings, saturated as they are written
  assign offset_field = host_wdata[11:0];
  assign slots_field = host_wdata[6:0];
  assign user_offset_field = host_wdata[15:0];

  // The gate is also open in reset: the synchronized reset can be low from
  // time zero, and a simulator then loads NC_SLOTS's reset value of 4 only
  // at a clock edge.
  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      user_enable <= '0;
      dump_enable <= 1'b0;
      seg_offset <= '0;
      nc_slots <= 7'd4;
      threshold <= '0;
      code_number <= '0;
      user_offset <= '0;
    end else if (write_enable) begin
      if (select_ctrl) begin
        user_enable <= host_wdata[3:0];
        dump_enable <= host_wdata[4];
      end
      if (select_seg_offset) begin
        seg_offset <= (offset_field > 12'(SEG_OFFSET_MAX)) ? 12'(SEG_OFFSET_MAX) : offset_field;
      end
      if (select_nc_slots) begin
        if (slots_field == 7'd0) begin
          nc_slots <= 7'd1;
        end else if (slots_field > 7'(NC_SLOTS_MAX)) begin
          nc_slots <= 7'(NC_SLOTS_MAX);
        end else begin
          nc_slots <= slots_field;
        end
      end
      if (select_threshold) begin
        threshold <= host_wdata[23:0];
      end
      if (select_code_number) begin
        code_number[user_index] <= host_wdata[23:0];
      end
      if (select_user_offset) begin
        user_offset[user_index] <= (user_offset_field > 16'(FRAME_CHIPS - 1)) ? 16'(FRAME_CHIPS - 1) : user_offset_field;
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_user_write
    assign user_write[u] = write_enable & (select_code_number | select_user_offset) & (user_index == u[1:0]);
  end

  // sticky overrun flag, cleared by writing 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else begin
      overrun_flag <= overrun | (overrun_flag & ~(write_enable & select_status & host_wdata[0]));
    end
  end

  // sticky clipped flag, set when pass 0 reads a profile value of 2^24 - 1,
  // cleared by writing 1 to bit 2; a set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_flag <= 1'b0;
    end else begin
      clipped_flag <= clipped | (clipped_flag & ~(write_enable & select_status & host_wdata[2]));
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value[4:0] = {dump_enable, user_enable};
    end
    if (select_seg_offset) begin
      read_value[11:0] = seg_offset;
    end
    if (select_nc_slots) begin
      read_value[6:0] = nc_slots;
    end
    if (select_threshold) begin
      read_value[23:0] = threshold;
    end
    if (select_status) begin
      read_value[2:0] = {clipped_flag, searching, overrun_flag};
    end
    if (select_code_number) begin
      read_value[23:0] = code_number[user_index];
    end
    if (select_user_offset) begin
      read_value[15:0] = user_offset[user_index];
    end
    if (select_user_status) begin
      read_value[0] = aligned[user_index];
    end
  end

  // answer: registers next cycle, tail memory once its data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_wait <= '0;
      host_done <= 1'b0;
    end else begin
      tail_wait <= {tail_wait[1:0], tail_valid};
      host_done <= (host_valid & ~tail_valid) | tail_wait[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tail_wait[2]) begin
      host_status <= STATUS_OK;
      host_rdata <= host_write ? 32'd0 : {16'd0, tail_dout};
    end else if (host_valid) begin
      host_status <= status_value;
      host_rdata <= (host_write || (status_value != STATUS_OK)) ? 32'd0 : read_value;
    end
  end

endmodule
