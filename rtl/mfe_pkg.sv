// Shared sizes of the engine

package mfe_pkg;

  // Pixels a slice takes each cycle
  parameter int LANES = 8;

  // Beats of an input row
  parameter int ROW_BEATS = 64;

  // Width of a row count, up to 512 flags
  parameter int COUNT_BITS = 10;

endpackage
