module rge_walker
  import rge_pkg::*;
#(parameter int RESIDUE_ENTRIES = 4) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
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
  // every line that leaves the line fifo after room was last computed high can be a slot change
  // whose eviction has to wait, and six entries are left for the traffic that room lets through
  localparam int RESERVED_SWITCHES = admitted_lines(RESIDUE_ENTRIES);
  localparam int BUFFER_ENTRIES = RESERVED_SWITCHES + 6;

  // copies of the buffer pick, one for each 32 bits of the selected context
  localparam int PICK_GROUPS = 8;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_FIELDS = 2'd1;
  localparam logic [1:0] WRITE_CHECK = 2'd2;
  localparam logic [1:0] WRITE_DATA = 2'd3;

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
    logic [1:0]          reserved;
    logic                write_dead;
    logic                capture_fresh;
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
    logic [3:0]               not_write;
    logic [3:0][HEADER_W-1:0] next_part;
    logic [3:0]               upper_nonzero;
    logic [3:0]               next_large;
    logic [3:0]               next_bad;
    logic [3:0][MSG_W-1:0]    extent_part;
    logic [3:0]               length_large;
    logic [3:0]               not_ones;
    logic [3:0][7:0]          passed;
    logic [3:1][LINE_W-1:0]   line_minus;
    logic [POSITION_W-1:0]    part_start;
    logic [POSITION_W-1:0]    part_end;
    logic [HEADER_W-1:0]      next_limit;
    logic                     short_chain;
    logic [HEADER_W-1:0]      write_limit;
    logic                     short_write;
  } prepared_t;

  typedef struct packed {
    logic                  short_start;
    logic                  command_emit;
    logic                  command_error;
    logic [3:0]            command_code;
    logic [7:0]            command;
    logic                  related;
    logic                  command_last;
    logic                  write_event;
    logic                  has_next;
    logic [HEADER_W-1:0]   header;
    write_t                write;
    logic [MSG_W-1:0]      data_start;
    logic                  data_open;
    logic                  data_done;
    logic [POSITION_W-1:0] part_start;
    logic [POSITION_W-1:0] part_end;
    logic [31:0]           tree_id;
    logic [63:0]           session_id;
    logic [63:0]           file_id;
  } finish_t;

  function automatic logic [BUFFER_ENTRIES-1:0] lowest(input logic [BUFFER_ENTRIES-1:0] entries);
    lowest = entries & (~entries + 1'b1);
  endfunction

  // a + 1 == b without a carry chain: a ^ b is a run of low ones and a holds the ones below its top
  function automatic logic follows(input logic [MSG_W-4:0] a, input logic [MSG_W-4:0] b);
    logic [MSG_W-4:0] flipped;
    flipped = a ^ b;
    follows = flipped[0] && ((flipped >> 1) & ~flipped) == '0 && (a & flipped) == (flipped >> 1);
  endfunction

  // at most `limit` of the flags are set, summed as a tree
  function automatic logic at_most(input logic [63:0] flags, input logic [6:0] limit);
    logic [31:0][1:0] pairs;
    logic [15:0][2:0] quads;
    logic [7:0][3:0]  octets;
    logic [3:0][4:0]  sixteens;
    logic [1:0][5:0]  halves;
    for (int k = 0; k < 32; k++) begin
      pairs[k] = 2'(flags[2*k]) + 2'(flags[2*k + 1]);
    end
    for (int k = 0; k < 16; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k + 1]);
    end
    for (int k = 0; k < 8; k++) begin
      octets[k] = 4'(quads[2*k]) + 4'(quads[2*k + 1]);
    end
    for (int k = 0; k < 4; k++) begin
      sixteens[k] = 5'(octets[2*k]) + 5'(octets[2*k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      halves[k] = 6'(sixteens[2*k]) + 6'(sixteens[2*k + 1]);
    end
    at_most = 7'(halves[0]) + 7'(halves[1]) <= limit;
  endfunction

  function automatic logic [4:0] lane_of(input logic [31:0] lanes);
    for (int k = 0; k < 5; k++) begin
      logic [31:0] pattern;
      for (int j = 0; j < 32; j++) begin
        pattern[j] = j[k];
      end
      lane_of[k] = |(lanes & pattern);
    end
  endfunction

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
  logic                        lookup_load;
  line_t                       lookup_line;
  logic                        prepare_valid;
  logic                        prepare_load;
  logic                        prepare_stashed;
  logic                        prepare_buffered;
  line_t                       prepare_line;
  prepared_t                   prepare_fields;
  context_t                    stash_context;
  logic                        update_valid;
  line_t                       update_line;
  prepared_t                   update_fields;
  logic [3:0][HEADER_W+1:0]    update_next_bound;
  logic                        finish_valid;
  line_t                       finish_line;
  finish_t                     finish;

  // live context, eviction and slot tracking
  logic                        ahead_valid;
  logic [SLOT_W-1:0]           ahead_slot;
  logic                        live_valid;
  logic [SLOT_W-1:0]           live_slot;
  context_t                    live_context;
  logic                        evict_valid;
  logic [SLOT_W-1:0]           evict_slot;
  context_t                    evict_context;

  // write buffer
  logic [BUFFER_ENTRIES-1:0]   buffer_valid;
  // packed, because synthesis cannot map a memory with a write clock per entry
  // verilator lint_off MULTIDRIVEN
  logic [BUFFER_ENTRIES-1:0][SLOT_W-1:0] buffer_slot;
  context_t [BUFFER_ENTRIES-1:0]         buffer_context;
  // verilator lint_on MULTIDRIVEN
  logic [BUFFER_ENTRIES-1:0]   buffer_pick;
  logic [PICK_GROUPS-1:0][BUFFER_ENTRIES-1:0] pick_group;
  logic [SLOT_W-1:0]           pick_slot;
  context_t                    pick_context;
  logic [SLOT_W-1:0]           pick_slot_next;

  // context memories
  logic [1:0]                  ram_enable;
  logic [1:0]                  ram_write;
  logic [1:0][5:0]             ram_address;
  logic [255:0]                ram_write_data;
  logic [255:0]                ram_read_data [2];

  // lookup: context read and field decode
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

  // first and last lane of the line, as one-hot masks and then encoded
  logic [31:0]                 mask_reversed;
  logic [31:0]                 last_reversed;
  logic [31:0]                 last_hot;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      mask_reversed[j] = lookup_line.mask[31 - j];
    end
    last_reversed = mask_reversed & (~mask_reversed + 1'b1);
    for (int j = 0; j < 32; j++) begin
      last_hot[j] = last_reversed[31 - j];
    end
    first_lane = lane_of(lookup_line.mask & (~lookup_line.mask + 1'b1));
    last_lane = lane_of(last_hot);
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

  // prepare: bounds and the context of a new slot
  logic [3:0][HEADER_W+1:0]    next_bound;
  logic                        evict_hit;
  context_t                    load_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_bound[c] = (HEADER_W + 2)'(prepare_fields.next_limit)
                      - (HEADER_W + 2)'(prepare_fields.next_part[c]);
    end
  end

  // Slot X, then Y, then X again: the first X is evicted only when Y loads, one cycle after the second X
  // looked up, so the evicted copy is checked again here and wins over the lookup.
  assign evict_hit = evict_valid && evict_slot == prepare_line.slot;

  always_comb begin
    if (evict_hit) begin
      load_next = evict_context;
    end else if (prepare_stashed) begin
      load_next = stash_context;
    end else if (prepare_buffered) begin
      load_next = pick_context;
    end else begin
      load_next = ram_read_data[prepare_line.slot[0]];
    end
  end

  // update: the live context always belongs to the line in this stage
  context_t                    context_in;
  capture_t                    capture_in;
  write_t                      write_in;
  logic [3:0][63:0]            update_words;
  logic [3:0][7:0]             update_present;

  assign context_in = live_context;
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
  logic [2:0] unused_flags;
  assign unused_flags = {update_line.msg_first, finish_line.msg_first, finish_line.msg_last};

  // header words present in this line
  logic [HEADER_W-1:0]         header;
  logic [1:0]                  header_lane;
  logic [3:0]                  header_match;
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
  for (genvar d = 1; d < 4; d++) begin : g_header_match
    assign header_match[d] = LINE_W'(header[HEADER_W-1:2]) == update_fields.line_minus[d];
  end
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
  capture_t                    capture_base;
  capture_t                    capture_new;
  logic [HEADER_W-1:0]         next_part;
  logic                        placed_word;
  logic                        placed_limit;
  logic                        placed;

  assign next_part = flags_here ? update_fields.next_part[flags_word] : '0;
  assign placed_word = $signed((HEADER_W + 3)'(capture_base.next_header))
                       <= $signed((HEADER_W + 3)'(signed'(update_next_bound[flags_word])));
  assign placed_limit = capture_base.next_header <= (HEADER_W + 1)'(update_fields.next_limit);
  assign placed = flags_here ? placed_word : placed_limit;

  always_comb begin
    capture_base = capture_in;
    if (context_in.capture_fresh) begin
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
  logic [3:2]                  base_match;
  logic [3:2]                  write_match;
  logic [1:0]                  write_lane;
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
  logic [MSG_W-1:0]            extent_open;
  logic [MSG_W-1:0]            extent_held;
  logic [MSG_W:0]              end_open;
  logic [MSG_W:0]              end_held;
  logic [MSG_W:0]              end_sum;
  logic                        keep_middle;
  logic                        keep_new;
  logic [7:0]                  volatile_write;
  logic [7:0]                  volatile_fill;
  logic [63:0]                 file_id_new;

  assign opening = context_in.write_state == WRITE_NONE;
  assign fields_active = context_in.write_state == WRITE_FIELDS && !context_in.write_dead;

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

  assign base_match[2] = LINE_W'(write_in.base[HEADER_W-1:2]) == update_fields.line_minus[2];
  assign base_match[3] = LINE_W'(write_in.base[HEADER_W-1:2]) == update_fields.line_minus[3];
  assign write_match = opening ? header_match[3:2] : base_match;
  assign write_lane = write_base.base[1:0];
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

  // the data end of an opening write and of a held one are summed apart, and selected late
  assign extent_open = header_match[2] ? update_fields.extent_part[header_lane] : '0;
  assign extent_held = base_match[2] ? update_fields.extent_part[write_in.base[1:0]] : '0;
  assign end_open = (MSG_W + 1)'({header, 3'h0}) + (MSG_W + 1)'(extent_open);
  assign end_held = {1'b0, write_in.data_end} + {1'b0, extent_held};
  assign end_sum = opening ? end_open : end_held;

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

  // write checks, from the stored fields only
  logic                        write_event;
  logic                        has_next;
  logic                        padded;
  logic                        write_ok;
  logic                        deciding;
  logic                        check_failed;

  assign write_event = fields_active && volatile_present[7];
  assign has_next = !context_in.chain_done;

  // the next header must be the data end rounded up to 8 bytes, which covers both the overlap and the
  // padding bound
  assign padded = write_in.data_end[2:0] == 3'h0 ? write_in.data_end[MSG_W-1:3] == (MSG_W - 3)'(header)
                                                 : follows(write_in.data_end[MSG_W-1:3], (MSG_W - 3)'(header));
  assign write_ok = !write_in.bad && write_in.data_offset >= 16'(SMB2_WRITE_MIN_DATA_OFFSET)
                    && (has_next ? padded : write_in.data_end <= update_line.msg_length);

  // With the header in lane 0 the length word and byte 95 share a line. The check is then made on the
  // next line of the slot, which cannot carry write data before it.
  assign deciding = (write_event && !length_here) || context_in.write_state == WRITE_CHECK;
  assign check_failed = deciding && !write_ok;

  // write data
  logic                        data_open;
  logic                        data_past;
  logic                        data_done;

  assign data_open = context_in.write_state == WRITE_DATA || (deciding && write_ok && write_in.length_nonzero);
  assign data_past = POSITION_W'(write_in.data_end) <= update_fields.part_end;
  assign data_done = data_open && data_past;

  // next context
  logic [1:0]                  write_state_new;
  logic                        keep_write;
  capture_t                    capture_out;
  context_t                    context_new;

  // the write checks come last, so the state for a passed check is prepared without them
  logic [1:0]                  passed_state;
  logic [1:0]                  held_state;

  assign passed_state = write_in.length_nonzero && !data_past ? WRITE_DATA : WRITE_NONE;

  always_comb begin
    unique case (context_in.write_state)
      WRITE_NONE: held_state = command_event && is_write ? WRITE_FIELDS : WRITE_NONE;
      WRITE_FIELDS: held_state = write_event ? WRITE_CHECK : WRITE_FIELDS;
      WRITE_CHECK: held_state = WRITE_CHECK;
      default: held_state = data_past ? WRITE_NONE : WRITE_DATA;
    endcase
    if (!deciding) begin
      write_state_new = held_state;
    end else begin
      write_state_new = write_ok ? passed_state : WRITE_NONE;
    end
  end

  // the work bits hold write fields until the data ends, chosen without waiting for the write checks
  always_comb begin
    unique case (context_in.write_state)
      WRITE_NONE: keep_write = command_event && is_write;
      WRITE_FIELDS: keep_write = 1'b1;
      WRITE_CHECK: keep_write = write_in.length_nonzero;
      default: keep_write = !data_past;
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
                             || check_failed;
    context_new.have_write = context_in.have_write || (deciding && write_ok);
    if (command_event) begin
      context_new.header = capture_new.next_header[HEADER_W-1:0];
    end
    context_new.write_state = write_state_new;
    context_new.write_dead = context_in.write_dead || (command_event && is_write && !write_opens);
    context_new.capture_fresh = keep_write;
    context_new.work = keep_write ? write_new : WORK_W'(capture_out);
    if (message_end) begin
      context_new.reserved = '0;
      context_new.write_dead = 1'b0;
      context_new.capture_fresh = 1'b0;
      context_new.work = '0;
      context_new.header = '0;
      context_new.write_state = WRITE_NONE;
      context_new.have_write = 1'b0;
      context_new.chain_done = 1'b0;
      context_new.active = 1'b0;
    end
  end

  // the updated context enters the live register through the last mux
  logic                        live_load;
  logic                        live_clear;
  logic                        live_update;
  context_t                    live_loaded;

  assign live_load = prepare_valid && prepare_load;
  assign live_clear = context_clear && live_slot == context_clear_slot;
  assign live_update = update_valid && !live_load && !live_clear;

  assign live_loaded = live_clear ? '0 : load_next;

  // events handed to the finish stage
  finish_t                     finish_next;

  always_comb begin
    finish_next.short_start = short_start;
    finish_next.command_emit = command_event && !write_opens && !check_failed;
    finish_next.command_error = chain_bad || write_short;
    finish_next.command_code = chain_bad ? ERR_BAD_CHAIN : ERR_BAD_WRITE;
    finish_next.command = capture_new.command;
    finish_next.related = capture_new.related;
    finish_next.command_last = command_last;
    finish_next.write_event = write_event;
    finish_next.has_next = has_next;
    finish_next.header = header;
    finish_next.write = write_new;
    finish_next.data_start = MSG_W'({write_new.base, 3'h0}) + MSG_W'(write_new.data_offset);
    finish_next.data_open = data_open;
    finish_next.data_done = data_done;
    finish_next.part_start = update_fields.part_start;
    finish_next.part_end = update_fields.part_end;
    finish_next.tree_id = tree_new;
    finish_next.session_id = session_new;
    finish_next.file_id = file_id_new;
  end

  // finish: descriptors, lanes and file position
  logic [MSG_W-1:0]            finish_start;
  logic                        finish_padded;
  logic                        finish_ok;
  logic [MSG_W-1:0]            write_length;
  logic                        empty_write;
  logic                        data_first;
  logic [31:0]                 after_start;
  logic [31:0]                 before_end;
  logic [11:0]                 file_base;
  walk_t                       walk_next;

  assign finish_start = finish.data_start;
  assign finish_padded = finish.write.data_end[2:0] == 3'h0
                         ? finish.write.data_end[MSG_W-1:3] == (MSG_W - 3)'(finish.header)
                         : follows(finish.write.data_end[MSG_W-1:3], (MSG_W - 3)'(finish.header));
  assign finish_ok = !finish.write.bad && finish.write.data_offset >= 16'(SMB2_WRITE_MIN_DATA_OFFSET)
                     && (finish.has_next ? finish_padded : finish.write.data_end <= finish_line.msg_length);
  assign write_length = finish.write.data_end - finish_start;
  assign empty_write = finish.write_event && finish_ok && !finish.write.length_nonzero;
  assign data_first = finish.data_open && POSITION_W'(finish_start) >= finish.part_start
                      && POSITION_W'(finish_start) < finish.part_end;

  always_comb begin
    if (finish_line.line > LINE_W'(finish_start[MSG_W-1:5])) begin
      after_start = '1;
    end else if (finish_line.line == LINE_W'(finish_start[MSG_W-1:5])) begin
      after_start = 32'hffffffff << finish_start[4:0];
    end else begin
      after_start = '0;
    end
    if (finish_line.line < LINE_W'(finish.write.data_end[MSG_W-1:5])) begin
      before_end = '1;
    end else if (finish_line.line == LINE_W'(finish.write.data_end[MSG_W-1:5])) begin
      before_end = ~(32'hffffffff << finish.write.data_end[4:0]);
    end else begin
      before_end = '0;
    end
  end

  // only the page offset of the file position is carried, so file_base bits 63:12 are zero
  assign file_base = finish.write.file_offset - finish_start[11:0] + {finish_line.line[6:0], 5'h00};

  always_comb begin
    walk_next = '0;
    walk_next.conn = finish_line.conn;
    walk_next.slot = finish_line.slot;
    walk_next.file_base = 64'(file_base);
    walk_next.write_first = data_first || empty_write;
    walk_next.write_last = finish.data_done || empty_write;
    walk_next.abort = finish_line.abort;
    walk_next.mask = finish.data_open ? finish_line.mask & after_start & before_end : '0;
    walk_next.data = finish_line.data;
    if (finish_line.abort) begin
      walk_next.desc_valid[0] = finish_line.error != 4'h0;
      walk_next.desc0 = error_descriptor(finish_line.conn, finish_line.error);
    end else if (finish.short_start) begin
      walk_next.desc_valid = 2'b01;
      walk_next.desc0 = error_descriptor(finish_line.conn, ERR_BAD_CHAIN);
    end else if (finish.command_emit) begin
      walk_next.desc_valid = {finish.command_error, 1'b1};
      walk_next.desc0 = command_descriptor(finish_line.conn, finish.command, finish.related,
                                           finish.command_last, finish.tree_id, finish.session_id);
      walk_next.desc1 = error_descriptor(finish_line.conn, finish.command_code);
    end else if (finish.write_event) begin
      walk_next.desc_valid = 2'b11;
      walk_next.desc0 = command_descriptor(finish_line.conn, SMB2_WRITE[7:0], finish.write.related,
                                           !finish_ok || !finish.has_next, finish.tree_id, finish.session_id);
      walk_next.desc1 = finish_ok ? write_descriptor(finish_line.conn, write_length, finish.file_id)
                                  : error_descriptor(finish_line.conn, ERR_BAD_WRITE);
    end
  end

  // lookup hits, eviction and memory ports
  logic                        input_switch;
  logic                        lookup_evicted;
  logic [BUFFER_ENTRIES-1:0]   lookup_hit;
  logic                        lookup_cached;
  logic                        reading;
  logic                        sweep_write;
  logic [1:0]                  macro_read;
  logic [1:0]                  macro_busy;
  logic                        evicting;
  logic                        evict_direct;
  logic                        evict_buffer;
  logic [BUFFER_ENTRIES-1:0]   buffer_same;
  logic [BUFFER_ENTRIES-1:0]   buffer_free;
  logic [BUFFER_ENTRIES-1:0]   buffer_insert;
  logic [BUFFER_ENTRIES-1:0]   buffer_kill;
  logic [BUFFER_ENTRIES-1:0]   buffer_other;
  logic [BUFFER_ENTRIES-1:0]   buffer_away;
  logic [BUFFER_ENTRIES-1:0]   pick_next;
  logic [BUFFER_ENTRIES-1:0]   drain_done;
  logic                        drain;

  assign input_switch = line_valid && (lookup_valid ? line.slot != lookup_line.slot
                                                    : !ahead_valid || line.slot != ahead_slot);

  // a slot still held in the evicted copy or in the buffer is taken from there, without a read
  assign lookup_evicted = evict_valid && evict_slot == lookup_line.slot;
  assign lookup_cached = lookup_evicted || |lookup_hit;
  assign reading = lookup_valid && lookup_load && !lookup_cached;
  assign sweep_write = sweep_active && !sweep_row[6];
  assign macro_read[0] = reading && !lookup_line.slot[0];
  assign macro_read[1] = reading && lookup_line.slot[0];

  // writes give way to any lookup that may read, found in the buffer or not, to keep hits off this path
  assign macro_busy[0] = lookup_valid && lookup_load && !lookup_line.slot[0];
  assign macro_busy[1] = lookup_valid && lookup_load && lookup_line.slot[0];
  assign evicting = prepare_valid && prepare_load && live_valid;
  assign evict_direct = evict_valid && !macro_busy[evict_slot[0]] && !sweep_write && !context_clear;
  assign evict_buffer = evict_valid && !evict_direct && !(context_clear && evict_slot == context_clear_slot);

  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      buffer_same[i] = buffer_valid[i] && buffer_slot[i] == evict_slot;
      buffer_kill[i] = (context_clear && buffer_slot[i] == context_clear_slot) || (evict_valid && buffer_same[i]);
      lookup_hit[i] = buffer_valid[i] && buffer_slot[i] == lookup_line.slot;
    end
  end

  // The evicted copy is always written into the first free entry, and only its valid bit waits for the
  // port decision. An older entry of the same slot is dropped instead of overwritten.
  assign buffer_free = lowest(~buffer_valid);
  assign buffer_insert = evict_buffer ? buffer_free : '0;

  // One entry is picked a cycle ahead, so that the drain and the forward to the prepare stage both come
  // from a registered select. An entry found by a lookup is picked for the next cycle. Otherwise another
  // entry is picked, one whose macro the next line will not read first, and the current pick is kept
  // only when nothing else is waiting.
  // a generate loop, because 256 times 32 iterations of a procedural loop exceed the unroll limit
  // of read_slang
  for (genvar b = 0; b < 256; b++) begin : g_pick
    logic [BUFFER_ENTRIES-1:0] column;

    for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
      assign column[i] = pick_group[b / (256 / PICK_GROUPS)][i] && buffer_context[i][b];
    end

    assign pick_context[b] = |column;
  end

  // The select of the context mux is registered once for each group of its data bits, so that no
  // select net fans out to the whole width. keep stops synthesis from merging the copies again.
  (* keep *)
  always_ff @(posedge clk) begin
    pick_group <= {PICK_GROUPS{pick_next}};
  end

  always_comb begin
    drain = |(buffer_pick & buffer_valid) && !macro_busy[pick_slot[0]] && !evict_direct && !sweep_write
            && !context_clear;
    drain_done = drain ? buffer_pick : '0;
    buffer_other = buffer_valid & ~buffer_pick;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      buffer_away[i] = buffer_other[i] && !(input_switch && buffer_slot[i][0] == line.slot[0]);
    end
    if (lookup_valid && lookup_load && !lookup_evicted && |lookup_hit) begin
      pick_next = lookup_hit;
    end else if (|buffer_away) begin
      pick_next = lowest(buffer_away);
    end else if (|buffer_other) begin
      pick_next = lowest(buffer_other);
    end else begin
      pick_next = buffer_pick & buffer_valid;
    end
    for (int b = 0; b < SLOT_W; b++) begin
      logic [BUFFER_ENTRIES-1:0] column;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        column[i] = pick_next[i] && buffer_slot[i][b];
      end
      pick_slot_next[b] = |column;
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
      end else if (evict_direct && evict_slot[0] == m[0]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = evict_slot[SLOT_W-1:1];
      end else if (drain && pick_slot[0] == m[0]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_address[m] = pick_slot[SLOT_W-1:1];
      end
    end
    if (sweep_write || context_clear) begin
      ram_write_data = '0;
    end else if (evict_direct) begin
      ram_write_data = evict_context;
    end else begin
      ram_write_data = pick_context;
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
  logic [63:0]                 occupied;
  logic                        room_next;

  // the incoming line arrives late, so it only selects between two counts
  assign occupied = 64'({buffer_valid, evict_valid, lookup_valid && lookup_load, prepare_valid && prepare_load});
  assign room_next = input_switch ? at_most(occupied, 7'(BUFFER_ENTRIES - RESERVED_SWITCHES - 1))
                                  : at_most(occupied, 7'(BUFFER_ENTRIES - RESERVED_SWITCHES));

  assign idle = !lookup_valid && !prepare_valid && !update_valid && !finish_valid && !walk_valid
                && !evict_valid && buffer_valid == '0;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      prepare_valid <= 1'b0;
      update_valid <= 1'b0;
      finish_valid <= 1'b0;
      walk_valid <= 1'b0;
      ahead_valid <= 1'b0;
      live_valid <= 1'b0;
      evict_valid <= 1'b0;
      buffer_valid <= '0;
      buffer_pick <= '0;
      pick_slot <= '0;
      room <= 1'b0;
    end else begin
      lookup_valid <= line_valid;
      prepare_valid <= lookup_valid;
      update_valid <= prepare_valid;
      finish_valid <= update_valid;
      walk_valid <= finish_valid;
      if (lookup_valid) begin
        ahead_valid <= 1'b1;
      end
      if (prepare_valid && prepare_load) begin
        live_valid <= 1'b1;
      end
      evict_valid <= evicting;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        buffer_valid[i] <= (buffer_valid[i] && !drain_done[i] && !buffer_kill[i]) || buffer_insert[i];
      end
      buffer_pick <= pick_next;
      pick_slot <= pick_slot_next;
      room <= room_next;
    end
  end

  // data registers
  logic lookup_clk;
  logic prepare_clk;
  logic stash_clk;
  logic update_clk;
  logic finish_clk;
  logic walk_clk;
  logic evict_clk;
  logic live_clk;

  rge_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (line_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_line <= line;
    lookup_load <= input_switch;
  end

  rge_clock_gate u_prepare_gate (
    .clk        (clk),
    .enable     (lookup_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    ahead_slot <= lookup_line.slot;
    prepare_line <= lookup_line;
    prepare_load <= lookup_load;
    prepare_stashed <= lookup_evicted;
    prepare_buffered <= !lookup_evicted && |lookup_hit;
    prepare_fields <= lookup_fields;
  end

  rge_clock_gate u_stash_gate (
    .clk        (clk),
    .enable     ((lookup_valid && lookup_load && lookup_evicted) || rst),
    .test_enable(test_enable),
    .gated_clk  (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    stash_context <= evict_context;
  end

  rge_clock_gate u_update_gate (
    .clk        (clk),
    .enable     (prepare_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_line <= prepare_line;
    update_fields <= prepare_fields;
    update_next_bound <= next_bound;
  end

  rge_clock_gate u_finish_gate (
    .clk        (clk),
    .enable     (update_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_line <= update_line;
    finish <= finish_next;
  end

  rge_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (finish_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk <= walk_next;
  end

  rge_clock_gate u_evict_gate (
    .clk        (clk),
    .enable     (evicting || rst),
    .test_enable(test_enable),
    .gated_clk  (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_slot <= live_slot;
    evict_context <= update_valid ? context_new : live_context;
  end

  rge_clock_gate u_live_gate (
    .clk        (clk),
    .enable     (live_update || live_load || live_clear || rst),
    .test_enable(test_enable),
    .gated_clk  (live_clk)
  );

  // With the gate opened by rst alone the register takes load_next instead of holding, so that
  // synthesis finds no enable left behind the gate.
  always_ff @(posedge live_clk) begin
    live_context <= live_update ? context_new : live_loaded;
  end

  // seven flops, too few for a gate of their own
  always_ff @(posedge clk) begin
    if (prepare_valid && prepare_load) begin
      live_slot <= prepare_line.slot;
    end
  end

  // write buffer entries
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_buffer
    logic buffer_clk;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     ((evict_valid && buffer_free[i]) || rst),
      .test_enable(test_enable),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_slot[i] <= evict_slot;
      buffer_context[i] <= evict_context;
    end
  end

endmodule
