// Register port on reg_clk with its crossings to and from the clk domain.
module rsu_reg_port (
  // REGISTER DOMAIN
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_port,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic        core_enable,
  output logic        core_clear_error,
  input  logic        core_busy,
  input  logic        core_error,
  input  logic [15:0] core_chunks
);

  import rsu_pkg::*;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_CHUNKS = 6'h0C;
  localparam logic [7:0] MULTIPLIERS = 8'(N);

  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [1:0]  write_data;
  logic        control_target;
  logic        control_write;
  logic        control_done;
  logic        respond;
  logic [31:0] read_word;
  logic        busy_launch;
  logic        error_launch;
  logic        core_running;
  logic        busy_seen;
  logic        error_seen;
  logic        running_seen;
  logic        enable_seen;
  logic [15:0] chunks_seen;

  // INPUT REGISTERS
  // The request flop takes the early reset with reg_ack, so no access starts in the cycle before the logic enters reset.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_port) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[1:0];
  end

  // CONTROL WRITE
  assign control_target = write & (address == ADDR_CONTROL);
  assign control_write = request & ~reg_ack & control_target;

  rsu_control_cross u_control_cross (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .write_valid(control_write),
    .write_enable(write_data[0]),
    .write_clear(write_data[1]),
    .write_done(control_done),
    .clk(clk),
    .core_rst(core_rst),
    .core_enable(core_enable),
    .core_clear_error(core_clear_error)
  );

  // ACKNOWLEDGE
  assign respond = request & ~reg_ack & (~control_target | control_done);

  always_ff @(posedge reg_clk) begin
    if (reg_rst_port) begin
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= request;
    end else begin
      reg_ack <= respond;
    end
  end

  // CORE STATUS LAUNCH
  // Each status bit leaves the core from a flop, so no glitch reaches a synchronizer.
  always_ff @(posedge clk) begin
    busy_launch <= core_busy;
    error_launch <= core_error;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // STATUS SYNCHRONIZERS
  rsu_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(reg_clk),
    .d(busy_launch),
    .q(busy_seen)
  );

  rsu_sync #(
    .WIDTH(1)
  ) u_error_sync (
    .clk(reg_clk),
    .d(error_launch),
    .q(error_seen)
  );

  rsu_sync #(
    .WIDTH(1)
  ) u_running_sync (
    .clk(reg_clk),
    .d(core_running),
    .q(running_seen)
  );

  rsu_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(reg_clk),
    .d(core_enable),
    .q(enable_seen)
  );

  // CHUNK COUNT
  rsu_gray_cross #(
    .WIDTH(16)
  ) u_chunks_cross (
    .clk(clk),
    .count(core_chunks),
    .reg_clk(reg_clk),
    .reg_count(chunks_seen)
  );

  // READ DATA
  always_comb begin
    case (address)
      ADDR_ID: read_word = {ID_TAG, REVISION, MULTIPLIERS};
      ADDR_CONTROL: read_word = {30'b0, 1'b0, enable_seen};
      ADDR_STATUS: read_word = {29'b0, ~running_seen, error_seen, busy_seen};
      ADDR_CHUNKS: read_word = {16'b0, chunks_seen};
      default: read_word = 32'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (respond) begin
      reg_rdata <= read_word;
    end
  end

endmodule
