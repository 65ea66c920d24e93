// Saltpeter-MPS multipath searcher, top level
module mps
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sos,
  input  logic        smp_sof,

  output logic [47:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic                          core_rst_n;
  logic                          ring_core_rst_n;

  // host bus
  logic                          host_valid;
  logic                          host_write;
  logic [15:0]                   host_addr;
  logic [31:0]                   host_wdata;
  logic                          host_done;
  logic [7:0]                    host_status;
  logic [31:0]                   host_rdata;

  // settings and status
  logic [USERS-1:0]              user_enable;
  logic                          dump_enable;
  logic [11:0]                   seg_offset;
  logic [6:0]                    nc_slots;
  logic [23:0]                   threshold;
  logic [USERS-1:0][23:0]        code_number;
  logic [USERS-1:0][15:0]        user_offset;
  logic [USERS-1:0]              user_write;
  logic [USERS-1:0]              aligned;
  logic                          searching;

  // capture
  logic                          window_start;
  logic                          segment_accept;
  logic                          segment_drop;
  logic                          cancel_clip;
  logic                          segment_last;
  logic                          segment_buffer;
  logic [5:0]                    segment_position;
  logic [1:0]                    buffer_writing;
  logic                          event_room;
  logic [1:0]                    buffer_release;
  logic                          chip_valid;
  logic                          chip_sof;
  logic [15:0]                   frame_next;
  code_capture_t [USERS-1:0][1:0] captures;

  // correlation
  logic                          read_valid;
  logic                          read_buffer;
  logic [8:0]                    read_address;
  logic                          round_start;
  logic [1:0]                    round_user;
  logic [ROUND_BITS-1:0]         round_index;
  logic                          round_first;
  logic                          round_copy;
  code_tap_t                     code;
  logic                          code_next;
  logic [1:0]                    tag_user;
  logic [ROUND_BITS-1:0]         tag_round;
  logic                          tag_first;
  logic                          tag_copy;
  logic [LANES-1:0][3:0][16:0]   lane_sums;
  logic                          code_end;
  logic [PAIRS-1:0]              pair_restart;
  logic                          power_busy;

  // search
  logic                          search_start;
  logic [1:0]                    search_user;
  logic                          search_copy;
  logic [6:0]                    search_slots;
  logic                          search_dump;
  logic [23:0]                   search_threshold;
  logic                          search_done;
  logic                          search_busy;
  logic                          search_read_valid;
  logic                          search_read_copy;
  logic [7:0]                    search_read_hypothesis;
  logic                          search_write_valid;
  logic                          search_write_copy;
  logic [7:0]                    search_write_hypothesis;
  logic [23:0]                   search_write_data;
  logic [23:0]                   profile_read_data;
  logic                          tail_valid;
  logic                          tail_write;
  logic [7:0]                    tail_address;
  logic [15:0]                   tail_data;

  // reports
  logic [2:0]                    record_count;
  logic                          correlation_push;
  record_t                       correlation_record;
  logic                          search_push;
  record_t                       search_record;
  logic                          search_claim;

  // memories
  logic [1:0]                    sb_men;
  logic [1:0]                    sb_wen;
  logic [1:0]                    sb_ren;
  logic [1:0][8:0]               sb_addr;
  logic [1:0][63:0]              sb_din;
  logic [1:0][63:0]              sb_dout;
  logic [3:0]                    prof_men;
  logic [3:0]                    prof_wen;
  logic [3:0]                    prof_ren;
  logic [3:0][8:0]               prof_addr;
  logic [3:0][31:0]              prof_din;
  logic [3:0][31:0]              prof_dout;
  logic                          tail_men;
  logic                          tail_wen;
  logic                          tail_ren;
  logic [7:0]                    tail_addr;
  logic [15:0]                   tail_din;
  logic [15:0]                   tail_dout;

  assign scan_out = '0;

  mps_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mps_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  mps_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .host_valid     (host_valid),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_status    (host_status),
    .host_rdata     (host_rdata)
  );

  mps_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_status  (host_status),
    .host_rdata   (host_rdata),
    .user_enable  (user_enable),
    .dump_enable  (dump_enable),
    .seg_offset   (seg_offset),
    .nc_slots     (nc_slots),
    .threshold    (threshold),
    .code_number  (code_number),
    .user_offset  (user_offset),
    .user_write   (user_write),
    .aligned      (aligned),
    .overrun      (segment_drop),
    .clipped      (cancel_clip),
    .searching    (searching),
    .tail_valid   (tail_valid),
    .tail_write   (tail_write),
    .tail_address (tail_address),
    .tail_data    (tail_data),
    .tail_dout    (tail_dout)
  );

  mps_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_sos          (smp_sos),
    .smp_sof          (smp_sof),
    .seg_offset       (seg_offset),
    .nc_slots         (nc_slots),
    .event_room       (event_room),
    .buffer_release   (buffer_release),
    .read_valid       (read_valid),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .window_start     (window_start),
    .segment_accept   (segment_accept),
    .segment_drop     (segment_drop),
    .segment_last     (segment_last),
    .segment_buffer   (segment_buffer),
    .segment_position (segment_position),
    .buffer_writing   (buffer_writing),
    .chip_valid       (chip_valid),
    .chip_sof         (chip_sof),
    .frame_next       (frame_next),
    .sb_men           (sb_men),
    .sb_wen           (sb_wen),
    .sb_ren           (sb_ren),
    .sb_addr          (sb_addr),
    .sb_din           (sb_din)
  );

  for (genvar u = 0; u < USERS; u++) begin : g_user
    mps_codegen u_codegen (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .chip_valid     (chip_valid),
      .chip_sof       (chip_sof),
      .frame_next     (frame_next),
      .code_number    (code_number[u]),
      .user_offset    (user_offset[u]),
      .settings_write (user_write[u]),
      .capture_valid  (segment_accept),
      .capture_buffer (segment_buffer),
      .aligned        (aligned[u]),
      .captures       (captures[u])
    );
  end

  mps_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .user_enable      (user_enable),
    .aligned          (aligned),
    .user_write       (user_write),
    .dump_enable      (dump_enable),
    .threshold        (threshold),
    .searching        (searching),
    .window_start     (window_start),
    .segment_accept   (segment_accept),
    .segment_drop     (segment_drop),
    .segment_last     (segment_last),
    .segment_buffer   (segment_buffer),
    .segment_position (segment_position),
    .buffer_writing   (buffer_writing),
    .event_room       (event_room),
    .buffer_release   (buffer_release),
    .read_valid       (read_valid),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .round_start      (round_start),
    .round_user       (round_user),
    .round_index      (round_index),
    .round_first      (round_first),
    .round_copy       (round_copy),
    .power_busy       (power_busy),
    .search_start     (search_start),
    .search_user      (search_user),
    .search_copy      (search_copy),
    .search_slots     (search_slots),
    .search_dump      (search_dump),
    .search_threshold (search_threshold),
    .search_done      (search_done),
    .record_count     (record_count),
    .record_push      (correlation_push),
    .record           (correlation_record)
  );

  mps_replay u_replay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (round_start),
    .user          (round_user),
    .buffer        (read_buffer),
    .round         (round_index),
    .first_segment (round_first),
    .write_copy    (round_copy),
    .captures      (captures),
    .code          (code),
    .code_next     (code_next),
    .round_user    (tag_user),
    .round_index   (tag_round),
    .round_first   (tag_first),
    .round_copy    (tag_copy)
  );

  mps_lane_array u_lane_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_buffer  (read_buffer),
    .sample0      (sb_dout[0]),
    .sample1      (sb_dout[1]),
    .code         (code),
    .code_next    (code_next),
    .lane_sums    (lane_sums),
    .code_end     (code_end),
    .pair_restart (pair_restart)
  );

  mps_power u_power (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .code_end                (code_end),
    .lane_sums               (lane_sums),
    .pair_restart            (pair_restart),
    .round_user              (tag_user),
    .round_index             (tag_round),
    .round_first             (tag_first),
    .round_copy              (tag_copy),
    .busy                    (power_busy),
    .search_busy             (search_busy),
    .search_user             (search_user),
    .search_read_valid       (search_read_valid),
    .search_read_copy        (search_read_copy),
    .search_read_hypothesis  (search_read_hypothesis),
    .search_write_valid      (search_write_valid),
    .search_write_copy       (search_write_copy),
    .search_write_hypothesis (search_write_hypothesis),
    .search_write_data       (search_write_data),
    .read_data               (profile_read_data),
    .prof_men                (prof_men),
    .prof_wen                (prof_wen),
    .prof_ren                (prof_ren),
    .prof_addr               (prof_addr),
    .prof_din                (prof_din),
    .prof_dout               (prof_dout)
  );

  mps_cancel u_cancel (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (search_start),
    .user              (search_user),
    .sum_copy          (search_copy),
    .slots             (search_slots),
    .dump_enable       (search_dump),
    .threshold         (search_threshold),
    .busy              (search_busy),
    .done              (search_done),
    .read_valid        (search_read_valid),
    .read_copy         (search_read_copy),
    .read_hypothesis   (search_read_hypothesis),
    .write_valid       (search_write_valid),
    .write_copy        (search_write_copy),
    .write_hypothesis  (search_write_hypothesis),
    .write_data        (search_write_data),
    .read_data         (profile_read_data),
    .record_count      (record_count),
    .record_push       (search_push),
    .record            (search_record),
    .dumping           (search_claim),
    .clip_take         (cancel_clip),
    .host_tail_valid   (tail_valid),
    .host_tail_write   (tail_write),
    .host_tail_address (tail_address),
    .host_tail_data    (tail_data),
    .tail_men          (tail_men),
    .tail_wen          (tail_wen),
    .tail_ren          (tail_ren),
    .tail_addr         (tail_addr),
    .tail_din          (tail_din),
    .tail_dout         (tail_dout)
  );

  mps_report u_report (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .correlation_push   (correlation_push),
    .correlation_record (correlation_record),
    .search_push        (search_push),
    .search_record      (search_record),
    .search_claim       (search_claim),
    .overrun            (segment_drop),
    .record_count       (record_count),
    .rpt_ready          (rpt_ready),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data)
  );

  // sample buffers
  mps_sram_512x64 u_sb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (sb_men[0]),
    .wen     (sb_wen[0]),
    .ren     (sb_ren[0]),
    .addr    (sb_addr[0]),
    .din     (sb_din[0]),
    .dout    (sb_dout[0])
  );

  mps_sram_512x64 u_sb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (sb_men[1]),
    .wen     (sb_wen[1]),
    .ren     (sb_ren[1]),
    .addr    (sb_addr[1]),
    .din     (sb_din[1]),
    .dout    (sb_dout[1])
  );

  // profiles: u_prof0 and u_prof1 hold copies A and B of users 0 and 1,
  // u_prof2 and u_prof3 those of users 2 and 3
  mps_sram_512x32 u_prof0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (prof_men[0]),
    .wen     (prof_wen[0]),
    .ren     (prof_ren[0]),
    .addr    (prof_addr[0]),
    .din     (prof_din[0]),
    .dout    (prof_dout[0])
  );

  mps_sram_512x32 u_prof1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (prof_men[1]),
    .wen     (prof_wen[1]),
    .ren     (prof_ren[1]),
    .addr    (prof_addr[1]),
    .din     (prof_din[1]),
    .dout    (prof_dout[1])
  );

  mps_sram_512x32 u_prof2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (prof_men[2]),
    .wen     (prof_wen[2]),
    .ren     (prof_ren[2]),
    .addr    (prof_addr[2]),
    .din     (prof_din[2]),
    .dout    (prof_dout[2])
  );

  mps_sram_512x32 u_prof3 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (prof_men[3]),
    .wen     (prof_wen[3]),
    .ren     (prof_ren[3]),
    .addr    (prof_addr[3]),
    .din     (prof_din[3]),
    .dout    (prof_dout[3])
  );

  mps_sram_256x16 u_tail (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (tail_men),
    .wen     (tail_wen),
    .ren     (tail_ren),
    .addr    (tail_addr),
    .din     (tail_din),
    .dout    (tail_dout)
  );

endmodule
