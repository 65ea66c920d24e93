// Sample capture: slot and window counting, segment write and buffer select.
// Chips are counted from smp_sos, and chips SEG_OFFSET to SEG_OFFSET + 383 of
// each slot go into a free sample buffer, one chip per word. A segment is
// dropped when no buffer is free or the event queue is full. The window's
// slot count and segment offset are latched at the smp_sos that starts it.
module mps_capture
  import mps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sample port
  input  logic [63:0]      smp_data,
  input  logic             smp_valid,
  input  logic             smp_sos,
  input  logic             smp_sof,

  // settings
  input  logic [11:0]      seg_offset,
  input  logic [6:0]       nc_slots,

  // sequencer
  input  logic             event_room,
  input  logic [1:0]       buffer_release,
  input  logic             read_valid,
  input  logic             read_buffer,
  input  logic [8:0]       read_address,
  output logic             window_start,
  output logic             segment_accept,
  output logic             segment_drop,
  output logic             segment_last,
  output logic             segment_buffer,
  output logic [5:0]       segment_position,
  output logic [1:0]       buffer_writing,

  // code generators
  output logic             chip_valid,
  output logic             chip_sof,
  output logic [15:0]      frame_next,

  // sample buffers
  output logic [1:0]       sb_men,
  output logic [1:0]       sb_wen,
  output logic [1:0]       sb_ren,
  output logic [1:0][8:0]  sb_addr,
  output logic [1:0][63:0] sb_din
);

  // port registers
  logic [63:0] port_data;
  logic        port_valid;
  logic        port_sos;
  logic        port_sof;

  // slot, window and frame counting
  logic        window_open;
  logic [5:0]  slot_position;
  logic [5:0]  window_last;
  logic [11:0] window_offset;
  logic        slot_is_last;
  logic [11:0] slot_count;
  logic        segment_armed;
  logic        segment_due;
  logic [15:0] frame_count;

  // segment write
  logic [1:0]  buffer_full;
  logic        writing;
  logic        write_buffer;
  logic [8:0]  write_address;

  logic        chip_sos;
  logic [5:0]  position_now;
  logic [5:0]  last_now;
  logic [11:0] offset_now;
  logic        offset_zero;
  logic [11:0] chip_index;
  logic [11:0] slot_count_next;
  logic [15:0] frame_chip;
  logic        segment_first;
  logic        buffer_free;
  logic        continuing;
  logic        write_now;
  logic        write_buffer_now;
  logic [8:0]  write_address_now;
  logic [1:0]  read_hit;
  logic [1:0]  write_hit;
  logic [63:0] clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sos <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_sos <= smp_sos;
      port_sof <= smp_sof;
    end
  end

  // The sample is read only in a chip cycle, so its register loads only with
  // smp_valid (one cycle in 30 in the sustained workload).
  logic port_clock;

  mps_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= smp_data;
  end

  // slot and window of this chip; the comparisons that decide a segment's
  // first chip are made one chip ahead, so that the capture sets' load
  // enable, which fans out to every code generator, starts early in the cycle
  assign chip_valid = port_valid;
  assign chip_sof = port_sof;
  assign chip_sos = port_valid & port_sos;
  assign window_start = chip_sos & (~window_open | slot_is_last);
  assign position_now = window_start ? 6'd0 : (chip_sos ? slot_position + 6'd1 : slot_position);
  assign last_now = window_start ? 6'(nc_slots - 7'd1) : window_last;
  assign offset_now = window_start ? seg_offset : window_offset;
  assign offset_zero = window_start ? (seg_offset == 12'd0) : (window_offset == 12'd0);
  assign chip_index = port_sos ? 12'd0 : slot_count;
  assign slot_count_next = chip_index + 12'd1;
  assign frame_chip = port_sof ? 16'd0 : frame_count;
  assign frame_next = (port_valid && (frame_chip != 16'hFFFF)) ? frame_chip + 16'd1 : frame_count;

  // segment start, one per slot
  assign segment_first = port_valid & (port_sos ? offset_zero : (segment_armed & segment_due));
  assign buffer_free = ~(buffer_full[0] & buffer_full[1]);
  assign segment_accept = segment_first & buffer_free & event_room;
  assign segment_drop = segment_first & ~(buffer_free & event_room);
  assign segment_last = port_sos ? (position_now == last_now) : slot_is_last;
  assign segment_buffer = buffer_full[0];
  assign segment_position = position_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      slot_position <= '0;
      slot_is_last <= 1'b0;
      window_last <= '0;
      window_offset <= '0;
      slot_count <= '0;
      segment_armed <= 1'b0;
      segment_due <= 1'b0;
      frame_count <= '1;
    end else begin
      if (window_start) begin
        window_open <= 1'b1;
        window_last <= last_now;
        window_offset <= seg_offset;
      end
      if (chip_sos) begin
        slot_position <= position_now;
        slot_is_last <= (position_now == last_now);
      end
      if (port_valid) begin
        slot_count <= slot_count_next;
        segment_armed <= (port_sos | segment_armed) & ~segment_first;
        segment_due <= (slot_count_next == offset_now);
      end
      frame_count <= frame_next;
    end
  end

  // segment write; an early smp_sos cuts a running segment short
  assign continuing = port_valid & writing & ~port_sos;
  assign write_now = segment_accept | continuing;
  assign write_buffer_now = segment_accept ? segment_buffer : write_buffer;
  assign write_address_now = segment_accept ? 9'd0 : write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      writing <= 1'b0;
      write_buffer <= 1'b0;
      write_address <= '0;
    end else begin
      buffer_full <= (buffer_full & ~buffer_release) | ({1'b0, segment_accept} << segment_buffer);
      if (segment_accept) begin
        writing <= 1'b1;
        write_buffer <= segment_buffer;
        write_address <= 9'd1;
      end else if (continuing) begin
        writing <= (write_address != 9'(SEGMENT_CHIPS - 1));
        write_address <= write_address + 9'd1;
      end else if (chip_sos) begin
        writing <= 1'b0;
      end
    end
  end

  assign buffer_writing = {writing & write_buffer, writing & ~write_buffer};

  // -128 is written as -127, so that every sum stays within 17 bits
  for (genvar value = 0; value < 8; value++) begin : g_clamp
    assign clamped[8 * value +: 8] = (port_data[8 * value +: 8] == 8'h80) ? 8'h81 : port_data[8 * value +: 8];
  end

  // sample buffer registers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_hit[b] = write_now & (write_buffer_now == b[0]);
    assign read_hit[b] = read_valid & (read_buffer == b[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sb_men[b] <= 1'b0;
        sb_wen[b] <= 1'b0;
        sb_ren[b] <= 1'b0;
      end else begin
        sb_men[b] <= write_hit[b] | read_hit[b];
        sb_wen[b] <= write_hit[b];
        sb_ren[b] <= read_hit[b];
      end
    end

    always_ff @(posedge clk) begin
      sb_addr[b] <= write_hit[b] ? write_address_now : read_address;
    end

    // Write data loads only in the buffer's write cycles
    logic din_clock;

    mps_clock_gate u_din_gate (
      .clk         (clk),
      .enable      (write_hit[b]),
      .test_enable (scan_en),
      .gclk        (din_clock)
    );

    always_ff @(posedge din_clock) begin
      sb_din[b] <= clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_hit & write_hit) == 2'd0);
    end
  end

endmodule
