module rge_postq
  import rge_pkg::*;
#(parameter int RESIDUE_ENTRIES = 4) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        sweep_active,

  input  logic [63:0] buf_tdata,
  input  logic        buf_tvalid,
  output logic        buf_tready,

  output logic [1:0]  post_count,
  output logic [39:0] post_frame_0,
  output logic [39:0] post_frame_1,
  input  logic [1:0]  post_take,

  output logic        room,
  output logic        bad_buffer,
  input  logic        bad_room
);

  localparam int RAM_DEPTH = 256;
  localparam int HOLD_LIMIT = RAM_DEPTH + 2;
  localparam int WAIT_DEPTH = 3;
  localparam int POST_RESERVE = post_reserve(RESIDUE_ENTRIES);

  // the splitter opens up to two pages a cycle and the ram gives one frame a cycle, so every line
  // that can still reach the carry stage after room falls may use up one frame, and two more cover
  // the first two cycles, before a new read lands
  localparam int ADMITTED_LINES = admitted_lines(RESIDUE_ENTRIES);
  localparam int PREFETCH_RESERVE = ADMITTED_LINES + WALKER_DEPTH + 3 + 2;

  // six frames above the reserve serve five consecutive lines that each open two pages
  localparam int PREFETCH = PREFETCH_RESERVE + 6;
  localparam int FILL_W = $clog2(PREFETCH + 1);

  logic        port_offered;
  logic        port_open;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_bad;
  logic        accept;

  // packed, because synthesis cannot map a memory with a write clock per entry
  logic [WAIT_DEPTH-1:0][39:0] waiting;
  logic [1:0]  wait_count;
  logic [1:0]  wait_next;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  ram_count;
  logic [8:0]  ram_next;
  logic        ram_read;
  logic        ram_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_pending;

  logic [PREFETCH-1:0][39:0] ready_frame;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_next;
  logic [FILL_W-1:0] left;
  logic [1:0]        take;

  logic [9:0]        stock;
  logic [9:0]        held_next;
  logic [FILL_W:0]   queued;

  // port register
  logic port_clk;

  rge_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (buf_tready || rst),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= buf_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_offered <= 1'b0;
      port_open <= 1'b0;
    end else begin
      port_offered <= buf_tvalid;
      port_open <= buf_tready;
    end
  end

  assign port_valid = port_offered && port_open;

  // address check
  assign port_bad = port_data[11:0] != '0 || port_data[63:52] != '0;
  assign accept = port_valid && !port_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_buffer <= 1'b0;
    end else begin
      bad_buffer <= port_valid && port_bad;
    end
  end

  // frames waiting for the ram
  assign wait_next = wait_count + 2'(accept) - 2'(ram_write);

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_waiting
    logic arrive;
    logic shift;
    logic waiting_clk;

    assign arrive = accept && 32'(wait_count) - 32'(ram_write) == i;
    assign shift = ram_write && i < WAIT_DEPTH - 1;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive || shift || rst),
      .test_enable(test_enable),
      .gated_clk  (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      waiting[i] <= arrive ? port_data[51:12] : waiting[(i + 1) % WAIT_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_next;
    end
  end

  // ram port
  // prefetch reads win so that the prefetch refills as early as possible, and writes take the
  // cycles in between
  assign ram_read = ram_count != '0 && 32'(fill) + 32'(read_pending) < PREFETCH;
  assign ram_write = !ram_read && wait_count != '0 && ram_count != 9'(RAM_DEPTH);
  assign ram_next = ram_count + 9'(ram_write) - 9'(ram_read);

  rge_ram_1p #(
    .DEPTH(RAM_DEPTH),
    .WIDTH(64)
  ) u_post_ram (
    .clk       (clk),
    .enable    (ram_read || ram_write),
    .write     (ram_write),
    .address   (ram_write ? write_pointer : read_pointer),
    .write_data({24'd0, waiting[0]}),
    .read_data (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ram_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ram_count <= ram_next;
      read_pending <= ram_read;
    end
  end

  // prefetch
  // a take larger than the fill is cut back so that the fill cannot wrap
  assign take = FILL_W'(post_take) > fill ? 2'(fill) : post_take;
  assign left = fill - FILL_W'(take);
  assign fill_next = left + FILL_W'(read_pending);

  for (genvar i = 0; i < PREFETCH; i++) begin : g_ready
    logic arrive;
    logic shift_one;
    logic shift_two;
    logic ready_clk;

    assign arrive = read_pending && left == FILL_W'(i);
    assign shift_one = take == 2'd1 && i + 1 < PREFETCH;
    assign shift_two = take == 2'd2 && i + 2 < PREFETCH;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive || shift_one || shift_two || rst),
      .test_enable(test_enable),
      .gated_clk  (ready_clk)
    );

    always_ff @(posedge ready_clk) begin
      if (arrive) begin
        ready_frame[i] <= ram_read_data[39:0];
      end else if (shift_two) begin
        ready_frame[i] <= ready_frame[(i + 2) % PREFETCH];
      end else begin
        ready_frame[i] <= ready_frame[(i + 1) % PREFETCH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  assign post_frame_0 = ready_frame[0];
  assign post_frame_1 = ready_frame[1];
  assign post_count = fill >= FILL_W'(2) ? 2'd2 : 2'(fill);

  // room and buf_tready
  // room compares the counts before the take against one threshold per take value, to keep
  // post_take off the long path; buf_tready ignores takes and assumes a beat whenever it was high
  assign stock = 10'(ram_next) + 10'(ram_read) + 10'(fill) + 10'(read_pending);
  assign held_next = 10'(wait_next) + stock;
  assign queued = (FILL_W + 1)'(fill) + (FILL_W + 1)'(read_pending) + (FILL_W + 1)'(ram_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
      buf_tready <= 1'b0;
    end else begin
      case (take)
        2'd0: room <= 32'(stock) >= POST_RESERVE && 32'(queued) >= PREFETCH_RESERVE;
        2'd1: room <= 32'(stock) >= POST_RESERVE + 1 && 32'(queued) >= PREFETCH_RESERVE + 1;
        default: room <= 32'(stock) >= POST_RESERVE + 2 && 32'(queued) >= PREFETCH_RESERVE + 2;
      endcase
      buf_tready <= !sweep_active && bad_room && 32'(held_next) + 32'(buf_tready) < HOLD_LIMIT
                    && 32'(wait_next) + 32'(buf_tready) < WAIT_DEPTH;
    end
  end

endmodule
