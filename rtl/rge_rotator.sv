module rge_rotator (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  // lane i of rotated takes lane (i - amount) mod 32 of data
  logic [255:0] step [6];

  assign step[0] = data;

  for (genvar k = 0; k < 5; k++) begin : g_step
    localparam int BITS = 8 << k;

    assign step[k+1] = amount[k] ? {step[k][255-BITS:0], step[k][255:256-BITS]} : step[k];
  end

  assign rotated = step[5];

endmodule
