// Testbench probes in the SRAMs, clamps, input gates and slice clock gates

`timescale 1ns/1ps

// Words left by a BIST run in one SRAM
module mfe_tb_sram_probe #(
  parameter int DEPTH = 256
) (
  input wire bist_enable
);
  import mfe_tb_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    sram_probes++;
  end

  // Read the model's array by its instance name from above, because a port copy of
  // the whole array at every write slows the bench down five times
  always @(negedge bist_enable) begin
    int dirty;
    int first;
    dirty = 0;
    first = 0;
    for (int address = DEPTH - 1; address >= 0; address--) begin
      if (i_SRAM_1P_behavioral_bm_bist.memory[address] != '0) begin
        dirty++;
        first = address;
      end
    end
    sram_ends++;
    if (dirty != 0)
      sram_dirty.push_back($sformatf("%s: %0d of %0d words not zero at the end of BIST, first %0d = %h",
                                     path, dirty, DEPTH, first, i_SRAM_1P_behavioral_bm_bist.memory[first]));
  end
endmodule

// One bit of a slice output clamp
module mfe_tb_clamp_probe (
  input wire B,
  input wire X
);
  import mfe_tb_pkg::*;

  int slice = -2;
  bit enabled;

  // Count the enable pins that are high in each clamp
  function automatic void enrol(string path);
    slice = number_after(path, "u_clamp_out");
    if (slice >= 4)
      slice = -1;
    if (slice >= 0) begin
      clamp_cells[slice]++;
      enabled = B;
      clamp_enabled[slice] += int'(enabled);
    end
  endfunction

  initial
    if (slice == -2)
      enrol($sformatf("%m"));

  always @(B) begin
    if (slice == -2)
      enrol($sformatf("%m"));
    else if (slice >= 0 && B != enabled) begin
      clamp_enabled[slice] += B ? 1 : -1;
      enabled = B;
    end
  end

  // Report a high output when the bench samples a closed clamp
  always @(clamp_sample)
    if (slice >= 0 && clamp_sample[slice] != 0 && X)
      clamp_leaks[slice]++;
endmodule

// Gated clock of one slice
module mfe_tb_gate_probe (
  input wire GCLK
);
  import mfe_tb_pkg::*;

  int slice = -2;

  function automatic void enrol(string path);
    slice = number_after(path, "u_slice_cg");
    if (slice >= 4)
      slice = -1;
    if (slice >= 0)
      gate_probes++;
  endfunction

  initial
    if (slice == -2)
      enrol($sformatf("%m"));

  always @(posedge GCLK) begin
    if (slice == -2)
      enrol($sformatf("%m"));
    if (slice >= 0 && slices_off)
      fail($sformatf("slice %0d clock ran with pwr_en and test_mode low (%m)", slice));
  end
endmodule

// One bit of a slice's counts where it leaves the slice, or the slice reset
module mfe_tb_count_probe (
  input wire A,
  input wire X
);
  import mfe_tb_pkg::*;

  int slice = -1;
  int role = -1;

  initial
    role = count_role($sformatf("%m"), slice);

  // Keep the records and the body in the package. A larger probe stops the simulator
  // from merging the gate into its clamp, which slows the bench down five times, and it
  // cleared a state variable of the probe at every call.
  always @(count_tick)
    if (role >= 0)
      count_sample(slice, role, A, X);
endmodule

// Count samples at the falling edges of the clock of slice 0, judged for each slice at
// the next rising edge
module mfe_tb_count_clock (
  input wire CLK
);
  import mfe_tb_pkg::*;

  int slice = -1;

  initial begin
    slice = number_after($sformatf("%m"), "u_slice_cg");
    if (slice >= 4)
      slice = -1;
  end

  always @(negedge CLK)
    if (slice == 0) begin
      if (count_tick == 0)
        counts_bind_check();
      count_tick++;
    end

  always @(posedge CLK)
    if (slice >= 0)
      count_judge(slice);
endmodule

// March C- ends on a read of zeros, so every word must be zero when the port leaves BIST
bind SRAM_1P_behavioral_bm_bist mfe_tb_sram_probe #(
  .DEPTH (2 ** P_ADDR_WIDTH)
) u_tb_probe (
  .bist_enable (A_BIST_EN)
);

bind sg13g2_and2_1 mfe_tb_clamp_probe u_tb_probe (
  .B (B),
  .X (X)
);

bind sg13g2_slgcp_1 mfe_tb_gate_probe u_tb_probe (
  .GCLK (GCLK)
);

bind sg13g2_and2_1 mfe_tb_count_probe u_tb_count (
  .A (A),
  .X (X)
);

bind sg13g2_slgcp_1 mfe_tb_count_clock u_tb_count (
  .CLK (CLK)
);
