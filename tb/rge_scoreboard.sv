`timescale 1ns/1ps

package rge_scoreboard;

  import rge_model::*;

  function automatic string describe(bit [127:0] value);
    case (value[3:0])
      KIND_CMD: return $sformatf("CMD conn %0d command %0d related %0d last %0d tree %h session %h", value[11:4],
                                 value[19:12], value[20], value[21], value[63:32], value[127:64]);
      KIND_WRITE: return $sformatf("WRITE conn %0d length %0d file %h", value[11:4], value[32:12], value[127:64]);
      KIND_PAGE: return $sformatf("PAGE conn %0d buffer %h offset %0d bytes %0d last %0d aborted %0d", value[11:4],
                                  {value[51:12], 12'h000}, value[63:52], value[76:64], value[77], value[78]);
      KIND_ERROR: return $sformatf("ERROR conn %0d code %0d", value[11:4], value[15:12]);
      KIND_CONFIG: return $sformatf("CONFIG opcode %0d argument %0d refused %0d value %h", value[19:12],
                                    value[27:20], value[28], value[63:32]);
      default: return $sformatf("descriptor %h", value);
    endcase
  endfunction

  class rge_checker;
    rge_reference          model;
    descriptor_expectation expected[256][$];
    bit [127:0]            arrived[256][$];
    longint                arrived_count[256];
    longint                last_index[256];
    string                 failure;

    // posted buffers by host frame
    longint                buffer_index[longint];
    bit                    buffer_closed[longint];
    bit                    buffer_written[longint];
    longint                good_posted;
    longint                bad_posted;
    longint                bad_seen;
    longint                buffers_used;
    longint                highest_used;

    // host memory by 32-byte line
    bit [255:0]            line_data[longint];
    bit [31:0]             line_mask[longint];
    bit                    burst_open;
    longint                burst_frame;

    longint                descriptors_seen;
    longint                pages_checked;
    longint                payload_beats;
    longint                credits_seen;

    function new(rge_reference reference);
      model = reference;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 256; c++) begin
        expected[c].delete();
        arrived[c].delete();
        arrived_count[c] = 0;
        last_index[c] = -1;
      end
      buffer_index.delete();
      buffer_closed.delete();
      buffer_written.delete();
      line_data.delete();
      line_mask.delete();
      good_posted = 0;
      bad_posted = 0;
      bad_seen = 0;
      buffers_used = 0;
      highest_used = -1;
      burst_open = 0;
    endfunction

    function void fault(string text);
      if (failure == "")
        failure = text;
    endfunction

    function longint held();
      return good_posted - buffers_used;
    endfunction

    function void post(bit [63:0] address);
      longint frame = longint'(address[51:12]);
      if (address[11:0] != 0 || address[63:52] != 0) begin
        bad_posted++;
        return;
      end
      buffer_index[frame] = good_posted;
      buffer_closed[frame] = 0;
      good_posted++;
    endfunction

    function void payload(bit [255:0] data, bit [31:0] keep, bit [46:0] user, bit last);
      longint frame = longint'(user[46:7]);
      longint line = longint'(user);
      bit [255:0] content;
      payload_beats++;
      if (!buffer_index.exists(frame)) begin
        fault($sformatf("payload beat to host address %h outside every posted buffer", {user, 5'd0}));
        return;
      end
      if (buffer_closed[frame]) begin
        fault($sformatf("payload beat to host address %h after the PAGE descriptor of its buffer", {user, 5'd0}));
        return;
      end
      if (burst_open && frame != burst_frame)
        fault($sformatf("payload burst left buffer %h without pay_tlast", {burst_frame[39:0], 12'h000}));
      burst_open = !last;
      burst_frame = frame;
      buffer_written[frame] = 1;
      if (!line_mask.exists(line)) begin
        line_mask[line] = 0;
        line_data[line] = 0;
      end
      if ((line_mask[line] & keep) != 0)
        fault($sformatf("host line %h written twice in lanes %h", {user, 5'd0}, line_mask[line] & keep));
      content = line_data[line];
      for (int j = 0; j < 32; j++)
        if (keep[j])
          content[8*j +: 8] = data[8*j +: 8];
      line_data[line] = content;
      line_mask[line] = line_mask[line] | keep;
    endfunction

    function void descriptor(bit [127:0] value);
      int connection = value[11:4];
      descriptors_seen++;
      arrived_count[connection]++;

      if (connection == CONFIG_CONNECTION) begin
        descriptor_expectation expectation;
        bit [127:0] masked = value;
        if (value == error_value(CONFIG_CONNECTION, BAD_BUFFER)) begin
          bad_seen++;
          model.bad_buffers_seen = bad_seen;
          if (bad_seen > bad_posted)
            fault("BAD_BUFFER error without a bad buffer posted");
          return;
        end
        if (expected[connection].size() == 0) begin
          fault($sformatf("unexpected %s", describe(value)));
          return;
        end
        expectation = expected[connection].pop_front();
        if (expectation.errors_read) begin
          longint read = longint'(value[63:32]);
          masked[63:32] = 0;
          if (read < expectation.errors_low || read > expectation.errors_traffic + bad_posted)
            fault($sformatf("ERRORS read %0d, expected %0d to %0d", read, expectation.errors_low,
                            expectation.errors_traffic + bad_posted));
        end
        if (masked != expectation.value)
          fault($sformatf("%s, expected %s", describe(value), describe(expectation.value)));
        for (int c = 0; c < 255; c++)
          if (arrived_count[c] < expectation.barrier[c])
            fault($sformatf("%s ahead of %0d descriptors of connection %0d caused by earlier traffic",
                            describe(value), expectation.barrier[c] - arrived_count[c], c));
        return;
      end

      if (value[3:0] == KIND_PAGE) begin
        longint frame = longint'(value[51:12]);
        if (!buffer_index.exists(frame)) begin
          fault($sformatf("%s names a buffer never posted", describe(value)));
        end else if (buffer_closed[frame]) begin
          fault($sformatf("%s names a buffer already described", describe(value)));
        end else begin
          buffer_closed[frame] = 1;
          if (buffer_index[frame] <= last_index[connection])
            fault($sformatf("%s takes a buffer posted before the previous page of its connection",
                            describe(value)));
          last_index[connection] = buffer_index[frame];
          buffers_used++;
          if (buffer_index[frame] > highest_used)
            highest_used = buffer_index[frame];
        end
      end
      arrived[connection].push_back(value);
      match(connection);
    endfunction

    function void match(int connection);
      while (expected[connection].size() > 0 && arrived[connection].size() > 0) begin
        descriptor_expectation expectation = expected[connection].pop_front();
        bit [127:0] value = arrived[connection].pop_front();
        bit [127:0] masked = value;
        if (expectation.page != null)
          masked[51:12] = 0;
        if (masked != expectation.value)
          fault($sformatf("%s, expected %s", describe(value), describe(expectation.value)));
        else if (expectation.page != null)
          check_page(expectation.page, longint'(value[51:12]), value);
      end
    endfunction

    function void check_page(page_expectation page, longint frame, bit [127:0] value);
      int stop = page.offset + (page.aborted ? page.reachable : page.count);
      pages_checked++;
      for (int line = 0; line < 128; line++) begin
        longint address = (frame << 7) | line;
        bit [31:0] mask = 0;
        bit [255:0] data = 0;
        if (line_mask.exists(address)) begin
          mask = line_mask[address];
          data = line_data[address];
          line_mask.delete(address);
          line_data.delete(address);
        end
        if (mask == 0 && (page.aborted || line * 32 + 32 <= page.offset || line * 32 >= stop))
          continue;
        for (int j = 0; j < 32; j++) begin
          int offset = line * 32 + j;
          bit in_data = offset >= page.offset && offset < stop;
          if (mask[j] && !in_data) begin
            fault($sformatf("%s: byte %0d of the page written outside its data", describe(value), offset));
            return;
          end
          if (mask[j] && data[8*j +: 8] != page.data[offset - page.offset]) begin
            fault($sformatf("%s: byte %0d of the page is %h, expected %h", describe(value), offset, data[8*j +: 8],
                            page.data[offset - page.offset]));
            return;
          end
          if (!mask[j] && in_data && !page.aborted) begin
            fault($sformatf("%s: byte %0d of the page never written", describe(value), offset));
            return;
          end
        end
      end
    endfunction

    function void credit(bit [31:0] data, longint cycle);
      credits_seen++;
      if (data[15:8] != 8'd1)
        fault($sformatf("credit return %h returns %0d credits", data, data[15:8]));
      while (model.credits.size() > 0) begin
        credit_expectation expectation = model.credits[0];
        if (expectation.connection == data[7:0] && expectation.granted == data[31:16]) begin
          void'(model.credits.pop_front());
          model.credit_returned(expectation, cycle);
          return;
        end
        if (!expectation.optional) begin
          fault($sformatf("credit return conn %0d granted %h, expected conn %0d granted %h", data[7:0], data[31:16],
                          expectation.connection, expectation.granted));
          return;
        end
        void'(model.credits.pop_front());
      end
      fault($sformatf("unexpected credit return conn %0d granted %h", data[7:0], data[31:16]));
    endfunction

    function void pump();
      while (model.descriptors.size() > 0) begin
        descriptor_expectation expectation = model.descriptors.pop_front();
        expected[expectation.connection].push_back(expectation);
        if (expectation.connection != CONFIG_CONNECTION)
          match(expectation.connection);
      end
    endfunction

    function string waiting();
      for (int c = 0; c < 256; c++) begin
        if (expected[c].size() > 0)
          return $sformatf("%0d descriptors missing, first %s", expected[c].size(), describe(expected[c][0].value));
        if (arrived[c].size() > 0)
          return $sformatf("%0d descriptors unexpected, first %s", arrived[c].size(), describe(arrived[c][0]));
      end
      foreach (model.credits[i])
        if (!model.credits[i].optional)
          return $sformatf("credit return of connection %0d missing", model.credits[i].connection);
      if (bad_seen != bad_posted)
        return $sformatf("%0d BAD_BUFFER errors for %0d bad buffers", bad_seen, bad_posted);
      return "";
    endfunction

    function bit idle();
      pump();
      return waiting() == "";
    endfunction

    function void final_check();
      string left = waiting();
      if (left != "")
        fault(left);
      foreach (buffer_written[frame])
        if (!buffer_closed[frame])
          fault($sformatf("buffer %h written but never described", frame[39:0]));
      if (highest_used + 1 != buffers_used)
        fault($sformatf("%0d buffers described, but buffer %0d in posting order was used", buffers_used,
                        highest_used));
      if (model.busy())
        fault("stimulus left a message open");
    endfunction
  endclass

endpackage
