// Slice power sequencer

module mfe_power (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pwr_req,
  input  logic fault_clear,
  input  logic pwr_ok,
  output logic pwr_en,
  input  logic row_blank,
  input  logic flag_gap,
  output logic clamp_en,
  output logic iso_en,
  output logic clk_en,
  output logic slice_rst_n,
  output logic on,
  output logic fault,
  output logic abort,
  output logic discard_row
);

  typedef enum logic [3:0] {
    OFF,
    WAIT_OK,
    HOLD_RESET,
    WAIT_CLAMP,
    POWERED,
    STOP_CLOCK,
    ASSERT_RESET,
    CLOSE_INPUTS,
    DISABLE
  } state_t;

  state_t     state;
  logic [4:0] hold_count;
  logic       pwr_en_q;
  logic       clamp_q;
  logic       iso_q;
  logic       clk_en_q;
  logic       slice_rst_q;
  logic       fault_q;
  logic       abort_q;
  logic       discard_q;
  logic       hold;
  logic       hold_next;
  logic       hold_clear_n;
  logic       ok_sync;
  logic       hold_sync;
  logic       loss;

  // Synchronize pwr_ok for the power-up
  mfe_sync u_ok_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pwr_ok),
    .q    (ok_sync)
  );

  // Clear the clamp hold on a low pwr_ok
  // pwr_ok clears this flop through its reset pin, so even a dip shorter
  // than a cycle closes the clamps at once and keeps them closed. This is
  // the listed asynchronous crossing from pwr_ok to the clamp enables. It
  // must stay exactly this one flop, ANDed into the enable and synchronized
  // for the loss.
  assign hold_clear_n = rst_n & pwr_ok;

  always_comb begin
    case (state)
      OFF:     hold_next = 1'b0;
      WAIT_OK: hold_next = hold | ok_sync;
      default: hold_next = hold;
    endcase
  end

  always_ff @(posedge clk or negedge hold_clear_n) begin
    if (!hold_clear_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Watch the hold flop for a supply loss
  mfe_sync u_hold_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hold),
    .q    (hold_sync)
  );

  assign loss = !hold_sync;

  // Step through the power sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= OFF;
      hold_count  <= '0;
      pwr_en_q    <= 1'b0;
      clamp_q     <= 1'b0;
      iso_q       <= 1'b0;
      clk_en_q    <= 1'b0;
      slice_rst_q <= 1'b0;
      abort_q     <= 1'b0;
      discard_q   <= 1'b0;
    end else begin
      abort_q   <= 1'b0;
      discard_q <= 1'b0;
      case (state)
        OFF: begin
          hold_count <= '0;
          if (pwr_req && !fault_q) begin
            pwr_en_q <= 1'b1;
            state    <= WAIT_OK;
          end
        end

        // OFF clears the hold flop, and its synchronized copy shows that
        // clear two edges later. Until then it may still show the hold of
        // the last power-on, so it is read only from the third edge here.
        WAIT_OK: begin
          if (!pwr_req) begin
            state <= STOP_CLOCK;
          end else if (hold_count != 5'd2) begin
            hold_count <= hold_count + 5'd1;
          end else if (hold_sync) begin
            iso_q      <= 1'b1;
            clk_en_q   <= 1'b1;
            hold_count <= '0;
            state      <= HOLD_RESET;
          end
        end

        HOLD_RESET: begin
          if (loss || !pwr_req) begin
            state <= STOP_CLOCK;
          end else if (hold_count != 5'd16) begin
            hold_count <= hold_count + 5'd1;
          end else if (row_blank) begin
            slice_rst_q <= 1'b1;
            state       <= WAIT_CLAMP;
          end
        end

        WAIT_CLAMP: begin
          if (loss || !pwr_req) begin
            state <= STOP_CLOCK;
          end else if (flag_gap) begin
            clamp_q <= 1'b1;
            state   <= POWERED;
          end
        end

        POWERED: begin
          if (loss) begin
            clamp_q   <= 1'b0;
            abort_q   <= 1'b1;
            discard_q <= 1'b1;
            state     <= STOP_CLOCK;
          end else if (!pwr_req && flag_gap) begin
            clamp_q <= 1'b0;
            abort_q <= 1'b1;
            state   <= STOP_CLOCK;
          end
        end

        STOP_CLOCK: begin
          clk_en_q <= 1'b0;
          state    <= ASSERT_RESET;
        end

        ASSERT_RESET: begin
          slice_rst_q <= 1'b0;
          state       <= CLOSE_INPUTS;
        end

        CLOSE_INPUTS: begin
          iso_q <= 1'b0;
          state <= DISABLE;
        end

        DISABLE: begin
          pwr_en_q <= 1'b0;
          state    <= OFF;
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // Keep the supply fault until cleared
  // fault_clear comes two edges after the edge that sampled the write, and a
  // write clears only a fault taken before that edge, so a clear is ignored
  // when a loss was taken at this edge or at either of the two before it.
  logic       fault_take;
  logic [1:0] fault_taken;

  assign fault_take = loss && (state == HOLD_RESET || state == WAIT_CLAMP || state == POWERED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q     <= 1'b0;
      fault_taken <= '0;
    end else begin
      fault_taken <= {fault_taken[0], fault_take};
      if (fault_take) begin
        fault_q <= 1'b1;
      end else if (fault_clear && fault_taken == 2'b00) begin
        fault_q <= 1'b0;
      end
    end
  end

  // Force the powered state in test mode
  assign pwr_en      = pwr_en_q | test_mode;
  assign clamp_en    = (clamp_q & hold) | test_mode;
  assign iso_en      = iso_q | test_mode;
  assign clk_en      = clk_en_q | test_mode;
  // The slice reset's test bypass is a library multiplexer, so that synthesis cannot
  // merge it with the logic around it. Written as an expression, it became an AND-OR
  // with a redundant term (slice_rst_q & rst_n) that no constant on test_mode blocks, and
  // the raw rst_n then reached the window registers as data in the field modes.
  sg13g2_mux2_1 u_slice_rst_mux (
    .A0(slice_rst_q),
    .A1(rst_n),
    .S (test_mode),
    .X (slice_rst_n)
  );
  assign on          = clamp_en;
  assign fault       = fault_q;
  assign abort       = abort_q;
  assign discard_row = discard_q;

endmodule
