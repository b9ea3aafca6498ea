`timescale 1ns/1ps

package rge_model;

  typedef byte unsigned bytes_t[$];

  localparam longint MESSAGE_LIMIT = 1048576;
  localparam bit [31:0] ID_VALUE = 32'h5247_4531;
  localparam bit [7:0] CONFIG_CONNECTION = 8'd255;

  // descriptor kinds
  localparam bit [3:0] KIND_CMD    = 4'd1;
  localparam bit [3:0] KIND_WRITE  = 4'd2;
  localparam bit [3:0] KIND_PAGE   = 4'd3;
  localparam bit [3:0] KIND_ERROR  = 4'd4;
  localparam bit [3:0] KIND_CONFIG = 4'd5;

  // error codes
  localparam bit [3:0] NO_CREDIT     = 4'd1;
  localparam bit [3:0] BAD_OFFSET    = 4'd2;
  localparam bit [3:0] BAD_REMAINING = 4'd3;
  localparam bit [3:0] BAD_LENGTH    = 4'd4;
  localparam bit [3:0] BAD_CHAIN     = 4'd5;
  localparam bit [3:0] BAD_WRITE     = 4'd6;
  localparam bit [3:0] TOO_LONG      = 4'd7;
  localparam bit [3:0] BAD_BUFFER    = 4'd8;

  // configuration opcodes and registers
  localparam bit [7:0] OP_NOP       = 8'd0;
  localparam bit [7:0] OP_ENABLE    = 8'd1;
  localparam bit [7:0] OP_DISABLE   = 8'd2;
  localparam bit [7:0] OP_WRITE_REG = 8'd3;
  localparam bit [7:0] OP_READ_REG  = 8'd4;

  localparam bit [7:0] REG_ID      = 8'd0;
  localparam bit [7:0] REG_SCRATCH = 8'd1;
  localparam bit [7:0] REG_ERRORS  = 8'd2;
  localparam bit [7:0] REG_DROPS   = 8'd3;

  function automatic bit [127:0] field(ref bytes_t bytes, input longint at, input int size);
    bit [127:0] value = '0;
    for (int i = size - 1; i >= 0; i--)
      value = {value[119:0], bytes[at + i]};
    return value;
  endfunction

  function automatic bit [127:0] cmd_value(bit [7:0] connection, bit [7:0] command, bit related, bit last,
                                           bit [31:0] tree, bit [63:0] session);
    bit [127:0] value = '0;
    value[3:0] = KIND_CMD;
    value[11:4] = connection;
    value[19:12] = command;
    value[20] = related;
    value[21] = last;
    value[63:32] = tree;
    value[127:64] = session;
    return value;
  endfunction

  function automatic bit [127:0] write_value(bit [7:0] connection, bit [31:0] length, bit [63:0] volatile_id);
    bit [127:0] value = '0;
    value[3:0] = KIND_WRITE;
    value[11:4] = connection;
    value[32:12] = length[20:0];
    value[127:64] = volatile_id;
    return value;
  endfunction

  function automatic bit [127:0] page_value(bit [7:0] connection, int offset, int count, bit last, bit aborted);
    bit [127:0] value = '0;
    value[3:0] = KIND_PAGE;
    value[11:4] = connection;
    value[63:52] = offset[11:0];
    value[76:64] = count[12:0];
    value[77] = last;
    value[78] = aborted;
    return value;
  endfunction

  function automatic bit [127:0] error_value(bit [7:0] connection, bit [3:0] code);
    bit [127:0] value = '0;
    value[3:0] = KIND_ERROR;
    value[11:4] = connection;
    value[15:12] = code;
    return value;
  endfunction

  function automatic bit [127:0] config_value(bit [7:0] opcode, bit [7:0] argument, bit refused, bit [31:0] read);
    bit [127:0] value = '0;
    value[3:0] = KIND_CONFIG;
    value[11:4] = CONFIG_CONNECTION;
    value[19:12] = opcode;
    value[27:20] = argument;
    value[28] = refused;
    value[63:32] = read;
    return value;
  endfunction

  typedef enum {FRAGMENT_IGNORED, FRAGMENT_ACCEPTED} fragment_verdict;

  class page_expectation;
    int     offset;
    int     count;
    bit     aborted;
    int     reachable;
    bytes_t data;
  endclass

  class descriptor_expectation;
    bit [7:0]        connection;
    bit [127:0]      value;
    page_expectation page;
    int              barrier[];
    bit              errors_read;
    longint          errors_traffic;
    longint          errors_low;
  endclass

  class credit_expectation;
    bit [7:0]  connection;
    bit [15:0] granted;
    bit        optional;
    bit        stale;
    bit        transferred;
  endclass

  class connection_state;
    bit                enabled;
    bit                marked;
    int                slot;
    int                credit_low;
    int                credit_high;
    longint            pending_cycle[$];
    bit                pending_definite[$];
    credit_expectation outstanding[$];
    bit                in_message;
    longint            message_length;
    longint            remaining;
    bytes_t            message;
  endclass

  class walk_result;
    descriptor_expectation normal[$];
    descriptor_expectation open_page;
    string                 ambiguous;
  endclass

  class rge_reference;
    connection_state       connections[255];
    descriptor_expectation descriptors[$];
    credit_expectation     credits[$];
    int                    generated[256];
    string                 problems[$];
    bit [31:0]             scratch;
    longint                errors;
    longint                drops;
    longint                bad_buffers_seen;
    longint                fragments;
    fragment_verdict       verdict;
    longint                fragment_offset;
    longint                fragment_length;
    int                    config_done;

    function new();
      foreach (connections[c])
        connections[c] = new();
      reset();
    endfunction

    function void reset();
      foreach (connections[c]) begin
        connections[c].enabled = 0;
        connections[c].marked = 0;
        connections[c].slot = 0;
        connections[c].credit_low = 0;
        connections[c].credit_high = 0;
        connections[c].pending_cycle.delete();
        connections[c].pending_definite.delete();
        connections[c].outstanding.delete();
        connections[c].in_message = 0;
        connections[c].message.delete();
      end
      descriptors.delete();
      credits.delete();
      foreach (generated[c])
        generated[c] = 0;
      scratch = 0;
      errors = 0;
      drops = 0;
      bad_buffers_seen = 0;
      fragments = 0;
      verdict = FRAGMENT_IGNORED;
      config_done = 0;
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void emit(descriptor_expectation expectation);
      descriptors.push_back(expectation);
      generated[expectation.connection]++;
      if (expectation.value[3:0] == KIND_ERROR)
        errors++;
    endfunction

    function descriptor_expectation plain(bit [7:0] connection, bit [127:0] value);
      descriptor_expectation expectation = new();
      expectation.connection = connection;
      expectation.value = value;
      return expectation;
    endfunction

    function bit busy();
      foreach (connections[c])
        if (connections[c].in_message)
          return 1;
      return 0;
    endfunction

    // compound walk over delivered bytes
    function walk_result walk(bit [7:0] connection, ref bytes_t m, input longint length, input longint delivered,
                              input bit partial);
      walk_result result = new();
      longint header = 0;
      bit [31:0] tree_before = 0;
      bit [63:0] session_before = 0;
      bit [127:0] file_before = 0;
      bit file_seen = 0;

      if (!partial)
        delivered = length;

      if (length < 64) begin
        if (partial)
          result.ambiguous = "message under 64 bytes aborted";
        else
          result.normal.push_back(plain(connection, error_value(connection, BAD_CHAIN)));
        return result;
      end

      forever begin
        bit [15:0] command;
        bit [31:0] flags;
        bit [31:0] next;
        bit [31:0] tree;
        bit [63:0] session;
        bit related;
        bit [127:0] file_id;
        longint data_offset;
        longint write_length;
        longint file_offset;
        longint data_start;
        longint data_end;
        bit bad;

        if (delivered <= header)
          break;
        if (delivered < header + 64) begin
          result.ambiguous = $sformatf("abort inside the header at message offset %0d", header);
          break;
        end

        command = field(m, header + 12, 2);
        flags = field(m, header + 16, 4);
        next = field(m, header + 20, 4);
        tree = field(m, header + 36, 4);
        session = field(m, header + 40, 8);
        related = flags[2];
        if (related && header != 0) begin
          tree = tree_before;
          session = session_before;
        end

        if (next != 0 && (next % 8 != 0 || next < 72 || header + next + 64 > length)) begin
          result.normal.push_back(plain(connection, cmd_value(connection, command[7:0], related, 1, tree, session)));
          result.normal.push_back(plain(connection, error_value(connection, BAD_CHAIN)));
          break;
        end

        if (command == 16'd9) begin
          if (header + 96 > length) begin
            result.normal.push_back(plain(connection, cmd_value(connection, command[7:0], related, 1, tree, session)));
            result.normal.push_back(plain(connection, error_value(connection, BAD_WRITE)));
            break;
          end
          if (delivered < header + 96) begin
            result.ambiguous = $sformatf("abort inside the WRITE fields at message offset %0d", header);
            break;
          end

          data_offset = field(m, header + 66, 2);
          write_length = field(m, header + 68, 4);
          file_offset = field(m, header + 72, 8);
          file_id = field(m, header + 80, 16);
          data_start = header + data_offset;
          data_end = data_start + write_length;
          bad = data_offset < 112 || data_end > length;
          if (next != 0 && (data_end > header + next || header + next - data_end > 7))
            bad = 1;
          if (bad) begin
            result.normal.push_back(plain(connection, cmd_value(connection, command[7:0], related, 1, tree, session)));
            result.normal.push_back(plain(connection, error_value(connection, BAD_WRITE)));
            break;
          end

          if (related && file_id == '1)
            file_id = file_seen ? file_before : '1;
          file_before = file_id;
          file_seen = 1;
          result.normal.push_back(plain(connection, cmd_value(connection, command[7:0], related, next == 0, tree, session)));
          result.normal.push_back(plain(connection, write_value(connection, write_length, file_id[127:64])));

          if (write_length > 0) begin
            longint first_page = file_offset >> 12;
            longint last_page = (file_offset + write_length - 1) >> 12;
            if (partial && delivered <= data_start) begin
              result.ambiguous = $sformatf("abort before the data of the WRITE at message offset %0d", header);
              break;
            end
            for (longint page = first_page; page <= last_page; page++) begin
              longint first = page == first_page ? 0 : page * 4096 - file_offset;
              longint stop = (page + 1) * 4096 - file_offset;
              page_expectation expected = new();
              descriptor_expectation descriptor;
              if (stop > write_length)
                stop = write_length;
              expected.offset = page == first_page ? int'(file_offset % 4096) : 0;
              if (delivered >= data_start + stop) begin
                expected.count = int'(stop - first);
                expected.reachable = expected.count;
                for (longint k = first; k < stop; k++)
                  expected.data.push_back(m[data_start + k]);
                descriptor = plain(connection, page_value(connection, expected.offset, expected.count, page == last_page, 0));
                descriptor.page = expected;
                result.normal.push_back(descriptor);
              end else if (delivered > data_start + first) begin
                if (page == last_page)
                  result.ambiguous = "abort inside the last page of a WRITE";
                expected.aborted = 1;
                expected.count = 0;
                expected.reachable = int'(delivered - data_start - first);
                for (longint k = first; k < first + expected.reachable; k++)
                  expected.data.push_back(m[data_start + k]);
                descriptor = plain(connection, page_value(connection, expected.offset, 0, page == last_page, 1));
                descriptor.page = expected;
                result.open_page = descriptor;
                return result;
              end else begin
                result.ambiguous = "abort on a page boundary of a WRITE";
                return result;
              end
            end
          end
        end else begin
          result.normal.push_back(plain(connection, cmd_value(connection, command[7:0], related, next == 0, tree, session)));
        end

        tree_before = tree;
        session_before = session;
        if (next == 0)
          break;
        header += next;
      end
      return result;
    endfunction

    function bit same_walk(walk_result a, walk_result b);
      if (a.normal.size() != b.normal.size())
        return 0;
      foreach (a.normal[i])
        if (a.normal[i].value != b.normal[i].value)
          return 0;
      if ((a.open_page == null) != (b.open_page == null))
        return 0;
      if (a.open_page != null && a.open_page.value != b.open_page.value)
        return 0;
      return 1;
    endfunction

    // Bytes of a partial line may still wait for the next fragment when a message is aborted, so the
    // outcome is taken from both ends of that range and must agree.
    function void abort(bit [7:0] connection, longint low, longint high, bit report, bit [3:0] code);
      connection_state state = connections[connection];
      walk_result outcome = null;

      if (state.in_message) begin
        walk_result early = walk(connection, state.message, state.message_length, low, 1);
        outcome = walk(connection, state.message, state.message_length, high, 1);
        if (early.ambiguous != "" || outcome.ambiguous != "")
          problem($sformatf("connection %0d aborted at an open point: %s%s", connection, early.ambiguous,
                            outcome.ambiguous));
        else if (!same_walk(early, outcome))
          problem($sformatf("connection %0d aborted between %0d and %0d with two outcomes", connection, low, high));
        foreach (outcome.normal[i])
          emit(outcome.normal[i]);
      end

      if (report)
        emit(plain(connection, error_value(connection, code)));

      if (outcome != null && outcome.open_page != null)
        emit(outcome.open_page);

      state.in_message = 0;
      state.message.delete();
    endfunction

    function void mark(bit [7:0] connection, bit [3:0] code, longint low, longint high);
      abort(connection, low, high, 1, code);
      connections[connection].marked = 1;
    endfunction

    function void credit_returned(credit_expectation expectation, longint cycle);
      connection_state state = connections[expectation.connection];
      expectation.transferred = 1;
      state.pending_cycle.push_back(cycle);
      state.pending_definite.push_back(!expectation.stale);
    endfunction

    // 1 credit left, 0 none, -1 open
    function int credit_check(connection_state state, longint cycle);
      int index = 0;
      int possible = 0;
      int high;
      while (index < state.pending_cycle.size()) begin
        if (state.pending_cycle[index] + 8 <= cycle) begin
          if (state.credit_high < 255)
            state.credit_high++;
          if (state.pending_definite[index] && state.credit_low < 255)
            state.credit_low++;
          state.pending_cycle.delete(index);
          state.pending_definite.delete(index);
        end else begin
          if (state.pending_cycle[index] <= cycle)
            possible++;
          index++;
        end
      end
      high = state.credit_high + possible;
      if (state.credit_low > 0)
        return 1;
      if (high == 0)
        return 0;
      return -1;
    endfunction

    function credit_expectation return_credit(bit [7:0] connection, bit [15:0] granted, bit optional);
      credit_expectation expectation = new();
      expectation.connection = connection;
      expectation.granted = granted;
      expectation.optional = optional;
      credits.push_back(expectation);
      connections[connection].outstanding.push_back(expectation);
      return expectation;
    endfunction

    // Header checks act on the first beat and the length check on the last. Configuration commands
    // act beat by beat, because the block may execute a beat's commands before the next beat arrives.
    function void beat(bit [7:0] connection, ref bytes_t bytes, input bit first, input bit last,
                       input longint cycle);
      if (connection == CONFIG_CONNECTION) begin
        if (first)
          config_done = 0;
        configure(bytes, cycle);
      end else begin
        if (first)
          header(connection, bytes, cycle);
        if (last)
          fragment_end(connection, bytes);
      end
    endfunction

    function void header(bit [7:0] connection, ref bytes_t bytes, input longint first_cycle);
      connection_state state = connections[connection];
      bit [15:0] granted;
      longint remaining;
      longint prior;
      longint low;
      int credit;

      verdict = FRAGMENT_IGNORED;
      if (!state.enabled || state.marked) begin
        if (drops != 64'hFFFF_FFFF)
          drops++;
        return;
      end
      if (bytes.size() < 20) begin
        problem($sformatf("connection %0d sent a packet of %0d bytes", connection, bytes.size()));
        return;
      end

      granted = field(bytes, 2, 2);
      remaining = field(bytes, 8, 4);
      fragment_offset = field(bytes, 12, 4);
      fragment_length = field(bytes, 16, 4);
      prior = state.in_message ? state.message.size() : 0;
      low = (prior / 32) * 32;
      fragments++;

      credit = credit_check(state, first_cycle);
      if (credit < 0) begin
        problem($sformatf("connection %0d credit left open at cycle %0d", connection, first_cycle));
        return;
      end
      if (credit == 0) begin
        mark(connection, NO_CREDIT, low, prior);
        return;
      end
      state.credit_low--;
      state.credit_high--;
      if (state.credit_low < 0)
        problem($sformatf("connection %0d credit count below zero", connection));

      if (fragment_length == 0) begin
        void'(return_credit(connection, granted, 0));
        return;
      end
      if (fragment_offset % 8 != 0 || fragment_offset < 24 || fragment_offset > 248) begin
        void'(return_credit(connection, granted, 1));
        mark(connection, BAD_OFFSET, low, prior);
        return;
      end
      if (state.in_message && (fragment_length > state.remaining || remaining != state.remaining - fragment_length)) begin
        void'(return_credit(connection, granted, 1));
        mark(connection, BAD_REMAINING, low, prior);
        return;
      end
      if (!state.in_message && fragment_length + remaining > MESSAGE_LIMIT) begin
        void'(return_credit(connection, granted, 1));
        mark(connection, TOO_LONG, low, prior);
        return;
      end
      void'(return_credit(connection, granted, 0));

      if (!state.in_message) begin
        state.in_message = 1;
        state.message_length = fragment_length + remaining;
        state.remaining = fragment_length + remaining;
        state.message.delete();
      end
      verdict = FRAGMENT_ACCEPTED;
    endfunction

    function void fragment_end(bit [7:0] connection, ref bytes_t bytes);
      connection_state state = connections[connection];
      longint prior = state.message.size();
      longint present = bytes.size() - fragment_offset;

      if (verdict != FRAGMENT_ACCEPTED)
        return;
      if (present < 0)
        present = 0;
      if (present > fragment_length)
        present = fragment_length;
      for (longint i = 0; i < present; i++)
        state.message.push_back(bytes[fragment_offset + i]);

      if (bytes.size() != fragment_offset + fragment_length) begin
        mark(connection, BAD_LENGTH, (prior / 32) * 32, prior + present);
        return;
      end

      state.remaining -= fragment_length;
      if (state.remaining == 0) begin
        walk_result outcome = walk(connection, state.message, state.message_length, state.message_length, 0);
        foreach (outcome.normal[i])
          emit(outcome.normal[i]);
        state.in_message = 0;
        state.message.delete();
      end
    endfunction

    function void respond(bit [7:0] opcode, bit [7:0] argument, bit refused, bit [31:0] read, bit errors_read);
      descriptor_expectation expectation = plain(CONFIG_CONNECTION, config_value(opcode, argument, refused, read));
      expectation.barrier = new[255];
      foreach (expectation.barrier[c])
        expectation.barrier[c] = generated[c];
      expectation.errors_read = errors_read;
      expectation.errors_traffic = errors;
      expectation.errors_low = errors + bad_buffers_seen;
      if (errors_read && busy())
        problem("ERRORS read while a message is in progress");
      descriptors.push_back(expectation);
    endfunction

    function void disable_connection(bit [7:0] connection);
      connection_state state = connections[connection];
      if (state.in_message)
        abort(connection, (state.message.size() / 32) * 32, state.message.size(), 0, 4'd0);
      state.enabled = 0;
    endfunction

    function void enable_connection(bit [7:0] connection, int slot, int count, longint cycle);
      connection_state state = connections[connection];
      disable_connection(connection);
      state.enabled = 1;
      state.marked = 0;
      state.slot = slot;
      state.credit_low = count;
      state.credit_high = count;
      for (int i = state.pending_cycle.size() - 1; i >= 0; i--) begin
        if (state.pending_cycle[i] + 8 <= cycle) begin
          state.pending_cycle.delete(i);
          state.pending_definite.delete(i);
        end else begin
          state.pending_definite[i] = 0;
        end
      end
      foreach (state.outstanding[i]) begin
        if (!state.outstanding[i].transferred) begin
          state.outstanding[i].optional = 1;
          state.outstanding[i].stale = 1;
        end
      end
      state.outstanding.delete();
    endfunction

    function void configure(ref bytes_t bytes, input longint cycle);
      for (int at = config_done; at + 8 <= bytes.size(); at += 8) begin
        bit [63:0] command = field(bytes, at, 8);
        bit [7:0] opcode = command[7:0];
        bit [7:0] argument = command[15:8];
        config_done = at + 8;
        case (opcode)
          OP_NOP: ;
          OP_ENABLE: begin
            if (argument == CONFIG_CONNECTION) begin
              respond(opcode, argument, 1, 0, 0);
            end else begin
              enable_connection(argument, command[22:16], command[31:24], cycle);
              respond(opcode, argument, 0, 0, 0);
            end
          end
          OP_DISABLE: begin
            if (argument == CONFIG_CONNECTION) begin
              respond(opcode, argument, 1, 0, 0);
            end else begin
              disable_connection(argument);
              respond(opcode, argument, 0, 0, 0);
            end
          end
          OP_WRITE_REG: begin
            if (argument == REG_SCRATCH) begin
              scratch = command[63:32];
              respond(opcode, argument, 0, 0, 0);
            end else begin
              respond(opcode, argument, 1, 0, 0);
            end
          end
          OP_READ_REG: begin
            case (argument)
              REG_ID: respond(opcode, argument, 0, ID_VALUE, 0);
              REG_SCRATCH: respond(opcode, argument, 0, scratch, 0);
              REG_ERRORS: respond(opcode, argument, 0, 0, 1);
              REG_DROPS: respond(opcode, argument, 0, drops[31:0], 0);
              default: respond(opcode, argument, 1, 0, 0);
            endcase
          end
          default: respond(opcode, argument, 1, 0, 0);
        endcase
      end
    endfunction

  endclass

endpackage
