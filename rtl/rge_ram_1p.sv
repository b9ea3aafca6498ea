module rge_ram_1p #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 256,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [ADDR_W-1:0] address,
  input  logic [WIDTH-1:0]  write_data,
  output logic [WIDTH-1:0]  read_data
);

  if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_ram (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end else begin : g_unsupported
    $error("rge_ram_1p: no macro of %0d x %0d", DEPTH, WIDTH);
  end

endmodule
