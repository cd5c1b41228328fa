// JTAG test access port

module mfe_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        pix_rst_n,
  output logic        cmd_req,
  input  logic        cmd_ack,
  input  logic        status_req,
  input  logic [33:0] status_word,
  output logic        status_ack
);

  localparam logic [31:0] IDCODE_VALUE    = 32'h14D4_6001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [33:0] dr;
  logic        tdo_q;
  logic        cmd_req_q;
  logic        cmd_ack_sync;
  logic        status_sync;
  logic        status_seen;
  logic [3:0]  peer_release;
  logic        follow_rst_n;
  logic [33:0] status_copy;

  // Advance the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir       <= IR_IDCODE;
      ir_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0101;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Capture and shift the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= {2'b00, IDCODE_VALUE};
        IR_MBIST_STATUS: dr <= status_copy;
        default:         dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr[31:0] <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr <= {tdi, dr[33:1]};
        default:         dr[0] <= tdi;
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // Send the BIST start toggle
  mfe_sync u_cmd_ack_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (cmd_ack),
    .q    (cmd_ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      cmd_req_q <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CMD && dr[0] && cmd_ack_sync == cmd_req_q) begin
      cmd_req_q <= !cmd_req_q;
    end
  end

  assign cmd_req = cmd_req_q;

  // Receive the status toggle
  mfe_sync u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (status_req),
    .q    (status_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_sync;
    end
  end

  assign status_ack = status_seen;

  // Hold off status capture after either reset
  // Either reset clears this chain at once, even with tck stopped, and it
  // runs out four tck edges after both are released. The synchronizer has
  // settled two edges before that, so a toggle that changed during the
  // reset is followed and never taken as a new status word.
  assign follow_rst_n = trst_n & pix_rst_n;

  always_ff @(posedge tck or negedge follow_rst_n) begin
    if (!follow_rst_n) begin
      peer_release <= '0;
    end else begin
      peer_release <= {peer_release[2:0], 1'b1};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_copy <= '0;
    end else if (status_sync != status_seen && peer_release[3]) begin
      status_copy <= status_word;
    end
  end

endmodule
