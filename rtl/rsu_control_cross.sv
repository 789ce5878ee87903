// CONTROL write crossing from reg_clk to clk by four-phase request and acknowledge.
module rsu_control_cross (
  // REGISTER DOMAIN
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic write_valid,      // CONTROL write waiting
  input  logic write_enable,     // taken when the request rises
  input  logic write_clear,
  output logic write_done,       // core has acted, request falls at the next edge
  // CORE DOMAIN
  input  logic clk,
  input  logic core_rst,
  output logic core_enable,
  output logic core_clear_error
);

  logic request;
  logic start;
  logic enable_hold;
  logic clear_hold;
  logic ack_seen;
  logic request_seen;
  logic core_ack;
  logic act;

  // REQUEST
  // A new request waits until the acknowledge of the previous one has been seen low.
  assign start = write_valid & ~request & ~ack_seen & ~reg_rst;
  assign write_done = request & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (write_done) begin
      request <= 1'b0;
    end
  end

  // The hold registers are loaded only when a request rises, so they are stable whenever the core can sample them.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      enable_hold <= write_enable;
      clear_hold <= write_clear;
    end
  end

  rsu_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // CORE RECEIVER
  rsu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign act = request_seen & ~core_ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // Qualified crossing: enable_hold and clear_hold are sampled only when act is high.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_enable <= 1'b1;
    end else if (act) begin
      core_enable <= enable_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_clear_error <= 1'b0;
    end else begin
      core_clear_error <= act & clear_hold;
    end
  end

endmodule
