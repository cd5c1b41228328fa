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

  // Port model of the controller, which predicts tdo in every tck cycle
  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  bit armed = 1'b0;
  state_t state = RESET;
  logic [3:0] ir = mfe_tb_pkg::IR_IDCODE;
  logic [3:0] ir_shift = '0;
  logic [33:0] dr = '0;
  logic [33:0] dr_known = '0;
  int dr_length = 1;
  int tdo_checked = 0;

  function automatic state_t next_state(state_t now, bit tms_value);
    case (now)
      RESET:      return tms_value ? RESET : IDLE;
      IDLE:       return tms_value ? SELECT_DR : IDLE;
      SELECT_DR:  return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms_value ? SELECT_DR : IDLE;
      SELECT_IR:  return tms_value ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms_value ? UPDATE_IR : SHIFT_IR;
      default:    return tms_value ? SELECT_DR : IDLE;
    endcase
  endfunction

  // The status word comes from the clk_pix side, so its bits are known only once shifted in
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = RESET;
      ir = mfe_tb_pkg::IR_IDCODE;
    end else begin
      // Compare what the last falling edge drove
      if (armed) begin
        tdo_checked++;
        if (state == SHIFT_IR && tdo !== ir_shift[0])
          mfe_tb_pkg::fail($sformatf("tdo %b in Shift-IR, expected %b", tdo, ir_shift[0]));
        else if (state == SHIFT_DR && dr_known[0] && tdo !== dr[0])
          mfe_tb_pkg::fail($sformatf("tdo %b in Shift-DR of instruction %b, expected %b", tdo, ir, dr[0]));
        else if (state != SHIFT_IR && state != SHIFT_DR && tdo !== 1'b0)
          mfe_tb_pkg::fail($sformatf("tdo %b outside the shift states (state %s)", tdo, state.name()));
      end

      case (state)
        RESET: ir = mfe_tb_pkg::IR_IDCODE;
        CAPTURE_IR: ir_shift = 4'b0101;
        SHIFT_IR: ir_shift = {tdi, ir_shift[3:1]};
        UPDATE_IR: ir = ir_shift;
        CAPTURE_DR: begin
          case (ir)
            mfe_tb_pkg::IR_IDCODE: begin
              dr = {2'b00, mfe_tb_pkg::IDCODE_VALUE};
              dr_known = '1;
              dr_length = 32;
            end
            mfe_tb_pkg::IR_MBIST_STATUS: begin
              dr_known = '0;
              dr_length = 34;
            end
            default: begin
              dr = '0;
              dr_known = '1;
              dr_length = 1;
            end
          endcase
        end
        SHIFT_DR: begin
          dr = dr >> 1;
          dr_known = dr_known >> 1;
          dr[dr_length - 1] = tdi;
          dr_known[dr_length - 1] = 1'b1;
        end
        default: ;
      endcase
      state = next_state(state, tms);
    end
  end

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

  task automatic go(input bit tms_value);
    bit tdo_value;
    step(tms_value, 1'b0, tdo_value);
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
