// Chunk step control, store ownership and chunk tracking.
module rsu_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  // COLUMN PACKER
  input  logic        col_chunk_started,
  output logic        col_first_allowed,
  output logic        pack_start,
  input  logic        pack_done,

  // CHALLENGE PORT
  input  logic        chal_chunk_started,
  output logic        chal_first_allowed,

  // RESULT PORT
  output logic        drain_start,
  input  logic        drain_done,
  input  logic        final_accepted,

  // WEIGHT EXPANDER
  output logic        start_w,
  input  logic        done_w,
  output logic        start_e,
  input  logic        done_e,

  // SUBFIELD ARRAY
  output logic        start_tensor,
  input  logic        done_tensor,
  output logic        start_batch,
  input  logic        done_batch,

  // SUMCHECK ENGINE
  output logic        sumcheck_start,
  input  logic        sumcheck_done,

  // OWNERS
  output logic [1:0]  data_owner,     // 0 packer, 1 array, 2 sumcheck
  output logic [1:0]  weight_owner,   // 0 expander, 1 array, 2 sumcheck
  output logic        acc_owner,      // 0 result port, 1 expander

  // STATUS
  output logic        busy,
  output logic [15:0] chunks
);

  localparam logic [1:0] DATA_PACKER = 2'd0;
  localparam logic [1:0] WEIGHT_EXPANDER = 2'd0;
  localparam logic [1:0] STORE_ARRAY = 2'd1;
  localparam logic [1:0] STORE_SUMCHECK = 2'd2;

  typedef enum logic [2:0] {
    STEP_START,
    STEP_BUILD,
    STEP_TENSOR,
    STEP_DRAIN,
    STEP_EXPAND,
    STEP_BATCH,
    STEP_ROUNDS,
    STEP_RETIRE
  } step_t;

  step_t step;
  logic  weights_built;
  logic  rows_packed;
  logic  store_released;   // data store already given to the packer at the last sumcheck_done
  logic  retire;

  assign retire = (step == STEP_RETIRE) & final_accepted;

  // CHUNK STEPS
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_START;
      weights_built <= 1'b0;
      rows_packed <= 1'b0;
      store_released <= 1'b0;
      start_w <= 1'b0;
      pack_start <= 1'b0;
      start_tensor <= 1'b0;
      drain_start <= 1'b0;
      start_e <= 1'b0;
      start_batch <= 1'b0;
      sumcheck_start <= 1'b0;
      data_owner <= DATA_PACKER;
      weight_owner <= WEIGHT_EXPANDER;
      acc_owner <= 1'b0;
      chunks <= '0;
    end else begin
      start_w <= 1'b0;
      pack_start <= 1'b0;
      start_tensor <= 1'b0;
      drain_start <= 1'b0;
      start_e <= 1'b0;
      start_batch <= 1'b0;
      sumcheck_start <= 1'b0;

      // The next chunk's rows can be packed as soon as the final fold has left the store, so
      // pack_done may come in any step up to this chunk's build.
      if (pack_done) begin
        rows_packed <= 1'b1;
      end

      case (step)
        STEP_START: begin
          start_w <= 1'b1;
          pack_start <= ~store_released;
          store_released <= 1'b0;
          data_owner <= DATA_PACKER;
          weight_owner <= WEIGHT_EXPANDER;
          weights_built <= 1'b0;
          step <= STEP_BUILD;
        end
        STEP_BUILD: begin
          if (done_w) begin
            weights_built <= 1'b1;
          end
          if (weights_built & rows_packed) begin
            start_tensor <= 1'b1;
            rows_packed <= 1'b0;
            data_owner <= STORE_ARRAY;
            weight_owner <= STORE_ARRAY;
            step <= STEP_TENSOR;
          end
        end
        STEP_TENSOR: begin
          if (done_tensor) begin
            drain_start <= 1'b1;
            acc_owner <= 1'b0;
            step <= STEP_DRAIN;
          end
        end
        STEP_DRAIN: begin
          if (drain_done) begin
            start_e <= 1'b1;
            acc_owner <= 1'b1;
            weight_owner <= WEIGHT_EXPANDER;
            step <= STEP_EXPAND;
          end
        end
        STEP_EXPAND: begin
          if (done_e) begin
            start_batch <= 1'b1;
            weight_owner <= STORE_ARRAY;
            step <= STEP_BATCH;
          end
        end
        STEP_BATCH: begin
          if (done_batch) begin
            sumcheck_start <= 1'b1;
            data_owner <= STORE_SUMCHECK;
            weight_owner <= STORE_SUMCHECK;
            step <= STEP_ROUNDS;
          end
        end
        STEP_ROUNDS: begin
          // sumcheck_done comes when the final fold has landed, with T[0] and A[0] held in the
          // engine, so the packer need not wait for the result port to take the final beat.
          if (sumcheck_done) begin
            pack_start <= 1'b1;
            store_released <= 1'b1;
            data_owner <= DATA_PACKER;
            step <= STEP_RETIRE;
          end
        end
        STEP_RETIRE: begin
          if (retire) begin
            chunks <= chunks + 16'd1;
            step <= STEP_START;
          end
        end
      endcase
    end
  end

  // CHUNK TRACKING
  // With the store released at sumcheck_done, the column port can be up to two chunks ahead of the
  // core: the current chunk waiting to retire, the next one packed and a third partly absorbed.
  // Port events arrive one cycle late and may meet a retire in the same cycle.
  logic [1:0] col_started;      // chunks started at the column port and not yet retired
  logic       chal_started_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_started <= '0;
    end else if (col_chunk_started & ~retire) begin
      col_started <= col_started + 2'd1;
    end else if (~col_chunk_started & retire) begin
      col_started <= col_started - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chal_started_current <= 1'b0;
    end else if (retire) begin
      chal_started_current <= 1'b0;
    end else if (chal_chunk_started) begin
      chal_started_current <= 1'b1;
    end
  end

  // FIRST BEATS
  // While enable is 0 a port takes the first beat of a chunk only if the other port has started it.
  // The challenge port never runs ahead of the core, so the column port's next chunk is the one that
  // the challenge port has started only when the column port has started none.
  assign col_first_allowed = enable | (chal_started_current & (col_started == 2'd0));
  assign chal_first_allowed = enable | (col_started != 2'd0);

  assign busy = (col_started != 2'd0) | chal_started_current;

endmodule
