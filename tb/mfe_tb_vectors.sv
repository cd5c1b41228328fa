// Vector stream checker

`timescale 1ns/1ps

module mfe_tb_vectors (
  input  logic        clk_pix,
  input  logic [31:0] vec_data,
  input  logic        vec_valid,
  input  logic        vec_ready,
  input  logic        rst_n
);
  import mfe_tb_pkg::*;

  localparam int MAX_BLOCKS = 32;
  localparam int CELL_ROWS = 128;
  localparam int CELL_COLUMNS = 256;

  typedef struct {
    logic [7:0]  tag;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
    bit          definite;
    longint      edge_sampled;
  } reply_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] mask;
    int          block;
    bit          no_vectors;
  } marker_t;

  // Expected cell rows, bit 48 marks an empty line
  logic [48:0] cells [MAX_BLOCKS * CELL_ROWS];
  int blocks = 0;
  bit same_every_block = 1'b0;

  // Controls set by the test
  bit armed = 1'b0;
  bit vectors_forbidden = 1'b0;
  bit extra_markers_allowed = 1'b0;
  int priority_words = 0;
  int priority_skip = 0;

  // Expectations
  reply_t replies [$];
  marker_t markers [$];
  logic [31:0] results [256];
  bit result_ready [256];
  bit result_refused [256];
  event reply_event;

  // Reply in progress
  bit header_seen = 1'b0;
  reply_t current;
  logic [31:0] header_word;

  // Window in progress
  int row_count [CELL_ROWS];
  logic [31:0] row_sum [CELL_ROWS];
  bit seen [CELL_ROWS * CELL_COLUMNS];
  int window_vectors = 0;

  // Reply latency bound while vec_ready stays high
  localparam int REPLY_BOUND = 12;
  longint last_ready_low = 0;
  int reply_latency_max = 0;

  // Protocol state
  bit holding = 1'b0;
  logic [31:0] held_word;
  logic [31:0] offered = '0;

  // Results
  int vectors_total = 0;
  int markers_total = 0;
  int drops_total = 0;
  int windows_compared = 0;
  int rows_compared = 0;
  int rows_partial = 0;
  int replies_total = 0;
  int refused_expected = 0;
  int refused_resolved = 0;
  logic [31:0] last_marker;
  longint last_marker_edge = 0;
  event marker_event;

  task automatic load(string directory, bit with_markers);
    string name;
    int fd;
    logic [31:0] words [64];
    int count;
    int block;

    name = {directory, "/cells.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_BLOCKS * CELL_ROWS; i++)
      cells[i] = {1'b1, 48'd0};
    $readmemh(name, cells);
    count = 0;
    while (count < MAX_BLOCKS * CELL_ROWS && cells[count][48] == 1'b0)
      count++;
    if (count % CELL_ROWS != 0)
      fail($sformatf("%s holds %0d lines, not whole windows", name, count));
    blocks = count / CELL_ROWS;

    if (!with_markers) begin
      $display("INFO vectors: %0d windows of expected cells from %s", blocks, directory);
      return;
    end

    // Markers, each matched window taking the next block of cells
    name = {directory, "/markers.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    count = 0;
    while (!$feof(fd) && count < 64) begin
      if ($fscanf(fd, "%h", words[count]) == 1)
        count++;
    end
    $fclose(fd);
    block = 0;
    for (int i = 0; i < count; i++) begin
      marker_t entry;
      entry.value = words[i];
      entry.mask = 32'hFFFF_0000;
      entry.no_vectors = words[i][28];
      entry.block = -1;
      if (!words[i][28] && !words[i][29]) begin
        entry.block = block < blocks ? block : -1;
        if (block >= blocks)
          fail($sformatf("marker %0d has no block in cells.hex", i));
        block++;
      end
      markers.push_back(entry);
    end
    if (block != blocks)
      fail($sformatf("cells.hex has %0d windows, markers.hex %0d matched windows", blocks, block));
    $display("INFO vectors: %0d markers and %0d windows of expected cells from %s", count, blocks, directory);
  endtask

  // Replies
  function automatic void expect_reply(logic [7:0] tag, logic [7:0] address, logic [31:0] value,
                                       logic [31:0] mask, bit definite, longint edge_sampled);
    reply_t entry;
    entry.edge_sampled = edge_sampled;
    entry.tag = tag;
    entry.address = address;
    entry.value = value;
    entry.mask = mask;
    entry.definite = definite;
    result_ready[tag] = 1'b0;
    result_refused[tag] = 1'b0;
    replies.push_back(entry);
  endfunction

  function automatic void expect_refused(logic [7:0] tag);
    refused_expected++;
    result_ready[tag] = 1'b0;
    result_refused[tag] = 1'b1;
  endfunction

  function automatic int pending_definite();
    int count;
    count = header_seen ? 1 : 0;
    foreach (replies[i])
      if (replies[i].definite)
        count++;
    return count;
  endfunction

  function automatic int pending_all();
    return replies.size() + (header_seen ? 1 : 0);
  endfunction

  function automatic int refused_count();
    return refused_expected + refused_resolved;
  endfunction

  // Markers
  function automatic void expect_marker(logic [31:0] value, logic [31:0] mask, int block, bit no_vectors);
    marker_t entry;
    entry.value = value;
    entry.mask = mask;
    entry.block = block;
    entry.no_vectors = no_vectors;
    markers.push_back(entry);
  endfunction

  function automatic void clear_window();
    for (int i = 0; i < CELL_ROWS; i++) begin
      row_count[i] = 0;
      row_sum[i] = 0;
    end
    for (int i = 0; i < CELL_ROWS * CELL_COLUMNS; i++)
      seen[i] = 1'b0;
    window_vectors = 0;
  endfunction

  initial clear_window();

  function automatic void take_vector(logic [31:0] word);
    int row;
    int column;
    row = word[16:10];
    column = word[24:17];
    if (vectors_forbidden)
      fail($sformatf("vector %08h while no vector may leave", word));
    if (word[29:25] != 5'd0 || word[9:6] > 4'd8 || word[5:0] > 6'd36)
      fail($sformatf("malformed vector %08h", word));
    if (seen[row * CELL_COLUMNS + column])
      fail($sformatf("second vector for cell column %0d row %0d in one window", column, row));
    seen[row * CELL_COLUMNS + column] = 1'b1;
    row_count[row]++;
    row_sum[row] += mix(word);
    window_vectors++;
    vectors_total++;
  endfunction

  function automatic void take_marker(logic [31:0] word);
    marker_t entry;
    int expected_total;
    int block;
    int dropped;

    markers_total++;
    last_marker = word;
    last_marker_edge = cycle;
    dropped = word[15:0];
    drops_total += dropped;
    $display("INFO marker %08h (aborted %b, first %b, N %0d, dropped %0d) after %0d vectors at cycle %0d",
             word, word[29], word[28], word[27:24], dropped, window_vectors, cycle);
    if (word[23:16] != 8'd0)
      fail($sformatf("marker %08h has bits 23:16 set", word));

    if (markers.size() == 0) begin
      if (!extra_markers_allowed)
        fail($sformatf("marker %08h not expected", word));
      clear_window();
      -> marker_event;
      return;
    end
    entry = markers.pop_front();
    if ((word & entry.mask) != (entry.value & entry.mask))
      fail($sformatf("marker %08h, expected %08h under mask %08h", word, entry.value, entry.mask));

    // Vectors of the window against the expected cells
    expected_total = -1;
    block = entry.block;
    if (block >= blocks && same_every_block && blocks > 0)
      block = blocks - 1;
    if (entry.no_vectors) begin
      expected_total = 0;
      if (window_vectors != 0)
        fail($sformatf("%0d vectors in a window with no reference", window_vectors));
    end else if (block >= 0 && block < blocks) begin
      expected_total = 0;
      windows_compared++;
      for (int r = 0; r < CELL_ROWS; r++) begin
        logic [47:0] line;
        line = cells[block * CELL_ROWS + r][47:0];
        expected_total += line[47:32];
        if (row_count[r] == line[47:32]) begin
          rows_compared++;
          if (row_sum[r] != line[31:0])
            fail($sformatf("cell row %0d of window block %0d: checksum %08h, expected %08h over %0d vectors",
                           r, block, row_sum[r], line[31:0], row_count[r]));
        end else if (row_count[r] < line[47:32]) begin
          rows_partial++;
          if (!word[29] && dropped == 0)
            fail($sformatf("cell row %0d of window block %0d: %0d vectors, expected %0d, none dropped",
                           r, block, row_count[r], line[47:32]));
        end else
          fail($sformatf("cell row %0d of window block %0d: %0d vectors, expected %0d",
                         r, block, row_count[r], line[47:32]));
      end
    end

    // Dropped vectors against the missing ones
    if (!word[29] && expected_total >= 0) begin
      int missing;
      missing = expected_total - window_vectors;
      if (missing > 16'hFFFF)
        missing = 16'hFFFF;
      if (dropped != missing)
        fail($sformatf("marker %08h counts %0d dropped, but %0d of %0d vectors are missing",
                       word, dropped, expected_total - window_vectors, expected_total));
    end else if (!word[29] && (word[15:0] & entry.mask[15:0]) != (entry.value[15:0] & entry.mask[15:0]))
      fail($sformatf("marker %08h drop count, expected %0d", word, entry.value[15:0]));

    clear_window();
    -> marker_event;
  endfunction

  function automatic void take_header(logic [31:0] word);
    int position;
    if (word[13:2] != 12'd0)
      fail($sformatf("reply header %08h has bits 13:2 set", word));
    position = -1;
    foreach (replies[i])
      if (position < 0 && replies[i].tag == word[29:22])
        position = i;
    if (position < 0) begin
      fail($sformatf("reply header %08h (tag %02h) not expected", word, word[29:22]));
      return;
    end

    // Reads ahead of it got no reply
    for (int i = 0; i < position; i++) begin
      if (replies[0].definite)
        fail($sformatf("accepted read of register %02h (tag %02h) got no reply, a later read did",
                       replies[0].address, replies[0].tag));
      else
        refused_resolved++;
      result_refused[replies[0].tag] = 1'b1;
      void'(replies.pop_front());
    end
    current = replies.pop_front();
    if (last_ready_low < current.edge_sampled) begin
      int latency;
      latency = int'(cycle - current.edge_sampled);
      if (latency > reply_latency_max)
        reply_latency_max = latency;
      if (latency > REPLY_BOUND)
        fail($sformatf("reply to the read of register %02h left %0d cycles after its packet with vec_ready high",
                       current.address, latency));
    end
    if (word[21:14] != current.address)
      fail($sformatf("reply header %08h: address %02h, expected %02h", word, word[21:14], current.address));
    header_seen = 1'b1;
    header_word = word;
  endfunction

  function automatic void take_data(logic [31:0] word);
    logic [31:0] value;
    header_seen = 1'b0;
    value = {header_word[1:0], word[29:0]};
    replies_total++;
    if ((value & current.mask) != (current.value & current.mask))
      fail($sformatf("register %02h read %08h, expected %08h under mask %08h",
                     current.address, value, current.value, current.mask));
    results[current.tag] = value;
    result_ready[current.tag] = 1'b1;
    -> reply_event;
  endfunction

  always @(posedge clk_pix) begin
    if (armed) begin
      if ($isunknown(vec_valid))
        fail("vec_valid unknown");
      else if (rst_n !== 1'b1) begin
        if (vec_valid !== 1'b0 || vec_data !== '0)
          fail($sformatf("vec_valid %b and vec_data %08h with rst_n low", vec_valid, vec_data));
        holding = 1'b0;
        offered = '0;
      end else begin
        if (holding && (vec_valid !== 1'b1 || vec_data !== held_word))
          fail($sformatf("word %08h withdrawn or changed to %08h (valid %b) while vec_ready was low",
                         held_word, vec_data, vec_valid));

        // Between words the port keeps the last word offered, zero after reset
        if (!vec_valid && vec_data !== offered)
          fail($sformatf("vec_data %08h while vec_valid is low, the last word offered was %08h",
                         vec_data, offered));
        if (vec_valid)
          offered = vec_data;
        holding = vec_valid && !vec_ready;
        held_word = vec_data;
        if (!vec_ready)
          last_ready_low = cycle;

        if (vec_valid && vec_ready) begin
          if ($isunknown(vec_data))
            fail("vec_data unknown in a transfer");
          if (priority_skip > 0 && vec_data[31] == 1'b0)
            priority_skip--;
          else begin
            priority_skip = 0;
            if (priority_words > 0) begin
              if (vec_data[31] == 1'b0)
                fail($sformatf("word %08h passed a waiting reply", vec_data));
              priority_words--;
            end
          end

          if (header_seen && vec_data[31:30] != 2'd3)
            fail($sformatf("reply data expected, word %08h came", vec_data));
          case (vec_data[31:30])
            2'd0: take_vector(vec_data);
            2'd1: take_marker(vec_data);
            2'd2: take_header(vec_data);
            2'd3: begin
              if (header_seen)
                take_data(vec_data);
              else
                fail($sformatf("reply data %08h without a header", vec_data));
            end
          endcase
        end
      end
    end
  end

  // Arm the priority check, allowing two words already in the output stage
  function automatic void check_priority();
    priority_skip = 2;
    priority_words = 2 * pending_definite() - (header_seen ? 1 : 0);
  endfunction

  // Resolve the reads still waiting at the end
  function automatic void close();
    while (replies.size() > 0) begin
      if (replies[0].definite)
        fail($sformatf("accepted read of register %02h (tag %02h) got no reply", replies[0].address, replies[0].tag));
      else
        refused_resolved++;
      void'(replies.pop_front());
    end
    if (header_seen)
      fail("reply header without its data at the end");
    foreach (markers[i])
      fail($sformatf("expected marker %08h did not come", markers[i].value));
  endfunction

  function automatic void report();
    $display("INFO vectors: %0d vectors, %0d markers, %0d windows compared (%0d cell rows, %0d partial), %0d dropped",
             vectors_total, markers_total, windows_compared, rows_compared, rows_partial, drops_total);
    $display("INFO replies: %0d received, %0d reads refused, latency up to %0d cycles with vec_ready high",
             replies_total, refused_count(), reply_latency_max);
  endfunction

endmodule
