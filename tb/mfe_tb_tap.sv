// TAP driver

`timescale 1ns/1ps

module mfe_tb_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tdo,
  output logic tms,
  output logic tdi
);

  event update_dr;
  realtime update_time;
  bit idle_state = 1'b0;

  // Test-Logic-Reset after trst_n
  always @(negedge trst_n)
    idle_state = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One tck cycle, driven on the falling edge and sampled on the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if ($isunknown(tdo))
      mfe_tb_pkg::fail("tdo is unknown while sampled");
  endtask

  // Outside Shift-IR and Shift-DR tdo is low
  task automatic go(input bit tms_value);
    bit tdo_value;
    step(tms_value, 1'b0, tdo_value);
    if (tdo_value !== 1'b0)
      mfe_tb_pkg::fail("tdo high outside the shift states");
  endtask

  // Test-Logic-Reset through tms, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) go(1'b1);
    go(1'b0);
    idle_state = 1'b1;
  endtask

  task automatic idle(int count);
    repeat (count) go(1'b0);
    idle_state = 1'b1;
  endtask

  // Shift from Run-Test/Idle back to Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    if (!idle_state)
      idle(1);
    go(1'b1);
    if (instruction)
      go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    go(1'b1);

    // Update happens on this falling edge
    @(negedge tck);
    if (!instruction) begin
      update_time = $realtime;
      -> update_dr;
    end
    tms <= 1'b0;
    tdi <= 1'b0;
    @(posedge tck);
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    shift(1'b1, 4, {60'd0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // Load an instruction and check the captured pattern
  task automatic load(input logic [3:0] instruction);
    logic [3:0] captured;
    ir_scan(instruction, captured);
    if (captured != 4'b0101)
      mfe_tb_pkg::fail($sformatf("TAP Capture-IR gave %b, expected 0101", captured));
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic [63:0] data_out;
    dr_scan(32, 64'd0, data_out);
    idcode = data_out[31:0];
  endtask

  task automatic read_status(output logic [33:0] status);
    logic [63:0] data_out;
    load(mfe_tb_pkg::IR_MBIST_STATUS);
    dr_scan(34, 64'd0, data_out);
    status = data_out[33:0];
  endtask

  task automatic bist_start();
    logic [63:0] data_out;
    load(mfe_tb_pkg::IR_MBIST_CMD);
    dr_scan(1, 64'd1, data_out);
  endtask

endmodule
