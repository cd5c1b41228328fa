// Memory BIST through the TAP

`timescale 1ns/1ps

module bist_tb;

  `include "gate_common.svh"

  localparam int SRAMS = 30;
  localparam int FAULT_BIT = 37;

  int fault = -1;
  bit stuck_value = 1'b1;

  // One data-out bit of one SRAM stuck, by fail bit index
  task automatic inject_fault(int index);
    case (index)
      0:  force dut.\u_threshold.u_table0.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      1:  force dut.\u_threshold.u_table1.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      2:  force dut.u_slice0.\u_linebuf.u_buf0.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      3:  force dut.u_slice0.\u_linebuf.u_buf1.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      4:  force dut.u_slice0.\u_linebuf.u_buf2.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      5:  force dut.u_slice0.\u_accum.u_map0_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      6:  force dut.u_slice0.\u_accum.u_map0_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      7:  force dut.u_slice0.\u_accum.u_map1_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      8:  force dut.u_slice0.\u_accum.u_map1_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      9:  force dut.u_slice1.\u_linebuf.u_buf0.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      10: force dut.u_slice1.\u_linebuf.u_buf1.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      11: force dut.u_slice1.\u_linebuf.u_buf2.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      12: force dut.u_slice1.\u_accum.u_map0_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      13: force dut.u_slice1.\u_accum.u_map0_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      14: force dut.u_slice1.\u_accum.u_map1_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      15: force dut.u_slice1.\u_accum.u_map1_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      16: force dut.u_slice2.\u_linebuf.u_buf0.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      17: force dut.u_slice2.\u_linebuf.u_buf1.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      18: force dut.u_slice2.\u_linebuf.u_buf2.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      19: force dut.u_slice2.\u_accum.u_map0_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      20: force dut.u_slice2.\u_accum.u_map0_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      21: force dut.u_slice2.\u_accum.u_map1_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      22: force dut.u_slice2.\u_accum.u_map1_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      23: force dut.u_slice3.\u_linebuf.u_buf0.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      24: force dut.u_slice3.\u_linebuf.u_buf1.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      25: force dut.u_slice3.\u_linebuf.u_buf2.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      26: force dut.u_slice3.\u_accum.u_map0_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      27: force dut.u_slice3.\u_accum.u_map0_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      28: force dut.u_slice3.\u_accum.u_map1_lo.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      29: force dut.u_slice3.\u_accum.u_map1_hi.u_macro .A_DOUT[FAULT_BIT] = stuck_value;
      default: fail($sformatf("no SRAM with fail bit %0d", index));
    endcase
  endtask

  function automatic string sram_name(int index);
    string names [7] = '{"line buffer 0", "line buffer 1", "line buffer 2", "map 0 lo", "map 0 hi",
                         "map 1 lo", "map 1 hi"};
    if (index < 2)
      return $sformatf("table SRAM %0d", index);
    return $sformatf("slice %0d %s", (index - 2) / 7, names[(index - 2) % 7]);
  endfunction

  task automatic wait_done(output logic [33:0] status);
    longint start;
    start = cycle;
    cycles(2000);
    do begin
      u_tap.read_status(status);
    end while (status[30] !== 1'b1 && cycle - start < 12000);
  endtask

  int failures;

  initial begin
    logic [31:0] idcode;
    logic [31:0] value;
    logic [33:0] status;
    logic [29:0] expected;
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("stuck=%d", stuck_value));
    expected = fault >= 0 ? 30'(1) << fault : 30'd0;

    cycles(3);
    apply_reset();
    u_tap.reset_by_tms();
    u_tap.load(IR_IDCODE);
    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h, expected %08h", idcode, IDCODE_VALUE));
    else
      $display("bist: IDCODE %08h", idcode);

    $display("bist: start with the slices off, which must be refused");
    u_tap.bist_start();
    cycles(100);
    u_tap.read_status(status);
    if (status[32] !== 1'b1 || status[31] !== 1'b0)
      fail($sformatf("status %09h after a start with the slices off, expected refused", status));

    $display("bist: power-up");
    power_up_idle();
    read_reg(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %08h after the power-up, the clamps are not open", value));

    if (fault >= 0) begin
      $display("bist: %s (fail bit %0d) data-out bit %0d stuck at %0d", sram_name(fault), fault, FAULT_BIT,
               stuck_value);
      inject_fault(fault);
    end
    $display("bist: start at cycle %0d", cycle);
    u_tap.bist_start();
    cycles(100);
    read_reg(REG_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("STATUS %08h during the run, BIST_BUSY is not set", value));
    wait_done(status);
    $display("bist: status %09h at cycle %0d: done %b, busy %b, refused %b, timeout %b, fail bits %08h",
             status, cycle, status[30], status[31], status[32], status[33], status[29:0]);
    for (int index = 0; index < SRAMS; index++)
      if (status[index] === 1'b1)
        $display("bist: fail bit %0d, %s", index, sram_name(index));

    if (status[33:30] !== 4'b0001)
      fail($sformatf("status flags %04b, expected done alone", status[33:30]));
    if (status[29:0] !== expected)
      fail($sformatf("fail bits %08h, expected %08h", status[29:0], expected));
    else
      $display("bist: %s", fault >= 0 ? $sformatf("exactly the faulty SRAM failed") : "all 30 SRAMs passed");
    read_reg(REG_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("STATUS %08h after the run, BIST_BUSY still set", value));

    failures = errors;
    if (failures)
      $error("%0d errors", failures);
    $display("bist simulation: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
