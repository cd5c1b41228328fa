// Testbench package

`timescale 1ns/1ps

package mfe_tb_pkg;

  // Register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_THR_INIT      = 8'h03;
  localparam logic [7:0] REG_THR_TARGET    = 8'h04;
  localparam logic [7:0] REG_THR_STEP      = 8'h05;
  localparam logic [7:0] REG_WIN_CTRL      = 8'h06;
  localparam logic [7:0] REG_WIN_STATUS    = 8'h07;
  localparam logic [7:0] REG_VEC_DROPPED   = 8'h08;
  localparam logic [7:0] REG_READS_REFUSED = 8'h09;
  localparam logic [7:0] REG_FRAME_COUNT   = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4D46_4531;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_6001;

  // Packet opcodes
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_NOP3 = 2'd3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CMD = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Frame geometry
  localparam int ROWS = 1024;
  localparam int BEATS = 64;
  localparam int BLANK = 11;
  localparam int ROW_CYCLES = BEATS + BLANK;
  localparam int LANES = 8;

  // Shared error count
  int errors = 0;
  int error_prints = 0;
  string last_error = "";
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    last_error = message;
    if (error_prints < 60) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      error_prints++;
      if (error_prints == 60)
        $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Probe records
  int sram_probes = 0;
  int sram_ends = 0;
  string sram_dirty [$];
  int clamp_cells [4] = '{0, 0, 0, 0};
  int clamp_enabled [4] = '{0, 0, 0, 0};
  int clamp_sample [4] = '{0, 0, 0, 0};
  int clamp_leaks [4] = '{0, 0, 0, 0};
  int gate_probes = 0;
  bit slices_off = 1'b0;

  // Slice port records, one entry a slice
  int slice_checkers = 0;
  int slice_rows [4] = '{0, 0, 0, 0};
  int slice_vectors [4] = '{0, 0, 0, 0};
  int slice_packets [4] = '{0, 0, 0, 0};
  int slice_bist_runs [4] = '{0, 0, 0, 0};

  // Count output records, sampled at each falling edge of clk_pix. A probe's role is
  // the cnt_data bit it watches (0 to 39), cnt_valid (40) or the slice reset (41).
  localparam int COUNT_PROBE_BITS = 41;
  localparam int COUNT_VALID = 40;
  localparam int COUNT_RESET = 41;
  logic [COUNT_PROBE_BITS-1:0] count_bits [4] = '{default: '0};
  int count_resets [4] = '{0, 0, 0, 0};
  longint count_tick = 0;
  bit count_valid [4] = '{0, 0, 0, 0};
  bit count_seen_low [4] = '{0, 0, 0, 0};
  bit count_released [4] = '{0, 0, 0, 0};
  bit count_held [4] = '{1, 1, 1, 1};
  logic [39:0] count_last [4] = '{default: '0};
  int count_moved [4] = '{0, 0, 0, 0};
  int count_moved_bit [4] = '{0, 0, 0, 0};
  longint count_moved_cycle [4] = '{0, 0, 0, 0};
  bit count_shown [4] = '{0, 0, 0, 0};
  bit count_failed [4] = '{0, 0, 0, 0};

  // Find a probe's slice and role from its cell's path: output clamp bits 147:108 and 107,
  // input gate bit 163
  function automatic int count_role(string path, output int slice);
    int cell_bit;
    int role;
    role = -1;
    cell_bit = number_after(path, "g_bit[");
    slice = number_after(path, "u_clamp_out");
    if (slice >= 0 && slice < 4 && cell_bit >= 107 && cell_bit <= 147)
      role = cell_bit == 107 ? COUNT_VALID : cell_bit - 108;
    else begin
      slice = number_after(path, "u_iso_in");
      if (slice >= 0 && slice < 4 && cell_bit == 163)
        role = COUNT_RESET;
    end
    if (role == COUNT_RESET)
      count_resets[slice]++;
    else if (role >= 0)
      count_bits[slice][role] = 1'b1;
    return role;
  endfunction

  // Take one probe's sample. The first sample of a cnt_data bit only sets its last value,
  // and the reset counts as held until it is seen low and then high.
  function automatic void count_sample(int slice, int role, logic value, logic reset_n);
    if (role == COUNT_RESET) begin
      if (reset_n !== 1'b1)
        count_seen_low[slice] = 1'b1;
      else if (count_seen_low[slice])
        count_released[slice] = 1'b1;
      count_held[slice] = reset_n !== 1'b1 || !count_released[slice];
    end else if (role == COUNT_VALID)
      count_valid[slice] = value === 1'b1;
    else begin
      if (count_tick > 1 && value !== count_last[slice][role]) begin
        if (count_moved[slice] == 0) begin
          count_moved_bit[slice] = role;
          count_moved_cycle[slice] = cycle;
        end
        count_moved[slice]++;
      end
      count_last[slice][role] = value;
    end
  endfunction

  // Fail a slice whose cnt_data moved at an edge with cnt_valid low and its reset
  // released, once a slice, and report the first counts that a pulse brings
  function automatic void count_judge(int slice);
    if (count_moved[slice] == 0)
      return;
    if (count_valid[slice] && !count_shown[slice]) begin
      $display("INFO slice %0d cnt_data first changed with cnt_valid in cycle %0d", slice, count_moved_cycle[slice]);
      count_shown[slice] = 1'b1;
    end else if (!count_valid[slice] && !count_held[slice] && !count_failed[slice]) begin
      fail($sformatf("slice %0d cnt_data[%0d] changed in cycle %0d with cnt_valid low and the slice out of reset (%0d bits at that edge, later changes of this slice not reported)",
                     slice, count_moved_bit[slice], count_moved_cycle[slice], count_moved[slice]));
      count_failed[slice] = 1'b1;
    end
    count_moved[slice] = 0;
  endfunction

  // Check that every count output bit and slice reset has its probe
  function automatic void counts_bind_check();
    int bound;
    bound = 0;
    foreach (count_bits[s]) begin
      bound += $countones(count_bits[s]);
      if (count_bits[s] != '1)
        fail($sformatf("slice %0d: %0d of %0d cnt_data and cnt_valid probes bound (missing %h)",
                       s, $countones(count_bits[s]), COUNT_PROBE_BITS, ~count_bits[s]));
      if (count_resets[s] != 1)
        fail($sformatf("slice %0d: %0d reset probes bound, expected 1", s, count_resets[s]));
    end
    $display("INFO count probes: %0d of %0d output bits, slice resets %0d %0d %0d %0d",
             bound, 4 * COUNT_PROBE_BITS, count_resets[0], count_resets[1], count_resets[2], count_resets[3]);
  endfunction

  // Clear the SRAM records ahead of a BIST start
  function automatic void srams_arm();
    sram_ends = 0;
    sram_dirty.delete();
  endfunction

  // Check every SRAM after a passed run
  function automatic void srams_check(string where);
`ifndef MFE_TB_INSIDE
    return;
