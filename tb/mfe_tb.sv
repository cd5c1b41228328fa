// Ayutthaya-MFE top-level testbench

`timescale 1ns/1ps

module mfe_tb;
  import mfe_tb_pkg::*;

  // Clocks
  real period_ns = 6.45;
  real tck_half_ns = 25.0;
  logic clk_pix = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;

  // Ports
  logic         rst_n = 1'b0;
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
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         pwr_en;
  logic         pwr_ok;

  mfe_top dut (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .pix_sol   (pix_sol),
    .pix_cfg   (pix_cfg),
    .flag_data (flag_data),
    .flag_valid(flag_valid),
    .flag_sof  (flag_sof),
    .flag_sol  (flag_sol),
    .vec_data  (vec_data),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pwr_en    (pwr_en),
    .pwr_ok    (pwr_ok)
  );

  // Labels of the beat on pix_data
  int pix_frame = -1;
  int pix_row = -1;

  mfe_tb_flags u_flags (
    .clk_pix   (clk_pix),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_frame (pix_frame),
    .pix_row   (pix_row),
    .flag_data (flag_data),
    .flag_valid(flag_valid),
    .flag_sof  (flag_sof),
    .flag_sol  (flag_sol)
  );

  mfe_tb_vectors u_vec (
    .clk_pix  (clk_pix),
    .vec_data (vec_data),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .rst_n    (rst_n)
  );

  mfe_tb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tdo(tdo),
    .tms(tms),
    .tdi(tdi)
  );

  string test_name = "workload";
  longint watchdog_cycles = 2_000_000;
  string vectors_root = "tb/vectors";

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("INFO clk_pix period %0.3f ns", period_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vectors_root));
  end

  longint watchdog_override = 0;
  initial void'($value$plusargs("watchdog=%d", watchdog_override));

  initial begin
    #0.5;
    forever begin
      #(period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(tck_half_ns);
      if (tck_run)
        tck = ~tck;
      else
        tck = 1'b0;
    end
  end

  always @(posedge clk_pix)
    cycle <= cycle + 1;

`ifdef MFE_TB_INSIDE
  // Slices off as the ports show it, taken between edges
  always @(negedge clk_pix)
    slices_off = (pwr_en === 1'b0) && (test_mode === 1'b0);

  // Closed clamps hold every slice output low
  bit clamp_leaking [4] = '{0, 0, 0, 0};

  // Sample the outputs only where the enable pins of a closed clamp disagree, because
  // following every output as it toggles with the data slows the bench down four times.
  // Where every enable pin is low the library AND holds its output low.
  always @(posedge clk_pix) begin
    for (int s = 0; s < 4; s++) begin
      if (clamp_leaks[s] != 0 && !clamp_leaking[s])
        fail($sformatf("%0d outputs of slice %0d high at the top's side with its clamp enable low",
                       clamp_leaks[s], s));
      clamp_leaking[s] = clamp_leaks[s] != 0;
      clamp_leaks[s] = 0;
      if (clamp_enabled[s] != 0 && clamp_enabled[s] < clamp_cells[s])
        clamp_sample[s]++;
    end
  end
`endif

  // Stop when a probe did not bind. The probes reach inside the design, so they are built
  // only into the second bench (MFE_TB_INSIDE), and the sign-off bench reads the ports alone.
  task automatic check_probes();
`ifdef MFE_TB_INSIDE
    $display("INFO probes: %0d SRAMs, %0d slice clock gates, clamp bits %0d %0d %0d %0d",
             sram_probes, gate_probes, clamp_cells[0], clamp_cells[1], clamp_cells[2], clamp_cells[3]);
    if (sram_probes != 30)
      fail($sformatf("%0d SRAM probes bound, expected 30", sram_probes));
    if (gate_probes != 4)
      fail($sformatf("%0d slice clock gate probes bound, expected 4", gate_probes));
    foreach (clamp_cells[s])
      if (clamp_cells[s] == 0)
        fail($sformatf("no clamp probe bound for slice %0d", s));
