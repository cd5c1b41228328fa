// Shared sizes of the engine

package mfe_pkg;

  // Pixels a slice takes each cycle
  parameter int LANES = 8;

  // Pixel and threshold widths
  parameter int PIXEL_BITS = 8;
  parameter int THRESHOLD_BITS = 8;
  parameter int ORIENTATIONS = 4;

  // Frame geometry
  parameter int ROW_BEATS = 64;
  parameter int FRAME_ROWS = 1024;
  parameter int CELL_SIZE = 8;
  parameter int CELL_ROWS = FRAME_ROWS / CELL_SIZE;
  parameter int SLICE_COLUMNS = ROW_BEATS * LANES;
  parameter int SLICES = 4;

  // Row counts and map words
  parameter int COUNT_BITS = 10;
  parameter int CELLS_PER_WORD = 16;
  parameter int WORDS_PER_CELL_ROW = ROW_BEATS / CELLS_PER_WORD;

endpackage
