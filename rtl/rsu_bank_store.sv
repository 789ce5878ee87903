// Four-bank store of 1,024 rows of 128 bits shared by three clients.
module rsu_bank_store (
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        owner,

  // CLIENT 0
  input  logic [3:0]        client0_ce,
  input  logic [3:0]        client0_we,
  input  logic [3:0][7:0]   client0_addr,
  input  logic [3:0][127:0] client0_wdata,

  // CLIENT 1
  input  logic [3:0]        client1_ce,
  input  logic [3:0]        client1_we,
  input  logic [3:0][7:0]   client1_addr,
  input  logic [3:0][127:0] client1_wdata,

  // CLIENT 2
  input  logic [3:0]        client2_ce,
  input  logic [3:0]        client2_we,
  input  logic [3:0][7:0]   client2_addr,
  input  logic [3:0][127:0] client2_wdata,

  // READ DATA TO ALL CLIENTS
  output logic [3:0][127:0] rdata
);

  // OWNER SELECT
  logic [3:0]        select_ce;
  logic [3:0]        select_we;
  logic [3:0][7:0]   select_addr;
  logic [3:0][127:0] select_wdata;

  always_comb begin
    case (owner)
      2'd0: begin
        select_ce = client0_ce;
        select_we = client0_we;
        select_addr = client0_addr;
        select_wdata = client0_wdata;
      end
      2'd1: begin
        select_ce = client1_ce;
        select_we = client1_we;
        select_addr = client1_addr;
        select_wdata = client1_wdata;
      end
      default: begin
        select_ce = client2_ce;
        select_we = client2_we;
        select_addr = client2_addr;
        select_wdata = client2_wdata;
      end
    endcase
  end

  // REQUEST REGISTER
  logic [3:0]        request_ce;
  logic [3:0]        request_we;
  logic [3:0][7:0]   request_addr;
  logic [3:0][127:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_ce <= '0;
      request_we <= '0;
    end else begin
      request_ce <= select_ce;
      request_we <= select_we;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= select_addr;
    request_wdata <= select_wdata;
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rsu_sram_256x128 u_sram (
      .clk(clk),
      .ce(request_ce[b]),
      .we(request_we[b]),
      .addr(request_addr[b]),
      .wdata(request_wdata[b]),
      .rdata(rdata[b])
    );
  end

endmodule
