module rge_walker
  import rge_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              sweep_active,
  input  logic [6:0]        sweep_row,
  input  logic              line_valid,
  input  line_t             line,
  output logic              walk_valid,
  output walk_t             walk,
  output logic              room,
  output logic              idle,
  input  logic              context_clear,
  input  logic [SLOT_W-1:0] context_clear_slot
);

  // header offsets are counted in 8-byte units
  localparam int HEADER_W = MSG_W - 4;
  localparam int POSITION_W = MSG_W + 1;

  // write buffer sizing
  localparam int BUFFER_ENTRIES = 12;
  localparam int RESERVED_SWITCHES = REASSEMBLY_DEPTH + 3 + 2;
  localparam int COUNT_W = 6;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_FIELDS = 2'd1;
  localparam logic [1:0] WRITE_DATA = 2'd2;

  typedef struct packed {
    logic                length_nonzero;
    logic                related;
    logic                bad;
    logic                keep_file_id;
    logic [11:0]         file_offset;
    logic [MSG_W-1:0]    data_end;
    logic [15:0]         data_offset;
    logic [HEADER_W-1:0] base;
  } write_t;

  typedef struct packed {
    logic [HEADER_W:0] next_header;
    logic              next_bad;
    logic              next_large;
    logic              next_nonzero;
    logic              related;
    logic              not_write;
    logic [7:0]        command;
  } capture_t;

  localparam int WORK_W = $bits(write_t);
  localparam int CAPTURE_W = $bits(capture_t);

  typedef struct packed {
    logic [3:0]          reserved;
    logic [WORK_W-1:0]   work;
    logic [HEADER_W-1:0] header;
    logic [1:0]          write_state;
    logic                have_write;
    logic                chain_done;
    logic                active;
    logic [63:0]         file_id;
    logic [31:0]         tree_id;
    logic [63:0]         session_id;
  } context_t;

  typedef struct packed {
    logic [3:0]                 not_write;
    logic [3:0][HEADER_W-1:0]   next_part;
    logic [3:0]                 upper_nonzero;
    logic [3:0]                 next_large;
    logic [3:0]                 next_bad;
    logic [3:0][MSG_W-1:0]      extent_part;
    logic [3:0]                 length_large;
    logic [3:0]                 not_ones;
    logic [3:0][7:0]            passed;
    logic [3:1][LINE_W-1:0]     line_minus;
    logic [POSITION_W-1:0]      part_start;
    logic [POSITION_W-1:0]      part_end;
    logic [HEADER_W-1:0]        next_limit;
    logic                       short_chain;
    logic [HEADER_W-1:0]        write_limit;
    logic                       short_write;
  } prepared_t;

  function automatic logic [127:0] error_descriptor(input logic [7:0] conn, input logic [3:0] code);
    error_descriptor = '0;
    error_descriptor[3:0] = KIND_ERROR;
    error_descriptor[11:4] = conn;
    error_descriptor[15:12] = code;
  endfunction

  function automatic logic [127:0] command_descriptor(
    input logic [7:0]  conn,
    input logic [7:0]  command,
    input logic        related,
    input logic        last,
    input logic [31:0] tree_id,
    input logic [63:0] session_id
  );
    command_descriptor = '0;
    command_descriptor[3:0] = KIND_CMD;
    command_descriptor[11:4] = conn;
    command_descriptor[19:12] = command;
    command_descriptor[20] = related;
    command_descriptor[21] = last;
    command_descriptor[63:32] = tree_id;
    command_descriptor[127:64] = session_id;
  endfunction

  function automatic logic [127:0] write_descriptor(
    input logic [7:0]       conn,
    input logic [MSG_W-1:0] length,
    input logic [63:0]      file_id
  );
    write_descriptor = '0;
    write_descriptor[3:0] = KIND_WRITE;
    write_descriptor[11:4] = conn;
    write_descriptor[32:12] = length;
    write_descriptor[127:64] = file_id;
  endfunction

  // pipeline registers
  logic                        lookup_valid;
  line_t                       lookup_line;
  logic                        prepare_valid;
  logic                        prepare_load;
  line_t                       prepare_line;
  prepared_t                   prepare_fields;
  logic                        update_valid;
  logic                        update_load;
  line_t                       update_line;
  prepared_t                   update_fields;
  logic [3:0][HEADER_W+1:0]    update_next_bound;
  logic [3:0][MSG_W+1:0]       update_end_bound;
  logic                        prepare_cached;
  context_t                    stash_context;
  context_t                    load_context;
  walk_t                       walk_next;

  // live context and slot tracking
  logic                        ahead_valid;
  logic [SLOT_W-1:0]           ahead_slot;
  logic                        live_valid;
  logic [SLOT_W-1:0]           live_slot;
  context_t                    live_context;

  // write buffer
  logic [BUFFER_ENTRIES-1:0]   buffer_valid;
  logic [SLOT_W-1:0]           buffer_slot [BUFFER_ENTRIES];
  context_t                    buffer_context [BUFFER_ENTRIES];

  // context memories
  logic [1:0]                  ram_enable;
  logic [1:0]                  ram_write;
  logic [1:0][5:0]             ram_address;
  logic [255:0]                ram_write_data;
  logic [255:0]                ram_read_data [2];

  // lookup: context read and field decode
  logic                        lookup_load;
  prepared_t                   lookup_fields;
  logic [3:0][7:0][7:0]        lookup_bytes;
  logic [3:0][7:0]             lookup_present;
  logic [3:0][7:0]             lookup_nonzero;
  logic [3:0][7:0]             lookup_not_ones;
  logic [3:0][15:0]            offset_part;
  logic [3:0][19:0]            length_part;
  logic [4:0]                  first_lane;
  logic [4:0]                  last_lane;
  logic [MSG_W:0]              chain_room;
  logic [MSG_W:0]              write_room;

  assign lookup_load = !ahead_valid || lookup_line.slot != ahead_slot;
  assign lookup_bytes = lookup_line.data;
  assign lookup_present = lookup_line.mask;
  assign chain_room = {1'b0, lookup_line.msg_length} - (MSG_W + 1)'(SMB2_HEADER_BYTES);
  assign write_room = {1'b0, lookup_line.msg_length} - (MSG_W + 1)'(SMB2_WRITE_FIXED_BYTES);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        lookup_nonzero[c][b] = lookup_present[c][b] && lookup_bytes[c][b] != 8'h00;
        lookup_not_ones[c][b] = lookup_present[c][b] && lookup_bytes[c][b] != 8'hff;
      end
      offset_part[c][7:0] = lookup_present[c][2] ? lookup_bytes[c][2] : 8'h00;
      offset_part[c][15:8] = lookup_present[c][3] ? lookup_bytes[c][3] : 8'h00;
      length_part[c][7:0] = lookup_present[c][4] ? lookup_bytes[c][4] : 8'h00;
      length_part[c][15:8] = lookup_present[c][5] ? lookup_bytes[c][5] : 8'h00;
      length_part[c][19:16] = lookup_present[c][6] ? lookup_bytes[c][6][3:0] : 4'h0;
    end
  end

  always_comb begin
    first_lane = '0;
    last_lane = '0;
    for (int j = 31; j >= 0; j--) begin
      if (lookup_line.mask[j]) begin
        first_lane = 5'(j);
      end
    end
    for (int j = 0; j < 32; j++) begin
      if (lookup_line.mask[j]) begin
        last_lane = 5'(j);
      end
    end
  end

  // each line word is decoded as every header word it could be
  always_comb begin
    lookup_fields = '0;
    for (int c = 0; c < 4; c++) begin
      lookup_fields.not_write[c] = (lookup_present[c][4] && lookup_bytes[c][4] != SMB2_WRITE[7:0])
                                   || lookup_nonzero[c][5];
      lookup_fields.next_part[c][4:0] = lookup_present[c][4] ? lookup_bytes[c][4][7:3] : 5'h00;
      lookup_fields.next_part[c][12:5] = lookup_present[c][5] ? lookup_bytes[c][5] : 8'h00;
      lookup_fields.next_part[c][16:13] = lookup_present[c][6] ? lookup_bytes[c][6][3:0] : 4'h0;
      lookup_fields.upper_nonzero[c] = |lookup_nonzero[c][7:4];
      lookup_fields.next_large[c] = (lookup_present[c][4]
                                     && lookup_bytes[c][4] >= 8'(SMB2_MIN_NEXT_COMMAND))
                                    || |lookup_nonzero[c][7:5];
      lookup_fields.next_bad[c] = (lookup_present[c][4] && lookup_bytes[c][4][2:0] != 3'h0)
                                  || (lookup_present[c][6] && lookup_bytes[c][6][7:4] != 4'h0)
                                  || lookup_nonzero[c][7];
      lookup_fields.extent_part[c] = MSG_W'(offset_part[c]) + MSG_W'(length_part[c]);
      lookup_fields.length_large[c] = (lookup_present[c][6] && lookup_bytes[c][6][7:4] != 4'h0)
                                      || lookup_nonzero[c][7];
      lookup_fields.not_ones[c] = |lookup_not_ones[c];
      for (int b = 0; b < 8; b++) begin
        lookup_fields.passed[c][b] = !(|(lookup_present[c] & 8'((9'h2 << b) - 9'h1)));
      end
    end
    for (int d = 1; d < 4; d++) begin
      lookup_fields.line_minus[d] = lookup_line.line - LINE_W'(d);
    end
    lookup_fields.part_start = POSITION_W'({lookup_line.line, first_lane});
    lookup_fields.part_end = POSITION_W'({lookup_line.line, 5'h00}) + POSITION_W'(last_lane) + 1'b1;
    lookup_fields.next_limit = chain_room[MSG_W-2:3];
    lookup_fields.short_chain = chain_room[MSG_W];
    lookup_fields.write_limit = write_room[MSG_W-2:3];
    lookup_fields.short_write = write_room[MSG_W];
  end

  // prepare: context forward and bounds
  logic                        live_hit;
  context_t                    load_next;
  logic [3:0][HEADER_W+1:0]    next_bound;
  logic [3:0][MSG_W+1:0]       end_bound;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_bound[c] = (HEADER_W + 2)'(prepare_fields.next_limit)
                      - (HEADER_W + 2)'(prepare_fields.next_part[c]);
      end_bound[c] = (MSG_W + 2)'(prepare_line.msg_length) - (MSG_W + 2)'(prepare_fields.extent_part[c]);
    end
  end

  // Slot X, then Y, then X again: the second X looks up while the first is still in the update stage,
  // and the first X only leaves the live copy when Y is updated. The live copy therefore wins here over
  // what the lookup stage found.
  assign live_hit = live_valid && live_slot == prepare_line.slot;

  always_comb begin
    if (live_hit) begin
      load_next = live_context;
    end else if (prepare_cached) begin
      load_next = stash_context;
    end else begin
      load_next = ram_read_data[prepare_line.slot[0]];
    end
  end

  // update: context select
  context_t                    context_in;
  capture_t                    capture_in;
  write_t                      write_in;
  logic [3:0][63:0]            update_words;
  logic [3:0][7:0]             update_present;

  assign context_in = update_load ? load_context : live_context;
  assign capture_in = capture_t'(context_in.work[CAPTURE_W-1:0]);
  assign write_in = write_t'(context_in.work);
  assign update_words = update_line.data;
  assign update_present = update_line.mask;

  // message and chain state
  logic                        starting;
  logic                        short_start;
  logic                        walking;
  logic                        message_end;

  assign starting = !context_in.active && !update_line.abort;
  assign short_start = starting && update_fields.short_chain;
  assign walking = !context_in.chain_done && !short_start && !update_line.abort
                   && context_in.write_state != WRITE_FIELDS;
  assign message_end = update_line.msg_last || update_line.abort;

  // a message starts at the first line of a slot that is not in one, so msg_first is not needed
  logic unused_first;
  assign unused_first = update_line.msg_first;

  // header words present in this line
  logic [HEADER_W-1:0]         header;
  logic [1:0]                  header_lane;
  logic [2:0]                  header_match;
  logic [1:0]                  command_word;
  logic [1:0]                  flags_word;
  logic [1:0]                  session_word;
  logic                        command_here;
  logic                        flags_here;
  logic                        tree_here;
  logic                        session_here;
  logic                        command_present;
  logic                        flags_present;
  logic [7:0]                  tree_present;
  logic [7:0]                  session_present;

  assign header = context_in.header;
  assign header_lane = header[1:0];
  assign header_match[0] = LINE_W'(header[HEADER_W-1:2]) == update_line.line;
  assign header_match[1] = LINE_W'(header[HEADER_W-1:2]) == update_fields.line_minus[1];
  assign header_match[2] = LINE_W'(header[HEADER_W-1:2]) == update_fields.line_minus[2];
  assign command_word = header_lane + 2'd1;
  assign flags_word = header_lane + 2'd2;
  assign session_word = header_lane + 2'd1;
  assign command_here = walking && (header_lane == 2'd3 ? header_match[1] : header_match[0]);
  assign flags_here = walking && (header_lane[1] ? header_match[1] : header_match[0]);
  assign tree_here = walking && header_match[1];
  assign session_here = walking && (header_lane == 2'd3 ? header_match[2] : header_match[1]);
  assign command_present = command_here && update_present[command_word][4];
  assign flags_present = flags_here && update_present[flags_word][0];
  assign tree_present = tree_here ? update_present[header_lane] : 8'h00;
  assign session_present = session_here ? update_present[session_word] : 8'h00;

  // header field capture
  logic                        fresh;
  capture_t                    capture_base;
  capture_t                    capture_new;
  logic [HEADER_W-1:0]         next_part;
  logic [HEADER_W+2:0]         next_bound_here;
  logic                        placed;

  assign fresh = context_in.write_state != WRITE_NONE;
  assign next_part = flags_here ? update_fields.next_part[flags_word] : '0;
  assign next_bound_here = flags_here ? (HEADER_W + 3)'(signed'(update_next_bound[flags_word]))
                                      : (HEADER_W + 3)'(update_fields.next_limit);
  assign placed = $signed((HEADER_W + 3)'(capture_base.next_header)) <= $signed(next_bound_here);

  always_comb begin
    capture_base = capture_in;
    if (fresh) begin
      capture_base = '0;
      capture_base.next_header = (HEADER_W + 1)'(header);
    end
  end

  always_comb begin
    capture_new = capture_base;
    if (command_present) begin
      capture_new.command = update_words[command_word][39:32];
    end
    capture_new.not_write = capture_base.not_write || (command_here && update_fields.not_write[command_word]);
    if (flags_present) begin
      capture_new.related = update_words[flags_word][2];
    end
    capture_new.next_header = capture_base.next_header + (HEADER_W + 1)'(next_part);
    capture_new.next_nonzero = capture_base.next_nonzero
                               || (flags_here && update_fields.upper_nonzero[flags_word]);
    capture_new.next_large = capture_base.next_large || (flags_here && update_fields.next_large[flags_word]);
    capture_new.next_bad = capture_base.next_bad || (flags_here && update_fields.next_bad[flags_word]);
  end

  // command end, at header byte 47
  logic                        command_event;
  logic                        is_write;
  logic                        next_zero;
  logic                        chain_bad;
  logic                        write_short;
  logic                        command_last;
  logic                        write_opens;

  assign command_event = session_present[7];
  assign is_write = !capture_new.not_write;
  assign next_zero = !capture_new.next_nonzero;
  assign chain_bad = capture_new.next_nonzero && (!capture_new.next_large || capture_new.next_bad || !placed);
  assign write_short = is_write && (update_fields.short_write || header > update_fields.write_limit);
  assign command_last = next_zero || chain_bad || write_short;
  assign write_opens = command_event && is_write && !chain_bad && !write_short;

  // session and tree, kept from the previous command when related
  logic                        replace;
  logic [31:0]                 tree_new;
  logic [63:0]                 session_new;

  assign replace = capture_new.related && header != '0;

  always_comb begin
    tree_new = context_in.tree_id;
    session_new = context_in.session_id;
    for (int b = 0; b < 4; b++) begin
      if (tree_present[4 + b] && !replace) begin
        tree_new[8*b +: 8] = update_words[header_lane][32 + 8*b +: 8];
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (session_present[b] && !replace) begin
        session_new[8*b +: 8] = update_words[session_word][8*b +: 8];
      end
    end
  end

  // write fields
  logic                        opening;
  logic                        fields_active;
  write_t                      write_base;
  write_t                      write_new;
  logic [1:0]                  write_lane;
  logic [3:2]                  write_match;
  logic [1:0]                  offset_word;
  logic [1:0]                  persistent_word;
  logic [1:0]                  volatile_word;
  logic                        length_here;
  logic                        offset_here;
  logic                        persistent_here;
  logic                        volatile_here;
  logic [3:2]                  length_present;
  logic [1:0]                  offset_present;
  logic [7:0]                  volatile_present;
  logic [MSG_W-1:0]            extent;
  logic [MSG_W:0]              end_sum;
  logic                        keep_middle;
  logic                        keep_new;
  logic [7:0]                  volatile_write;
  logic [7:0]                  volatile_fill;
  logic [63:0]                 file_id_new;

  assign opening = context_in.write_state == WRITE_NONE;
  assign fields_active = context_in.write_state == WRITE_FIELDS;

  always_comb begin
    write_base = write_in;
    if (opening) begin
      write_base = '0;
      write_base.base = header;
      write_base.data_end = MSG_W'({header, 3'h0});
      write_base.keep_file_id = capture_new.related && context_in.have_write;
      write_base.related = capture_new.related;
    end
  end

  assign write_lane = write_base.base[1:0];
  assign write_match[2] = LINE_W'(write_base.base[HEADER_W-1:2]) == update_fields.line_minus[2];
  assign write_match[3] = LINE_W'(write_base.base[HEADER_W-1:2]) == update_fields.line_minus[3];
  assign offset_word = write_lane + 2'd1;
  assign persistent_word = write_lane + 2'd2;
  assign volatile_word = write_lane + 2'd3;
  assign length_here = write_match[2];
  assign offset_here = write_lane == 2'd3 ? write_match[3] : write_match[2];
  assign persistent_here = write_lane[1] ? write_match[3] : write_match[2];
  assign volatile_here = write_lane != 2'd0 ? write_match[3] : write_match[2];
  assign length_present = length_here ? update_present[write_lane][3:2] : 2'h0;
  assign offset_present = offset_here ? update_present[offset_word][1:0] : 2'h0;
  assign volatile_present = volatile_here ? update_present[volatile_word] : 8'h00;
  assign extent = length_here ? update_fields.extent_part[write_lane] : '0;
  assign end_sum = {1'b0, write_base.data_end} + {1'b0, extent};

  // an all-ones file id of a related write keeps the previous one, so its bytes are held back until a
  // byte that is not 0xff shows up, and the held bytes are then written as 0xff
  assign keep_middle = write_base.keep_file_id
                       && !(persistent_here && update_fields.not_ones[persistent_word]);
  assign keep_new = keep_middle && !(volatile_here && update_fields.not_ones[volatile_word]);
  assign volatile_write = fields_active && !keep_new ? volatile_present : 8'h00;
  assign volatile_fill = fields_active && keep_middle && !keep_new && volatile_here
                         ? update_fields.passed[volatile_word] : 8'h00;

  always_comb begin
    file_id_new = context_in.file_id;
    for (int b = 0; b < 8; b++) begin
      if (volatile_write[b]) begin
        file_id_new[8*b +: 8] = update_words[volatile_word][8*b +: 8];
      end else if (volatile_fill[b]) begin
        file_id_new[8*b +: 8] = 8'hff;
      end
    end
  end

  always_comb begin
    write_new = write_base;
    if (length_present[2]) begin
      write_new.data_offset[7:0] = update_words[write_lane][23:16];
    end
    if (length_present[3]) begin
      write_new.data_offset[15:8] = update_words[write_lane][31:24];
    end
    write_new.data_end = end_sum[MSG_W-1:0];
    write_new.bad = write_base.bad || end_sum[MSG_W]
                    || (length_here && update_fields.length_large[write_lane]);
    write_new.length_nonzero = write_base.length_nonzero
                               || (length_here && update_fields.upper_nonzero[write_lane]);
    if (offset_present[0]) begin
      write_new.file_offset[7:0] = update_words[offset_word][7:0];
    end
    if (offset_present[1]) begin
      write_new.file_offset[11:8] = update_words[offset_word][11:8];
    end
    write_new.keep_file_id = keep_new;
  end

  // write end, at header byte 95
  logic                        write_event;
  logic                        has_next;
  logic [MSG_W+1:0]            end_bound_here;
  logic                        within_message;
  logic [MSG_W+1:0]            next_gap;
  logic                        padded;
  logic                        write_ok;
  logic [MSG_W-1:0]            write_length;
  logic                        empty_write;

  assign write_event = fields_active && volatile_present[7];
  assign has_next = !context_in.chain_done;
  assign end_bound_here = length_here ? update_end_bound[write_lane] : (MSG_W + 2)'(update_line.msg_length);
  assign within_message = $signed((MSG_W + 2)'(write_base.data_end)) <= $signed(end_bound_here);
  assign next_gap = (MSG_W + 2)'({header, 3'h0}) - (MSG_W + 2)'(write_base.data_end) - (MSG_W + 2)'(extent);
  assign padded = next_gap < (MSG_W + 2)'(SMB2_MAX_PADDING + 1);
  assign write_ok = !write_new.bad && write_new.data_offset >= 16'(SMB2_WRITE_MIN_DATA_OFFSET)
                    && (has_next ? padded : within_message);
  assign write_length = write_new.data_end - MSG_W'({write_base.base, 3'h0}) - MSG_W'(write_new.data_offset);
  assign empty_write = write_event && write_ok && !write_new.length_nonzero;

  // write data lanes
  logic [MSG_W-1:0]            data_start;
  logic                        data_open;
  logic                        data_first;
  logic                        data_done;
  logic [31:0]                 after_start;
  logic [31:0]                 before_end;
  logic [31:0]                 data_mask;
  logic [11:0]                 file_base;

  assign data_start = MSG_W'({write_in.base, 3'h0}) + MSG_W'(write_in.data_offset);
  // with the header in lane 0 the length word and byte 95 share a line, and no data follows in it
  assign data_open = context_in.write_state == WRITE_DATA
                     || (write_event && write_ok && write_new.length_nonzero && !length_here);
  assign data_first = data_open && POSITION_W'(data_start) >= update_fields.part_start
                      && POSITION_W'(data_start) < update_fields.part_end;
  assign data_done = data_open && POSITION_W'(write_in.data_end) <= update_fields.part_end;

  always_comb begin
    if (update_line.line > LINE_W'(data_start[MSG_W-1:5])) begin
      after_start = '1;
    end else if (update_line.line == LINE_W'(data_start[MSG_W-1:5])) begin
      after_start = 32'hffffffff << data_start[4:0];
    end else begin
      after_start = '0;
    end
    if (update_line.line < LINE_W'(write_in.data_end[MSG_W-1:5])) begin
      before_end = '1;
    end else if (update_line.line == LINE_W'(write_in.data_end[MSG_W-1:5])) begin
      before_end = ~(32'hffffffff << write_in.data_end[4:0]);
    end else begin
      before_end = '0;
    end
  end

  assign data_mask = data_open ? update_line.mask & after_start & before_end : '0;

  // only the page offset of the file position is carried, so file_base bits 63:12 are zero
  assign file_base = write_in.file_offset - data_start[11:0] + {update_line.line[6:0], 5'h00};

  // next context
  logic [1:0]                  write_state_new;
  capture_t                    capture_out;
  context_t                    context_new;

  always_comb begin
    unique case (context_in.write_state)
      WRITE_NONE: write_state_new = write_opens ? WRITE_FIELDS : WRITE_NONE;
      WRITE_FIELDS: begin
        if (!write_event) begin
          write_state_new = WRITE_FIELDS;
        end else if (write_ok && write_new.length_nonzero && !data_done) begin
          write_state_new = WRITE_DATA;
        end else begin
          write_state_new = WRITE_NONE;
        end
      end
      WRITE_DATA: write_state_new = data_done ? WRITE_NONE : WRITE_DATA;
      default: write_state_new = WRITE_NONE;
    endcase
  end

  always_comb begin
    capture_out = capture_new;
    if (command_event) begin
      capture_out = '0;
      capture_out.next_header = capture_new.next_header;
    end
  end

  always_comb begin
    context_new = context_in;
    context_new.session_id = session_new;
    context_new.tree_id = tree_new;
    context_new.file_id = file_id_new;
    context_new.active = 1'b1;
    context_new.chain_done = context_in.chain_done || short_start || (command_event && command_last)
                             || (write_event && !write_ok);
    context_new.have_write = context_in.have_write || (write_event && write_ok);
    if (command_event) begin
      context_new.header = capture_new.next_header[HEADER_W-1:0];
    end
    context_new.write_state = write_state_new;
    if (write_state_new != WRITE_NONE) begin
      context_new.work = write_new;
    end else begin
      context_new.work = WORK_W'(capture_out);
    end
    if (message_end) begin
      context_new.reserved = '0;
      context_new.work = '0;
      context_new.header = '0;
      context_new.write_state = WRITE_NONE;
      context_new.have_write = 1'b0;
      context_new.chain_done = 1'b0;
      context_new.active = 1'b0;
    end
  end

  // walk record
  always_comb begin
    walk_next = '0;
    walk_next.conn = update_line.conn;
    walk_next.slot = update_line.slot;
    walk_next.file_base = 64'(file_base);
    walk_next.write_first = data_first || empty_write;
    walk_next.write_last = data_done || empty_write;
    walk_next.abort = update_line.abort;
    walk_next.mask = data_mask;
    walk_next.data = update_line.data;
    if (update_line.abort) begin
      walk_next.desc_valid[0] = update_line.error != 4'h0;
      walk_next.desc0 = error_descriptor(update_line.conn, update_line.error);
    end else if (short_start) begin
      walk_next.desc_valid = 2'b01;
      walk_next.desc0 = error_descriptor(update_line.conn, ERR_BAD_CHAIN);
    end else if (command_event && !write_opens) begin
      walk_next.desc_valid = {chain_bad || write_short, 1'b1};
      walk_next.desc0 = command_descriptor(update_line.conn, capture_new.command, capture_new.related,
                                           command_last, tree_new, session_new);
      walk_next.desc1 = error_descriptor(update_line.conn, chain_bad ? ERR_BAD_CHAIN : ERR_BAD_WRITE);
    end else if (write_event) begin
      walk_next.desc_valid = 2'b11;
      walk_next.desc0 = command_descriptor(update_line.conn, SMB2_WRITE[7:0], write_base.related,
                                           !write_ok || !has_next, tree_new, session_new);
      walk_next.desc1 = write_ok ? write_descriptor(update_line.conn, write_length, file_id_new)
                                 : error_descriptor(update_line.conn, ERR_BAD_WRITE);
    end
  end

  // eviction and memory ports
  logic                        lookup_live;
  logic [BUFFER_ENTRIES-1:0]   lookup_hit;
  logic                        lookup_cached;
  logic                        reading;
  logic                        sweep_write;
  logic                        evict;
  logic                        evict_direct;
  logic                        evict_buffer;
  logic [1:0]                  macro_read;
  logic [BUFFER_ENTRIES-1:0]   buffer_same;
  logic [BUFFER_ENTRIES-1:0]   buffer_free;
  logic [BUFFER_ENTRIES-1:0]   buffer_insert;
  logic [BUFFER_ENTRIES-1:0]   buffer_kill;
  logic [BUFFER_ENTRIES-1:0]   drain_candidate;
  logic [BUFFER_ENTRIES-1:0]   drain_select;
  logic [BUFFER_ENTRIES-1:0]   drain_done;
  logic                        drain;
  logic [SLOT_W-1:0]           drain_slot;
  context_t                    drain_context;

  // a slot still held in the live copy or in the buffer is taken from there, without a read
  assign lookup_live = live_valid && live_slot == lookup_line.slot;
  assign lookup_cached = lookup_live || |lookup_hit;
  assign reading = lookup_valid && lookup_load && !lookup_cached;
  assign sweep_write = sweep_active && !sweep_row[6];
  assign macro_read[0] = reading && !lookup_line.slot[0];
  assign macro_read[1] = reading && lookup_line.slot[0];
  assign evict = update_valid && update_load && live_valid;
  assign evict_direct = evict && !macro_read[live_slot[0]] && !sweep_write && !context_clear;
  assign evict_buffer = evict && !evict_direct;

  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      buffer_same[i] = buffer_valid[i] && buffer_slot[i] == live_slot;
      buffer_kill[i] = (context_clear && buffer_slot[i] == context_clear_slot) || (evict_direct && buffer_same[i]);
      lookup_hit[i] = buffer_valid[i] && buffer_slot[i] == lookup_line.slot;
      drain_candidate[i] = buffer_valid[i] && !macro_read[buffer_slot[i][0]];
    end
  end

  always_comb begin
    buffer_free = '0;
    for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
      if (!buffer_valid[i]) begin
        buffer_free = '0;
        buffer_free[i] = 1'b1;
      end
    end
    buffer_insert = '0;
    if (evict_buffer) begin
      buffer_insert = |buffer_same ? buffer_same : buffer_free;
    end
  end

  // the entry found by a lookup is drained, and read into the stash, in the same cycle
  always_comb begin
    drain_select = '0;
    for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
      if (drain_candidate[i]) begin
        drain_select = '0;
        drain_select[i] = 1'b1;
      end
    end
    if (lookup_valid && lookup_load && !lookup_live && |lookup_hit) begin
      drain_select = lookup_hit;
    end
    drain = |drain_select && !evict_direct && !sweep_write && !context_clear;
    drain_done = drain ? drain_select : '0;
    drain_slot = '0;
    drain_context = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (drain_select[i]) begin
        drain_slot = drain_slot | buffer_slot[i];
        drain_context = drain_context | buffer_context[i];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_enable[m] = 1'b0;
      ram_write[m] = 1'b0;
      ram_address[m] = '0;
      if (macro_read[m]) begin
        ram_enable[m] = 1'b1;
        ram_address[m] = lookup_line.slot[SLOT_W-1:1];
      end else if (sweep_write) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = sweep_row[5:0];
      end else if (context_clear && context_clear_slot[0] == m[0]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = context_clear_slot[SLOT_W-1:1];
      end else if (evict_direct && live_slot[0] == m[0]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = live_slot[SLOT_W-1:1];
      end else if (drain && drain_slot[0] == m[0]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = drain_slot[SLOT_W-1:1];
      end
    end
    if (sweep_write || context_clear) begin
      ram_write_data = '0;
    end else if (evict_direct) begin
      ram_write_data = live_context;
    end else begin
      ram_write_data = drain_context;
    end
  end

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_context_ram_0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(ram_write_data),
    .read_data (ram_read_data[0])
  );

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_context_ram_1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(ram_write_data),
    .read_data (ram_read_data[1])
  );

  // admission
  logic                        input_switch;
  logic [COUNT_W-1:0]          pending;

  assign input_switch = line_valid && (lookup_valid ? line.slot != lookup_line.slot
                                                    : !ahead_valid || line.slot != ahead_slot);

  always_comb begin
    pending = COUNT_W'(RESERVED_SWITCHES) + COUNT_W'(input_switch) + COUNT_W'(lookup_valid && lookup_load)
              + COUNT_W'(prepare_valid && prepare_load) + COUNT_W'(evict_buffer);
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      pending = pending + COUNT_W'(buffer_valid[i]);
    end
  end

  assign idle = !lookup_valid && !prepare_valid && !update_valid && !walk_valid && buffer_valid == '0;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      prepare_valid <= 1'b0;
      update_valid <= 1'b0;
      walk_valid <= 1'b0;
      ahead_valid <= 1'b0;
      live_valid <= 1'b0;
      buffer_valid <= '0;
      room <= 1'b0;
    end else begin
      lookup_valid <= line_valid;
      prepare_valid <= lookup_valid;
      update_valid <= prepare_valid;
      walk_valid <= update_valid;
      if (lookup_valid) begin
        ahead_valid <= 1'b1;
      end
      if (update_valid) begin
        live_valid <= 1'b1;
      end
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        buffer_valid[i] <= (buffer_valid[i] && !drain_done[i] && !buffer_kill[i]) || buffer_insert[i];
      end
      room <= pending <= COUNT_W'(BUFFER_ENTRIES);
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    if (line_valid) begin
      lookup_line <= line;
    end
    if (lookup_valid) begin
      ahead_slot <= lookup_line.slot;
      prepare_line <= lookup_line;
      prepare_load <= lookup_load;
      prepare_cached <= lookup_cached;
      prepare_fields <= lookup_fields;
    end
    if (lookup_valid && lookup_load && lookup_cached) begin
      stash_context <= lookup_live ? live_context : drain_context;
    end
    if (prepare_valid) begin
      update_line <= prepare_line;
      update_load <= prepare_load;
      update_fields <= prepare_fields;
      update_next_bound <= next_bound;
      update_end_bound <= end_bound;
    end
    if (prepare_valid && prepare_load) begin
      load_context <= load_next;
    end
    if (update_valid) begin
      walk <= walk_next;
      live_slot <= update_line.slot;
    end
    if (context_clear && live_slot == context_clear_slot) begin
      live_context <= '0;
    end else if (update_valid) begin
      live_context <= context_new;
    end
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (buffer_insert[i]) begin
        buffer_slot[i] <= live_slot;
        buffer_context[i] <= live_context;
      end
    end
  end

endmodule
