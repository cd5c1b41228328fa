// March C- sequencer with solid backgrounds

module mfe_march #(
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  output logic                 check,
  output logic [63:0]          expected
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int LAST_ELEMENT = 5;

  logic                 running;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 second;

  logic                 step_read;
  logic                 step_write;
  logic                 step_value;
  logic                 element_down;
  logic                 element_single;
  logic                 element_end;
  logic [ADDR_BITS-1:0] address_last;

  logic                 command_write;
  logic                 command_value;
  logic                 read_issued;
  logic                 read_value;
  logic                 expect_value;

  // Decode the current step
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_single = (element == 3'd0) || (element == 3'd5);
    step_read = (element != 3'd0) && !second;
    step_write = (element != 3'd5) && (second || element_single);
    if (step_read) begin
      step_value = (element == 3'd2) || (element == 3'd4);
    end else begin
      step_value = (element == 3'd1) || (element == 3'd3);
    end
    address_last = element_down ? '0 : '1;
    element_end = (address == address_last) && (second || element_single);
  end

  // Walk elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!element_single) begin
        second <= !second;
      end
      if (element_end) begin
        running <= (element != 3'(LAST_ELEMENT));
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? '1 : '0;
      end else if (second || element_single) begin
        address <= element_down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // Register the commands for the macros' BIST ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_ren <= 1'b0;
      command_write <= 1'b0;
      command_value <= 1'b0;
      bist_addr <= '0;
    end else begin
      bist_men <= running && !start;
      bist_ren <= running && !start && step_read;
      command_write <= running && !start && step_write;
      command_value <= step_value;
      bist_addr <= address;
    end
  end

  assign bist_wen = command_write;
  assign bist_din = {64{command_value}};

  // Align the expected word with the wrapper's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_value <= 1'b0;
      check <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      read_issued <= bist_ren && !start;
      read_value <= command_value;
      check <= read_issued && !start;
      expect_value <= read_value;
    end
  end

  assign expected = {64{expect_value}};

  // Report the end once the last read has been checked
  assign busy = running || bist_men || read_issued || check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (check && !running && !bist_men && !read_issued) begin
      done <= 1'b1;
    end
  end

endmodule
