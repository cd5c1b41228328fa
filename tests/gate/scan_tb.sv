// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 8192;
  localparam int TAIL = 256;

  // Clocks
  real period_ns = 20.0;
  logic clk_pix = 1'b0;
  logic tck = 1'b0;

  // Ports
  logic         rst_n = 1'b1;
  logic [255:0] pix_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_sof = 1'b0;
  logic         pix_sol = 1'b0;
  logic         pix_cfg = 1'b0;
  logic [127:0] flag_data;
  logic         flag_valid;
  logic         flag_sof;
  logic         flag_sol;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         pwr_en;
  logic         pwr_ok = 1'b1;

  mfe_top dut (.*);

  always #(period_ns / 2.0) clk_pix = ~clk_pix;

  // Chain lengths from the netlist trace
  int expected [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_lengths();
    string name;
    int fd;
    int chain;
    int length;
    int invert;
    foreach (expected[i]) expected[i] = -1;
    if (!$value$plusargs("lengths=%s", name)) begin
      $error("no +lengths file given");
      return;
    end
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $error("cannot open %s", name);
      return;
    end
    while ($fscanf(fd, "%d %d %d", chain, length, invert) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected[chain] = length;
        inverted[chain] = invert[0];
        if (length > longest)
          longest = length;
      end
    end
    $fclose(fd);
  endtask

  bit shifted_in [CHAINS][MAX_CYCLES];
  logic seen_out [CHAINS][MAX_CYCLES];

  // Delay at which scan_out repeats scan_in, or -1
  function automatic int delay_of(int chain, int cycles, bit invert, int first_guess);
    int candidates [$];
    candidates.push_back(first_guess);
    for (int length = 1; length < cycles - 64; length++)
      if (length != first_guess)
        candidates.push_back(length);
    foreach (candidates[c]) begin
      int length;
      bit match;
      length = candidates[c];
      if (length < 1 || length >= cycles - 64)
        continue;
      match = 1'b1;
      for (int t = length; t < cycles && match; t++)
        if (seen_out[chain][t] !== (shifted_in[chain][t - length] ^ invert))
          match = 1'b0;
      if (match)
        return length;
    end
    return -1;
  endfunction

  int failures = 0;

  initial begin
    int cycles;
    read_lengths();
    cycles = (longest > 0 ? longest : 2000) + TAIL;
    if (cycles > MAX_CYCLES) begin
      $error("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      cycles = MAX_CYCLES;
    end
    $display("scan: test_mode 1, scan_en 1, pwr_ok 1, shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift a random pattern, sampling scan_out before each new bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_pix);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen_out[chain][t] = scan_out[chain];
        shifted_in[chain][t] = $urandom_range(1);
        scan_in[chain] = shifted_in[chain][t];
      end
      if (t % 1000 == 999)
        $display("scan: %0d cycles shifted", t + 1);
    end

    // Compare each chain's delay with its traced length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int unknown;
      unknown = 0;
      for (int t = 0; t < cycles; t++)
        unknown += $isunknown(seen_out[chain][t]);
      delay = delay_of(chain, cycles, inverted[chain], expected[chain]);
      if (expected[chain] < 0) begin
        failures++;
        $display("chain %2d: not traced in the netlist, scan_out[%0d] %s: FAIL", chain, chain,
                 delay < 0 ? "never repeats scan_in" : $sformatf("repeats scan_in after %0d cycles", delay));
      end else if (delay != expected[chain]) begin
        failures++;
        $display("chain %2d: scan_out %s, the netlist has %0d flops, %0d unknown samples: FAIL", chain,
                 delay < 0 ? "never repeats scan_in" : $sformatf("repeats scan_in after %0d cycles", delay),
                 expected[chain], unknown);
      end else begin
        $display("chain %2d: length %0d, pattern out after %0d cycles: PASS", chain, expected[chain], delay);
      end
    end

    if (failures)
      $error("%0d of %0d chains failed", failures, CHAINS);
    $display("scan simulation: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
