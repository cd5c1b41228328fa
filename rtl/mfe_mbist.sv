// Memory BIST controller

module mfe_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        trst_n,
  input  logic        cmd_req,
  output logic        cmd_ack,
  output logic        status_req,
  output logic [33:0] status_word,
  input  logic        status_ack,
  input  logic        slices_on,
  output logic        bist_busy,
  output logic        bist_abort,
  output logic        bist_end,
  output logic        slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [27:0] slice_bist_fail,
  output logic        tbl_bist_en,
  output logic        tbl_bist_men,
  output logic        tbl_bist_wen,
  output logic        tbl_bist_ren,
  output logic [7:0]  tbl_bist_addr,
  output logic [63:0] tbl_bist_din,
  input  logic [63:0] tbl_rdata0,
  input  logic [63:0] tbl_rdata1
);

endmodule
