// Netlist bench harness

  import mfe_tb_pkg::*;

  // Clocks
  real period_ns = 6.45;
  real tck_half_ns = 25.0;
  logic clk_pix = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.5;
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #7.3;
    forever #(tck_half_ns) tck = ~tck;
  end

  always @(posedge clk_pix)
    cycle <= cycle + 1;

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
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         pwr_en;
  logic         pwr_ok;

  mfe_top dut (.*);

  mfe_tb_tap u_tap (
    .tck   (tck),
    .trst_n(trst_n),
    .tdo   (tdo),
    .tms   (tms),
    .tdi   (tdi)
  );

  // Supply that answers pwr_en
  real supply_delay_ns = 200.0;
  logic supply_up = 1'b0;
  bit supply_fault = 1'b0;
  assign pwr_ok = supply_up & ~supply_fault;

  initial begin
    forever begin
      wait (pwr_en === 1'b1);
      #(supply_delay_ns);
      if (pwr_en === 1'b1)
        supply_up = 1'b1;
      wait (pwr_en !== 1'b1);
      #20.0;
      supply_up = 1'b0;
    end
  end

  // Both resets for their minimum lengths, released apart
  task automatic apply_reset();
    @(negedge clk_pix);
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (2) @(negedge clk_pix);
        rst_n = 1'b1;
      end
      begin
        #100.0;
        trst_n = 1'b1;
      end
    join
    $display("INFO cycle %0d: rst_n held 2 cycles and trst_n 100 ns, both released", cycle);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_pix);
  endtask

  // ------------------------------------------------------------------
  // Pixel stream and packets, driven on the falling edge

  scene_t scene = '{kind: 0, vx: 8, vy: 0, seed: 32'd7};
  bit stream_on = 1'b0;
  int stream_frame = 0;
  int stream_row = 0;
  int beat_index = -1;
  int blanks = 1000;
  int frame_now = -1;
  int row_now = -1;
  logic [255:0] packets [$];

  // Input rows by the edge that samples their first beat
  typedef struct {
    int frame;
    int row;
    longint edge_index;
  } row_start_t;
  row_start_t row_starts [$];
  event row_start;

  always @(negedge clk_pix) begin
    if (beat_index < 0 && stream_on && blanks >= BLANK) begin
      beat_index = 0;
      frame_now = stream_frame;
      row_now = stream_row;
      row_starts.push_back('{frame: frame_now, row: row_now, edge_index: cycle + 1});
      if (row_starts.size() > 64)
        void'(row_starts.pop_front());
      -> row_start;
    end
    if (beat_index >= 0) begin
      pix_data = beat_data(scene, frame_now, row_now, beat_index);
      pix_valid = 1'b1;
      pix_sol = beat_index == 0;
      pix_sof = beat_index == 0 && row_now == 0;
      pix_cfg = 1'b0;
      beat_index++;
      if (beat_index == BEATS) begin
        beat_index = -1;
        blanks = 0;
        stream_row++;
        if (stream_row == ROWS) begin
          stream_row = 0;
          stream_frame++;
        end
      end
    end else begin
      blanks++;
      pix_valid = 1'b0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
      if (packets.size() > 0) begin
        pix_data = packets.pop_front();
        pix_cfg = 1'b1;
      end else begin
        pix_data = '0;
        pix_cfg = 1'b0;
      end
    end
  end

  task automatic wait_row(int f, int r);
    while (frame_now < f || (frame_now == f && row_now < r))
      @(row_start);
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    while (beat_index >= 0)
      @(negedge clk_pix);
  endtask

  // ------------------------------------------------------------------
  // Registers over packets and replies

  logic [7:0] next_tag = 8'd0;
  logic [31:0] reply_value [256];
  bit reply_seen [256];
  logic [31:0] markers [$];
  int vector_words = 0;
  bit header_pending = 1'b0;
  logic [7:0] header_tag;
  logic [1:0] header_bits;

  function automatic void write_reg(logic [7:0] address, logic [31:0] data);
    next_tag++;
    packets.push_back(packet(OP_WRITE, next_tag, address, data));
  endfunction

  task automatic read_reg(logic [7:0] address, output logic [31:0] value);
    logic [7:0] tag;
    longint start;
    next_tag++;
    tag = next_tag;
    reply_seen[tag] = 1'b0;
    packets.push_back(packet(OP_READ, tag, address, 32'd0));
    start = cycle;
    while (!reply_seen[tag] && cycle - start < 2000)
      @(negedge clk_pix);
    if (!reply_seen[tag]) begin
      fail($sformatf("read of register %02h got no reply", address));
      value = 'x;
    end else begin
      value = reply_value[tag];
    end
  endtask

  // Words of the east vector stream, sampled mid-cycle
  always @(negedge clk_pix) begin
    if (vec_valid === 1'b1 && vec_ready === 1'b1 && !$isunknown(vec_data)) begin
      case (vec_data[31:30])
        2'd0: vector_words++;
        2'd1: begin
          markers.push_back(vec_data);
          $display("INFO cycle %0d: marker %08h", cycle, vec_data);
        end
        2'd2: begin
          header_pending = 1'b1;
          header_tag = vec_data[29:22];
          header_bits = vec_data[1:0];
        end
        2'd3: begin
          if (!header_pending)
            fail($sformatf("reply data %08h without a header", vec_data));
          else begin
            reply_value[header_tag] = {header_bits, vec_data[29:0]};
            reply_seen[header_tag] = 1'b1;
          end
          header_pending = 1'b0;
        end
      endcase
    end
  end

  // Power the slices up with the stream idle, then wait for the clamps
  task automatic power_up_idle();
    longint start;
    write_reg(REG_CTRL, 32'd1);
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 2000)
      @(negedge clk_pix);
    if (pwr_ok !== 1'b1)
      fail("pwr_ok never rose after PWR_REQ was set");
    cycles(120);
  endtask
