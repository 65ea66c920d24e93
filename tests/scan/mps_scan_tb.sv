// Scan shift of the gate netlist: a random pattern flushed through every chain
`timescale 1ns/1ps

module mps_scan_tb;

  `include "chains.svh"

  localparam real Period = 40.0;
  localparam int Extra = 200;
  localparam int MaxLength = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Both clocks at 25 MHz; the ring clock runs a quarter period behind
  initial forever #(Period / 2.0) clk = ~clk;

  initial begin
    #(Period / 4.0);
    forever #(Period / 2.0) ring_clk = ~ring_clk;
  end

  // Shift mode: resets released, functional inputs quiet
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire [47:0] rpt_data;
  wire rpt_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  mps dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_data       (64'd0),
    .smp_valid      (1'b0),
    .smp_sos        (1'b0),
    .smp_sof        (1'b0),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pattern bits in the order they enter each chain
  logic sent [9][MaxLength + Extra];
  int errors = 0;
  int checked [9];
  int ones [9];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("SCAN FAIL %s (time %0t)", text, $time);
  endfunction

  // Bit k is driven after edge k and enters at edge k + 1, so after edge k
  // the chain's last flop holds bit k - length.
  for (genvar c = 0; c < 9; c++) begin : g_chain
    wire chain_clk = (c == 8) ? ring_clk : clk;

    initial begin
      logic [31:0] state;
      state = 32'hACE1_0000 ^ (32'(c) * 32'h9E37_79B9);
      for (int k = 0; k < ChainLength[c] + Extra; k++) begin
        @(negedge chain_clk);
        if (k > 0) begin
          int index;
          index = k - ChainLength[c];
          if (index >= 0) begin
            checked[c]++;
            if (scan_out[c] !== sent[c][index]) begin
              fail($sformatf("chain %0d: bit %0d of the pattern came out as %b, sent %b", c, index, scan_out[c], sent[c][index]));
            end
          end
        end
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[c][k] = state[0];
        ones[c] += int'(state[0]);
        scan_in[c] = state[0];
      end
    end
  end

  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < 9; c++) begin
      if (ChainLength[c] > longest) longest = ChainLength[c];
      if (ChainLength[c] == 0 || ChainLength[c] > MaxLength) begin
        fail($sformatf("chain %0d has %0d flops", c, ChainLength[c]));
      end
    end
    #((longest + Extra + 4) * Period);
    for (int c = 0; c < 9; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked", c, ChainLength[c], checked[c]);
      if (checked[c] < Extra - 2 || ones[c] == 0 || ones[c] == ChainLength[c] + Extra) begin
        fail($sformatf("chain %0d: only %0d bits checked", c, checked[c]));
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
