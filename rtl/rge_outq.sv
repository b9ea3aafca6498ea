module rge_outq
  import rge_pkg::*;
#(parameter int RESIDUE_ENTRIES = 4) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [1:0]   host_line_valid,
  input  host_line_t   host_line_0,
  input  host_line_t   host_line_1,
  input  logic [3:0]   desc_valid,
  input  logic [127:0] desc_0,
  input  logic [127:0] desc_1,
  input  logic [127:0] desc_2,
  input  logic [127:0] desc_3,
  input  logic         response_valid,
  input  logic [127:0] response,
  input  logic         bad_buffer,

  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic [46:0]  pay_tuser,
  output logic         pay_tlast,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  input  logic         desc_tready,

  output logic         room,
  output logic         bad_room,
  output logic [1:0]   error_count
);

  localparam int STAGE_LINES = 256;
  // the front fifo drains one descriptor a cycle, so room holds while any n consecutive cycles
  // bring at most n + 4
  localparam int FRONT_ROOM = 5;
  localparam int QUEUE_DEPTH = 128;
  localparam int PAY_CREDITS = 5;
  // a queue read gets its credit back five cycles later, after the held entry, desc_tvalid and the
  // registered desc_ready, so more than five entries are needed for one descriptor a cycle
  localparam int HELD_DEPTH = 8;
  localparam int COUNT_W = 24;
  localparam int BEAT_W = 1 + 47 + 32 + 256;
  localparam int GROUP_W = 32;
  localparam int GROUPS = (BEAT_W + GROUP_W - 1) / GROUP_W;
  localparam int SOURCES = PAY_CREDITS + 1;
  localparam int FROM_PENDING = PAY_CREDITS;
  // records that can still reach the splitter after room falls: two lines a beat over reassembly
  // and the 3 beats of admission slack, the line fifo and one line more, the walker and the splitter
  localparam int RECORDS_IN_FLIGHT = 2 * (REASSEMBLY_DEPTH + 3) + line_fifo_depth(RESIDUE_ENTRIES) + 1
                                     + WALKER_DEPTH + SPLITTER_DEPTH;
  // two host lines a record, each of which can also start a run. The run table holds 42 waiting runs
  // above its reserve at every size (128 entries at the default).
  localparam int LINE_RESERVE = 2 * RECORDS_IN_FLIGHT + 2;
  localparam int RUN_RESERVE = 2 * RECORDS_IN_FLIGHT + 2;
  localparam int RUN_ENTRIES = 42 + RUN_RESERVE;
  localparam int RUN_W = $clog2(RUN_ENTRIES);
  // four descriptors a cycle for every cycle in which records can still arrive, four
  // configuration responses and two bad buffer errors inserted while room is registered.
  localparam int ADMITTED_LINES = admitted_lines(RESIDUE_ENTRIES);
  localparam int DESC_RESERVE = 4 * (ADMITTED_LINES + 1 + WALKER_DEPTH + SPLITTER_DEPTH) + 4 + 2;
  // the front fifo takes four descriptors a cycle and writes one to the queue, so it grows by three
  // at most, until the last line to leave the line fifo after room was last computed high has passed
  // the walker input register, the walker and the splitter. With the queue it also holds 90 waiting
  // descriptors above the reserve of the two at every size. It is rounded up to a multiple of four.
  localparam int FRONT_RESERVE = 3 * (ADMITTED_LINES + 1 + WALKER_DEPTH + SPLITTER_DEPTH);
  localparam int FRONT_DEPTH = ((FRONT_ROOM + FRONT_RESERVE > DESC_RESERVE + 90 - QUEUE_DEPTH
                                 ? FRONT_ROOM + FRONT_RESERVE : DESC_RESERVE + 90 - QUEUE_DEPTH) + 3) / 4 * 4;
  localparam int FRONT_W = $clog2(FRONT_DEPTH);

  // a buffer transferred on buf_ reaches the waiting count two cycles later, and buf_tready falls two
  // cycles after bad_room, so four buffers can still be counted after bad_room is computed high.
  localparam int BAD_LIMIT = 255;
  localparam int BAD_SLACK = 4;

  localparam logic [127:0] BAD_BUFFER_ERROR = {112'd0, ERR_BAD_BUFFER, CONFIG_CONN, KIND_ERROR};

  function automatic logic [4:0] lowest(logic [31:0] mask);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] highest(logic [31:0] mask);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [31:0] lane_range(logic [4:0] first, logic [4:0] last);
    logic [31:0] lanes;
    for (int j = 0; j < 32; j++) begin
      lanes[j] = 5'(j) >= first && 5'(j) <= last;
    end
    return lanes;
  endfunction

  // line runs
  // a run is a sequence of staged lines whose bytes follow each other in one page. only its first
  // line has a record, and the reader takes the address of every other line from the one before.
  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] write_count_next;
  logic [7:0]         write_index [2];
  host_line_t         host_line [2];
  logic [4:0]         line_first [2];
  logic [4:0]         line_last [2];
  logic [11:0]        line_end [2];
  logic               line_open [2];
  logic [255:0]       line_data [2];
  logic [1:0]         joins;
  logic [1:0]         run_new;
  logic [1:0]         continues;
  logic [2:0]         line_meta [2];
  logic [47:0]        line_record [2];
  logic               tail_open;
  logic [39:0]        tail_frame;
  logic [11:0]        tail_expect;
  logic               last_open;

  assign host_line[0] = host_line_0;
  assign host_line[1] = host_line_1;
  assign write_index[0] = write_count[7:0];
  assign write_index[1] = write_count[7:0] + 8'd1;
  assign write_count_next = write_count + COUNT_W'(host_line_valid[0])
                            + COUNT_W'(host_line_valid[1]);

  // a line that does not start at lane 0 carries its first lane in byte 0, and one that does not
  // end at lane 31 carries its last lane in byte 31. neither byte is written to the host.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_first[k] = lowest(host_line[k].keep);
      line_last[k] = highest(host_line[k].keep);
      line_end[k] = {host_line[k].address[6:0], line_last[k]};
      line_open[k] = host_line[k].keep[31] && host_line[k].address[6:0] != 7'h7f;
      line_record[k] = {host_line[k].address, host_line[k].keep[0]};
      line_data[k] = host_line[k].data;
      if (!host_line[k].keep[0]) begin
        line_data[k][7:0] = {3'd0, line_first[k]};
      end
      if (!host_line[k].keep[31]) begin
        line_data[k][255:248] = {3'd0, line_last[k]};
      end
    end
  end

  // the second line of a cycle joins the first only as its next host line, which is the one
  // case the splitter produces.
  assign joins[0] = tail_open && host_line_0.address[46:7] == tail_frame
                    && {host_line_0.address[6:0], line_first[0]} == tail_expect;
  assign joins[1] = line_open[0] && host_line_1.address == host_line_0.address + 47'd1
                    && host_line_1.keep[0];
  assign run_new[0] = host_line_valid[0] && !joins[0];
  assign run_new[1] = host_line_valid[1] && !joins[1];

  // a cycle without lines ends the burst, so that the reader never waits long for the line that
  // decides pay_tlast.
  assign continues[0] = last_open && joins[0] && host_line_0.keep[0];
  assign continues[1] = joins[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_meta[k] = {!joins[k], host_line[k].keep[31], continues[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_open <= 1'b0;
      last_open <= 1'b0;
    end else begin
      if (host_line_valid[1]) begin
        tail_open <= line_end[1] != 12'hfff;
      end else if (host_line_valid[0]) begin
        tail_open <= line_end[0] != 12'hfff;
      end
      if (host_line_valid[1]) begin
        last_open <= line_open[1];
      end else if (host_line_valid[0]) begin
        last_open <= line_open[0];
      end else begin
        last_open <= 1'b0;
      end
    end
  end

  logic tail_clk;

  rge_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (host_line_valid != '0 || rst),
    .test_enable(test_enable),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (host_line_valid[1]) begin
      tail_frame <= host_line_1.address[46:7];
      tail_expect <= line_end[1] + 12'd1;
    end else begin
      tail_frame <= host_line_0.address[46:7];
      tail_expect <= line_end[0] + 12'd1;
    end
  end

  // run records: a cycle's new runs take consecutive entries, one a bank. A table of a power of two
  // entries wraps by itself, and the indices of any other wrap at RUN_ENTRIES (g_run_wrap, at the end).
  logic [47:0]        run_record [RUN_ENTRIES];
  logic [RUN_W-1:0]   run_tail;
  logic [RUN_W-1:0]   run_head;
  logic [RUN_W:0]     run_used;
  logic [RUN_W:0]     run_used_next;
  logic [RUN_W:0]     run_claimed;
  logic [RUN_W-1:0]   run_index [2];
  logic [47:0]        record_in [2];
  logic [1:0]         record_write;
  logic [RUN_W-2:0]   record_row [2];
  logic               run_taken;
  assign run_index[0] = run_tail;
  if (RUN_ENTRIES == 2 ** RUN_W) begin : g_run_index
    assign run_index[1] = run_tail + RUN_W'(run_new[0]);
  end
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      record_in[b] = run_new[0] && run_index[0][0] == 1'(b) ? line_record[0] : line_record[1];
      record_write[b] = (run_new[0] && run_index[0][0] == 1'(b))
                        || (run_new[1] && run_index[1][0] == 1'(b));
      record_row[b] = run_new[0] && run_index[0][0] == 1'(b) ? run_index[0][RUN_W-1:1]
                                                              : run_index[1][RUN_W-1:1];
    end
  end

  for (genvar i = 0; i < RUN_ENTRIES; i++) begin : g_run
    logic        run_clk;
    logic [47:0] stored;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     ((record_write[i % 2] && record_row[i % 2] == (RUN_W - 1)'(i / 2)) || rst),
      .test_enable(test_enable),
      .gated_clk  (run_clk)
    );

    always_ff @(posedge run_clk) begin
      stored <= record_in[i % 2];
    end

    assign run_record[i] = stored;
  end

  assign run_used_next = run_used + (RUN_W + 1)'(run_new[0]) + (RUN_W + 1)'(run_new[1]) - (RUN_W + 1)'(run_taken);

  // room leaves out the run freed in this cycle, which keeps the metadata read by read_count off its path
  assign run_claimed = run_used + (RUN_W + 1)'(run_new[0]) + (RUN_W + 1)'(run_new[1]);
  if (RUN_ENTRIES == 2 ** RUN_W) begin : g_run_step
  always_ff @(posedge clk) begin
    if (rst) begin
      run_tail <= '0;
      run_head <= '0;
      run_used <= '0;
    end else begin
      run_tail <= run_tail + RUN_W'(run_new[0]) + RUN_W'(run_new[1]);
      run_head <= run_head + RUN_W'(run_taken);
      run_used <= run_used_next;
    end
  end
  end
  // staging writes
  // line i is in macro i mod 4 at row i / 4, so the two lines of a cycle never share a macro,
  // and a reader one or two lines behind the writer never meets it.
  logic [3:0]         arrive_write;
  logic [5:0]         arrive_row [4];
  logic [255:0]       arrive_line [4];
  logic [3:0]         stage_write;
  logic [5:0]         stage_write_row [4];
  logic [255:0]       stage_write_data [4];
  logic [3:0]         stage_read;
  logic [255:0]       stage_read_data [4];
  logic [COUNT_W-1:0] read_count;
  logic               read_issue;
  logic [3:0]         defer;
  logic               defer_valid;
  logic [1:0]         defer_macro;
  logic [5:0]         defer_row;
  logic [255:0]       defer_data;

  logic [2:0]         stage_meta [4];

  // a read wins over a write of its macro, and the line waits one cycle in the defer register. the
  // writer never uses one macro in two consecutive cycles and the reader has moved to the next
  // macro, so the deferred line always goes in the next cycle and at most one line waits.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      arrive_write[m] = (host_line_valid[0] && write_index[0][1:0] == 2'(m))
                        || (host_line_valid[1] && write_index[1][1:0] == 2'(m));
      arrive_row[m] = write_index[0][1:0] == 2'(m) ? write_index[0][7:2] : write_index[1][7:2];
      arrive_line[m] = write_index[0][1:0] == 2'(m) ? line_data[0] : line_data[1];
      stage_meta[m] = write_index[0][1:0] == 2'(m) ? line_meta[0] : line_meta[1];
      stage_read[m] = read_issue && read_count[1:0] == 2'(m);
      defer[m] = arrive_write[m] && stage_read[m];
      if (defer_valid && defer_macro == 2'(m)) begin
        stage_write[m] = 1'b1;
        stage_write_row[m] = defer_row;
        stage_write_data[m] = defer_data;
      end else begin
        stage_write[m] = arrive_write[m] && !stage_read[m];
        stage_write_row[m] = arrive_row[m];
        stage_write_data[m] = arrive_line[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_valid <= 1'b0;
    end else begin
      defer_valid <= defer != '0;
    end
  end

  logic defer_clk;

  rge_clock_gate u_defer_gate (
    .clk        (clk),
    .enable     (defer != '0 || rst),
    .test_enable(test_enable),
    .gated_clk  (defer_clk)
  );

  // line of the macro being read
  logic defer_second;

  assign defer_second = host_line_valid[1] && write_index[1][1:0] == read_count[1:0];

  always_ff @(posedge defer_clk) begin
    defer_macro <= read_count[1:0];
    defer_row <= defer_second ? write_index[1][7:2] : write_index[0][7:2];
    defer_data <= defer_second ? line_data[1] : line_data[0];
  end

  // line metadata, in flops beside the row of its macro
  // eight lines share a gate because an entry has only three flops. the two lines of a cycle are
  // consecutive, so they mostly open the same gate.
  localparam int META_GROUP = 8;

  logic [2:0]         meta [STAGE_LINES];

  for (genvar g = 0; g < STAGE_LINES / META_GROUP; g++) begin : g_meta
    logic [META_GROUP-1:0] meta_write;
    logic                  meta_clk;
    logic [2:0]            stored [META_GROUP];

    for (genvar k = 0; k < META_GROUP; k++) begin : g_line
      localparam int LINE = META_GROUP * g + k;

      assign meta_write[k] = arrive_write[LINE % 4] && arrive_row[LINE % 4] == 6'(LINE / 4);
      assign meta[LINE] = stored[k];
    end

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (meta_write != '0 || rst),
      .test_enable(test_enable),
      .gated_clk  (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      for (int k = 0; k < META_GROUP; k++) begin
        if (meta_write[k]) begin
          stored[k] <= stage_meta[(META_GROUP * g + k) % 4];
        end
      end
    end
  end

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_stage_ram_0 (
    .clk       (clk),
    .enable    (stage_write[0] || stage_read[0]),
    .write     (stage_write[0]),
    .address   (stage_read[0] ? read_count[7:2] : stage_write_row[0]),
    .write_data(stage_write_data[0]),
    .read_data (stage_read_data[0])
  );

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_stage_ram_1 (
    .clk       (clk),
    .enable    (stage_write[1] || stage_read[1]),
    .write     (stage_write[1]),
    .address   (stage_read[1] ? read_count[7:2] : stage_write_row[1]),
    .write_data(stage_write_data[1]),
    .read_data (stage_read_data[1])
  );

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_stage_ram_2 (
    .clk       (clk),
    .enable    (stage_write[2] || stage_read[2]),
    .write     (stage_write[2]),
    .address   (stage_read[2] ? read_count[7:2] : stage_write_row[2]),
    .write_data(stage_write_data[2]),
    .read_data (stage_read_data[2])
  );

  rge_ram_1p #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_stage_ram_3 (
    .clk       (clk),
    .enable    (stage_write[3] || stage_read[3]),
    .write     (stage_write[3]),
    .address   (stage_read[3] ? read_count[7:2] : stage_write_row[3]),
    .write_data(stage_write_data[3]),
    .read_data (stage_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else begin
      write_count <= write_count_next;
    end
  end

  // staging reads
  // a line that is not the first of its run lies in the host line of the line read before it,
  // or in the next one when that line ended at lane 31, and starts at lane 0 only then.
  logic [2:0]   pay_queued;
  logic [2:0]   read_meta;
  logic [47:0]  head_record;
  logic         read_run_start;
  logic [39:0]  reader_frame;
  logic [6:0]   reader_place;
  logic         reader_end;
  logic         arrive_valid;
  logic         arrive_start;
  logic         arrive_continues;

  assign read_issue = read_count != write_count && pay_queued < 3'(PAY_CREDITS);
  assign read_meta = meta[read_count[7:0]];
  assign head_record = run_record[run_head];
  assign read_run_start = read_meta[2];
  assign run_taken = read_issue && read_run_start;

  logic read_clk;
  logic frame_clk;

  rge_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_issue || rst),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  rge_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     ((read_issue && read_run_start) || rst),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_issue;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + COUNT_W'(1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_run_start) begin
      reader_place <= head_record[7:1];
      arrive_start <= head_record[0];
    end else begin
      reader_place <= reader_place + 7'(reader_end);
      arrive_start <= reader_end;
    end
    reader_end <= read_meta[1];
    arrive_continues <= read_meta[0];
  end

  always_ff @(posedge frame_clk) begin
    reader_frame <= head_record[47:8];
  end

  // macro select, one copy for each 64 bits of data
  logic [255:0] arrive_data;

  for (genvar g = 0; g < 4; g++) begin : g_arrive
    (* keep *) logic [3:0] arrive_macro;

    (* keep *)
    always_ff @(posedge read_clk) begin
      arrive_macro <= stage_read;
    end

    always_comb begin
      arrive_data[64*g +: 64] = '0;
      for (int m = 0; m < 4; m++) begin
        arrive_data[64*g +: 64] |= {64{arrive_macro[m]}} & stage_read_data[m][64*g +: 64];
      end
    end
  end

  // pay_tlast
  // the line read last waits here until the next line shows whether it continues the burst, or
  // until the writer has closed the newest line.
  logic         pending_valid;
  logic [255:0] pending_data;
  logic         pending_start;
  logic         pending_end;
  logic [31:0]  pending_keep;
  logic [46:0]  pending_user;
  logic         pending_closed;
  logic         settle;
  logic         settle_last;

  assign pending_closed = !arrive_valid && read_count == write_count && !last_open;
  assign settle = pending_valid && (arrive_valid || pending_closed);
  assign settle_last = !(arrive_valid && arrive_continues);
  assign pending_keep = lane_range(pending_start ? 5'd0 : pending_data[4:0],
                                   pending_end ? 5'd31 : pending_data[252:248]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (arrive_valid) begin
      pending_valid <= 1'b1;
    end else if (settle) begin
      pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  rge_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (arrive_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= arrive_data;
    pending_start <= arrive_start;
    pending_end <= reader_end;
    pending_user <= {reader_frame, reader_place};
  end

  // payload skid
  // pay_tready only enables the port register. the spare entries learn of a take one cycle
  // later from the registered copy, and the candidate skips the entry taken.
  logic [BEAT_W-1:0]  spare [PAY_CREDITS];
  logic [BEAT_W-1:0]  pending_beat;
  logic [2:0]         spare_head;
  logic [2:0]         spare_tail;
  logic [2:0]         spare_count;
  logic               pay_offered;
  logic               pay_shown;
  logic               pay_ready;
  logic               pay_popped;
  logic               pay_sent;
  logic [2:0]         spare_head_now;
  logic [2:0]         spare_count_now;
  logic [2:0]         spare_count_next;
  logic               candidate_valid;
  logic [BEAT_W-1:0]  candidate;

  function automatic logic [2:0] spare_step(logic [2:0] index, logic step);
    if (!step) begin
      return index;
    end
    return index == 3'(PAY_CREDITS - 1) ? '0 : index + 3'd1;
  endfunction

  function automatic logic [SOURCES-1:0] source_of(logic [2:0] count, logic [2:0] head,
                                                   logic skip);
    logic [SOURCES-1:0] source;
    source = '0;
    if (count > 3'(skip)) begin
      source[spare_step(head, skip)] = 1'b1;
    end else begin
      source[FROM_PENDING] = 1'b1;
    end
    return source;
  endfunction

  assign pending_beat = {settle_last, pending_user, pending_keep, pending_data};
  assign pay_popped = pay_offered && (!pay_shown || pay_ready);
  assign pay_sent = pay_shown && pay_ready;
  assign spare_head_now = spare_step(spare_head, pay_popped);
  assign spare_count_now = spare_count - 3'(pay_popped);
  assign spare_count_next = spare_count_now + 3'(settle);
  assign candidate_valid = spare_count_now != '0 || settle;

  for (genvar e = 0; e < PAY_CREDITS; e++) begin : g_spare
    logic              spare_clk;
    logic [BEAT_W-1:0] stored;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     ((settle && spare_tail == 3'(e)) || rst),
      .test_enable(test_enable),
      .gated_clk  (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      stored <= pending_beat;
    end

    assign spare[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_head <= '0;
      spare_tail <= '0;
      spare_count <= '0;
      pay_offered <= 1'b0;
      pay_shown <= 1'b0;
      pay_ready <= 1'b0;
      pay_queued <= '0;
    end else begin
      spare_head <= spare_head_now;
      spare_tail <= spare_step(spare_tail, settle);
      spare_count <= spare_count_next;
      pay_offered <= candidate_valid;
      pay_shown <= pay_tvalid;
      pay_ready <= pay_tready;
      pay_queued <= pay_queued + 3'(read_issue) - 3'(pay_sent);
    end
  end

  // candidate select
  // the source is chosen a cycle ahead for either value of pay_tready and registered one-hot, with
  // a copy for each 32 bits so that no select net carries the whole beat. keep stops synthesis
  // from merging the copies.
  logic [SOURCES-1:0] taken_next;
  logic [SOURCES-1:0] held_next;

  assign taken_next = source_of(spare_count_next, spare_head_now, candidate_valid);
  assign held_next = source_of(spare_count_next, spare_head_now, candidate_valid && !pay_tvalid);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_W;
    localparam int WIDTH = LOW + GROUP_W > BEAT_W ? BEAT_W - LOW : GROUP_W;

    (* keep *) logic [SOURCES-1:0] source_taken;
    (* keep *) logic [SOURCES-1:0] source_held;
    (* keep *) logic               ready_copy;
    logic [SOURCES-1:0]            source;

    (* keep *)
    always_ff @(posedge clk) begin
      source_taken <= taken_next;
      source_held <= held_next;
      ready_copy <= pay_tready;
    end

    assign source = ready_copy ? source_taken : source_held;

    always_comb begin
      candidate[LOW +: WIDTH] = {WIDTH{source[FROM_PENDING]}} & pending_beat[LOW +: WIDTH];
      for (int e = 0; e < PAY_CREDITS; e++) begin
        candidate[LOW +: WIDTH] |= {WIDTH{source[e]}} & spare[e][LOW +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_tvalid <= 1'b0;
    end else if (!pay_tvalid || pay_tready) begin
      pay_tvalid <= candidate_valid;
    end
  end

  logic pay_clk;

  rge_clock_gate u_pay_gate (
    .clk        (clk),
    .enable     (!pay_tvalid || pay_tready || rst),
    .test_enable(test_enable),
    .gated_clk  (pay_clk)
  );

  always_ff @(posedge pay_clk) begin
    {pay_tlast, pay_tuser, pay_tkeep, pay_tdata} <= candidate;
  end

  // lines taken on pay_
  logic [COUNT_W-1:0] transferred;

  always_ff @(posedge clk) begin
    if (rst) begin
      transferred <= '0;
    end else begin
      transferred <= transferred + COUNT_W'(pay_sent);
    end
  end

  // descriptor intake
  // a page descriptor carries the staging write count, including the lines of its own cycle,
  // in bits 127:104, which are zero in every page descriptor.
  logic [7:0]   bad_pending;
  logic [7:0]   bad_next;
  logic         bad_take;
  logic [2:0]   split_count;
  logic [127:0] split [4];
  logic [127:0] intake [4];
  logic [2:0]   intake_count;
  logic [127:0] stamped [4];

  assign split[0] = desc_0;
  assign split[1] = desc_1;
  assign split[2] = desc_2;
  assign split[3] = desc_3;
  assign split_count = 3'(desc_valid[0]) + 3'(desc_valid[1]) + 3'(desc_valid[2])
                       + 3'(desc_valid[3]);
  assign bad_take = bad_pending != '0 && room && split_count + 3'(response_valid) < 3'd4;

  // responses come only while the splitter is idle, so they take lane 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < split_count) begin
        intake[k] = split[k];
      end else if (3'(k) == split_count && response_valid) begin
        intake[k] = response;
      end else begin
        intake[k] = BAD_BUFFER_ERROR;
      end
    end
    intake_count = split_count + 3'(response_valid) + 3'(bad_take);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stamped[k] = intake[k];
      if (intake[k][3:0] == KIND_PAGE) begin
        stamped[k][127:104] = write_count_next;
      end
    end
  end

  always_comb begin
    bad_next = bad_pending;
    if (bad_buffer && !bad_take && bad_pending != 8'(BAD_LIMIT)) begin
      bad_next = bad_pending + 8'd1;
    end else if (!bad_buffer && bad_take) begin
      bad_next = bad_pending - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_pending <= '0;
      bad_room <= 1'b0;
      error_count <= '0;
    end else begin
      bad_pending <= bad_next;
      bad_room <= 32'(bad_next) + BAD_SLACK <= BAD_LIMIT;
      error_count <= 2'(intake_count > 3'd0 && intake[0][3:0] == KIND_ERROR)
                     + 2'(intake_count > 3'd1 && intake[1][3:0] == KIND_ERROR)
                     + 2'(intake_count > 3'd2 && intake[2][3:0] == KIND_ERROR)
                     + 2'(intake_count > 3'd3 && intake[3][3:0] == KIND_ERROR);
    end
  end

  // front fifo
  // four banks by position, one write each. the depth is a multiple of four, so the banks stay
  // apart at the wrap.
  logic [127:0]       front [FRONT_DEPTH];
  logic [FRONT_W-1:0] front_head;
  logic [FRONT_W:0]   front_count;
  logic [FRONT_W:0]   front_count_next;
  logic [FRONT_W-1:0] front_tail;
  logic               front_pop;
  logic [127:0]       front_out;
  logic [1:0]         bank_offset [4];
  logic [127:0]       bank_in [4];
  logic [3:0]         bank_write;
  logic [FRONT_W-1:0] bank_index [4];
  logic [7:0]         queue_fill;
  logic [7:0]         queue_fill_next;
  logic               desc_read;

  function automatic logic [FRONT_W-1:0] front_step(logic [FRONT_W-1:0] index, logic [FRONT_W:0] step);
    logic [FRONT_W:0] sum;
    sum = (FRONT_W + 1)'(index) + step;
    return sum >= (FRONT_W + 1)'(FRONT_DEPTH) ? FRONT_W'(sum - (FRONT_W + 1)'(FRONT_DEPTH))
                                               : FRONT_W'(sum);
  endfunction

  assign front_tail = front_step(front_head, front_count);
  assign front_pop = front_count != '0 && queue_fill != 8'(QUEUE_DEPTH);
  assign front_count_next = front_count + (FRONT_W + 1)'(intake_count) - (FRONT_W + 1)'(front_pop);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_offset[b] = 2'(b) - front_tail[1:0];
      bank_in[b] = stamped[bank_offset[b]];
      bank_write[b] = 3'(bank_offset[b]) < intake_count;
      bank_index[b] = front_step(front_tail, (FRONT_W + 1)'(bank_offset[b]));
    end
  end

  for (genvar i = 0; i < FRONT_DEPTH; i++) begin : g_front
    logic         front_clk;
    logic [127:0] stored;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     ((bank_write[i % 4] && bank_index[i % 4] == FRONT_W'(i)) || rst),
      .test_enable(test_enable),
      .gated_clk  (front_clk)
    );

    always_ff @(posedge front_clk) begin
      stored <= bank_in[i % 4];
    end

    assign front[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_head <= '0;
      front_count <= '0;
    end else begin
      front_head <= front_step(front_head, (FRONT_W + 1)'(front_pop));
      front_count <= front_count_next;
    end
  end

  // head select, one-hot with a copy for each 64 bits, because a 104-entry mux by index does not
  // fit in the cycle in front of the queue macros. keep stops synthesis from merging the copies.
  logic head_clk;

  rge_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (front_pop || rst),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  for (genvar g = 0; g < 2; g++) begin : g_front_out
    (* keep *) logic [FRONT_DEPTH-1:0] head_select;

    (* keep *)
    always_ff @(posedge head_clk) begin
      if (rst) begin
        head_select <= FRONT_DEPTH'(1);
      end else begin
        head_select <= {head_select[FRONT_DEPTH-2:0], head_select[FRONT_DEPTH-1]};
      end
    end

    always_comb begin
      front_out[64*g +: 64] = '0;
      for (int i = 0; i < FRONT_DEPTH; i++) begin
        front_out[64*g +: 64] |= {64{head_select[i]}} & front[i][64*g +: 64];
      end
    end
  end

  // descriptor queue
  // a row becomes readable in the cycle after its write, so the fill counts only earlier writes.
  logic [6:0]   queue_write_row;
  logic [6:0]   queue_read_row;
  logic [127:0] queue_read_data;
  logic [3:0]   desc_queued;

  assign desc_read = queue_fill != '0 && desc_queued < 4'(HELD_DEPTH);
  assign queue_fill_next = queue_fill + 8'(front_pop) - 8'(desc_read);

  rge_ram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_desc_ram_0 (
    .clk          (clk),
    .read         (desc_read),
    .read_address (queue_read_row),
    .read_data    (queue_read_data[63:0]),
    .write        (front_pop),
    .write_address(queue_write_row),
    .write_data   (front_out[63:0])
  );

  rge_ram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_desc_ram_1 (
    .clk          (clk),
    .read         (desc_read),
    .read_address (queue_read_row),
    .read_data    (queue_read_data[127:64]),
    .write        (front_pop),
    .write_address(queue_write_row),
    .write_data   (front_out[127:64])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_row <= '0;
      queue_read_row <= '0;
      queue_fill <= '0;
    end else begin
      queue_write_row <= queue_write_row + 7'(front_pop);
      queue_read_row <= queue_read_row + 7'(desc_read);
      queue_fill <= queue_fill_next;
    end
  end

  // descriptor skid
  // a page descriptor at the head waits until pay_ has taken every line staged up to its stamp.
  // stamps trail the count by far less than 2^23 lines, so the sign of the difference decides.
  logic [127:0]       held [HELD_DEPTH];
  logic [2:0]         held_head;
  logic [2:0]         held_tail;
  logic [3:0]         held_count;
  logic               desc_arrive;
  logic               desc_offered;
  logic               desc_shown;
  logic               desc_ready;
  logic               desc_popped;
  logic               desc_sent;
  logic [2:0]         held_head_now;
  logic [3:0]         held_count_now;
  logic [127:0]       head_desc;
  logic [COUNT_W-1:0] behind;
  logic               is_page;
  logic               desc_candidate_valid;
  logic [127:0]       desc_candidate;

  assign desc_popped = desc_offered && (!desc_shown || desc_ready);
  assign desc_sent = desc_shown && desc_ready;
  assign held_head_now = held_head + 3'(desc_popped);
  assign held_count_now = held_count - 4'(desc_popped);
  assign head_desc = held[held_head_now];
  assign is_page = head_desc[3:0] == KIND_PAGE;
  assign behind = transferred - head_desc[127:104];
  assign desc_candidate_valid = held_count_now != '0 && !(is_page && behind[COUNT_W-1]);
  assign desc_candidate = is_page ? {24'd0, head_desc[103:0]} : head_desc;

  for (genvar e = 0; e < HELD_DEPTH; e++) begin : g_held
    logic         held_clk;
    logic [127:0] stored;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     ((desc_arrive && held_tail == 3'(e)) || rst),
      .test_enable(test_enable),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored <= queue_read_data;
    end

    assign held[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_arrive <= 1'b0;
      held_head <= '0;
      held_tail <= '0;
      held_count <= '0;
      desc_offered <= 1'b0;
      desc_shown <= 1'b0;
      desc_ready <= 1'b0;
      desc_queued <= '0;
    end else begin
      desc_arrive <= desc_read;
      held_head <= held_head_now;
      held_tail <= held_tail + 3'(desc_arrive);
      held_count <= held_count_now + 4'(desc_arrive);
      desc_offered <= desc_candidate_valid;
      desc_shown <= desc_tvalid;
      desc_ready <= desc_tready;
      desc_queued <= desc_queued + 4'(desc_read) - 4'(desc_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_tvalid <= 1'b0;
    end else if (!desc_tvalid || desc_tready) begin
      desc_tvalid <= desc_candidate_valid;
    end
  end

  logic desc_clk;

  rge_clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (!desc_tvalid || desc_tready || rst),
    .test_enable(test_enable),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_tdata <= desc_candidate;
  end

  // admission
  logic [COUNT_W-1:0] staged_next;

  assign staged_next = write_count_next - (read_count + COUNT_W'(read_issue));

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= 32'(staged_next) + LINE_RESERVE <= STAGE_LINES
              && 32'(run_claimed) + RUN_RESERVE <= RUN_ENTRIES
              && 32'(front_count_next) <= FRONT_ROOM
              && 32'(front_count_next) + 32'(queue_fill_next) + DESC_RESERVE
                 <= QUEUE_DEPTH + FRONT_DEPTH;
    end
  end

  // the run table's indices when RUN_ENTRIES is not a power of two: an index moved on past the last
  // entry goes on from entry 0
  if (RUN_ENTRIES != 2 ** RUN_W) begin : g_run_wrap
    function automatic logic [RUN_W-1:0] run_step(logic [RUN_W-1:0] index, logic [1:0] count);
      return 32'(index) + 32'(count) >= RUN_ENTRIES ? RUN_W'(32'(index) + 32'(count) - RUN_ENTRIES)
                                                    : index + RUN_W'(count);
    endfunction

    assign run_index[1] = run_step(run_tail, 2'(run_new[0]));

    always_ff @(posedge clk) begin
      if (rst) begin
        run_tail <= '0;
        run_head <= '0;
        run_used <= '0;
      end else begin
        run_tail <= run_step(run_tail, 2'(run_new[0]) + 2'(run_new[1]));
        run_head <= run_step(run_head, 2'(run_taken));
        run_used <= run_used_next;
      end
    end
  end

endmodule
