// 512 x 32 single-port SRAM with its read data registered at the macro

module mps_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro's output changes only after a read, so the register loads only
  // in the cycle after one; the read strobe is registered, which gives the
  // gate's enable a whole cycle. Read data settles about 6.4 ns after the
  // edge at the slow corner, so no logic comes before the data register.
  logic read_done;
  logic dout_clock;

  always_ff @(posedge clk) begin
    read_done <= men & ren;
  end

  mps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (dout_clock)
  );

  always_ff @(posedge dout_clock) begin
    dout <= macro_dout;
  end

endmodule
