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

endmodule
