module rge_reassembly
  import rge_pkg::*;
#(
  parameter int RESIDUE_ENTRIES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              sweep_active,
  input  logic [6:0]        sweep_row,

  input  logic              s1_valid,
  input  beat_t             s1_beat,

  output logic              return_valid,
  output logic [7:0]        return_conn,
  output logic [SLOT_W-1:0] return_slot,
  output logic [15:0]       return_granted,
  output logic [SLOT_W-1:0] pending_slot,
  output logic              pending_take,
  input  logic [4:0]        pending_count,

  output logic              line_valid,
  output line_t             line,
  output logic              room,
  output logic              idle,
  output logic              drop_event,

  input  logic              conn_command_valid,
  input  logic [1:0]        conn_command,
  input  logic [7:0]        conn_command_conn,
  input  logic [SLOT_W-1:0] conn_command_slot,
  input  logic [7:0]        conn_command_credits
);

  localparam int ENTRIES = RESIDUE_ENTRIES + 1;
  localparam int LINE_DEPTH = line_fifo_depth(RESIDUE_ENTRIES);
  localparam int POINTER_W = $clog2(LINE_DEPTH);
  localparam int FILL_W = $clog2(LINE_DEPTH + 1);

  // the S1 beat of the next cycle and three more can still arrive after room falls
  localparam int LATE_BEATS = 4;

  localparam logic [1:0] COMMAND_ABORT = 2'd0;
  localparam logic [1:0] COMMAND_ENABLE = 2'd1;
  localparam logic [1:0] COMMAND_DISABLE = 2'd2;

  // reassembly half of a state row
  // The message offset is not stored. It is the message length less the expected remainder.
  typedef struct packed {
    logic [3:0]        spare;
    logic [MSG_W-1:0]  length;
    logic [MSG_W-1:0]  expected;
    logic              in_message;
    logic [7:0]        credits;
    logic [SLOT_W-1:0] slot;
    logic              error;
    logic              enable;
  } row_t;

  // partial line of one connection
  // Lane 31 is never held, because a line that reaches it goes out.
  typedef struct packed {
    logic [7:0]        conn;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [MSG_W-1:0]  msg_length;
    logic              msg_first;
    logic [30:0]       mask;
    logic [247:0]      data;
  } residue_t;

  // configuration command
  logic              command_valid;
  logic [1:0]        command_kind;
  logic [7:0]        command_conn;
  logic [SLOT_W-1:0] command_slot;
  logic [7:0]        command_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= conn_command_valid;
    end
  end

  logic command_clk;

  rge_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (conn_command_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_kind <= conn_command;
    command_conn <= conn_command_conn;
    command_slot <= conn_command_slot;
    command_credits <= conn_command_credits;
  end

  // s1: header fields and state read
  logic        s1_record;
  logic [7:0]  s1_conn;
  logic [31:0] header_remaining;
  logic [31:0] header_offset;
  logic [31:0] header_length;
  logic [32:0] header_sum;
  logic [21:0] header_end;
  logic        header_offset_ok;
  logic [31:0] beat_keep;
  logic [5:0]  keep_count;

  assign s1_record = s1_valid || command_valid;
  assign s1_conn = s1_valid ? s1_beat.conn : command_conn;

  assign header_remaining = s1_beat.data[95:64];
  assign header_offset = s1_beat.data[127:96];
  assign header_length = s1_beat.data[159:128];
  assign header_sum = {1'b0, header_remaining} + {1'b0, header_length};
  assign header_end = {14'd0, header_offset[7:0]} + {1'b0, header_length[20:0]};
  assign header_offset_ok = header_offset[31:8] == '0 && header_offset[2:0] == '0
                            && header_offset[7:3] >= 5'd3;

  assign beat_keep = s1_beat.keep;

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (beat_keep[i]) begin
        keep_count = 6'(i + 1);
      end
    end
  end

  logic         s2_valid;
  logic         s2_command;
  logic [7:0]   s2_conn;
  logic         s2_first;
  logic         s2_last;
  logic [5:0]   s2_keep_count;
  logic [255:0] s2_data;
  logic [15:0]  s2_granted;
  logic [20:0]  s2_remaining;
  logic         s2_remaining_zero;
  logic         s2_length_zero;
  logic [7:0]   s2_offset;
  logic         s2_offset_ok;
  logic [32:0]  s2_sum;
  logic [21:0]  s2_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_record;
    end
  end

  logic s2_clk;

  rge_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_record || rst),
    .test_enable(test_enable),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_command <= !s1_valid;
    s2_conn <= s1_conn;
    s2_first <= s1_beat.first;
    s2_last <= s1_beat.last;
    s2_keep_count <= keep_count;
    s2_data <= s1_beat.data;
    s2_granted <= s1_beat.data[31:16];
    s2_remaining <= header_remaining[20:0];
    s2_remaining_zero <= header_remaining == '0;
    s2_length_zero <= header_length == '0;
    s2_offset <= header_offset[7:0];
    s2_offset_ok <= header_offset_ok;
    s2_sum <= header_sum;
    s2_end <= header_end;
  end

  // state rams, even connections in _0 and odd in _1
  logic         s4_valid;
  logic [7:0]   s4_conn;
  row_t         s4_row;
  logic         s4_write;
  logic [1:0]   ram_read;
  logic [1:0]   ram_write;
  logic [6:0]   ram_write_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_data_0;
  logic [63:0]  ram_data_1;

  assign ram_read[0] = s1_record && !s1_conn[0];
  assign ram_read[1] = s1_record && s1_conn[0];
  assign ram_write[0] = sweep_active || (s4_valid && s4_write && !s4_conn[0]);
  assign ram_write[1] = sweep_active || (s4_valid && s4_write && s4_conn[0]);
  assign ram_write_address = sweep_active ? sweep_row : s4_conn[7:1];
  assign ram_write_data = sweep_active ? '0 : s4_row;

  rge_ram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_state_ram_0 (
    .clk          (clk),
    .read         (ram_read[0]),
    .read_address (s1_conn[7:1]),
    .read_data    (ram_data_0),
    .write        (ram_write[0]),
    .write_address(ram_write_address),
    .write_data   (ram_write_data)
  );

  rge_ram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_state_ram_1 (
    .clk          (clk),
    .read         (ram_read[1]),
    .read_address (s1_conn[7:1]),
    .read_data    (ram_data_1),
    .write        (ram_write[1]),
    .write_address(ram_write_address),
    .write_data   (ram_write_data)
  );

  // s2: payload lanes of the beat
  logic [7:0]  skip_bytes;
  logic [21:0] end_bytes;
  logic        overrun;
  logic [7:0]  beat_skip;
  logic [21:0] beat_end;
  logic        beat_overrun;
  logic [5:0]  payload_start;
  logic [5:0]  payload_stop;
  logic [5:0]  payload_count;
  logic        payload_end_here;
  logic        length_bad;
  logic        too_long;

  assign beat_skip = s2_first ? s2_offset : skip_bytes;
  assign beat_end = s2_first ? s2_end : end_bytes;
  assign beat_overrun = !s2_first && overrun;
  assign payload_start = beat_skip >= 8'd32 ? 6'd32 : {1'b0, beat_skip[4:0]};
  assign payload_stop = beat_end < 22'(s2_keep_count) ? beat_end[5:0] : s2_keep_count;
  assign payload_count = payload_stop > payload_start ? payload_stop - payload_start : 6'd0;
  assign payload_end_here = beat_end != '0 && beat_end <= 22'(s2_keep_count);
  assign length_bad = beat_overrun || beat_end != 22'(s2_keep_count);
  assign too_long = s2_sum > 33'(MAX_MESSAGE);

  logic bounds_clk;

  rge_clock_gate u_bounds_gate (
    .clk        (clk),
    .enable     ((s2_valid && !s2_command) || rst),
    .test_enable(test_enable),
    .gated_clk  (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    skip_bytes <= beat_skip >= 8'd32 ? beat_skip - 8'd32 : 8'd0;
    end_bytes <= beat_end > 22'd32 ? beat_end - 22'd32 : 22'd0;
    overrun <= beat_overrun || (!s2_last && beat_end <= 22'd32);
  end

  // s3 registers
  logic         s3_valid;
  logic [7:0]   s3_conn;
  logic         s5_valid;
  logic [7:0]   s5_conn;
  row_t         s5_row;

  logic         s3_command;
  logic         s3_first;
  logic         s3_last;
  logic [255:0] s3_data;
  logic [15:0]  s3_granted;
  logic [20:0]  s3_remaining;
  logic         s3_remaining_zero;
  logic         s3_length_zero;
  logic [4:0]   s3_offset;
  logic         s3_offset_ok;
  logic [20:0]  s3_sum;
  logic         s3_sum_fits;
  logic         s3_too_long;
  logic [5:0]   s3_count;
  logic         s3_end_here;
  logic         s3_length_bad;
  logic         s3_from_s4;
  logic         s3_match_taken;
  logic         s3_match_cleared;
  logic         s3_match_kept;
  logic         s3_s4_taken;
  logic         s3_s4_cleared;
  logic         s3_match_s4;
  row_t         s3_base_row;
  row_t         ram_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // every register loaded at the end of S2 shares this gate
  logic s3_clk;

  rge_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (s2_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_command <= s2_command;
    s3_conn <= s2_conn;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_data <= s2_data;
    s3_granted <= s2_granted;
    s3_remaining <= s2_remaining;
    s3_remaining_zero <= s2_remaining_zero;
    s3_length_zero <= s2_length_zero;
    s3_offset <= s2_offset[4:0];
    s3_offset_ok <= s2_offset_ok;
    s3_sum <= s2_sum[20:0];
    s3_sum_fits <= s2_sum[32:21] == '0;
    s3_too_long <= too_long;
    s3_count <= payload_count;
    s3_end_here <= payload_end_here;
    s3_length_bad <= length_bad;
  end

  // The ram misses the writes of the three records ahead: the one in S3 has not written yet,
  // the one in S4 writes on the read edge and the one in S5 wrote on the edge before it, which
  // the ram returns old. The last two rows are known here and are merged with the read data,
  // so that S3 chooses only between this base row and the row in S4.
  assign ram_row = s2_conn[0] ? ram_data_1 : ram_data_0;

  always_ff @(posedge s3_clk) begin
    s3_from_s4 <= s3_valid && s3_conn == s2_conn;
    if (s4_valid && s4_conn == s2_conn) begin
      s3_base_row <= s4_row;
    end else if (s5_valid && s5_conn == s2_conn) begin
      s3_base_row <= s5_row;
    end else begin
      s3_base_row <= ram_row;
    end
  end

  // s3: forward, check and update
  row_t             current;
  logic             expected_match;
  logic             header;
  logic             dropped;
  logic             header_live;
  logic [8:0]       credit_sum;
  logic [7:0]       credit_less;
  logic [7:0]       credit_available;
  logic [7:0]       credit_spent;
  logic [3:0]       header_error;
  logic             accepted;
  logic             fragment_payload;
  logic             length_error_passed;
  logic             length_error_later;
  logic             length_error;
  logic             beat_payload;
  logic [MSG_W-1:0] message_length;
  logic [MSG_W-1:0] fragment_offset;
  logic [4:0]       rotate;
  row_t             passed_row;
  row_t             settled_row;
  logic             settled_write;
  logic             settled_cleared;
  logic             command_discard;
  row_t             next_row;
  logic             row_write;
  logic             abort_line;
  logic             discard;
  logic [3:0]       record_error;

  logic             fragment_accepted;
  logic             fragment_final;
  logic [4:0]       fragment_rotate;

  assign current = s3_from_s4 ? s4_row : s3_base_row;
  assign expected_match = s3_from_s4 ? s3_match_s4 : s3_base_row.expected == s3_sum;

  assign header = s3_valid && !s3_command && s3_first;
  assign dropped = !current.enable || current.error;
  assign header_live = header && !dropped;
  assign credit_sum = {1'b0, current.credits} + {4'd0, pending_count};
  assign credit_less = current.credits + {3'd0, pending_count} + 8'hff;
  assign credit_available = credit_sum[8] ? 8'd255 : credit_sum[7:0];
  assign credit_spent = credit_sum[8] ? 8'd254 : credit_less;

  // pending_count arrives late through the credit unit's slot mux, so the credit check looks at
  // both operands for zero instead of at their sum
  always_comb begin
    header_error = 4'd0;
    if (current.credits == 8'd0 && pending_count == 5'd0) begin
      header_error = ERR_NO_CREDIT;
    end else if (!s3_length_zero && !s3_offset_ok) begin
      header_error = ERR_BAD_OFFSET;
    end else if (!s3_length_zero && current.in_message && !(s3_sum_fits && expected_match)) begin
      header_error = ERR_BAD_REMAINING;
    end else if (!s3_length_zero && !current.in_message && s3_too_long) begin
      header_error = ERR_TOO_LONG;
    end
  end

  assign accepted = header_live && header_error == 4'd0;

  // length check at the last beat, for a header beat only once it is accepted
  assign length_error_passed = s3_last && !s3_length_zero && s3_length_bad;
  assign length_error_later = s3_valid && !s3_command && !s3_first && s3_last && fragment_accepted
                              && s3_length_bad;
  assign length_error = accepted ? length_error_passed : length_error_later;
  assign fragment_payload = header ? accepted && !s3_length_zero : fragment_accepted;
  assign beat_payload = s3_valid && !s3_command && fragment_payload && !length_error
                        && s3_count != 6'd0;
  assign message_length = current.in_message ? current.length : s3_sum;
  assign fragment_offset = current.in_message ? current.length - current.expected : '0;
  assign rotate = fragment_offset[4:0] - s3_offset;

  // The row is built twice, for an accepted header and for everything else, so that the late
  // accept decision only makes the last choice.
  always_comb begin
    passed_row = current;
    passed_row.credits = credit_spent;
    if (!s3_length_zero) begin
      passed_row.in_message = !s3_remaining_zero;
      passed_row.expected = s3_remaining;
      passed_row.length = message_length;
    end
    passed_row.error = length_error_passed;
  end

  always_comb begin
    settled_row = current;
    settled_write = 1'b0;
    settled_cleared = 1'b0;
    command_discard = 1'b0;
    abort_line = 1'b0;
    if (s3_valid && s3_command) begin
      case (command_kind)
        COMMAND_ABORT: begin
          command_discard = 1'b1;
          if (current.enable && !current.error && current.in_message) begin
            settled_row.in_message = 1'b0;
            settled_row.expected = '0;
            settled_write = 1'b1;
            settled_cleared = 1'b1;
            abort_line = 1'b1;
          end
        end
        COMMAND_ENABLE: begin
          settled_row = '0;
          settled_row.enable = 1'b1;
          settled_row.slot = command_slot;
          settled_row.credits = command_credits;
          settled_write = 1'b1;
          settled_cleared = 1'b1;
          command_discard = 1'b1;
        end
        COMMAND_DISABLE: begin
          settled_row = '0;
          settled_write = 1'b1;
          settled_cleared = 1'b1;
          command_discard = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (header_live) begin
      settled_row.credits = credit_available;
      settled_row.error = 1'b1;
      settled_write = 1'b1;
    end else if (length_error_later) begin
      settled_row.error = 1'b1;
      settled_write = 1'b1;
    end
  end

  assign next_row = accepted ? passed_row : settled_row;
  assign row_write = accepted || settled_write;
  assign discard = accepted ? length_error_passed
                            : command_discard || header_live || length_error_later;

  always_comb begin
    if (accepted) begin
      record_error = length_error_passed ? ERR_BAD_LENGTH : 4'd0;
    end else if (header_live) begin
      record_error = header_error;
    end else if (length_error_later) begin
      record_error = ERR_BAD_LENGTH;
    end else begin
      record_error = 4'd0;
    end
  end

  // The remainder compare for the next record of this connection is made here, against each
  // value the row can take, because its forwarded row is only ready at the end of this cycle.
  // The compares and the choice are registered apart, so that synthesis cannot put the late
  // choice in front of the compare.
  always_ff @(posedge s3_clk) begin
    s3_match_taken <= s2_sum[20:0] == s3_remaining;
    s3_match_cleared <= s2_sum[20:0] == '0;
    s3_match_kept <= s2_sum[20:0] == (s3_from_s4 ? s4_row.expected : s3_base_row.expected);
    s3_s4_taken <= accepted && !s3_length_zero;
    s3_s4_cleared <= settled_cleared && !accepted;
  end

  assign s3_match_s4 = s3_s4_taken ? s3_match_taken
                                   : (s3_s4_cleared ? s3_match_cleared : s3_match_kept);

  // fragment context for the beats after the header, and the credit return
  logic header_clk;

  rge_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header || rst),
    .test_enable(test_enable),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      fragment_accepted <= 1'b0;
    end else begin
      fragment_accepted <= accepted && !s3_length_zero;
    end
  end

  always_ff @(posedge header_clk) begin
    fragment_final <= s3_remaining_zero;
    fragment_rotate <= rotate;
  end

  // credit replenishment and returns
  // The slot comes from the base row, not from the S4 choice: only an enable changes it, and
  // that happens with the pipeline empty.
  assign pending_slot = s3_base_row.slot;
  assign pending_take = header_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      return_valid <= accepted;
      drop_event <= header && dropped;
    end
  end

  always_ff @(posedge header_clk) begin
    return_conn <= s3_conn;
    return_slot <= current.slot;
    return_granted <= s3_granted;
  end

  logic             s4_abort;
  logic             s4_discard;
  logic [3:0]       s4_error;
  logic             s4_payload;
  logic             s4_first;
  logic             s4_final;
  logic [5:0]       s4_count;
  logic [MSG_W-1:0] s4_offset;
  logic [4:0]       s4_rotate;
  logic [255:0]     s4_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  logic s4_clk;

  rge_clock_gate u_s4_gate (
    .clk        (clk),
    .enable     (s3_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_conn <= s3_conn;
    s4_row <= next_row;
    s4_write <= row_write;
    s4_abort <= abort_line;
    s4_discard <= discard;
    s4_error <= record_error;
    s4_payload <= beat_payload;
    s4_first <= header;
    s4_final <= s3_end_here && (header ? s3_remaining_zero : fragment_final);
    s4_count <= s3_count;
    s4_offset <= fragment_offset;
    s4_rotate <= header ? rotate : fragment_rotate;
    s4_data <= s3_data;
  end

  // s4: message position and rotator a
  logic [MSG_W-1:0] position;
  logic [MSG_W-1:0] beat_position;
  logic [5:0]       beat_stop;
  logic [31:0]      low_mask;
  logic [30:0]      high_mask;
  logic [255:0]     rotated;

  assign beat_position = s4_first ? s4_offset : position;
  assign beat_stop = {1'b0, beat_position[4:0]} + s4_count;

  // every register loaded at the end of S4 shares this gate
  logic s5_clk;

  rge_clock_gate u_s5_gate (
    .clk        (clk),
    .enable     (s4_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    position <= beat_position + MSG_W'(s4_count);
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      low_mask[j] = s4_payload && 6'(j) >= {1'b0, beat_position[4:0]} && 6'(j) < beat_stop;
    end
    for (int j = 0; j < 31; j++) begin
      high_mask[j] = 6'(j + 32) < beat_stop;
    end
  end

  rge_rotator u_rotator (
    .data   (s4_data),
    .amount (s4_rotate),
    .rotated(rotated)
  );

  // s4: residue lookup
  // A record of the connection now in S5 takes the entry that S5 leaves, not the table, and an
  // entry whose line goes out in this cycle is no longer there to be found.
  logic [ENTRIES-1:0] entry_valid;
  residue_t           entry [ENTRIES];
  residue_t           entry_view;
  logic [7:0]         entry_conn [ENTRIES];
  logic [SLOT_W-1:0]  entry_slot [ENTRIES];
  logic [LINE_W-1:0]  entry_line [ENTRIES];
  logic [MSG_W-1:0]   entry_length [ENTRIES];
  logic               entry_first [ENTRIES];
  logic [30:0]        entry_mask [ENTRIES];
  logic [247:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] leaving;
  logic               spill_push;
  logic               chained;
  logic               touch;
  logic [ENTRIES-1:0] write_entry;

  // The table is read through plain arrays, because Icarus cannot select a member of an
  // indexed struct.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_view = entry[i];
      entry_conn[i] = entry_view.conn;
      entry_slot[i] = entry_view.slot;
      entry_line[i] = entry_view.line;
      entry_length[i] = entry_view.msg_length;
      entry_first[i] = entry_view.msg_first;
      entry_mask[i] = entry_view.mask;
      entry_data[i] = entry_view.data;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] && entry_conn[i] == s4_conn && !(spill_push && leaving[i]);
    end
  end

  assign chained = touch && s5_conn == s4_conn;

  logic [LINE_W-1:0]  s5_line;
  logic [LINE_W-1:0]  s5_next_line;
  logic               s5_line_zero;
  logic [31:0]        s5_low_mask;
  logic [30:0]        s5_high_mask;
  logic [255:0]       s5_rotated;
  logic               s5_emit;
  logic               s5_tail;
  logic               s5_keep;
  logic               s5_high;
  logic               s5_last;
  logic [3:0]         s5_error;
  logic               s5_abort;
  logic               s5_discard;
  logic               s5_payload;
  logic [ENTRIES-1:0] s5_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_conn <= s4_conn;
    s5_row <= s4_row;
    s5_line <= beat_position[MSG_W-1:5];
    s5_next_line <= beat_position[MSG_W-1:5] + LINE_W'(1);
    s5_line_zero <= beat_position[MSG_W-1:5] == '0;
    s5_low_mask <= low_mask;
    s5_high_mask <= high_mask;
    s5_rotated <= rotated;
    s5_emit <= s4_payload && (beat_stop >= 6'd32 || s4_final);
    s5_tail <= s4_payload && s4_final && beat_stop > 6'd32;
    s5_keep <= s4_payload && !s4_final && beat_stop != 6'd32;
    s5_high <= beat_stop > 6'd32;
    s5_last <= s4_final && beat_stop <= 6'd32;
    s5_error <= s4_error;
    s5_abort <= s4_abort;
    s5_discard <= s4_discard;
    s5_payload <= s4_payload;
    s5_hit <= chained ? write_entry : entry_match;
  end

  // s5: merge with the held partial line
  logic               use_entry;
  logic [30:0]        held_mask;
  logic [247:0]       held_data;
  logic [30:0]        source_mask;
  logic [31:0]        merged_mask;
  logic [255:0]       merged_data;
  logic               failure;

  assign touch = s5_valid && (s5_payload || s5_discard);
  assign use_entry = touch && s5_hit != '0;

  always_comb begin
    held_mask = '0;
    held_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_mask = held_mask | ({31{s5_hit[i]}} & entry_mask[i]);
      held_data = held_data | ({248{s5_hit[i]}} & entry_data[i]);
    end
  end

  assign source_mask = use_entry ? held_mask : '0;
  assign merged_mask = {1'b0, source_mask} | s5_low_mask;

  always_comb begin
    for (int j = 0; j < 31; j++) begin
      merged_data[8*j +: 8] = s5_low_mask[j] ? s5_rotated[8*j +: 8] : held_data[8*j +: 8];
    end
    merged_data[255:248] = s5_rotated[255:248];
  end

  assign failure = s5_error != 4'd0 || s5_abort;

  // s5: spill of the oldest entry when the last slot is taken
  // The victim stays in the table, marked leaving, until its line goes out, and a continuation
  // that meets it there takes it back. A cycle that allocates never ends a message, so a
  // leaving entry always goes out in it, and its slot can take the allocation.
  logic [ENTRIES-1:0] leaving_next;
  logic               leaving_hit;
  logic [ENTRIES-1:0] usable;
  logic               last_slot;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] busy_s2;
  logic [ENTRIES-1:0] busy_s3;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] victim;
  logic               allocate;
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] release_entry;
  residue_t           partial;
  logic               spill_now;
  logic               first_valid;
  logic               second_valid;

  assign leaving_hit = use_entry && (s5_hit & leaving) != '0;
  assign first_valid = s5_valid && (failure || s5_emit);
  assign second_valid = s5_valid && s5_tail;
  assign spill_push = leaving != '0 && !leaving_hit && !second_valid;

  assign usable = ~entry_valid | leaving;
  assign last_slot = (usable & (usable - ENTRIES'(1))) == '0;

  always_comb begin
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (usable[i]) begin
        free_entry = '0;
        free_entry[i] = 1'b1;
      end
    end
  end

  assign allocate = s5_valid && s5_keep && !use_entry;
  assign write_entry = !(s5_valid && s5_keep) ? '0 : (use_entry ? s5_hit : free_entry);
  assign release_entry = use_entry && !s5_keep ? s5_hit : '0;

  always_comb begin
    partial.conn = s5_conn;
    partial.slot = s5_row.slot;
    partial.line = s5_high ? s5_next_line : s5_line;
    partial.msg_length = s5_row.length;
    partial.msg_first = !s5_high && s5_line_zero && merged_mask[0];
    partial.mask = s5_high ? s5_high_mask : merged_mask[30:0];
    partial.data = s5_high ? s5_rotated[247:0] : merged_data[247:0];
  end

  // Connections in S1 to S3 are passed over, because their next beat would find the line
  // already gone and cost a second partial line. The S2 and S3 compares are made a cycle
  // ahead against the table as it will be. S1 needs no command compare, because commands
  // only come with the pipeline empty.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      busy_s2[i] <= s1_record && (write_entry[i] ? s5_conn == s1_conn : entry_conn[i] == s1_conn);
      busy_s3[i] <= s2_valid && (write_entry[i] ? s5_conn == s2_conn : entry_conn[i] == s2_conn);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      busy[i] = (s1_valid && entry_conn[i] == s1_beat.conn) || busy_s2[i] || busy_s3[i];
      candidate[i] = entry_valid[i] && !leaving[i] && !busy[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      victim[i] = candidate[i] && (older[i] | ~candidate | (ENTRIES'(1) << i)) == '1;
    end
  end

  // taking a leaving entry back also uses up a slot
  assign spill_now = (allocate || (leaving_hit && s5_keep)) && last_slot;
  assign leaving_next = spill_now ? victim : (spill_push || leaving_hit ? '0 : leaving);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaving <= '0;
    end else begin
      leaving <= leaving_next;
    end
  end

  // residue table
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~release_entry & ~(spill_push ? leaving : '0)) | write_entry;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic     entry_clk;
    residue_t stored;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_entry[i] || rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= partial;
    end

    assign entry[i] = stored;
  end

  // older[i][j]: entry i was last written before entry j
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        older[i] <= ~((ENTRIES'(1) << (i + 1)) - ENTRIES'(1));
      end else if (write_entry[i]) begin
        older[i] <= '0;
      end else begin
        older[i] <= older[i] | write_entry;
      end
    end
  end

  // s5: lines out
  line_t    beat_line;
  line_t    tail_line;
  line_t    spill_line;
  residue_t spill;

  always_comb begin
    spill = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      spill.conn = spill.conn | ({8{leaving[i]}} & entry_conn[i]);
      spill.slot = spill.slot | ({SLOT_W{leaving[i]}} & entry_slot[i]);
      spill.line = spill.line | ({LINE_W{leaving[i]}} & entry_line[i]);
      spill.msg_length = spill.msg_length | ({MSG_W{leaving[i]}} & entry_length[i]);
      spill.msg_first = spill.msg_first | (leaving[i] && entry_first[i]);
      spill.mask = spill.mask | ({31{leaving[i]}} & entry_mask[i]);
      spill.data = spill.data | ({248{leaving[i]}} & entry_data[i]);
    end
  end

  always_comb begin
    beat_line.conn = s5_conn;
    beat_line.slot = s5_row.slot;
    beat_line.line = s5_line;
    beat_line.msg_length = s5_row.length;
    beat_line.msg_first = !failure && s5_line_zero && merged_mask[0];
    beat_line.msg_last = !failure && s5_last;
    beat_line.abort = failure;
    beat_line.error = s5_error;
    beat_line.mask = failure ? '0 : merged_mask;
    beat_line.data = merged_data;

    tail_line.conn = s5_conn;
    tail_line.slot = s5_row.slot;
    tail_line.line = s5_next_line;
    tail_line.msg_length = s5_row.length;
    tail_line.msg_first = 1'b0;
    tail_line.msg_last = 1'b1;
    tail_line.abort = 1'b0;
    tail_line.error = 4'd0;
    tail_line.mask = {1'b0, s5_high_mask};
    tail_line.data = s5_rotated;

    spill_line.conn = spill.conn;
    spill_line.slot = spill.slot;
    spill_line.line = spill.line;
    spill_line.msg_length = spill.msg_length;
    spill_line.msg_first = spill.msg_first;
    spill_line.msg_last = 1'b0;
    spill_line.abort = 1'b0;
    spill_line.error = 4'd0;
    spill_line.mask = {1'b0, spill.mask};
    spill_line.data = {8'd0, spill.data};
  end

  // line fifo, two writes and one read a cycle
  line_t                line_store [LINE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [LINE_DEPTH-1:0] read_select;
  logic [$bits(line_t)-1:0] head_bits;
  logic [FILL_W-1:0]    fill;
  logic [FILL_W-1:0]    fill_next;
  logic                 push_first;
  logic                 push_second;
  logic [1:0]           push_count;
  logic                 pop;
  line_t                first_line;
  line_t                second_line;

  assign push_first = first_valid || spill_push;
  assign push_second = first_valid && (second_valid || spill_push);
  assign push_count = 2'(push_first) + 2'(push_second);
  assign first_line = first_valid ? beat_line : spill_line;
  assign second_line = second_valid ? tail_line : spill_line;
  assign pop = fill != '0;
  assign fill_next = fill - FILL_W'(pop) + FILL_W'(push_count);

  function automatic logic [POINTER_W-1:0] advance(logic [POINTER_W-1:0] pointer, logic [1:0] steps);
    logic [POINTER_W:0] sum;
    sum = {1'b0, pointer} + (POINTER_W + 1)'(steps);
    if (sum >= (POINTER_W + 1)'(LINE_DEPTH)) begin
      sum = sum - (POINTER_W + 1)'(LINE_DEPTH);
    end
    return sum[POINTER_W-1:0];
  endfunction

  assign second_pointer = advance(write_pointer, 2'd1);

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_store
    logic  first_here;
    logic  store_clk;
    line_t stored;

    assign first_here = push_first && write_pointer == POINTER_W'(i);

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (first_here || (push_second && second_pointer == POINTER_W'(i)) || rst),
      .test_enable(test_enable),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= first_here ? first_line : second_line;
    end

    assign line_store[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= LINE_DEPTH'(1);
      fill <= '0;
      line_valid <= 1'b0;
    end else begin
      write_pointer <= advance(write_pointer, push_count);
      if (pop) begin
        read_select <= {read_select[LINE_DEPTH-2:0], read_select[LINE_DEPTH-1]};
      end
      fill <= fill_next;
      line_valid <= pop;
    end
  end

  // one-hot read select, so that no pointer bit fans out to every entry
  always_comb begin
    head_bits = '0;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      head_bits = head_bits | ({$bits(line_t){read_select[i]}} & line_store[i]);
    end
  end

  logic line_clk;

  rge_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (pop || rst),
    .test_enable(test_enable),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= line_t'(head_bits);
  end

  // room and idle
  // Every cycle drains one line, so only beats that push two lines raise the fill: at most one
  // for each record between S1 and S4 and for each late beat. The compare is strict because
  // this bound can grow by one in the cycle before a low room takes effect.
  logic [2:0]        in_flight;
  logic [FILL_W+1:0] demand;

  assign in_flight = 3'(s1_record) + 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid);
  assign demand = (fill_next == '0 ? (FILL_W + 2)'(1) : (FILL_W + 2)'(fill_next))
                  + (FILL_W + 2)'(in_flight) + (FILL_W + 2)'(LATE_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
      idle <= 1'b0;
    end else begin
      room <= demand < (FILL_W + 2)'(LINE_DEPTH);
      idle <= !(conn_command_valid || s1_record || s2_valid || s3_valid || s4_valid
                || leaving_next != '0 || fill_next != '0 || pop);
    end
  end

endmodule
