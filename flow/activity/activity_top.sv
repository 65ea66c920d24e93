// Top of the activity simulation: the bench as it stands, with every value change of the design
// written to the VCD file that +vcd= names
`timescale 1ns/1ps
module activity_top;
  mps_tb tb();
  string vcd_file;
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "activity_top: no +vcd= file given");
    end
    $dumpfile(vcd_file);
    $dumpvars(0, tb.dut);
  end
endmodule
