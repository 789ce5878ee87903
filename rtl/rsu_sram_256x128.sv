// Data and weight memory of 256 words of 128 bits with a read register.
module rsu_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         read_issued;
  logic [127:0] macro_rdata;

  // MACRO
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // READ REGISTER
  // The macro output is undefined after a cycle without a read, so it is captured only after a read.
  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
