// Reset from unknown state

`timescale 1ns/1ps

module xreset_tb;

  `include "gate_common.svh"

  bit armed = 1'b0;
  int samples = 0;
  int control_x = 0;
  int flag_not_zero = 0;
  int vec_not_zero = 0;

  function automatic void report(string what);
    if (control_x + flag_not_zero + vec_not_zero < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // Control outputs known, flag data zero while not valid, mid-cycle
  always @(negedge clk_pix) begin
    if (armed) begin
      samples++;
      if ($isunknown({flag_valid, flag_sof, flag_sol, vec_valid, pwr_en})) begin
        report($sformatf("control output unknown: flag_valid %b flag_sof %b flag_sol %b vec_valid %b pwr_en %b",
                         flag_valid, flag_sof, flag_sol, vec_valid, pwr_en));
        control_x++;
      end
      if (flag_valid !== 1'b1 && flag_data !== '0) begin
        report($sformatf("flag_data %032h while flag_valid is %b", flag_data, flag_valid));
        flag_not_zero++;
      end
      // vec_data may hold the last word offered, but is never unknown
      if ($isunknown(vec_data)) begin
        report($sformatf("vec_data %08h unknown while vec_valid is %b", vec_data, vec_valid));
        vec_not_zero++;
      end
    end
  end

  // tdo is driven on the falling edge of tck
  always @(posedge tck) begin
    if (armed && $isunknown(tdo)) begin
      report("tdo unknown");
      control_x++;
    end
  end

  int failures;

  initial begin
    logic [31:0] idcode;
    logic [31:0] value;
    $display("xreset: inputs known, every register unknown");
    cycles(3);
    apply_reset();
    armed = 1'b1;

    $display("xreset: idle after reset");
    cycles(200);

    $display("xreset: IDCODE through the TAP");
    u_tap.reset_by_tms();
    u_tap.load(IR_IDCODE);
    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h, expected %08h", idcode, IDCODE_VALUE));

    $display("xreset: register read over the vector stream");
    read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", value, ID_VALUE));

    $display("xreset: two rows with the slices off");
    stream_on = 1'b1;
    wait_row(0, 2);
    stop_stream();
    cycles(100);
    armed = 1'b0;

    $display("xreset: %0d samples: %0d with an unknown control output, %0d with flag_data not zero while not valid and %0d with vec_data unknown",
             samples, control_x, flag_not_zero, vec_not_zero);
    failures = control_x + flag_not_zero + vec_not_zero + errors;
    if (failures > 0)
      $error("%0d failed samples, %0d other errors", control_x + flag_not_zero + vec_not_zero, errors);
    $display("xreset simulation: %s", failures > 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
