package rge_pkg;

  // connections and slots
  localparam int CONN_W = 8;
  localparam int SLOT_W = 7;
  localparam logic [7:0] CONFIG_CONN = 8'd255;

  // message offsets and lengths, messages of at most 1 MiB
  localparam int MSG_W = 21;
  localparam int LINE_W = MSG_W - 5;
  localparam logic [MSG_W-1:0] MAX_MESSAGE = 21'h100000;

  // memory clear after reset
  localparam int SWEEP_CYCLES = 128;

  // descriptor kinds
  localparam logic [3:0] KIND_CMD = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_PAGE = 4'd3;
  localparam logic [3:0] KIND_ERROR = 4'd4;
  localparam logic [3:0] KIND_CONFIG = 4'd5;

  // error codes
  localparam logic [3:0] ERR_NO_CREDIT = 4'd1;
  localparam logic [3:0] ERR_BAD_OFFSET = 4'd2;
  localparam logic [3:0] ERR_BAD_REMAINING = 4'd3;
  localparam logic [3:0] ERR_BAD_LENGTH = 4'd4;
  localparam logic [3:0] ERR_BAD_CHAIN = 4'd5;
  localparam logic [3:0] ERR_BAD_WRITE = 4'd6;
  localparam logic [3:0] ERR_TOO_LONG = 4'd7;
  localparam logic [3:0] ERR_BAD_BUFFER = 4'd8;

  // configuration opcodes
  localparam logic [7:0] OP_NOP = 8'd0;
  localparam logic [7:0] OP_ENABLE = 8'd1;
  localparam logic [7:0] OP_DISABLE = 8'd2;
  localparam logic [7:0] OP_WRITE_REG = 8'd3;
  localparam logic [7:0] OP_READ_REG = 8'd4;

  // registers
  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_SCRATCH = 8'd1;
  localparam logic [7:0] REG_ERRORS = 8'd2;
  localparam logic [7:0] REG_DROPS = 8'd3;
  localparam logic [31:0] ID_VALUE = 32'h52474531;

  // smb2 fields
  localparam logic [15:0] SMB2_WRITE = 16'h0009;
  localparam int SMB2_HEADER_BYTES = 64;
  localparam int SMB2_WRITE_FIXED_BYTES = 96;
  localparam int SMB2_WRITE_MIN_DATA_OFFSET = 112;
  localparam int SMB2_MIN_NEXT_COMMAND = 72;
  localparam int SMB2_MAX_PADDING = 7;

  // beat leaving the port register
  typedef struct packed {
    logic [7:0] conn;
    logic first;
    logic last;
    logic [31:0] keep;
    logic [255:0] data;
  } beat_t;

  // message-aligned line, message byte n in lane n mod 32
  typedef struct packed {
    logic [7:0] conn;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [MSG_W-1:0] msg_length;
    logic msg_first;
    logic msg_last;
    logic abort;
    logic [3:0] error;
    logic [31:0] mask;
    logic [255:0] data;
  } line_t;

  // walker output: write data of one line, and up to two descriptors ahead of it
  typedef struct packed {
    logic [7:0] conn;
    logic [SLOT_W-1:0] slot;
    logic [63:0] file_base;
    logic write_first;
    logic write_last;
    logic abort;
    logic [1:0] desc_valid;
    logic [127:0] desc0;
    logic [127:0] desc1;
    logic [31:0] mask;
    logic [255:0] data;
  } walk_t;

  // host line for staging
  typedef struct packed {
    logic [46:0] address;
    logic [31:0] keep;
    logic [255:0] data;
  } host_line_t;

  // pipeline depths, in cycles, that admission is computed from
  localparam int REASSEMBLY_DEPTH = 5;
  localparam int WALKER_DEPTH = 5;
  localparam int SPLITTER_DEPTH = 5;

  // admission slack
  localparam int SLACK_BEATS = 3;

  // the closing beats of the connections that hold a partial line, at most residue_entries, can
  // each push two lines in a row, so the line fifo grows with the residue cache
  function automatic int line_fifo_depth(int residue_entries);
    return residue_entries + 11;
  endfunction

  // lines that leave the line fifo from the last cycle in which a room is computed high: one a
  // cycle until the spill line of the last admitted beat is pushed, then what the fifo still holds
  function automatic int admitted_lines(int residue_entries);
    return SLACK_BEATS + REASSEMBLY_DEPTH + 3 + line_fifo_depth(residue_entries);
  endfunction

  // every line that can still reach page opening after room falls may take two buffers: two
  // lines a beat over reassembly and the admission slack, the line fifo and one line more, the
  // walker and the splitter; two more cover the takes while room is registered
  function automatic int post_reserve(int residue_entries);
    return 2 * (2 * (REASSEMBLY_DEPTH + 3) + line_fifo_depth(residue_entries) + 1 + WALKER_DEPTH
                + SPLITTER_DEPTH) + 2;
  endfunction

endpackage
