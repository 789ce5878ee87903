// Sizes and constants shared by the ring-switching unit.
package rsu_pkg;

  // ARRAY SIZE
  localparam int N = 32;                 // subfield multipliers: 32, 64 or 128
  localparam int PHASES = 256 / N;       // cycles per packed row
  localparam int GROUPS = N / 16;        // multipliers per weight byte

  // CHUNK GEOMETRY
  localparam int ROWS = 1024;
  localparam int COLUMN_BEATS = 512;
  localparam int ROUNDS = 10;

  // MEMORY TIMING
  localparam int RD_LATENCY = 3;         // store request to read data

  // IDENTIFICATION
  localparam logic [15:0] ID_TAG = 16'h5253;
  localparam logic [7:0] REVISION = 8'h01;

endpackage