`else
    $display("INFO probes: none, the ports alone are checked");
`endif
`ifdef MFE_TB_SLICE
    $display("INFO slice port checks bound: %0d", slice_checkers);
    if (slice_checkers != 4)
      fail($sformatf("%0d slice port checks bound, expected 4", slice_checkers));
`endif
  endtask

  // Supply that answers pwr_en
  real supply_delay_ns = 200.0;
  real supply_off_ns = 20.0;
  bit supply_holds = 1'b0;
  bit supply_bounce = 1'b0;
  logic supply_up = 1'b0;
  bit supply_fault = 1'b0;
  assign pwr_ok = supply_up & ~supply_fault;

  initial begin
    forever begin
      wait (pwr_en === 1'b1);
      #(supply_delay_ns);

      // Bounce once between two edges while ramping
      if (supply_bounce && pwr_en === 1'b1) begin
        @(posedge clk_pix);
        #1.0;
        supply_up = 1'b1;
        #2.0;
        supply_up = 1'b0;
        #30.0;
      end
      if (pwr_en === 1'b1)
        supply_up = 1'b1;
      wait (pwr_en !== 1'b1);
      #(supply_off_ns);
      if (!supply_holds)
        supply_up = 1'b0;
    end
  end

  // Power request, supply fault and slice outputs as the ports show them. The design takes
  // inputs from the third edge after rst_n rises, and a supply loss powers the slices down
  // with PWR_REQ still set, which keeps pwr_en low until PWR_FAULT is cleared.
  bit ports_armed = 1'b0;
  int edges_out_of_reset = 0;
  bit power_requested = 1'b0;
  bit power_fault = 1'b0;
  bit supply_dropped = 1'b0;
  logic pwr_en_last = 1'b0;
  logic test_mode_last = 1'b0;
  longint port_cycles = 0;

  always @(negedge pwr_ok)
    if (pwr_en === 1'b1)
      supply_dropped = 1'b1;

  always @(posedge clk_pix) begin
    if (rst_n !== 1'b1) begin
      edges_out_of_reset = 0;
      power_requested = 1'b0;
      power_fault = 1'b0;
    end else if (edges_out_of_reset < 2)
      edges_out_of_reset++;
    else if (pix_cfg === 1'b1 && pix_valid === 1'b0 && pix_data[1:0] == OP_WRITE) begin
      if (pix_data[23:16] == REG_CTRL)
        power_requested = pix_data[32];
      if (pix_data[23:16] == REG_STATUS && pix_data[33])
        power_fault = 1'b0;
    end

    // test_mode is set from a task at the edge, so it is judged one edge later
    if (ports_armed && (test_mode === 1'b1 || test_mode_last === 1'b1)) begin
      if (test_mode === 1'b1 && test_mode_last === 1'b1 && pwr_en !== 1'b1)
        fail("pwr_en low with test_mode high");
    end else if (ports_armed) begin
      port_cycles++;
      if (rst_n !== 1'b1 && pwr_en !== 1'b0)
        fail("pwr_en high with rst_n low");
      if (pwr_en === 1'b1 && pwr_en_last === 1'b0) begin
        if (!power_requested || power_fault)
          fail($sformatf("pwr_en rose with PWR_REQ %b and PWR_FAULT %b", power_requested, power_fault));
        supply_dropped = 1'b0;
      end
      if (pwr_en === 1'b0 && pwr_en_last === 1'b1 && rst_n === 1'b1) begin
        if (power_requested && !supply_dropped)
          fail("pwr_en fell with PWR_REQ set and no loss of pwr_ok");
        power_fault = power_requested;
      end
      if (pwr_en !== 1'b1) begin
        if (flag_valid !== 1'b0)
          fail("flag_valid high while pwr_en is low");
        if (scan_out[19:4] !== '0)
          fail($sformatf("slice scan outputs %h while pwr_en is low", scan_out[19:4]));
      end
    end
    pwr_en_last = pwr_en;
    test_mode_last = test_mode;
  end

  // Receiver backpressure by mode (ready, held low, random)
  int ready_mode = 0;
  int ready_percent = 90;
  int ready_low_cycles = 0;

  always @(posedge clk_pix) begin
    logic ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = $urandom_range(99) < ready_percent;
    endcase
    vec_ready <= ready;
    ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
  end

  // ------------------------------------------------------------------
  // Pixel and packet driver

  typedef struct {
    logic [1:0]  opcode;
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  tag;
    logic [31:0] value;
    logic [31:0] mask;
    bit          must_accept;
  } packet_t;

  scene_t scene = '{kind: 2, vx: 0, vy: 0, seed: 0};
  bit stream_on = 1'b0;
  int stream_frame = 0;
  int stream_row = 0;
  int beat_index = -1;
  int blanks = 1000;
  int frame_now = -1;
  int row_now = -1;
  longint row_start_edge = 0;
  event row_start;

  packet_t packets [$];
  int reads_in_blanking = 0;
  int idle_cycles = 1000;
  longint last_read_edge = 0;
  int sofs_since_reset = 0;
  logic [7:0] next_tag = 8'd0;

  // A packet sampled at this edge, for the reset release checks
  longint timed_edge = -1;
  packet_t timed_packet;

  function automatic bit read_slot_ambiguous();
    int phase;
    if (idle_cycles < 72)
      return 1'b0;
    phase = idle_cycles % 75;
    return phase >= 72 || phase <= 2;
  endfunction

  function automatic bit read_accepted_surely();
    return reads_in_blanking < 3 && u_vec.pending_all() <= 3;
  endfunction

  // With vec_ready held low a fifth reply may wait in the output stage, so the
  // fifth read is left open and decided by its reply.
  function automatic void send_packet(packet_t p);
    pix_data <= packet(p.opcode, p.tag, p.address, p.data);
    pix_cfg <= 1'b1;
    if (p.opcode == OP_READ) begin
      bit accept;
      bit refuse;
      bit held_low;
      held_low = ready_mode == 1 && ready_low_cycles >= 3;
      accept = read_accepted_surely();
      refuse = reads_in_blanking >= 3 ||
               (held_low && (u_vec.pending_definite() >= 5 ||
                             (u_vec.pending_definite() >= 4 && u_vec.pending_all() > u_vec.pending_definite())));
      reads_in_blanking++;
      last_read_edge = cycle;
      if (refuse)
        u_vec.expect_refused(p.tag);
      else
        u_vec.expect_reply(p.tag, p.address, p.value, p.mask, accept, cycle + 1);
    end
  endfunction

  always @(posedge clk_pix) begin
    if (beat_index < 0 && stream_on && blanks >= BLANK && cycle + 1 != timed_edge) begin
      beat_index = 0;
      frame_now = stream_frame;
      row_now = stream_row;
      row_start_edge = cycle + 1;
      -> row_start;
    end

    if (beat_index >= 0) begin
      pix_data <= beat_data(scene, frame_now, row_now, beat_index);
      pix_valid <= 1'b1;
      pix_sol <= beat_index == 0;
      pix_sof <= beat_index == 0 && row_now == 0;
      pix_cfg <= 1'b0;
      pix_frame <= frame_now;
      pix_row <= row_now;
      if (beat_index == 0 && row_now == 0)
        sofs_since_reset++;
      reads_in_blanking = 0;
      idle_cycles = 0;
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
      idle_cycles++;
      if (idle_cycles % 75 == 0)
        reads_in_blanking = 0;
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
      pix_sof <= 1'b0;
      pix_cfg <= 1'b0;
      pix_data <= '0;
      if (cycle + 1 == timed_edge)
        send_packet(timed_packet);
      else if (packets.size() > 0) begin
        packet_t p;
        p = packets[0];
        if (p.opcode != OP_READ)
          send_packet(packets.pop_front());
        else if (!read_slot_ambiguous() && (!p.must_accept || read_accepted_surely()))
          send_packet(packets.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Register model

  logic [31:0] reg_value [256];
  logic [31:0] reg_mask [256];
  logic [31:0] reg_write_mask [256];

  function automatic void reset_registers();
    for (int a = 0; a < 256; a++) begin
      reg_value[a] = 32'd0;
      reg_mask[a] = 32'hFFFF_FFFF;
      reg_write_mask[a] = 32'd0;
    end
    reg_value[REG_ID] = ID_VALUE;
    reg_mask[REG_CTRL] = 32'h0000_0001;
    reg_write_mask[REG_CTRL] = 32'h0000_0001;
    reg_mask[REG_STATUS] = 32'h0000_0007;
    reg_value[REG_THR_INIT] = 32'h2020_2020;
    reg_write_mask[REG_THR_INIT] = 32'hFFFF_FFFF;
    reg_value[REG_THR_TARGET] = 32'h0020_0100;
    reg_mask[REG_THR_TARGET] = 32'h0FFF_0FFF;
    reg_write_mask[REG_THR_TARGET] = 32'h0FFF_0FFF;
    reg_value[REG_THR_STEP] = 32'h0000_0001;
    reg_mask[REG_THR_STEP] = 32'h0000_00FF;
    reg_write_mask[REG_THR_STEP] = 32'h0000_00FF;
    reg_value[REG_WIN_CTRL] = 32'h0040_0800;
    reg_mask[REG_WIN_CTRL] = 32'h00FF_FF03;
    reg_write_mask[REG_WIN_CTRL] = 32'h00FF_FF03;
    reg_mask[REG_WIN_STATUS] = 32'h0000_0007;
    reg_mask[REG_VEC_DROPPED] = 32'h0000_FFFF;
    reg_mask[REG_READS_REFUSED] = 32'h0000_FFFF;
    reg_mask[REG_FRAME_COUNT] = 32'h0000_FFFF;
  endfunction

  initial reset_registers();

  // Registers whose value moves with the design
  function automatic bit volatile(logic [7:0] address);
    return address == REG_STATUS || address == REG_WIN_STATUS || address == REG_VEC_DROPPED ||
           address == REG_READS_REFUSED || address == REG_FRAME_COUNT;
  endfunction

  function automatic logic [7:0] new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic void push(logic [1:0] opcode, logic [7:0] address, logic [31:0] data,
                               logic [31:0] value, logic [31:0] mask, bit must_accept, output logic [7:0] tag);
    packet_t p;
    tag = new_tag();
    u_vec.result_ready[tag] = 1'b0;
    u_vec.result_refused[tag] = 1'b0;
    p.opcode = opcode;
    p.address = address;
    p.data = data;
    p.tag = tag;
    p.value = value;
    p.mask = mask;
    p.must_accept = must_accept;
    packets.push_back(p);
  endfunction

  function automatic void reg_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] tag;
    reg_value[address] = (reg_value[address] & ~reg_write_mask[address]) | (data & reg_write_mask[address]);
    push(OP_WRITE, address, data, 0, 0, 0, tag);
  endfunction

  // Read checked against the register model
  function automatic void reg_check(logic [7:0] address);
    logic [7:0] tag;
    push(OP_READ, address, 32'd0, reg_value[address], volatile(address) ? 32'd0 : reg_mask[address], 1, tag);
  endfunction

  function automatic void reg_expect(logic [7:0] address, logic [31:0] value, logic [31:0] mask);
    logic [7:0] tag;
    push(OP_READ, address, 32'd0, value, mask, 1, tag);
  endfunction

  // Read that may be refused, for traffic
  function automatic void reg_try(logic [7:0] address);
    logic [7:0] tag;
    push(OP_READ, address, 32'd0, reg_value[address], volatile(address) ? 32'd0 : reg_mask[address], 0, tag);
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] tag;
    longint start;
    for (int attempt = 0; attempt < 100; attempt++) begin
      push(OP_READ, address, 32'd0, reg_value[address], volatile(address) ? 32'd0 : reg_mask[address], 1, tag);
      start = cycle;
      while (!u_vec.result_ready[tag] && !u_vec.result_refused[tag] && cycle - start < 20000)
        @(posedge clk_pix);
      if (u_vec.result_ready[tag]) begin
        value = u_vec.results[tag];
        return;
      end
      if (!u_vec.result_refused[tag]) begin
        fail($sformatf("read of register %02h got no reply", address));
        value = 32'hDEAD_BEEF;
        return;
      end
    end
    fail($sformatf("read of register %02h refused 100 times", address));
    value = 32'hDEAD_BEEF;
  endtask

  task automatic wait_packets();
    while (packets.size() > 0)
      @(posedge clk_pix);
    repeat (2) @(posedge clk_pix);
  endtask

  task automatic wait_replies();
    longint start;
    start = cycle;
    while ((packets.size() > 0 || u_vec.pending_definite() > 0) && cycle - start < 50000)
      @(posedge clk_pix);
    if (u_vec.pending_definite() > 0)
      fail("accepted reads still without a reply");
  endtask

  // ------------------------------------------------------------------
  // Sequencing helpers

  task automatic phase(string name);
    $display("PHASE %s at cycle %0d (input frame %0d row %0d)", name, cycle, frame_now, row_now);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_pix);
  endtask

  // Wait until input row r of frame f starts
  task automatic wait_row(int f, int r);
    if (frame_now > f || (frame_now == f && row_now > r))
      fail($sformatf("sequence late: wanted input row %0d of frame %0d, already at row %0d of frame %0d",
                     r, f, row_now, frame_now));
    while (frame_now < f || (frame_now == f && row_now < r))
      @(row_start);
  endtask

  task automatic start_stream(int frame);
    stream_frame = frame;
    stream_row = 0;
    stream_on = 1'b1;
    wait_row(frame, 0);
  endtask

  // Stop after the row in progress
  task automatic stop_stream();
    stream_on = 1'b0;
    while (beat_index >= 0)
      @(posedge clk_pix);
  endtask

  task automatic ready_high();
    while (cycle - last_read_edge < 10)
      @(posedge clk_pix);
    ready_mode = 0;
  endtask

  function automatic void after_reset();
    reset_registers();
    sofs_since_reset = 0;
    reads_in_blanking = 0;
    idle_cycles = 0;
    packets.delete();
    u_vec.replies.delete();
    u_vec.header_seen = 1'b0;
    u_vec.holding = 1'b0;
    u_vec.clear_window();
  endfunction

  // rst_n low for a number of clk_pix cycles, released between edges
  task automatic pulse_rst(int length);
    u_flags.cut_allowed = 1'b1;
    @(negedge clk_pix);
    rst_n = 1'b0;
    repeat (length) @(negedge clk_pix);
    rst_n = 1'b1;
    after_reset();
  endtask

  task automatic pulse_trst(real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Scenario of a model run

  typedef struct {
    int first_frame;
    int last_frame;
    int n;
    bit first;
    bit matcher;
  } window_t;

  int frames = 0;
  int length_seen = -1;
  int length_max_seen = -1;
  window_t windows [$];
  logic [7:0] setup_address [$];
  logic [31:0] setup_data [$];

  task automatic read_summary(string directory);
    string name;
    string line;
    int fd;
    int kind;
    int vx;
    int vy;
    int seed;
    int count;
    bit scene_found;

    name = {directory, "/summary.txt"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    scene_found = 1'b0;
    windows.delete();
    setup_address.delete();
    setup_data.delete();
    while (!$feof(fd)) begin
      int index;
      int n;
      int address;
      int a;
      int b;
      logic [31:0] value;
      string word1;
      string word2;
      string word3;
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "scene %d,%d,%d,%d, %d frames", kind, vx, vy, seed, count) == 5) begin
        scene.kind = kind;
        scene.vx = vx;
        scene.vy = vy;
        scene.seed = seed;
        frames = count;
        scene_found = 1'b1;
      end else if ($sscanf(line, " 0x%h %s 0x%h", address, word1, value) == 3) begin
        setup_address.push_back(address[7:0]);
        setup_data.push_back(value);
      end else if ($sscanf(line, "%d %s %d %s %s", index, word1, n, word2, word3) == 5) begin
        window_t w;
        if ($sscanf(word1, "%d-%d", a, b) == 2) begin
          w.first_frame = a;
          w.last_frame = b;
        end else begin
          w.first_frame = word1.atoi();
          w.last_frame = w.first_frame;
        end
        w.n = n;
        w.first = word2 == "yes";
        w.matcher = word3 == "yes";
        if (index == windows.size())
          windows.push_back(w);
      end
    end
    $fclose(fd);
    if (!scene_found)
      fail($sformatf("%s has no scene line", name));
    $display("INFO scenario %s: scene %0d,%0d,%0d,%0d, %0d frames, %0d register writes, %0d windows",
             directory, scene.kind, scene.vx, scene.vy, scene.seed, frames, setup_address.size(), windows.size());
  endtask

  function automatic int window_of(int frame);
    foreach (windows[i])
      if (frame >= windows[i].first_frame && frame <= windows[i].last_frame)
        return i;
    return -1;
  endfunction

  // Block of cells.hex for the matched window that ends with this frame
  function automatic int block_of(int frame);
    int block;
    block = 0;
    foreach (windows[i]) begin
      if (windows[i].matcher) begin
        if (windows[i].last_frame == frame)
          return block;
        block++;
      end
    end
    return -1;
  endfunction

  function automatic int log2(int n);
    return n >= 8 ? 3 : n >= 4 ? 2 : n >= 2 ? 1 : 0;
  endfunction

  function automatic void apply_setup();
    for (int i = 0; i < setup_address.size(); i++)
      reg_write(setup_address[i], setup_data[i]);
    for (int i = 0; i < setup_address.size(); i++)
      reg_check(setup_address[i]);
  endfunction

  // Power the slices up with the stream idle
  task automatic power_up_idle();
    longint start;
    supply_delay_ns = 200.0;
    reg_write(REG_CTRL, 32'd1);
    start = cycle;
    while (pwr_en !== 1'b1 && cycle - start < 1000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b1)
      fail("pwr_en did not rise after PWR_REQ was set");
    while (pwr_ok !== 1'b1 && cycle - start < 2000)
      @(posedge clk_pix);
    cycles(120);
  endtask

  // Check WIN_STATUS against the model's windows at output row 20 of every frame
  task automatic follow_windows(int last);
    for (int f = 0; f <= last; f++) begin
      int w;
      logic [31:0] value;
      wait_row(f, 21);
      w = window_of(f);
      if (w >= 0) begin
        reg_read(REG_WIN_STATUS, value);
        length_seen = value[1:0];
        if (length_seen > length_max_seen)
          length_max_seen = length_seen;
        if (value[2:0] != {windows[w].first, 2'(log2(windows[w].n))})
          fail($sformatf("WIN_STATUS %08h in frame %0d, expected N %0d, first %b",
                         value, f, windows[w].n, windows[w].first));
      end
    end
  endtask

  // Stream a model scenario and compare everything with it
  bit followed;
  bit stressed;

  task automatic run_model(string name, bit stress);
    string directory;
    logic [31:0] value;
    directory = {vectors_root, "/", name};
    phase($sformatf("scenario %s", name));
    read_summary(directory);
    watchdog_cycles = cycle + (frames + 3) * ROWS * ROW_CYCLES;
    u_flags.load(directory);
    u_vec.load(directory, 1'b1);
    if (u_flags.expected_frames != frames)
      fail($sformatf("summary gives %0d frames, flags.hex %0d", frames, u_flags.expected_frames));
    u_flags.continuous = 1'b1;
    u_flags.zero_rows_at_open = 2;

    apply_setup();
    wait_replies();
    if (stress)
      check_register_map();
    phase("power-up");
    power_up_idle();

    phase("stream");
    followed = 1'b0;
    stressed = !stress;
    fork
      begin
        follow_windows(frames);
        followed = 1'b1;
      end
      if (stress) begin
        stress_traffic();
        stressed = 1'b1;
      end
    join_none
    start_stream(0);
    reg_expect(REG_STATUS, 32'h1, 32'h7);
    for (int f = 1; f <= frames; f++) begin
      wait_row(f, 0);
      phase($sformatf("frame %0d", f));
    end
    wait_row(frames, stress ? 24 : 16);
    wait (followed && stressed);
    stop_stream();
    cycles(300);

    phase("final checks");
    reg_read(REG_FRAME_COUNT, value);
    if (value[15:0] != frames + 1)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], frames + 1));
    reg_read(REG_VEC_DROPPED, value);
    if (value[15:0] != (u_vec.drops_total > 65535 ? 65535 : u_vec.drops_total))
      fail($sformatf("VEC_DROPPED %0d, the markers count %0d", value[15:0], u_vec.drops_total));
    reg_read(REG_READS_REFUSED, value);
    wait_replies();
    if (value[15:0] != u_vec.refused_count())
      fail($sformatf("READS_REFUSED %0d, expected %0d", value[15:0], u_vec.refused_count()));
    if (u_flags.rows_checked != frames * ROWS)
      fail($sformatf("%0d flag rows compared, the model has %0d", u_flags.rows_checked, frames * ROWS));
    if (u_vec.windows_compared != u_vec.blocks)
      fail($sformatf("%0d windows of vectors compared, the model has %0d", u_vec.windows_compared, u_vec.blocks));
  endtask

  // Reset the design and the checkers for a second scenario in one run
  task automatic restart_scenario();
    phase("rst_n before the next scenario");
    u_vec.close();
    u_vec.markers.delete();
    pulse_rst(2);
    cycles(20);
    frame_now = -1;
    row_now = -1;
    u_flags.cut_allowed = 1'b0;
    u_flags.in_row = 1'b0;
    u_flags.have_previous = 1'b0;
    u_flags.zero_pending = 0;
    u_flags.rows_checked = 0;
    u_vec.windows_compared = 0;
    u_vec.drops_total = 0;
    u_vec.refused_expected = 0;
    u_vec.refused_resolved = 0;
  endtask

  // ------------------------------------------------------------------
  // Register map

  task automatic check_register_map();
    logic [31:0] patterns [3];
    logic [7:0] writable [5];
    logic [7:0] read_only [6];
    logic [7:0] unlisted [6];
    logic [31:0] saved [256];
    logic [7:0] tag;

    phase("register map");
    patterns = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFFE};
    writable = '{REG_CTRL, REG_THR_INIT, REG_THR_TARGET, REG_THR_STEP, REG_WIN_CTRL};
    read_only = '{REG_ID, REG_WIN_STATUS, REG_VEC_DROPPED, REG_READS_REFUSED, REG_FRAME_COUNT, REG_STATUS};
    unlisted = '{8'h0B, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
    saved = reg_value;

    // Write patterns, CTRL keeping PWR_REQ low
    foreach (patterns[p]) begin
      foreach (writable[i])
        reg_write(writable[i], writable[i] == REG_CTRL ? patterns[p] & 32'hFFFF_FFFE : patterns[p]);
      foreach (writable[i])
        reg_check(writable[i]);
    end

    // Read-only registers and unlisted addresses ignore writes
    foreach (read_only[i])
      reg_write(read_only[i], read_only[i] == REG_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF);
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'd0, 32'hFFFF_FFFF);

    // No-operation packets change nothing
    push(OP_NOP, REG_THR_STEP, 32'h0000_0077, 0, 0, 0, tag);
    push(OP_NOP3, REG_THR_STEP, 32'h0000_0066, 0, 0, 0, tag);
    reg_check(REG_THR_STEP);

    // Restore the scenario
    foreach (writable[i])
      reg_write(writable[i], saved[writable[i]]);
    foreach (writable[i])
      reg_check(writable[i]);
    wait_replies();
  endtask

  // Reset values of every register
  task automatic check_reset_values();
    logic [7:0] unlisted [6];
    unlisted = '{8'h0B, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'd0, 32'h0000_0001);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0007);
    reg_expect(REG_THR_INIT, 32'h2020_2020, 32'hFFFF_FFFF);
    reg_expect(REG_THR_TARGET, 32'h0020_0100, 32'h0FFF_0FFF);
    reg_expect(REG_THR_STEP, 32'h0000_0001, 32'h0000_00FF);
    reg_expect(REG_WIN_CTRL, 32'h0040_0800, 32'h00FF_FF03);
    reg_expect(REG_WIN_STATUS, 32'd0, 32'h0000_0007);
    reg_expect(REG_VEC_DROPPED, 32'd0, 32'h0000_FFFF);
    reg_expect(REG_READS_REFUSED, 32'd0, 32'h0000_FFFF);
    reg_expect(REG_FRAME_COUNT, 32'd0, 32'h0000_FFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'd0, 32'hFFFF_FFFF);
    wait_replies();
  endtask

  // ------------------------------------------------------------------
  // Packet traffic, backpressure and overflow over a model run

  task automatic burst(int reads);
    for (int i = 0; i < reads; i++) begin
      logic [7:0] tag;
      reg_try(i % 2 == 0 ? REG_THR_INIT : REG_ID);
      if (i == 1)
        push(OP_NOP, REG_THR_STEP, 32'h0000_0055, 0, 0, 0, tag);
    end
  endtask

  // Reads in every blanking from row first to row last of a frame
  task automatic bursts(int f, int first, int last, int reads);
    for (int r = first; r <= last; r++) begin
      wait_row(f, r);
      burst(reads);
    end
  endtask

  task automatic stress_traffic();
    logic [31:0] value;
    int refused_before;
    int replies;

    // Fourth and fifth reads of a blanking are refused
    phase("five reads a blanking, vec_ready high");
    refused_before = u_vec.refused_count();
    bursts(0, 40, 49, 5);
    wait_row(0, 52);
    reg_read(REG_READS_REFUSED, value);
    if (value[15:0] != u_vec.refused_count() || u_vec.refused_count() - refused_before != 20)
      fail($sformatf("READS_REFUSED %0d, expected %0d with 20 new", value[15:0], u_vec.refused_count()));

    // The reply queue fills while vec_ready is held low
    phase("three reads a blanking, vec_ready held low");
    wait_row(0, 100);
    ready_mode = 1;
    replies = u_vec.replies_total;
    bursts(0, 101, 140, 3);
    wait_row(0, 142);
    u_vec.check_priority();
    ready_high();
    wait_row(0, 150);
    replies = u_vec.replies_total - replies;
    $display("INFO %0d reads accepted while vec_ready was held low", replies);
    if (replies != 4 && replies != 5)
      fail($sformatf("%0d reads accepted while vec_ready was held low, the 8-word reply queue takes 4 (5 with one in the output stage)", replies));
    reg_read(REG_READS_REFUSED, value);
    if (value[15:0] != u_vec.refused_count())
      fail($sformatf("READS_REFUSED %0d, expected %0d", value[15:0], u_vec.refused_count()));

    // Reads in every blanking during the matcher's bursts
    phase("five reads a blanking during matcher bursts");
    bursts(1, 0, 299, 5);

    phase("random backpressure");
    ready_percent = 90;
    ready_mode = 2;
    wait_row(1, 500);
    ready_mode = 0;
    reg_write(REG_WIN_CTRL, {reg_value[REG_WIN_CTRL][31:2], 2'd3});

    // FIFO overflow with replies waiting
    phase("vec_ready held low over a burst");
    wait_row(1, 600);
    ready_mode = 1;
    bursts(1, 601, 640, 3);
    wait_row(1, 642);
    u_vec.check_priority();
    ready_high();
    wait_row(1, 700);
    reg_read(REG_VEC_DROPPED, value);
    if (value[15:0] == 0)
      fail("VEC_DROPPED is zero after vec_ready was held low over a matcher burst");

    wait_row(2, 40);
    reg_read(REG_VEC_DROPPED, value);
    if (value[15:0] != u_vec.drops_total || u_vec.drops_total == 0)
      fail($sformatf("VEC_DROPPED %0d, the markers count %0d", value[15:0], u_vec.drops_total));

    // New limits act at the next decision, LEN only at a first window
    phase("window limits");
    wait_row(2, 500);
    reg_write(REG_WIN_CTRL, {reg_value[REG_WIN_CTRL][31:16], 8'h80, reg_value[REG_WIN_CTRL][7:0]});

    // Reads across the end of a window that must lose no vector
    phase("five reads a blanking across the window end");
    bursts(2, 1000, 1023, 5);
    bursts(3, 0, 19, 5);
    wait_row(3, 22);
    reg_read(REG_WIN_STATUS, value);
    if (value[2:0] != 3'b001)
      fail($sformatf("WIN_STATUS %08h after LOW was raised, expected N 2, not first", value));
  endtask

  // ------------------------------------------------------------------
  // Power, BIST and reset events

  task automatic check_final_length();
    if (test_name == "static" && length_max_seen != 3)
      fail($sformatf("static scene: WIN_STATUS never showed N = 8 (largest log2 N read %0d)", length_max_seen));
    if (test_name == "moving" && (length_seen != 0 || length_max_seen < 1))
      fail($sformatf("moving scene: N did not fall to 1 (last log2 N read %0d, largest %0d)",
                     length_seen, length_max_seen));
  endtask

  // Event runs compare the flag rows they see with a model run at THR_STEP 0
  task automatic load_stepzero(bit with_cells);
    string directory;
    bit step_zero;
    directory = {vectors_root, "/stepzero"};
    read_summary(directory);
    u_flags.load(directory);
    if (with_cells)
      u_vec.load(directory, 1'b0);
    step_zero = 1'b0;
    foreach (setup_address[i])
      if (setup_address[i] == REG_THR_STEP && setup_data[i][7:0] == 8'd0)
        step_zero = 1'b1;
    if (!step_zero)
      fail("the stepzero scenario does not set THR_STEP to 0");
    if (windows.size() == 0 || windows[0].n != 1)
      fail("the stepzero scenario must start with N = 1");
    u_flags.same_every_frame = scene.vx == 0 && scene.vy == 0;
    u_vec.same_every_block = scene.vx == 0 && scene.vy == 0;
    u_flags.continuous = 1'b0;
    u_flags.zero_rows_at_open = 2;
  endtask

  function automatic logic [31:0] status_word(bit busy, bit fault, bit on);
    return {29'd0, busy, fault, on};
  endfunction

  // Power-up while streaming, waiting for the clamps to open
  task automatic power_up_stream(real delay_ns);
    int openings;
    longint start;
    openings = u_flags.openings;
    supply_delay_ns = delay_ns;
    u_flags.forbid = 1'b0;
    u_flags.zero_rows_at_open = 2;
    reg_write(REG_CTRL, 32'd1);
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 5000)
      @(posedge clk_pix);
    if (pwr_ok !== 1'b1) begin
      fail("pwr_ok never rose: pwr_en stayed low after PWR_REQ was set");
      return;
    end
    $display("INFO pwr_ok rose %0d cycles into input row %0d (supply delay %0.0f ns)",
             cycle - row_start_edge, row_now, delay_ns);
    while (u_flags.openings == openings && cycle - start < 30 * ROW_CYCLES)
      @(posedge clk_pix);
    if (u_flags.openings == openings) begin
      fail("clamps did not open within 30 rows of the power-up");
      return;
    end
    $display("INFO clamps opened at flag row %0d of frame %0d", u_flags.open_row, u_flags.open_frame);
    u_flags.cut_allowed = 1'b0;
    cycles(3 * ROW_CYCLES);
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
  endtask

  // Supply loss while the slices are on, starting 1 ns ahead of an edge so that
  // a short dip straddles it
  task automatic supply_loss(real width_ns);
    longint start;
    u_flags.cut_allowed = 1'b1;
    @(negedge clk_pix);
    #(period_ns / 2.0 - 1.0);
    supply_fault = 1'b1;
    if (width_ns < period_ns) begin
      #(width_ns);
      supply_fault = 1'b0;
    end
    @(posedge clk_pix);
    #1.0;
    u_flags.forbid = 1'b1;
    start = cycle;
    while (pwr_en !== 1'b0 && cycle - start < 2000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b0)
      fail("pwr_en still high 2000 cycles after pwr_ok was lost");
    #100.0;
    supply_fault = 1'b0;
    reg_expect(REG_STATUS, status_word(0, 1, 0), 32'h7);
    cycles(3 * ROW_CYCLES);
    if (pwr_en !== 1'b0)
      fail("power-up started again while PWR_FAULT was set");
  endtask

  // PWR_REQ cleared before pwr_ok rises
  task automatic power_up_abandoned();
    longint start;
    int openings;
    int markers;
    openings = u_flags.openings;
    markers = u_vec.markers_total;
    supply_delay_ns = 3000.0;
    reg_write(REG_CTRL, 32'd1);
    start = cycle;
    while (pwr_en !== 1'b1 && cycle - start < 1000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b1)
      fail("pwr_en did not rise after PWR_REQ was set");
    cycles(20);
    reg_write(REG_CTRL, 32'd0);
    start = cycle;
    while (pwr_en !== 1'b0 && cycle - start < 1000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b0)
      fail("pwr_en still high 1000 cycles after PWR_REQ was cleared during the power-up");
    cycles(5 * ROW_CYCLES);
    if (u_flags.openings != openings)
      fail("clamps opened after PWR_REQ was cleared during the power-up");
    if (u_vec.markers_total != markers)
      fail("a power-up cancelled before the clamps opened wrote a marker");
    reg_expect(REG_STATUS, status_word(0, 0, 0), 32'h7);
    wait_replies();
  endtask

  // A dip after the sequencer has taken pwr_ok, while the slice reset is held
  task automatic dip_in_reset_hold();
    longint start;
    int openings;
    int markers;
    openings = u_flags.openings;
    markers = u_vec.markers_total;
    supply_delay_ns = 200.0;
    reg_write(REG_CTRL, 32'd1);
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 2000)
      @(posedge clk_pix);
    cycles(10);
    #1.0;
    supply_fault = 1'b1;
    #2.0;
    supply_fault = 1'b0;
    start = cycle;
    while (pwr_en !== 1'b0 && cycle - start < 2000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b0)
      fail("a pwr_ok dip in the slice reset hold did not end the power-up");
    reg_expect(REG_STATUS, status_word(0, 1, 0), 32'h7);
    wait_replies();
    cycles(3 * ROW_CYCLES);
    if (u_flags.openings != openings)
      fail("clamps opened after a pwr_ok dip in the slice reset hold");
    if (u_vec.markers_total != markers)
      fail("a power-up ended before the clamps opened wrote a marker");
  endtask

  task automatic clear_fault_and_power_up(real delay_ns);
    reg_write(REG_STATUS, 32'h2);
    power_up_stream(delay_ns);
  endtask

  // Requested power-down, which lets the flag row in flight pass whole
  task automatic power_down_requested(int f, int r);
    longint start;
    int last_frame;
    int last_row;
    last_frame = r == 0 ? f - 1 : f;
    last_row = r == 0 ? ROWS - 1 : r - 1;
    wait_packets();
    wait_row(f, r);
    reg_write(REG_CTRL, 32'd0);
    u_flags.cut_allowed = 1'b0;
    start = cycle;
    while (!(u_flags.previous_frame == last_frame && u_flags.previous_row == last_row) && cycle - start < 200)
      @(posedge clk_pix);
    if (cycle - start >= 200)
      fail($sformatf("flag row %0d of frame %0d did not pass whole at the power-down", last_row, last_frame));
    #1.0;
    u_flags.forbid = 1'b1;
    start = cycle;
    while (pwr_en !== 1'b0 && cycle - start < 2000)
      @(posedge clk_pix);
    if (pwr_en !== 1'b0)
      fail("pwr_en still high 2000 cycles after PWR_REQ was cleared");
    reg_expect(REG_STATUS, status_word(0, 0, 0), 32'h7);
  endtask

  task automatic bist_wait_done(output logic [33:0] status);
    longint start;
    start = cycle;
    cycles(2000);
    do begin
      u_tap.read_status(status);
    end while (!status[30] && cycle - start < 12000);
  endtask

  // BIST while streaming, with flags back at row 0 of the next frame
  task automatic bist_streaming();
    logic [33:0] status;
    int openings;
    u_flags.cut_allowed = 1'b1;
    srams_arm();
    u_tap.bist_start();
    cycles(100);
    u_flags.forbid = 1'b1;
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    bist_wait_done(status);
    if (status != 34'h0_4000_0000)
      fail($sformatf("BIST status %09h, expected done with no failing SRAM", status));
    else begin
      $display("INFO BIST passed on all 30 SRAMs at cycle %0d", cycle);
      srams_check("while streaming");
    end
    reg_expect(REG_STATUS, 32'h0, 32'h4);
    openings = u_flags.openings;
    u_flags.zero_rows_at_open = 0;
    wait_row(frame_now + 1, 1);
    u_flags.forbid = 1'b0;
    u_flags.cut_allowed = 1'b0;
    wait_row(frame_now, 3);
    if (u_flags.openings == openings || u_flags.open_row != 0 || u_flags.open_frame != frame_now)
      fail($sformatf("flags after BIST resumed at row %0d of frame %0d, expected row 0 of frame %0d",
                     u_flags.open_row, u_flags.open_frame, frame_now));
    u_flags.zero_rows_at_open = 2;
  endtask

  task automatic expect_length(int f, bit first, int length);
    logic [31:0] value;
    wait_row(f, 21);
    reg_read(REG_WIN_STATUS, value);
    if (value[2:0] != {first, 2'(log2(length))})
      fail($sformatf("WIN_STATUS %08h in frame %0d, expected N %0d, first %b", value, f, length, first));
  endtask

  task automatic test_power();
    logic [33:0] status;
    watchdog_cycles = 9 * ROWS * ROW_CYCLES;
    load_stepzero(1'b1);
    apply_setup();
    wait_replies();
    phase("power-up");
    power_up_idle();
    start_stream(0);

    // Window 0 has no reference, window 1 is matched and ended by a power-down
    u_vec.expect_marker(marker(0, 1, 1, 0), 32'hFFFF_FFFF, -1, 1'b1);
    expect_length(0, 1, 1);
    expect_length(1, 0, 1);
    phase("power-down in a window's last frame");
    u_vec.expect_marker(marker(1, 0, 1, 0), 32'hFFFF_FFFF, block_of(1), 1'b0);
    power_down_requested(1, 400);
    wait_marker();
    u_vec.vectors_forbidden = 1'b1;
    power_up_stream(170.0);

    phase("first window after the power-down");
    expect_length(2, 1, 1);
    u_vec.expect_marker(marker(0, 1, 1, 0), 32'hFFFF_FFFF, -1, 1'b1);
    wait_row(3, 0);
    u_vec.vectors_forbidden = 1'b0;

    phase("PWR_REQ set again before the row boundary");
    wait_packets();
    u_flags.continuous = 1'b1;
    wait_row(3, 200);
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    cycles(4 * ROW_CYCLES);
    if (pwr_en !== 1'b1)
      fail("power-down taken although PWR_REQ was set again before the row boundary");
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
    u_flags.continuous = 1'b0;

    phase("BIST in a matched window");
    wait_row(3, 300);
    reg_write(REG_WIN_CTRL, {reg_value[REG_WIN_CTRL][31:2], 2'd1});
    u_vec.expect_marker(marker(1, 0, 1, 0), 32'hFFFF_FFFF, block_of(3), 1'b0);
    wait_row(3, 400);
    bist_streaming();
    if (u_vec.markers.size() != 0)
      fail("no aborted marker after BIST in a matched window");
    u_vec.vectors_forbidden = 1'b1;

    phase("first window after BIST takes LEN");
    expect_length(4, 1, 2);

    // The run spans the start of frame 5, so no window starts there and the
    // flags and the next first window wait for frame 6. With N = 1 a window
    // started in frame 5 would show as a second window in frame 6.
    phase("BIST across a frame start in a first window");
    wait_row(4, 500);
    reg_write(REG_WIN_CTRL, {reg_value[REG_WIN_CTRL][31:2], 2'd0});
    u_vec.expect_marker(marker(1, 1, 2, 0), 32'hFFFF_FFFF, -1, 1'b1);
    wait_row(4, 1010);
    bist_streaming();
    if (u_vec.markers.size() != 0)
      fail("no aborted marker after BIST in a first window");
    expect_length(6, 1, 1);

    phase("pwr_ok lost in a first window");
    u_vec.expect_marker(marker(1, 1, 1, 0), 32'hFFFF_FFFF, -1, 1'b1);
    wait_row(6, 300);
    cycles(37);
    supply_loss(300.0);
    wait_marker();

    phase("BIST refused with the slices off keeps the last result");
    u_tap.bist_start();
    u_tap.idle(20);
    u_tap.read_status(status);
    if (status != 34'h1_4000_0000)
      fail($sformatf("BIST status %09h after a refused start, expected refused with the earlier pass kept", status));
    cycles(2 * ROW_CYCLES);
    stop_stream();
    cycles(200);
    wait_replies();

    // The specification's advice for BIST: stop the pixel stream first. The
    // slices power up with no row in flight, no output may move but the TAP's
    // and the replies, and the run must pass on all 30 SRAMs.
    phase("BIST with the stream stopped");
    u_vec.vectors_forbidden = 1'b1;
    reg_write(REG_STATUS, 32'h2);
    wait_replies();
    power_up_idle();
    cycles(200);
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
    srams_arm();
    u_tap.bist_start();
    $display("INFO BIST command with the stream stopped taken by cycle %0d", cycle);
    bist_wait_done(status);
    if (status != STATUS_PASSED)
      fail($sformatf("BIST status %09h with the stream stopped, expected done with no failing SRAM", status));
    else begin
      $display("INFO BIST passed on all 30 SRAMs with the stream stopped at cycle %0d", cycle);
      srams_check("with the stream stopped");
    end
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
    cycles(200);
  endtask

  task automatic wait_marker();
    longint start;
    start = cycle;
    while (u_vec.markers.size() != 0 && cycle - start < 20 * ROW_CYCLES)
      @(posedge clk_pix);
    if (u_vec.markers.size() != 0)
      fail($sformatf("marker %08h did not come within 20 rows", u_vec.markers[0].value));
  endtask

  // ------------------------------------------------------------------
  // Resets and the tck to clk_pix crossings

  localparam logic [33:0] STATUS_REFUSED = 34'h1_0000_0000;
  localparam logic [33:0] STATUS_PASSED = 34'h0_4000_0000;

  task automatic check_idcode(string where);
    logic [31:0] idcode;
    u_tap.read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %08h %s, expected %08h", idcode, where, IDCODE_VALUE));
  endtask

  task automatic check_bypass(bit load, logic [3:0] instruction, string where);
    logic [63:0] data_out;
    logic [63:0] data_in;
    data_in = 64'h0000_0000_0000_01A5;
    if (load)
      u_tap.load(instruction);
    u_tap.dr_scan(9, data_in, data_out);
    if (data_out[8:0] != {data_in[7:0], 1'b0})
      fail($sformatf("instruction %b %s: DR shifted out %03h, expected a 1-bit bypass (%03h)",
                     instruction, where, data_out[8:0], {data_in[7:0], 1'b0}));
  endtask

  task automatic check_status(logic [33:0] expected, string where);
    logic [33:0] status;
    u_tap.read_status(status);
    if (status != expected)
      fail($sformatf("MBIST_STATUS %09h %s, expected %09h", status, where, expected));
  endtask

  task automatic make_refused();
    u_tap.bist_start();
    u_tap.idle(20);
    check_status(STATUS_REFUSED, "after a start with the slices off");
  endtask

  // One packet sampled at a given edge after rst_n rises
  task automatic packet_after_release(int edge_index, logic [1:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [7:0] tag;
    pulse_rst(2);
    timed_edge = cycle + edge_index - 1;
    tag = new_tag();
    timed_packet.opcode = opcode;
    timed_packet.address = address;
    timed_packet.data = data;
    timed_packet.tag = tag;
    timed_packet.value = reg_value[address];
    timed_packet.mask = reg_mask[address];
    timed_packet.must_accept = 1'b1;
    while (cycle <= timed_edge)
      @(posedge clk_pix);
  endtask

  // Count BIST runs through STATUS.BIST_BUSY
  task automatic watch_busy(int quiet_cycles, output int runs);
    logic [31:0] value;
    longint quiet_start;
    bit busy;
    runs = 0;
    busy = 1'b0;
    quiet_start = cycle;
    while (cycle - quiet_start < quiet_cycles) begin
      reg_read(REG_STATUS, value);
      if (value[2] != busy)
        $display("INFO STATUS %08h at cycle %0d", value, cycle);
      if (value[2] && !busy)
        runs++;
      if (value[2])
        quiet_start = cycle;
      busy = value[2];
      cycles(60);
    end
  endtask

  task automatic test_resets();
    logic [33:0] status;
    logic [33:0] earlier;
    logic [63:0] captured;
    logic [7:0] tag;
    int runs;
    int offsets [16];
    logic [3:0] unused_codes [7];
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 20, 24, 32, 48};
    unused_codes = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1010, 4'b1100};
    watchdog_cycles = 6 * ROWS * ROW_CYCLES;
    load_stepzero(1'b0);
    u_vec.extra_markers_allowed = 1'b1;

    phase("register reset values");
    check_reset_values();

    phase("TAP after trst_n");
    u_tap.go(1'b0);
    check_idcode("after trst_n");
    u_tap.load(IR_IDCODE);
    check_idcode("with IDCODE loaded");
    check_bypass(1'b1, IR_BYPASS, "");
    foreach (unused_codes[i])
      check_bypass(1'b1, unused_codes[i], "(unused code)");
    u_tap.reset_by_tms();
    check_idcode("after Test-Logic-Reset through tms");
    check_status(34'd0, "after reset");
    u_tap.load(IR_MBIST_CMD);
    u_tap.dr_scan(1, 64'd0, captured);
    if (captured[0] != 1'b0)
      fail("MBIST_CMD captured 1, expected 0");
    u_tap.idle(20);
    check_status(34'd0, "after an MBIST_CMD update with 0");

    phase("BIST refused with the slices off");
    make_refused();

    phase("rst_n in each cycle of a status transfer");
    for (int k = 0; k < 32; k++) begin
      if (k > 0)
        make_refused();
      @(posedge tck);
      repeat (k) @(posedge clk_pix);
      pulse_rst(2);
      u_tap.idle(20);
      check_status(34'd0, $sformatf("after rst_n %0d cycles into a tck period", k));
    end

    phase("trst_n in each cycle of a status transfer");
    make_refused();
    for (int k = 0; k < 32; k++) begin
      @(posedge tck);
      repeat (k) @(posedge clk_pix);
      #1.0;
      pulse_trst(100.0);
      u_tap.go(1'b0);
      check_idcode("right after trst_n");
      check_status(STATUS_REFUSED, $sformatf("after trst_n %0d cycles into a tck period", k));
    end

    phase("rst_n while tck is stopped");
    u_tap.load(IR_BYPASS);
    tck_run = 1'b0;
    #200.0;
    pulse_rst(2);
    cycles(50);
    tck_run = 1'b1;
    check_bypass(1'b0, 4'h0, "after rst_n with tck stopped");
    check_status(34'd0, "after rst_n with tck stopped");
    check_reset_values();

    // Capture-DR falls on the fourth tck edge after the restart, inside the
    // TAP's peer reset, so it must still show the word taken before rst_n.
    // The idle count moves the stop through the phases of the status transfer.
    phase("status capture as tck restarts after rst_n");
    for (int k = 0; k < 8; k++) begin
      make_refused();
      u_tap.idle(k);
      tck_run = 1'b0;
      pulse_rst(2);
      cycles(50);
      tck_run = 1'b1;
      u_tap.dr_scan(34, 64'd0, captured);
      if (captured[33:0] != STATUS_REFUSED)
        fail($sformatf("MBIST_STATUS %09h captured 4 tck edges after rst_n with tck stopped (%0d idle cycles), expected the earlier %09h",
                       captured[33:0], k, STATUS_REFUSED));
      u_tap.idle(20);
      check_status(34'd0, $sformatf("after rst_n with tck stopped (%0d idle cycles)", k));
    end

    phase("trst_n while tck is stopped");
    make_refused();
    u_tap.load(IR_BYPASS);
    tck_run = 1'b0;
    #200.0;
    pulse_trst(100.0);
    #200.0;
    tck_run = 1'b1;
    u_tap.go(1'b0);
    check_idcode("after trst_n with tck stopped");
    check_status(STATUS_REFUSED, "after trst_n with tck stopped");

    phase("both resets at their minimum length");
    reg_write(REG_THR_STEP, 32'h33);
    reg_check(REG_THR_STEP);
    wait_replies();
    u_tap.load(IR_BYPASS);
    fork
      pulse_rst(2);
      pulse_trst(100.0);
    join
    u_tap.go(1'b0);
    check_idcode("after both resets");
    check_status(34'd0, "after both resets");
    check_reset_values();

    phase("rst_n alone keeps the TAP");
    u_tap.load(IR_BYPASS);
    pulse_rst(2);
    check_bypass(1'b0, 4'h0, "after rst_n alone");
    check_reset_values();

    phase("trst_n alone keeps the registers");
    reg_write(REG_THR_STEP, 32'h44);
    wait_replies();
    pulse_trst(100.0);
    u_tap.go(1'b0);
    check_idcode("after trst_n alone");
    reg_check(REG_THR_STEP);
    wait_replies();

    // Packets sampled at the second and third edges after rst_n rises
    phase("packets at the rst_n release");
    packet_after_release(2, OP_WRITE, REG_THR_STEP, 32'h5A);
    reg_expect(REG_THR_STEP, 32'h1, 32'hFF);
    wait_replies();
    packet_after_release(3, OP_WRITE, REG_THR_STEP, 32'h5A);
    reg_expect(REG_THR_STEP, 32'h5A, 32'hFF);
    wait_replies();
    packet_after_release(3, OP_READ, REG_ID, 32'h0);
    wait_replies();

    // rst_n in the row blanking while flags, packets and the TAP are busy
    phase("rst_n alone in traffic");
    apply_setup();
    wait_replies();
    start_stream(0);
    wait_row(0, 4);
    power_up_stream(150.0);
    u_tap.load(IR_BYPASS);
    wait_row(0, 60);
    for (int r = 61; r < 100; r++) begin
      wait_row(0, r);
      reg_try(REG_THR_INIT);
    end
    wait_row(0, 100);
    cycles(64);
    u_flags.cut_allowed = 1'b1;
    @(negedge clk_pix);
    rst_n = 1'b0;
    u_flags.forbid = 1'b1;
    #1.0;
    if (pwr_en !== 1'b0)
      fail("pwr_en still high with rst_n low");
    repeat (2) @(negedge clk_pix);
    rst_n = 1'b1;
    after_reset();
    timed_packet = '{OP_WRITE, REG_THR_STEP, 32'h0, 8'h00, 32'h0, 32'h0, 1'b0};
    timed_edge = cycle + 2;
    reg_value[REG_THR_STEP] = 32'h0;
    check_bypass(1'b0, 4'h0, "after rst_n in traffic");
    reg_check(REG_THR_STEP);
    reg_expect(REG_CTRL, 32'd0, 32'h1);
    reg_expect(REG_STATUS, 32'd0, 32'h7);
    reg_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF);
    reg_expect(REG_VEC_DROPPED, 32'd0, 32'hFFFF);
    wait_replies();
    apply_setup();
    power_up_stream(230.0);

    phase("trst_n alone in traffic");
    u_flags.continuous = 1'b1;
    u_tap.go(1'b1);
    u_tap.go(1'b0);
    u_tap.go(1'b0);
    u_tap.idle(5);
    pulse_trst(100.0);
    u_tap.go(1'b0);
    check_idcode("right after trst_n in traffic");
    apply_setup();
    wait_replies();
    cycles(4 * ROW_CYCLES);
    u_flags.continuous = 1'b0;

    phase("pwr_ok dip shorter than a cycle");
    supply_loss(2.0);
    phase("power-up after the dip");
    clear_fault_and_power_up(230.0);
    phase("pwr_ok lost");
    cycles(37);
    supply_loss(500.0);
    phase("power-up after the loss");
    clear_fault_and_power_up(330.0);
    phase("power-down requested");
    power_down_requested(row_now < ROWS - 2 ? frame_now : frame_now + 1, (row_now + 2) % ROWS);
    phase("PWR_REQ cleared during power-up");
    power_up_abandoned();
    phase("pwr_ok dip in the slice reset hold");
    dip_in_reset_hold();
    phase("power-up after the dip in the reset hold");
    clear_fault_and_power_up(260.0);
    phase("pwr_ok bounce while ramping");
    power_down_requested(row_now < ROWS - 2 ? frame_now : frame_now + 1, (row_now + 2) % ROWS);
    supply_bounce = 1'b1;
    power_up_stream(300.0);
    supply_bounce = 1'b0;
    phase("power-down and power-up");
    power_down_requested(row_now < ROWS - 2 ? frame_now : frame_now + 1, (row_now + 2) % ROWS);
    power_up_stream(380.0);

    // Each power-up lands the slice reset release at another row phase
    phase("rst_n in each cycle of a BIST command");
    foreach (offsets[i]) begin
      if (i > 0) begin
        apply_setup();
        power_up_stream(100.0 + 37.0 * i);
      end
      u_flags.cut_allowed = 1'b1;
      fork
        u_tap.bist_start();
        begin
          @(u_tap.update_dr);
          repeat (offsets[i]) @(posedge clk_pix);
          pulse_rst(2);
          u_flags.forbid = 1'b1;
        end
      join
      u_tap.idle(20);
      check_status(34'd0, $sformatf("after rst_n %0d cycles after the command", offsets[i]));
      reg_expect(REG_STATUS, 32'd0, 32'h7);
      cycles(300);
      reg_expect(REG_STATUS, 32'd0, 32'h7);
      wait_replies();
    end

    phase("trst_n in each cycle of a BIST command");
    apply_setup();
    power_up_stream(200.0);
    u_flags.cut_allowed = 1'b1;
    u_flags.zero_rows_at_open = 0;
    foreach (offsets[i]) begin
      u_tap.read_status(earlier);
      srams_arm();
      fork
        u_tap.bist_start();
        begin
          @(u_tap.update_dr);
          repeat (offsets[i]) @(posedge clk_pix);
          #1.0;
          pulse_trst(100.0);
        end
      join
      u_tap.go(1'b0);
      check_idcode("right after trst_n");
      watch_busy(800, runs);
      u_tap.read_status(status);
      $display("INFO trst_n %0d cycles after the command: %0d BIST runs, status %09h", offsets[i], runs, status);
      if (runs > 1)
        fail($sformatf("trst_n %0d cycles after a BIST command: %0d runs", offsets[i], runs));
      else if (runs == 1 && status != STATUS_PASSED)
        fail($sformatf("trst_n %0d cycles after a BIST command: status %09h after a run", offsets[i], status));
      else if (runs == 1)
        srams_check($sformatf("with trst_n %0d cycles after the command", offsets[i]));
      else if (runs == 0 && status != earlier)
        fail($sformatf("trst_n %0d cycles after a BIST command: status %09h changed with no run",
                       offsets[i], status));
    end

    phase("rst_n after a finished BIST");
    srams_arm();
    u_tap.bist_start();
    bist_wait_done(status);
    if (status != STATUS_PASSED)
      fail($sformatf("BIST status %09h, expected a pass", status));
    else
      srams_check("ahead of rst_n");
    pulse_rst(2);
    u_tap.idle(20);
    check_status(34'd0, "after rst_n following a finished BIST");
    watch_busy(1000, runs);
    if (runs != 0)
      fail("BIST ran again after rst_n");
    check_status(34'd0, "1000 cycles after rst_n following a finished BIST");

    phase("trst_n after a finished BIST");
    apply_setup();
    power_up_stream(250.0);
    u_flags.cut_allowed = 1'b1;
    srams_arm();
    u_tap.bist_start();
    bist_wait_done(status);
    if (status != STATUS_PASSED)
      fail($sformatf("BIST status %09h, expected a pass", status));
    else
      srams_check("ahead of trst_n");
    pulse_trst(100.0);
    u_tap.go(1'b0);
    check_idcode("after trst_n following a finished BIST");
    watch_busy(1000, runs);
    if (runs != 0)
      fail("BIST ran again after trst_n");
    check_status(STATUS_PASSED, "after trst_n following a finished BIST");

    stop_stream();
    cycles(200);
    wait_replies();

    // test_mode forces the power-up controls on
    phase("test_mode");
    reg_write(REG_CTRL, 32'd0);
    wait_replies();
    cycles(300);
    test_mode = 1'b1;
    cycles(200);
    if (pwr_en !== 1'b1)
      fail("pwr_en low with test_mode high");
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_replies();
    test_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Long stalls and races at the ports

  localparam int CELLS = 256 * 128;

  // Edges at which the pins showed register writes, pwr_ok and pwr_en change. The
  // first fall of pwr_ok is kept until the test clears it.
  longint ctrl_edge [2] = '{-1, -1};
  longint status_clear_edge = -1;
  longint pwr_ok_low_edge = -1;
  longint pwr_en_low_edge = -1;
  longint pwr_en_high_edge = -1;
  logic pwr_ok_sampled = 1'b0;
  logic pwr_en_sampled = 1'b0;

  always @(posedge clk_pix) begin
    if (rst_n === 1'b1 && pix_cfg === 1'b1 && pix_valid === 1'b0 && pix_data[1:0] == OP_WRITE) begin
      if (pix_data[23:16] == REG_CTRL)
        ctrl_edge[pix_data[32] === 1'b1] = cycle;
      if (pix_data[23:16] == REG_STATUS && pix_data[33] === 1'b1)
        status_clear_edge = cycle;
    end
    if (pwr_ok === 1'b0 && pwr_ok_sampled === 1'b1 && pwr_ok_low_edge < 0)
      pwr_ok_low_edge = cycle;
    if (pwr_en === 1'b0 && pwr_en_sampled === 1'b1)
      pwr_en_low_edge = cycle;
    if (pwr_en === 1'b1 && pwr_en_sampled === 1'b0)
      pwr_en_high_edge = cycle;
    pwr_ok_sampled = pwr_ok;
    pwr_en_sampled = pwr_en;
  end

  // First flag beat once armed
  bit flag_watch = 1'b0;
  longint flag_first_edge = -1;
  logic flag_first_sol;
  logic flag_first_sof;

  always @(posedge clk_pix) begin
    if (flag_watch && flag_valid === 1'b1) begin
      flag_first_edge = cycle;
      flag_first_sol = flag_sol;
      flag_first_sof = flag_sof;
      flag_watch = 1'b0;
    end
  end

  // Position of the pixel beat on the pins when pwr_ok rises
  int pwr_ok_frame = -1;
  int pwr_ok_row = -1;
  int pwr_ok_beat = -1;

  always @(posedge pwr_ok) begin
    pwr_ok_frame = frame_now;
    pwr_ok_row = row_now;
    pwr_ok_beat = int'(cycle - row_start_edge);
  end

  // Vectors that each marker follows
  int vectors_since_marker = 0;
  int marker_vectors [$];
  logic [31:0] marker_words [$];

  always @(posedge clk_pix) begin
    if (rst_n === 1'b1 && vec_valid === 1'b1 && vec_ready === 1'b1) begin
      if (vec_data[31:30] == 2'd0)
        vectors_since_marker++;
      else if (vec_data[31:30] == 2'd1) begin
        marker_words.push_back(vec_data);
        marker_vectors.push_back(vectors_since_marker);
        vectors_since_marker = 0;
      end
    end
  end

  // Saturating sum of the drop counts of the first markers
  function automatic int marker_drops(int count);
    int sum;
    sum = 0;
    for (int i = 0; i < count && i < marker_words.size(); i++)
      sum += marker_words[i][15:0];
    return sum > 65535 ? 65535 : sum;
  endfunction

  task automatic test_vec_stall();
    logic [31:0] value;
    watchdog_cycles = 8 * ROWS * ROW_CYCLES;
    scene = '{kind: 0, vx: 8, vy: 8, seed: 5};
    phase("stream with the slices off");
    start_stream(0);
    wait_row(0, 1000);
    phase("power-up");
    power_up_stream(200.0);

    // Window n is frame n. Windows 3 and 4 end while the marker of window 3 waits, so they share it.
    u_vec.expect_marker(marker(0, 1, 1, 0), 32'hFFFF_FFFF, -1, 1'b1);
    u_vec.expect_marker(marker(0, 0, 1, 32720), 32'hFFFF_FFFF, -1, 1'b0);
    u_vec.expect_marker(marker(0, 0, 1, 65535), 32'hFFFF_FFFF, -1, 1'b0);
    u_vec.expect_marker(marker(0, 0, 1, 0), 32'hFFFF_0000, -1, 1'b0);
    wait_row(2, 0);
    phase("vec_ready low from the matcher frame of window 2");
    ready_mode = 1;
    wait_row(5, 20);
    phase("vec_ready high");
    ready_mode = 0;

    // VEC_DROPPED has saturated by now, and so must the markers' sum
    wait_row(5, 24);
    if (marker_words.size() != 3)
      fail($sformatf("%0d markers out four rows after vec_ready rose, expected 3", marker_words.size()));
    reg_read(REG_VEC_DROPPED, value);
    $display("INFO VEC_DROPPED %0d after the marker of windows 3 and 4, the markers count %0d",
             value[15:0], marker_drops(3));
    if (value[15:0] != marker_drops(3))
      fail($sformatf("VEC_DROPPED %0d, but the drop counts of the first three markers add up to %0d",
                     value[15:0], marker_drops(3)));

    wait_row(6, 12);
    stop_stream();
    cycles(300);

    phase("final checks");
    foreach (marker_words[i])
      $display("INFO marker %0d: %08h after %0d vectors", i, marker_words[i], marker_vectors[i]);
    if (marker_words.size() != 4)
      fail($sformatf("%0d markers, expected 4", marker_words.size()));
    else begin
      if (marker_vectors[1] + marker_words[1][15:0] != CELLS)
        fail($sformatf("window 2: %0d vectors and %0d dropped, expected %0d in all",
                       marker_vectors[1], marker_words[1][15:0], CELLS));
      if (marker_vectors[2] != 0)
        fail($sformatf("%0d vectors ahead of the marker of windows 3 and 4", marker_vectors[2]));
      if (marker_vectors[3] + marker_words[3][15:0] != CELLS)
        fail($sformatf("window 5: %0d vectors and %0d dropped, expected %0d in all",
                       marker_vectors[3], marker_words[3][15:0], CELLS));
    end
    reg_read(REG_VEC_DROPPED, value);
    if (value[15:0] != marker_drops(4))
      fail($sformatf("VEC_DROPPED %0d at the end, the markers count %0d", value[15:0], marker_drops(4)));
  endtask

  // Stream a few rows once the slices are back on
  task automatic stream_after_power_up();
    int rows;
    phase("rows after the last power-up");
    rows = u_flags.rows_seen;
    u_flags.zero_rows_at_open = 2;
    start_stream(0);
    wait_row(0, 4);
    stop_stream();
    cycles(100);
    if (u_flags.rows_seen - rows != 5)
      fail($sformatf("%0d flag rows for 5 input rows after the last power-up", u_flags.rows_seen - rows));
  endtask

  // PWR_REQ set again a number of edges after the clamps closed, with the stream paused
  // The port checks' pwr_en model takes every fall of pwr_en with PWR_REQ set and no loss
  // of pwr_ok as a fault, which the interface's row for PWR_REQ set again after the clamps
  // closed allows. This run holds them off from the first write until pwr_en is high
  // again and checks pwr_en, flag_valid and the slice scan outputs itself meanwhile.
  bit again_window = 1'b0;

  always @(posedge clk_pix)
    if (again_window && pwr_en !== 1'b1) begin
      if (flag_valid !== 1'b0)
        fail("flag_valid high while pwr_en is low");
      if (scan_out[19:4] !== '0)
        fail($sformatf("slice scan outputs %h while pwr_en is low", scan_out[19:4]));
    end

  task automatic power_again_case(int after, bit drops);
    logic [7:0] tag;
    longint start;
    longint n;
    phase($sformatf("PWR_REQ set again %0d edges after the clamps closed, switch %s",
                    after, drops ? "dropping pwr_ok with pwr_en" : "staying on"));
    supply_holds = !drops;
    supply_off_ns = drops ? 0.0 : 20.0;
    supply_delay_ns = 200.0;
    ctrl_edge = '{-1, -1};

    // With no flag row in flight the clamps close at edge n+2
    ports_armed = 1'b0;
    again_window = 1'b1;
    reg_write(REG_CTRL, 32'd0);
    repeat (after + 1)
      push(OP_NOP, REG_THR_STEP, 32'h0, 0, 0, 0, tag);
    reg_write(REG_CTRL, 32'd1);
    start = cycle;
    while (ctrl_edge[1] < 0 && cycle - start < 1000)
      @(posedge clk_pix);
    while (!(pwr_en === 1'b1 && pwr_en_low_edge > ctrl_edge[0]) && cycle - start < 1000)
      @(posedge clk_pix);
    @(posedge clk_pix);
    again_window = 1'b0;
    ports_armed = 1'b1;
    cycles(300);

    n = ctrl_edge[0];
    $display("INFO CTRL = 0 sampled at edge n, CTRL = 1 at n+%0d, pwr_en last sampled low at n+%0d and high at n+%0d",
             ctrl_edge[1] - n, pwr_en_low_edge - n, pwr_en_high_edge - n);
    if (n < 0 || ctrl_edge[1] - n != after + 2)
      fail($sformatf("scenario not reached: CTRL = 1 sampled at n+%0d, expected n+%0d", ctrl_edge[1] - n, after + 2));
    if (pwr_en_low_edge <= n)
      fail("pwr_en did not fall after CTRL = 0");
    else if (pwr_en_high_edge <= pwr_en_low_edge)
      fail($sformatf("pwr_en low since n+%0d although PWR_REQ was set again", pwr_en_low_edge - n));

    // Power-up runs to open clamps with no fault
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 2000)
      @(posedge clk_pix);
    cycles(200);
    if (pwr_en !== 1'b1 || pwr_en_low_edge > pwr_en_high_edge)
      fail($sformatf("pwr_en low again from n+%0d with PWR_REQ set", pwr_en_low_edge - n));
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
    supply_holds = 1'b0;
    supply_off_ns = 20.0;
  endtask

  // Slices on with the stream paused
  task automatic powered_and_paused();
    phase("power-up");
    power_up_idle();
    cycles(200);
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
  endtask

  task automatic test_power_again();
    watchdog_cycles = 100_000;
    powered_and_paused();
    for (int after = 1; after <= 3; after++)
      power_again_case(after, 1'b0);
    for (int after = 1; after <= 3; after++)
      power_again_case(after, 1'b1);
    stream_after_power_up();
  endtask

  // Slice reset released in the blanking after input row 0, so that the clamps
  // open with flag row 0 of the same frame
  task automatic test_late_release();
    longint start;
    longint write_edge;
    longint frame_edge;
    int openings;
    watchdog_cycles = 3 * ROWS * ROW_CYCLES;
    scene = '{kind: 0, vx: 8, vy: 0, seed: 7};
    phase("stream with the slices off");
    start_stream(0);

    // Write CTRL = 1 in the blanking after row 1020 and time the switch for beat 5 of row 0.
    // pwr_en rises after edge n+2 of a write sampled at edge n.
    wait_row(0, 1020);
    write_edge = row_start_edge + BEATS + 5;
    frame_edge = row_start_edge + 4 * ROW_CYCLES;
    supply_delay_ns = (frame_edge + 4.5 - (write_edge + 2)) * period_ns;
    timed_packet.opcode = OP_WRITE;
    timed_packet.address = REG_CTRL;
    timed_packet.data = 32'd1;
    timed_packet.tag = new_tag();
    timed_packet.must_accept = 1'b0;
    timed_edge = write_edge;
    reg_value[REG_CTRL] = 32'd1;
    openings = u_flags.openings;
    u_flags.zero_rows_at_open = 2;
    flag_watch = 1'b1;

    phase("power-up");
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 8 * ROW_CYCLES)
      @(posedge clk_pix);
    if (pwr_ok !== 1'b1) begin
      fail("pwr_ok did not rise after CTRL = 1");
      return;
    end
    $display("INFO pwr_ok rose at beat %0d of input row %0d of frame %0d (supply delay %0.1f ns)",
             pwr_ok_beat, pwr_ok_row, pwr_ok_frame, supply_delay_ns);
    if (pwr_ok_frame != 1 || pwr_ok_row != 0 || pwr_ok_beat < 2 || pwr_ok_beat > 8)
      fail("scenario not reached: pwr_ok must rise during beats 2 to 8 of input row 0 of frame 1");

    // First flag beat after the power-up
    start = cycle;
    while (flag_watch && cycle - start < 4 * ROW_CYCLES)
      @(posedge clk_pix);
    cycles(2);
    if (flag_watch)
      fail("no flag beat within four rows of the power-up");
    else begin
      $display("INFO first flag beat at edge %0d, %0d edges after beat 0 of row 0 of frame 1: flag_valid 1, flag_sol %b, flag_sof %b",
               flag_first_edge, flag_first_edge - frame_edge, flag_first_sol, flag_first_sof);
      if (flag_first_sol !== 1'b1 || flag_first_sof !== 1'b1)
        fail($sformatf("first flag beat after the power-up has flag_sol %b and flag_sof %b, flag row 0 needs both",
                       flag_first_sol, flag_first_sof));
    end
    if (u_flags.openings != openings + 1 || u_flags.open_frame != 1 || u_flags.open_row != 0)
      fail($sformatf("clamps opened at flag row %0d of frame %0d, expected row 0 of frame 1",
                     u_flags.open_row, u_flags.open_frame));
    else
      $display("INFO clamps opened at flag row 0 of frame 1");

    wait_row(1, 4);
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
    stop_stream();
    cycles(200);
  endtask

  // Write of 1 to PWR_FAULT sampled at edge p+offset, pwr_ok having fallen just before edge p
  task automatic fault_race_case(int offset);
    longint loss_edge;
    longint start;
    phase($sformatf("STATUS = 2 sampled at edge p+%0d of a loss of pwr_ok", offset));
    pwr_ok_low_edge = -1;
    status_clear_edge = -1;
    @(negedge clk_pix);
    loss_edge = cycle;
    timed_packet.opcode = OP_WRITE;
    timed_packet.address = REG_STATUS;
    timed_packet.data = 32'h2;
    timed_packet.tag = new_tag();
    timed_packet.must_accept = 1'b0;
    timed_edge = loss_edge + offset;
    #(period_ns / 2.0 - 1.0);
    supply_fault = 1'b1;
    #50.0;
    supply_fault = 1'b0;
    cycles(20);
    $display("INFO pwr_ok sampled low from edge p, STATUS write at p+%0d, pwr_en low from p+%0d",
             status_clear_edge - pwr_ok_low_edge, pwr_en_low_edge - pwr_ok_low_edge);
    if (pwr_ok_low_edge != loss_edge || status_clear_edge != loss_edge + offset)
      fail($sformatf("scenario not reached: pwr_ok low from edge %0d, STATUS write at edge %0d, expected %0d and %0d",
                     pwr_ok_low_edge, status_clear_edge, loss_edge, loss_edge + offset));
    if (pwr_en_low_edge <= loss_edge)
      fail("pwr_en did not fall after the loss of pwr_ok");

    // The loss wins, so nothing powers up before a second write
    reg_expect(REG_STATUS, status_word(0, 1, 0), 32'h7);
    cycles(2000);
    if (pwr_en_high_edge > loss_edge)
      fail($sformatf("power-up started at p+%0d with no second write to PWR_FAULT", pwr_en_high_edge - loss_edge));
    reg_expect(REG_STATUS, status_word(0, 1, 0), 32'h7);
    wait_replies();

    phase("PWR_FAULT cleared again");
    reg_write(REG_STATUS, 32'h2);
    start = cycle;
    while (pwr_ok !== 1'b1 && cycle - start < 2000)
      @(posedge clk_pix);
    if (pwr_ok !== 1'b1)
      fail("no power-up after the second write to PWR_FAULT");
    cycles(200);
    reg_expect(REG_STATUS, status_word(0, 0, 1), 32'h7);
    wait_replies();
  endtask

  task automatic test_fault_race();
    watchdog_cycles = 100_000;
    powered_and_paused();
    fault_race_case(2);
    fault_race_case(1);
    stream_after_power_up();
  endtask

  // ------------------------------------------------------------------
  // Finish

  initial begin
    forever begin
      #1_000_000.0;
      if (cycle > (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic finish();
    u_vec.close();
    u_flags.report();
    u_vec.report();
    $display("INFO ports: flags, vectors, pwr_en and the slice scan outputs checked in %0d cycles, tdo in %0d tck cycles",
             port_cycles, u_tap.tdo_checked);
`ifdef MFE_TB_SLICE
    for (int s = 0; s < 4; s++) begin
      $display("INFO slice %0d ports: %0d count pulses, %0d vectors, %0d border packets, %0d BIST runs",
               s, slice_rows[s], slice_vectors[s], slice_packets[s], slice_bist_runs[s]);
      if (slice_rows[s] == 0)
        fail($sformatf("the slice %0d port check saw no count pulse", s));
    end
`endif
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int fps;
    watchdog_cycles = 5 * ROWS * ROW_CYCLES;
    run_model("workload", 1'b0);
    if (u_flags.frame_periods == 0)
      fail("no frame period measured on the flag stream");
    else begin
      fps = int'($floor(1.0e9 / u_flags.frame_period));
      $display("INFO flag frame period %0.1f ns over %0d frames", u_flags.frame_period, u_flags.frame_periods);
      $display("FIGURE fps %0d", fps);
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE latency_cycles %0d", u_flags.latency_max);
  endtask

  task automatic test_config();
    watchdog_cycles = 5 * ROWS * ROW_CYCLES;
    run_model("workload", 1'b1);
  endtask

  initial begin
    // Both resets at power-on, with the port checks armed once they have acted
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100.0;
    ports_armed = 1'b1;
    u_vec.armed = 1'b1;
    u_flags.armed = 1'b1;
    u_tap.armed = 1'b1;
    trst_n = 1'b1;
    @(negedge clk_pix);
    rst_n = 1'b1;
    after_reset();
    cycles(4);
    $display("PHASE test %s", test_name);
    check_probes();
    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "power": test_power();
      "resets": test_resets();
      "vec_stall": test_vec_stall();
      "power_again": test_power_again();
      "late_release": test_late_release();
      "fault_race": test_fault_race();
      "rows126": begin
        run_model("rows126", 1'b0);
        restart_scenario();
        run_model("rows126up", 1'b0);
      end
      default: begin
        watchdog_cycles = 40 * ROWS * ROW_CYCLES;
        run_model(test_name, 1'b0);
        if (test_name == "static" || test_name == "moving")
          check_final_length();
      end
    endcase
    finish();
  end

endmodule