`endif
    if (sram_ends != sram_probes)
      fail($sformatf("%0d of %0d SRAMs left BIST mode %s", sram_ends, sram_probes, where));
    foreach (sram_dirty[i])
      fail($sformatf("%s %s", sram_dirty[i], where));
    if (sram_ends == sram_probes && sram_dirty.size() == 0)
      $display("INFO all %0d SRAMs hold zeros at the end of BIST %s", sram_probes, where);
    srams_arm();
  endfunction

  // Integer that follows a text in a path, or -1
  function automatic int number_after(string path, string text);
    int value;
    int index;
    value = -1;
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        index = i + text.len();
        value = 0;
        while (index < path.len() && path[index] >= "0" && path[index] <= "9") begin
          value = 10 * value + (path[index] - "0");
          index++;
        end
        return index == i + text.len() ? -1 : value;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] a);
    a = a ^ (a >> 16);
    a = a * 32'h7FEB352D;
    a = a ^ (a >> 15);
    a = a * 32'h846CA68B;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic logic [31:0] fnv(logic [31:0] h, logic [31:0] word);
    return (h ^ word) * 32'h0100_0193;
  endfunction

  localparam logic [31:0] FNV_START = 32'h811C_9DC5;

  // Checksum of a flag row with every flag zero
  function automatic logic [31:0] zero_row_checksum();
    logic [31:0] h;
    h = FNV_START;
    for (int i = 0; i < 4 * BEATS; i++)
      h = fnv(h, 32'd0);
    return h;
  endfunction

  typedef struct {
    int kind;
    int vx;
    int vy;
    logic [31:0] seed;
  } scene_t;

  // Pixel of a scene at frame f, row y, column x
  function automatic logic [7:0] pixel(scene_t scene, int f, int y, int x);
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] a;
    u = x - scene.vx * f;
    v = y - scene.vy * f;
    case (scene.kind)
      0: begin
        a = (($signed(v) >>> 2) * 65599) + ($signed(u) >>> 2);
        a = mix(a ^ scene.seed);
        return a[31:24];
      end
      1: begin
        if (v[6] == 1'b0)
          a = u + v;
        else
          a = u - v;
        return a[3] ? 8'd200 : 8'd40;
      end
      default: return scene.seed[7:0];
    endcase
  endfunction

  // Image column of quarter q, beat b, lane j
  function automatic int column(int q, int b, int j);
    if (q % 2 == 0)
      return 512 * q + 8 * b + j;
    else
      return 512 * q + 511 - 8 * b - j;
  endfunction

  function automatic logic [255:0] beat_data(scene_t scene, int f, int y, int b);
    logic [255:0] data;
    for (int q = 0; q < 4; q++)
      for (int j = 0; j < 8; j++)
        data[64 * q + 8 * j +: 8] = pixel(scene, f, y, column(q, b, j));
    return data;
  endfunction

  function automatic logic [255:0] packet(logic [1:0] opcode, logic [7:0] tag, logic [7:0] address, logic [31:0] data);
    logic [255:0] word;
    word = '0;
    word[1:0] = opcode;
    word[15:8] = tag;
    word[23:16] = address;
    word[63:32] = data;
    return word;
  endfunction

  // Marker word
  function automatic logic [31:0] marker(bit aborted, bit first, int n, int dropped);
    logic [31:0] word;
    word = '0;
    word[31:30] = 2'd1;
    word[29] = aborted;
    word[28] = first;
    word[27:24] = n[3:0];
    word[15:0] = dropped[15:0];
    return word;
  endfunction

endpackage
