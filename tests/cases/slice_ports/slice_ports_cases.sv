// Slice port check cases

`timescale 1ns/1ps

module slice_ports_cases;
  import mfe_tb_pkg::*;

  logic        clk_pix = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  slice_id = 2'd1;
  logic        bist_start = 1'b0;
  logic [39:0] cnt_data = '0;
  logic        cnt_valid = 1'b0;
  logic        bist_done = 1'b0;
  logic [6:0]  bist_fail = '0;
  logic [31:0] flg_data = '0;
  logic        flg_valid = 1'b0;
  logic        flg_sof = 1'b0;
  logic        flg_sol = 1'b0;
  logic [24:0] mv_data = '0;
  logic        mv_valid = 1'b0;
  logic [16:0] nb_n_out = '0;
  logic [16:0] nb_s_out = '0;

  string fault = "none";
  string expected = "";

  always #5.0 clk_pix = ~clk_pix;

  mfe_tb_slice_ports u_check (.*);

  // Drive just after a rising edge, as the slice's output registers do
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_pix);
      #1.0;
    end
  endtask

  task automatic flag_row(bit first, int beats, int count_age);
    for (int beat = 0; beat < beats; beat++) begin
      flg_valid = 1'b1;
      flg_sol = beat == 0;
      flg_sof = first && beat == 0;
      flg_data = 32'h1000_0001 + beat;
      step();
    end
    {flg_valid, flg_sol, flg_sof, flg_data} = '0;
    if (count_age > 0) begin
      step(count_age - 1);
      cnt_valid = 1'b1;
      cnt_data = cnt_data + 40'h01_0040_1001;
      step();
      cnt_valid = fault == "cnt_twice";
      step();
      cnt_valid = 1'b0;
    end
  endtask

  task automatic vector(int gap);
    mv_valid = 1'b1;
    mv_data = 25'h0AB_CDEF;
    step();
    {mv_valid, mv_data} = '0;
    if (fault == "mv_idle")
      mv_data = 25'h000_0010;
    step(gap - 1);
    mv_data = '0;
  endtask

  task automatic packet();
    for (int beat = 0; beat < 4; beat++) begin
      nb_n_out = {(beat == 0 && fault != "nb_split") || (fault == "nb_marker" && beat == 2), 16'hA5A0 + 16'(beat)};
      nb_s_out = {beat == 0 || (fault == "nb_marker" && beat == 2), 16'h5A50 + 16'(beat)};
      step();
    end
    nb_n_out = '0;
    nb_s_out = fault == "nb_idle" ? 17'h00001 : '0;
    step();
    nb_s_out = '0;
  endtask

  task automatic bist_run(bit second);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    step();
    if (!(second && fault == "bist_stuck")) begin
      bist_done = 1'b0;
      bist_fail = '0;
    end
    step(4);
    bist_fail = 7'b0000100;
    step(2);
    if (fault == "bist_fail_fell")
      bist_fail = '0;
    step(4);
    bist_done = 1'b1;
    step(3);
    if (fault == "bist_after")
      bist_fail = 7'b0000110;
    step(3);
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "none":           expected = "";
      "reset_high":     expected = "not low with the slice reset asserted";
      "flg_data_idle":  expected = "with flg_valid low";
      "flg_sof_idle":   expected = "with flg_valid low";
      "cnt_hold":       expected = "with cnt_valid low";
      "cnt_twice":      expected = "cnt_valid high in two cycles in a row";
      "cnt_late":       expected = "no cnt_valid within 4 cycles";
      "cnt_row_missed": expected = "a flag row ended before the previous row's cnt_valid";
      "cnt_spurious":   expected = "cycles after the last flag beat";
      "mv_idle":        expected = "with mv_valid low";
      "mv_slot":        expected = "out of the slot of the first vector";
      "nb_split":       expected = "packet starts differ";
      "nb_idle":        expected = "outside a packet";
      "nb_marker":      expected = "bit 16 high on beat";
      "bist_early":     expected = "before any start";
      "bist_stuck":     expected = "three cycles after a start";
      "bist_fail_fell": expected = "during a run";
      "bist_after":     expected = "after a run";
      default: begin
        $display("ERROR unknown case %s", fault);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("INFO case %s", fault);

    // Reset, with one output high in its last cycles for that case
    step(3);
    cnt_valid = fault == "reset_high";
    step(2);
    cnt_valid = 1'b0;
    rst_n = 1'b1;
    step(4);
    if (fault == "bist_early")
      bist_done = 1'b1;

    // Two flag rows with their counts
    flag_row(1'b1, 8, fault == "cnt_late" ? 6 : (fault == "cnt_row_missed" ? 0 : 2));
    if (fault == "flg_data_idle")
      flg_data = 32'h0000_0100;
    if (fault == "flg_sof_idle")
      flg_sof = 1'b1;
    if (fault == "cnt_hold")
      cnt_data = cnt_data ^ 40'h1;
    step();
    {flg_data, flg_sof} = '0;
    step(fault == "cnt_row_missed" ? 0 : 5);
    flag_row(1'b0, 8, 2);
    step(4);
    if (fault == "cnt_spurious")
      cnt_valid = 1'b1;
    step();
    cnt_valid = 1'b0;

    // Vectors four cycles apart, then a border packet
    vector(4);
    vector(fault == "mv_slot" ? 3 : 4);
    vector(8);
    packet();
    step(3);

    // Two BIST runs
    bist_run(1'b0);
    bist_run(1'b1);
    step(4);

    if (expected == "" && errors == 0)
      $display("INFO no port check failed, as expected");
    else if (expected != "" && errors == 1 && contains(last_error, expected))
      $display("INFO the port check failed as expected: %s", last_error);
    else begin
      $display("ERROR case %s expected %s, got %0d errors, last: %s", fault,
               expected == "" ? "no failure" : expected, errors, last_error);
      $display("BENCH FAIL");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction
endmodule
