module rge_ram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              read,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data,
  input  logic              write,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data
);

  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_ram (
      .rclk     (clk),
      .ren_in   (read),
      .raddr_in (read_address),
      .rdata_out(read_data),
      .wclk     (clk),
      .wen_in   (write),
      .waddr_in (write_address),
      .wdata_in (write_data),
      .wmask_in ({WIDTH{1'b1}})
    );
  end else begin : g_unsupported
    $error("rge_ram_2p: no macro of %0d x %0d", DEPTH, WIDTH);
  end

endmodule
