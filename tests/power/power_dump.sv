`timescale 1ns/1ps

module power_dump;

  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      $fatal(1, "power_dump: no +power_vcd=FILE");
    $dumpfile(file);
    $dumpvars(0, vltava_l2c_tb.dut);
  end

  final
    $dumpflush;

endmodule
