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

endmodule
