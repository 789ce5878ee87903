// Column ingress, ping-pong transpose memories and corner turn into packed rows of the data store.
module rsu_column_packer
  import rsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              scan_en,

  // COLUMN INGRESS
  input  logic              col_valid,
  input  logic              col_last,
  input  logic [255:0]      col_data,
  output logic              col_ready,

  // SEQUENCER
  input  logic              first_beat_allowed,  // a chunk that has not started may begin
  input  logic              pack_start,          // data store granted for the next chunk
  output logic              pack_done,           // last row pair of the chunk issued to the store
  output logic              chunk_started,       // first beat of a chunk accepted, one cycle late

  // STATUS
  input  logic              clear_error,
  output logic              framing_error,

  // DATA STORE CLIENT
  output logic [3:0]        store_ce,
  output logic [3:0]        store_we,
  output logic [3:0][7:0]   store_addr,
  output logic [3:0][127:0] store_wdata
);

  localparam int LAST_BEAT = COLUMN_BEATS - 1;
  localparam int BLOCK_LIMIT = COLUMN_BEATS / 2;   // beats of a chunk held before its grant

  // PORT COUNT
  // The count advances on the registered accept, so col_valid only reaches the hold and the event flops.
  logic       port_accept;
  logic       port_accept_seen;
  logic [8:0] port_count;
  logic [8:0] port_position;   // beats accepted before this cycle
  logic       port_tag;        // toggles per chunk at the port
  logic       port_at_zero;
  logic       port_at_last;
  logic       port_before_limit;
  logic       port_at_limit;
  logic       after_zero;
  logic       after_limit;
  logic       ahead;
  logic       hold;

  assign port_accept = col_valid & col_ready;
  assign port_position = port_count + 9'(port_accept_seen);
  assign port_at_zero = port_position == 9'd0;
  assign port_at_last = port_position == 9'(LAST_BEAT);
  assign port_before_limit = port_position == 9'(BLOCK_LIMIT - 1);
  assign port_at_limit = port_position == 9'(BLOCK_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_accept_seen <= 1'b0;
      port_count <= '0;
      port_tag <= 1'b0;
    end else begin
      port_accept_seen <= port_accept;
      if (port_accept_seen) begin
        port_count <= port_count + 9'd1;
        if (port_count == 9'(LAST_BEAT)) begin
          port_tag <= ~port_tag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_started <= 1'b0;
    end else begin
      chunk_started <= port_accept & port_at_zero;
    end
  end

  // INGRESS HOLD
  // The skid registers its ready, so the hold looks at the count after this cycle's transfer.
  logic granted;
  logic read_tag;              // toggles per chunk when its last tile is read

  assign after_zero = port_accept ? port_at_last : port_at_zero;
  assign after_limit = port_accept ? port_before_limit : port_at_limit;
  assign ahead = (port_tag != read_tag) | ~granted;
  assign hold = (after_zero & ~first_beat_allowed) | (after_limit & ahead);

  // INGRESS SKID
  logic         beat_valid;
  logic         beat_ready;
  logic [256:0] beat;

  rsu_skid #(
    .WIDTH(257)
  ) u_ingress (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .hold(hold),
    .in_valid(col_valid),
    .in_data({col_last, col_data}),
    .in_ready(col_ready),
    .out_valid(beat_valid),
    .out_data(beat),
    .out_ready(beat_ready)
  );

  // WRITE SIDE
  logic [1:0] full;
  logic [1:0] full_next;
  logic       write_blocked;   // the write half is full, kept as a flop for the skid's ready
  logic       write_half;
  logic [6:0] write_position;  // column in [6:3], word in [2:0]
  logic [1:0] write_block;
  logic       write;
  logic       write_half_end;
  logic       expected_last;

  assign beat_ready = ~write_blocked;
  assign write = beat_valid & beat_ready;
  assign write_half_end = write & (write_position == 7'd127);
  assign expected_last = (write_block == 2'd3) & (write_position == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_blocked <= 1'b0;
    end else begin
      write_blocked <= full_next[write_half ^ write_half_end];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      write_position <= '0;
      write_block <= '0;
    end else if (write) begin
      write_position <= write_position + 7'd1;
      if (write_half_end) begin
        write_half <= ~write_half;
        write_block <= write_block + 2'd1;
      end
    end
  end

  // FRAMING ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else if (write & (beat[256] != expected_last)) begin
      framing_error <= 1'b1;
    end else if (clear_error) begin
      framing_error <= 1'b0;
    end
  end

  // READ SCHEDULE
  // A half is read as 16 tiles of 8 cycles, both memories every cycle, and each word twice
  // (low 16 rows, then high 16 rows). A flush slot drains the last tile when no read follows.
  logic       reading;
  logic       flushing;
  logic       pending;         // the last slot loaded a tile
  logic       read_half;
  logic [3:0] read_tile;
  logic [2:0] read_step;
  logic [1:0] read_block;
  logic       slot_last;
  logic       slot_open;
  logic       half_read_end;
  logic       chunk_read_end;
  logic       continue_half;
  logic       next_half;
  logic       granted_next;
  logic       start_read;
  logic       start_flush;

  assign slot_last = read_step == 3'd7;
  assign slot_open = ~(reading | flushing) | slot_last;
  assign half_read_end = reading & slot_last & (read_tile == 4'd15);
  assign chunk_read_end = half_read_end & (read_block == 2'd3);
  assign continue_half = reading & ~half_read_end;
  assign next_half = read_half ^ half_read_end;
  assign granted_next = (granted & ~chunk_read_end) | pack_start;
  assign start_read = slot_open & ~continue_half & full_next[next_half] & granted_next;
  assign start_flush = slot_open & ~continue_half & ~start_read & pending;

  for (genvar h = 0; h < 2; h++) begin : g_full
    assign full_next[h] = (full[h] | (write_half_end & (write_half == h))) & ~(half_read_end & (read_half == h));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      reading <= 1'b0;
      flushing <= 1'b0;
      pending <= 1'b0;
      read_half <= 1'b0;
      read_tile <= '0;
      read_step <= '0;
      read_block <= '0;
      granted <= 1'b0;
      read_tag <= 1'b0;
    end else begin
      full <= full_next;
      reading <= continue_half | start_read;
      flushing <= start_flush | (flushing & ~slot_last);
      read_half <= next_half;
      granted <= granted_next;
      if (start_read) begin
        pending <= 1'b1;
      end else if (start_flush) begin
        pending <= 1'b0;
      end
      if (reading | flushing) begin
        read_step <= read_step + 3'd1;
      end
      if (reading & slot_last) begin
        read_tile <= read_tile + 4'd1;
      end
      if (half_read_end) begin
        read_block <= read_block + 2'd1;
      end
      if (chunk_read_end) begin
        read_tag <= ~read_tag;
      end
    end
  end

  // TRANSPOSE MEMORIES
  // Memory k is half k[1], even columns in k[0] = 0. Word {c[3:1], q} holds rows 32q to 32q + 31 of column c.
  logic [3:0]        memory_ce;
  logic [3:0]        memory_we;
  logic [3:0][5:0]   memory_addr;
  logic [3:0][255:0] memory_rdata;
  logic [3:0]        write_select;
  logic [3:0]        read_select;

  for (genvar k = 0; k < 4; k++) begin : g_memory
    assign write_select[k] = write & (write_half == k[1]) & (write_position[3] == k[0]);
    assign read_select[k] = reading & (read_half == k[1]);
    assign memory_ce[k] = write_select[k] | read_select[k];
    assign memory_we[k] = write_select[k];
    assign memory_addr[k] = read_select[k] ? {read_step, read_tile[3:1]} : {write_position[6:4], write_position[2:0]};

    rsu_sram_64x256 u_sram (
      .clk(clk),
      .ce(memory_ce[k]),
      .we(memory_we[k]),
      .addr(memory_addr[k]),
      .wdata(beat[255:0]),
      .rdata(memory_rdata[k])
    );
  end

  // READ PIPELINE
  // Read data is usable two cycles after the request, so the slot control follows it.
  logic       stage1_advance;
  logic       stage1_load;
  logic       stage1_half;
  logic [3:0] stage1_tile;
  logic [2:0] stage1_step;
  logic [1:0] stage1_block;
  logic       turn_advance;
  logic       turn_load;
  logic       turn_half;
  logic [3:0] turn_tile;
  logic [2:0] turn_step;
  logic [1:0] turn_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_advance <= 1'b0;
      stage1_load <= 1'b0;
      turn_advance <= 1'b0;
      turn_load <= 1'b0;
    end else begin
      stage1_advance <= reading | flushing;
      stage1_load <= reading;
      turn_advance <= stage1_advance;
      turn_load <= stage1_load;
    end
  end

  always_ff @(posedge clk) begin
    stage1_half <= read_half;
    stage1_tile <= read_tile;
    stage1_step <= read_step;
    stage1_block <= read_block;
    turn_half <= stage1_half;
    turn_tile <= stage1_tile;
    turn_step <= stage1_step;
    turn_block <= stage1_block;
  end

  // LINE SELECT
  logic [255:0] word_even;
  logic [255:0] word_odd;
  logic [127:0] line_even;
  logic [127:0] line_odd;

  assign word_even = turn_half ? memory_rdata[2] : memory_rdata[0];
  assign word_odd = turn_half ? memory_rdata[3] : memory_rdata[1];
  assign line_even = turn_tile[0] ? word_even[255:128] : word_even[127:0];
  assign line_odd = turn_tile[0] ? word_odd[255:128] : word_odd[127:0];

  // CORNER TURN
  logic         direction;
  logic         held_valid;   // the register holds a tile to drain
  logic [1:0]   held_block;
  logic [3:0]   held_tile;
  logic [127:0] row_even;
  logic [127:0] row_odd;
  logic         turn_slot_last;

  assign turn_slot_last = turn_advance & (turn_step == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      direction <= 1'b0;
      held_valid <= 1'b0;
    end else if (turn_slot_last) begin
      direction <= ~direction;
      held_valid <= turn_load;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_slot_last) begin
      held_block <= turn_block;
      held_tile <= turn_tile;
    end
  end

  rsu_corner_turn u_corner_turn (
    .clk(clk),
    .scan_en(scan_en),
    .advance(turn_advance),
    .direction(direction),
    .line_even(line_even),
    .line_odd(line_odd),
    .row_even(row_even),
    .row_odd(row_odd)
  );

  // DATA STORE WRITES
  // Rows 2t and 2t + 1 of a tile go to banks 0 and 1 for even t and to banks 2 and 3 for odd t.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign store_ce[b] = turn_advance & held_valid & (turn_step[0] == b[1]);
    assign store_we[b] = store_ce[b];
    assign store_addr[b] = {held_block, held_tile, turn_step[2:1]};
    assign store_wdata[b] = b[0] ? row_odd : row_even;
  end

  assign pack_done = turn_slot_last & held_valid & (held_block == 2'd3) & (held_tile == 4'd15);

endmodule
