`timescale 1ns/1ps

module rge_bench #(
  parameter int ENTRIES = 8
) (
  output logic         clk,
  output logic         rst_n,

  output logic [255:0] rx_tdata,
  output logic [31:0]  rx_tkeep,
  output logic         rx_tlast,
  output logic [7:0]   rx_tuser,
  output logic         rx_tvalid,
  input  logic         rx_tready,

  output logic [63:0]  buf_tdata,
  output logic         buf_tvalid,
  input  logic         buf_tready,

  input  logic [255:0] pay_tdata,
  input  logic [31:0]  pay_tkeep,
  input  logic [46:0]  pay_tuser,
  input  logic         pay_tlast,
  input  logic         pay_tvalid,
  output logic         pay_tready,

  input  logic [127:0] desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,

  input  logic [31:0]  cred_data,
  input  logic         cred_valid,
  output logic         cred_ready,

  output logic         scan_clk,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  import rge_model::*;
  import rge_messages::*;
  import rge_scoreboard::*;

  typedef enum int {
    MIX_WORKLOAD,
    MIX_VIRUS,
    MIX_TRAFFIC,
    MIX_SPILL,
    MIX_ONE_BEAT,
    MIX_CHAIN_BEAT
  } mix_mode;

  rge_reference model;
  rge_checker   board;

  real     period_ns;
  longint  cycle;
  longint  cycle_limit;
  string   test_name;
  string   scenario;
  int      scenarios_left;
  string   shortfall;
  string   failure;
  bit      trace;
  int      seed;

  // driver controls
  bit      in_reset;
  rx_beat  rx_queue[$];
  int      rx_idle_percent;
  bit [63:0] buffer_queue[$];
  bit      buffer_auto;
  longint  buffer_target;
  longint  buffer_count;
  int      pay_ready_percent;
  int      desc_ready_percent;
  int      cred_ready_percent;
  bit      pay_hold;
  bit      desc_hold;
  bit      cred_hold;
  bit      stop_traffic;
  bit      rx_stop;
  int      mixers_running;

  // monitor state
  bytes_t  rx_bytes;
  bit      rx_open;
  bit [7:0] rx_connection;
  longint  accepted_beats;
  longint  measure_from;
  longint  measure_to;
  longint  measured_beats;
  longint  measured_payload_bytes;
  longint  held_cycles;
  longint  buf_held_cycles;
  longint  connection_beats[256];
  bit      pay_waiting;
  bit      desc_waiting;
  bit      cred_waiting;
  bit [336:0] pay_held;
  bit [127:0] desc_held;
  bit [31:0]  cred_held;
  int      reset_low_edges;
  int      reset_high_edges;
  bit      ready_seen;
  longint  first_ready_cycle;
  longint  first_transfer_cycle;
  int      rx_stalled;
  int      output_quiet;

  // WRITE data accepted at rx_, by byte and by host line
  bit      count_lines;
  bit      held_line[longint];
  longint  write_bytes_in;
  longint  pay_bytes_out;
  longint  oldest_cycle[$];
  longint  oldest_bytes[$];

  // the bench follows the clock the block runs on
  logic    tick;
  bit      scan_running;

  assign tick = test_mode ? scan_clk : clk;

  function automatic void fail(string reason);
    if (failure == "")
      failure = reason;
  endfunction

  // clock
  initial begin
    real high_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // The WRITE data bytes of a transferred beat, and the host lines that they fall in, keyed by
  // message and file line.
  function automatic void note_write_data(rx_beat beat);
    smb_message message;
    longint from;
    longint to;
    if (beat.packet == null || beat.packet.message == null)
      return;
    message = beat.packet.message;
    from = beat.at < beat.packet.data_offset ? beat.packet.data_offset : beat.at;
    to = beat.at + 32 < beat.packet.bytes.size() ? beat.at + 32 : beat.packet.bytes.size();
    from += beat.packet.message_from - beat.packet.data_offset;
    to += beat.packet.message_from - beat.packet.data_offset;
    foreach (message.data_start[i]) begin
      longint low = message.data_start[i] > from ? message.data_start[i] : from;
      longint high = message.data_end[i] < to ? message.data_end[i] : to;
      if (low < high) begin
        longint file_low = message.file_offset[i] + low - message.data_start[i];
        longint file_high = file_low + high - low - 1;
        write_bytes_in += high - low;
        oldest_cycle.push_back(cycle);
        oldest_bytes.push_back(write_bytes_in);
        if (count_lines)
          for (longint line = file_low >> 5; line <= file_high >> 5; line++)
            held_line[(longint'(message.serial) << 32) | line] = 1;
      end
    end
  endfunction

  // receive stream driver
  always @(posedge tick or posedge in_reset) begin
    if (in_reset) begin
      rx_tvalid <= 0;
    end else begin
      if (rx_tvalid && rx_tready)
        note_write_data(rx_queue.pop_front());
      if (!rx_tvalid || rx_tready) begin
        if (rx_queue.size() > 0 && !rx_stop && $urandom_range(99) >= rx_idle_percent) begin
          rx_tdata <= rx_queue[0].data;
          rx_tkeep <= rx_queue[0].keep;
          rx_tlast <= rx_queue[0].last;
          rx_tuser <= rx_queue[0].user;
          rx_tvalid <= 1;
        end else begin
          rx_tvalid <= 0;
        end
      end
    end
  end

  // posted buffer driver
  function automatic bit [63:0] new_buffer();
    bit [39:0] frame = 40'(buffer_count * 64'h0000_009E_3779_B97F);
    buffer_count++;
    return {12'h000, frame, 12'h000};
  endfunction

  always @(posedge tick or posedge in_reset) begin
    if (in_reset) begin
      buf_tvalid <= 0;
    end else begin
      if (buf_tvalid && buf_tready)
        void'(buffer_queue.pop_front());
      if (buffer_auto && buffer_queue.size() < 2 && board.held() + buffer_queue.size() < buffer_target)
        buffer_queue.push_back(new_buffer());
      if (!buf_tvalid || buf_tready) begin
        if (buffer_queue.size() > 0) begin
          buf_tdata <= buffer_queue[0];
          buf_tvalid <= 1;
        end else begin
          buf_tvalid <= 0;
        end
      end
    end
  end

  // output readiness
  always @(posedge tick or posedge in_reset) begin
    if (in_reset) begin
      pay_tready <= 0;
      desc_tready <= 0;
      cred_ready <= 0;
    end else begin
      pay_tready <= !pay_hold && $urandom_range(99) < pay_ready_percent;
      desc_tready <= !desc_hold && $urandom_range(99) < desc_ready_percent;
      cred_ready <= !cred_hold && $urandom_range(99) < cred_ready_percent;
    end
  end

  // reset and clearing window
  always @(posedge clk) begin
    if (test_mode) begin
      reset_low_edges = 0;
      reset_high_edges = 0;
    end else if (!rst_n) begin
      if (reset_high_edges > 0)
        reset_low_edges = 0;
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges > 5 && {rx_tready, buf_tready, pay_tvalid, desc_tvalid, cred_valid} !== 5'b0)
        fail($sformatf("ready or valid high %0d cycles into reset", reset_low_edges));
    end else if (reset_low_edges > 5 && reset_high_edges < 128) begin
      reset_high_edges++;
      if ({rx_tready, buf_tready, pay_tvalid, desc_tvalid, cred_valid} !== 5'b0)
        fail($sformatf("ready or valid high %0d cycles after reset while memories clear", reset_high_edges));
    end else begin
      reset_high_edges = 128;
    end
  end

  // transfers and protocol
  always @(posedge tick) begin
    cycle++;
    if (!in_reset && board != null) begin
      if ($isunknown({rx_tready, buf_tready, pay_tvalid, desc_tvalid, cred_valid}))
        fail("unknown ready or valid after reset");
      if (pay_tvalid && $isunknown({pay_tdata, pay_tkeep, pay_tuser, pay_tlast}))
        fail("unknown payload while pay_tvalid");
      if (desc_tvalid && $isunknown(desc_tdata))
        fail("unknown descriptor while desc_tvalid");
      if (cred_valid && $isunknown(cred_data))
        fail("unknown credit return while cred_valid");

      if (pay_waiting && (!pay_tvalid || {pay_tdata, pay_tkeep, pay_tuser, pay_tlast} != pay_held))
        fail("pay_ changed while waiting for pay_tready");
      if (desc_waiting && (!desc_tvalid || desc_tdata != desc_held))
        fail("desc_ changed while waiting for desc_tready");
      if (cred_waiting && (!cred_valid || cred_data != cred_held))
        fail("cred_ changed while waiting for cred_ready");
      pay_waiting = pay_tvalid && !pay_tready;
      desc_waiting = desc_tvalid && !desc_tready;
      cred_waiting = cred_valid && !cred_ready;
      pay_held = {pay_tdata, pay_tkeep, pay_tuser, pay_tlast};
      desc_held = desc_tdata;
      cred_held = cred_data;

      if (!ready_seen && rx_tready === 1'b1) begin
        ready_seen = 1;
        first_ready_cycle = cycle;
      end

      board.pump();
      if (cred_valid && cred_ready) begin
        if (trace)
          $display("%0d: credit %h", cycle, cred_data);
        board.credit(cred_data, cycle);
      end
      if (buf_tvalid && buf_tready)
        board.post(buf_tdata);
      if (pay_tvalid && pay_tready) begin
        if (trace)
          $display("%0d: payload %h keep %h last %0d", cycle, {pay_tuser, 5'd0}, pay_tkeep, pay_tlast);
        board.payload(pay_tdata, pay_tkeep, pay_tuser, pay_tlast);
        pay_bytes_out += $countones(pay_tkeep);
        if (cycle > measure_from && cycle <= measure_to)
          measured_payload_bytes += $countones(pay_tkeep);
      end
      if (desc_tvalid && desc_tready) begin
        if (trace)
          $display("%0d: %s", cycle, describe(desc_tdata));
        board.descriptor(desc_tdata);
      end

      rx_stalled = rx_tvalid && !rx_tready ? rx_stalled + 1 : 0;
      if (rx_tvalid && !rx_tready)
        held_cycles++;
      if (buf_tvalid && !buf_tready)
        buf_held_cycles++;
      output_quiet = pay_tvalid && pay_tready || desc_tvalid && desc_tready || cred_valid && cred_ready ? 0 :
                     output_quiet + 1;
      if (rx_stalled > 5000)
        fail("rx_tready low for 5000 cycles with a beat offered");

      if (rx_tvalid && rx_tready) begin
        if (trace)
          $display("%0d: rx conn %0d keep %h last %0d", cycle, rx_tuser, rx_tkeep, rx_tlast);
        if (first_transfer_cycle < 0)
          first_transfer_cycle = cycle;
        accepted_beats++;
        connection_beats[rx_tuser]++;
        if (cycle > measure_from && cycle <= measure_to)
          measured_beats++;
        if (rx_open && rx_tuser != rx_connection)
          fail("rx_tuser changed inside a packet");
        for (int j = 0; j < 32; j++)
          if (rx_tkeep[j])
            rx_bytes.push_back(rx_tdata[8*j +: 8]);
        rx_connection = rx_tuser;
        model.beat(rx_tuser, rx_bytes, !rx_open, rx_tlast, cycle);
        rx_open = !rx_tlast;
        if (rx_tlast)
          rx_bytes.delete();
      end
      board.pump();
    end
  end

  // verdict
  always @(negedge tick) begin
    if (board != null) begin
      if (failure == "" && board.failure != "")
        failure = board.failure;
      if (failure == "" && model.problems.size() > 0)
        failure = {"stimulus: ", model.problems[0]};
      if (failure == "" && cycle > cycle_limit)
        failure = $sformatf("watchdog: %s still running at cycle %0d", scenario, cycle_limit);
      if (failure != "") begin
        $display("%s: stopped after %0d beats in, rx_tready low in %0d cycles with a beat offered", scenario,
                 accepted_beats, held_cycles);
        $display("BENCH FAIL: %s (cycle %0d)", failure, cycle);
        $error("%s", failure);
        $finish;
      end
    end
  end

  // sequencing helpers

  function automatic void clear_write_data();
    held_line.delete();
    write_bytes_in = 0;
    pay_bytes_out = 0;
    oldest_cycle.delete();
    oldest_bytes.delete();
  endfunction

  // cycles since the oldest WRITE data byte that was accepted and has not left on pay_
  function automatic longint staged_age();
    while (oldest_bytes.size() > 0 && oldest_bytes[0] <= pay_bytes_out) begin
      void'(oldest_bytes.pop_front());
      void'(oldest_cycle.pop_front());
    end
    return oldest_cycle.size() > 0 ? cycle - oldest_cycle[0] : 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge tick);
  endtask

  task automatic apply_reset(int length);
    #(period_ns * $urandom_range(10, 90) / 100.0);
    in_reset = 1;
    rst_n = 0;
    rx_queue.delete();
    buffer_queue.delete();
    rx_bytes.delete();
    rx_open = 0;
    rx_stalled = 0;
    pay_waiting = 0;
    desc_waiting = 0;
    cred_waiting = 0;
    model.reset();
    board.clear();
    clear_write_data();
    repeat (length) @(posedge tick);
    #(period_ns * $urandom_range(10, 90) / 100.0);
    rst_n = 1;
    in_reset = 0;
    ready_seen = 0;
    first_transfer_cycle = -1;
  endtask

  task automatic wait_ready(int limit = 1000);
    int count = 0;
    while (rx_tready !== 1'b1) begin
      @(posedge tick);
      if (++count > limit) begin
        fail("rx_tready never rose after reset");
        return;
      end
    end
  endtask

  task automatic bring_up(bit ready = 1);
    apply_reset(10);
    if (ready)
      wait_ready();
  endtask

  task automatic send(rx_packet packet);
    for (int at = 0; at < packet.bytes.size(); at += 32)
      rx_queue.push_back(packet.beat(at));
  endtask

  task automatic pace(int depth);
    while (rx_queue.size() > depth && !stop_traffic)
      @(posedge tick);
  endtask

  task automatic drain(int limit = 100000);
    int count = 0;
    while (rx_queue.size() > 0 && count < limit) begin
      @(posedge tick);
      count++;
    end
  endtask

  task automatic settle(int limit = 3000);
    drain();
    @(posedge tick);
    output_quiet = 0;
    while (!board.idle()) begin
      @(posedge tick);
      if (output_quiet > limit) begin
        fail($sformatf("no output for %0d cycles while waiting: %s", limit, board.waiting()));
        return;
      end
    end
  endtask

  task automatic finish_run();
    settle();
    wait_cycles(200);
    board.final_check();
    @(negedge tick);
    #0.01;
    $display("%s: %0d cycles, %0d beats in, %0d payload beats, %0d descriptors, %0d pages checked, %0d credits",
             scenario, cycle, accepted_beats, board.payload_beats, board.descriptors_seen, board.pages_checked,
             board.credits_seen);
    $display("%s: rx_tready low in %0d cycles with a beat offered", scenario, held_cycles);
    if (shortfall != "")
      fail(shortfall);
    if (failure == "" && board.failure == "" && model.problems.size() == 0) begin
      if (scenarios_left > 0)
        return;
      $display("BENCH PASS");
      $finish;
    end
    wait_cycles(2);
  endtask

  // Each scenario of a run starts from the default driver settings and the run's seed, so that it
  // sees the same stimulus as when it runs alone.
  task automatic start_scenario(string name);
    scenario = name;
    cycle_limit = cycle + 60000;
    void'($urandom(seed));
    rx_idle_percent = 0;
    buffer_auto = 1;
    buffer_target = 200;
    pay_ready_percent = 100;
    desc_ready_percent = 100;
    cred_ready_percent = 100;
    pay_hold = 0;
    desc_hold = 0;
    cred_hold = 0;
    stop_traffic = 0;
    rx_stop = 0;
    accepted_beats = 0;
    measure_from = -1;
    measure_to = -1;
    measured_beats = 0;
    measured_payload_bytes = 0;
    held_cycles = 0;
    buf_held_cycles = 0;
    foreach (connection_beats[c])
      connection_beats[c] = 0;
    shortfall = "";
    board.descriptors_seen = 0;
    board.pages_checked = 0;
    board.payload_beats = 0;
    board.credits_seen = 0;
  endtask

  // configuration packets

  function automatic bit [63:0] enable_word(bit [7:0] connection, int slot, int credits);
    return {32'd0, 8'(credits), 1'b0, 7'(slot), connection, OP_ENABLE};
  endfunction

  function automatic bit [63:0] disable_word(bit [7:0] connection);
    return {48'd0, connection, OP_DISABLE};
  endfunction

  function automatic bit [63:0] write_word(bit [7:0] address, bit [31:0] value);
    return {value, 16'd0, address, OP_WRITE_REG};
  endfunction

  function automatic bit [63:0] read_word(bit [7:0] address);
    return {48'd0, address, OP_READ_REG};
  endfunction

  task automatic configure(bit [63:0] words[$], int trailing = 0);
    rx_packet packet = new();
    packet.connection = CONFIG_CONNECTION;
    foreach (words[i])
      for (int j = 0; j < 8; j++)
        packet.bytes.push_back(words[i][8*j +: 8]);
    fill(packet.bytes, trailing);
    send(packet);
  endtask

  task automatic enable_range(int first, int count, int slot_step = 1, int credits = 255);
    bit [63:0] words[$];
    for (int c = first; c < first + count; c++)
      words.push_back(enable_word(c, (c - first) * slot_step, credits));
    configure(words);
    drain();
  endtask

  // messages

  function automatic longint odd_offset();
    return {$urandom_range(4095), 12'h000} + 2 * $urandom_range(2047) + 1;
  endfunction

  function automatic longint low_offset();
    return {$urandom_range(4095), 12'h000} + 2 * $urandom_range(100) + 1;
  endfunction

  function automatic smb_message write_message(longint write_length, longint offset);
    smb_message message = new();
    message.write(write_length, offset);
    return message;
  endfunction

  function automatic smb_message small_message();
    smb_message message = new();
    message.command(16'd5, 120);
    message.command(16'd6, 88, 1);
    return message;
  endfunction

  // A 72-byte command puts the WRITE header in lane 8, so that the last line holds the end of the
  // WRITE fields and 8 bytes of data: CMD, WRITE and two PAGE descriptors when the data crosses a
  // page boundary, and one PAGE descriptor when it does not.
  function automatic smb_message dense_message(bit crossing);
    smb_message message = new();
    message.command(random_code(), 72);
    if (crossing)
      message.write(8, {$urandom_range(4095), 12'hFF8} + $urandom_range(1, 7));
    else
      message.write(8, {$urandom_range(4095), 12'h000} + $urandom_range(4088));
    return message;
  endfunction

  function automatic smb_message write_message_at(longint write_length, longint offset, int data_offset);
    smb_message message = new();
    message.write(write_length, offset, 0, random_file_id(), data_offset);
    return message;
  endfunction

  // 8 bytes of data across a page boundary, alone in the last line
  function automatic smb_message straddle_message();
    smb_message message = new();
    message.write(8, {$urandom_range(4095), 12'hFF8} + $urandom_range(1, 7), 0, random_file_id(), 120);
    return message;
  endfunction

  task automatic send_whole(bit [7:0] connection, smb_message message, int data_offset = 24);
    fragment_source source = new(connection, message);
    send(source.next(message.length(), data_offset));
  endtask

  task automatic send_pieces(bit [7:0] connection, smb_message message, longint low, longint high);
    fragment_source source = new(connection, message);
    while (!source.done()) begin
      int data_offset = random_offset();
      send(source.next(source.pick(low, high, data_offset), data_offset));
      pace(64);
    end
  endtask

  function automatic smb_message mix_message(mix_mode mode);
    case (mode)
      MIX_WORKLOAD: return random_message($urandom_range(2, 4), 2000, 12000, 70);
      MIX_VIRUS: return write_message($urandom_range(2200, 2800), odd_offset());
      MIX_SPILL: return write_message($urandom_range(1200, 2400), odd_offset());
      MIX_ONE_BEAT: return write_message($urandom_range(500, 900), odd_offset());
      MIX_CHAIN_BEAT: return random_message($urandom_range(2, 4), 1, 500, 60);
      default: return random_message($urandom_range(1, 4), 1, 9000, 50);
    endcase
  endfunction

  function automatic rx_packet mix_fragment(mix_mode mode, fragment_source source, bit closing);
    int data_offset = 24;
    case (mode)
      MIX_WORKLOAD: begin
        data_offset = random_offset();
        return source.next(source.pick(160, 1400, data_offset), data_offset);
      end
      MIX_VIRUS, MIX_ONE_BEAT, MIX_CHAIN_BEAT: begin
        if (closing)
          return source.next(1400);
        return source.next($urandom_range(1, 8));
      end
      MIX_SPILL: begin
        if (closing)
          return source.next(1400);
        return source.next($urandom_range(9, 40));
      end
      default: begin
        data_offset = random_offset();
        if ($urandom_range(7) == 0)
          return source.next($urandom_range(1, 8));
        return source.next(source.pick(8, 1000, data_offset), data_offset);
      end
    endcase
  endfunction

  // interleaved fragments, then open messages closed
  task automatic mix(int connections[$], longint stop_cycle, mix_mode mode, bit round_robin, int depth = 48);
    fragment_source sources[$];
    int turn = 0;
    mixers_running++;
    foreach (connections[i])
      sources.push_back(null);

    while (cycle < stop_cycle && !stop_traffic) begin
      int pick = round_robin ? turn % connections.size() : $urandom_range(connections.size() - 1);
      turn++;
      if (!pending(sources[pick]))
        sources[pick] = source_for(connections[pick], mix_message(mode));
      send(mix_fragment(mode, sources[pick], 0));
      pace(depth);
    end

    foreach (sources[i]) begin
      while (pending(sources[i]) && !stop_traffic) begin
        send(mix_fragment(mode, sources[i], 1));
        pace(depth);
      end
    end
    mixers_running--;
  endtask

  // scenarios

  task automatic test_workload();
    int connections[$];
    real gbps;
    bring_up();
    enable_range(0, ENTRIES);
    for (int c = 0; c < ENTRIES; c++)
      connections.push_back(c);
    measure_from = cycle + 1500;
    measure_to = measure_from + 8000;
    mix(connections, measure_to + 50, MIX_WORKLOAD, 0, 64);
    gbps = measured_beats * 256.0 / ((measure_to - measure_from) * period_ns);
    $display("FIGURE rx_gbps %.2f", gbps);
    finish_run();
  endtask

  task automatic test_power_virus();
    int connections[$];
    bring_up();
    enable_range(0, 8);
    for (int c = 0; c < 8; c++)
      connections.push_back(c);
    mix(connections, cycle + 4500, MIX_VIRUS, 1, 16);
    finish_run();
  endtask

  // one-beat fragments between header and tail
  task automatic one_beat_run(int connections[$], int count);
    fragment_source sources[$];
    foreach (connections[i]) begin
      fragment_source source = source_for(connections[i], write_message($urandom_range(300, 600), odd_offset()));
      sources.push_back(source);
      send(source.next(112 + $urandom_range(1, 40)));
    end
    for (int k = 0; k < count; k++)
      foreach (sources[i])
        send(sources[i].next($urandom_range(1, 8)));
    foreach (sources[i])
      send(sources[i].next(2000));
  endtask

  task automatic spill_scenario(int entries);
    int connections[$];
    bring_up();
    enable_range(0, entries + 2);

    for (int extra = 1; extra <= 2; extra++) begin
      connections.delete();
      for (int c = 0; c < entries + extra; c++)
        connections.push_back(c);
      mix(connections, cycle + 1200, MIX_SPILL, 1, 16);
      mix(connections, cycle + 400, MIX_ONE_BEAT, 1, 16);
    end

    one_beat_run('{3}, 12);
    one_beat_run('{4, 5}, 12);
    one_beat_run('{6}, 12);
    finish_run();
  endtask

  task automatic test_backpressure();
    int connections[$] = '{0, 1, 2, 3, 4, 5};
    smb_message message;
    bring_up();

    // buffer capacity
    buffer_auto = 0;
    repeat (300)
      buffer_queue.push_back(new_buffer());
    wait_cycles(700);
    if (board.good_posted != 258 || buf_tready !== 1'b0)
      fail($sformatf("%0d buffers taken with nothing used, buf_tready %b", board.good_posted, buf_tready));
    buffer_auto = 1;

    enable_range(0, 6);
    pay_ready_percent = 60;
    desc_ready_percent = 70;
    cred_ready_percent = 50;
    mix(connections, cycle + 2500, MIX_TRAFFIC, 0);

    // long stalls, one output at a time
    pay_ready_percent = 100;
    desc_ready_percent = 100;
    cred_ready_percent = 100;
    fork
      mix(connections, cycle + 1200, MIX_TRAFFIC, 0);
      begin
        wait_cycles(200);
        pay_hold = 1;
        wait_cycles(200);
        pay_hold = 0;
        wait_cycles(100);
        desc_hold = 1;
        wait_cycles(200);
        desc_hold = 0;
        wait_cycles(100);
        cred_hold = 1;
        wait_cycles(200);
        cred_hold = 0;
      end
    join

    // WRITE then FLUSH
    message = new();
    message.write(5000, odd_offset());
    message.align();
    message.command(16'd7, 88);
    send_pieces(0, message, 300, 1200);
    message = new();
    message.write(3000, 64'h0000_0000_0004_0FF0);
    message.align();
    message.command(16'd7, 88, 1);
    send_whole(1, message);

    // eight bytes across a page boundary, with and without a payload stall
    send_whole(2, write_message(8, {$urandom_range(4095), 12'hFFD}));
    settle();
    pay_hold = 1;
    send_whole(3, write_message(8, {$urandom_range(4095), 12'hFFD}));
    message = new();
    message.write(8, {$urandom_range(4095), 12'hFFD});
    message.align();
    message.command(16'd7, 88);
    send_whole(4, message);
    wait_cycles(200);
    pay_hold = 0;

    pay_ready_percent = 30;
    desc_ready_percent = 30;
    cred_ready_percent = 30;
    mix(connections, cycle + 1500, MIX_TRAFFIC, 0);
    pay_ready_percent = 100;
    desc_ready_percent = 100;
    cred_ready_percent = 100;

    staging_drain();
    finish_run();
  endtask

  // Eight connections send WRITE data that is line-aligned in the message and in the file, in
  // fragments of one or two host lines, and pay_tready is held low for 150 cycles in the middle.
  // Staging has drained once no WRITE data accepted more than DRAIN_AGE cycles before is still
  // waiting for pay_, which must happen within DRAIN_LIMIT cycles of the stall's end.
  localparam int DRAIN_STALL = 150;
  localparam int DRAIN_LIMIT = 1000;
  localparam int DRAIN_AGE = 40;

  function automatic smb_message aligned_message();
    smb_message message = new();
    message.write(32 * 192, {$urandom_range(4095), 7'($urandom()), 5'd0}, 0, random_file_id(), 128);
    return message;
  endfunction

  task automatic staging_drain();
    fragment_source sources[8];
    bit [63:0] words[$];
    longint stall_start;
    longint stall_end;
    longint drained;
    longint age_before;
    longint age_worst;
    longint age;
    longint rate_from;
    longint rate_to;
    longint bytes_from;
    longint bytes_to;
    bit running;
    for (int c = 0; c < 8; c++)
      words.push_back(enable_word(16 + c, 16 + c, 255));
    configure(words);
    settle();
    clear_write_data();

    running = 1;
    drained = -1;
    age_before = 0;
    age_worst = 0;
    stall_start = cycle + 400;
    stall_end = stall_start + DRAIN_STALL;
    fork
      begin
        int turn = 0;
        while (running) begin
          int c = turn % 8;
          turn++;
          if (!pending(sources[c])) begin
            sources[c] = source_for(16 + c, aligned_message());
            send(sources[c].next(128));
          end
          send(sources[c].next(32 * $urandom_range(1, 2)));
          pace(16);
        end
        foreach (sources[c])
          while (pending(sources[c])) begin
            send(sources[c].next(32 * 64));
            pace(16);
          end
      end
      begin
        wait_cycles(200);
        bytes_from = write_bytes_in;
        rate_from = cycle;
        while (cycle < stall_start) begin
          age = staged_age();
          if (age > age_before)
            age_before = age;
          @(posedge tick);
        end
        bytes_to = write_bytes_in;
        rate_to = cycle;
        pay_hold = 1;
        wait_cycles(DRAIN_STALL);
        pay_hold = 0;
        while (cycle <= stall_end + DRAIN_LIMIT) begin
          age = staged_age();
          if (age > age_worst)
            age_worst = age;
          if (trace && cycle % 50 == 0)
            $display("%0d: oldest staged data %0d cycles old", cycle, age);
          if (age <= DRAIN_AGE) begin
            drained = cycle - stall_end;
            break;
          end
          @(posedge tick);
        end
        running = 0;
      end
    join

    $display("backpressure: %.2f host lines a cycle, staged data at most %0d cycles old before the stall, %0d after",
             real'(bytes_to - bytes_from) / 32.0 / real'(rate_to - rate_from), age_before, age_worst);
    if (drained < 0) begin
      fail($sformatf("WRITE data still staged %0d cycles after a pay_tready stall of %0d cycles, the oldest %0d old",
                     DRAIN_LIMIT, DRAIN_STALL, age));
    end else begin
      $display("FIGURE drain_cycles %0d", drained);
    end
    settle();
  endtask

  localparam int BAD_BURST = 400;

  task automatic test_post_empty();
    int connections[$] = '{0, 1, 2};
    buffer_auto = 0;
    bring_up(0);
    configure('{enable_word(0, 0, 255), enable_word(1, 1, 255), enable_word(2, 2, 255)});
    for (int c = 0; c < 3; c++)
      send_whole(c, write_message(9000, odd_offset()));

    // nothing may enter without buffers
    wait_cycles(400);
    if (accepted_beats != 0 || rx_tready !== 1'b0)
      fail($sformatf("%0d beats accepted with no buffer posted", accepted_beats));

    // one buffer at a time
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          buffer_queue.push_back(new_buffer());
          wait_cycles(25);
        end
      end
      mix(connections, cycle + 2500, MIX_TRAFFIC, 0, 32);
    join
    buffer_target = 200;
    buffer_auto = 1;
    settle();

    // buffer addresses out of range
    buffer_auto = 0;
    buffer_queue.push_back(new_buffer() | 64'h0010_0000_0000_0000);
    buffer_queue.push_back(new_buffer());
    buffer_queue.push_back(new_buffer() | 64'h8000_0000_0000_0000);
    buffer_queue.push_back(new_buffer() | 64'h0000_0000_0000_0001);
    buffer_queue.push_back(new_buffer());
    buffer_queue.push_back(new_buffer() | 64'h0000_0000_0000_0800);
    buffer_queue.push_back(new_buffer() | 64'hFFF0_0000_0000_0FFF);
    buffer_queue.push_back(64'h000F_FFFF_FFFF_F000);
    wait_cycles(50);
    buffer_auto = 1;
    mix(connections, cycle + 800, MIX_TRAFFIC, 0);
    settle();
    configure('{read_word(REG_ERRORS), read_word(REG_DROPS)});
    settle();
    board.final_check();

    // Bad buffers posted back to back while desc_tready has been low since reset. Each one must
    // give its BAD_BUFFER error once desc_tready rises, and ERRORS must count them all.
    desc_hold = 1;
    buffer_auto = 0;
    bring_up(0);
    repeat (BAD_BURST)
      buffer_queue.push_back(new_buffer() | 64'($urandom_range(1, 12'hFFF)));
    wait_cycles(BAD_BURST + 300);
    desc_hold = 0;
    output_quiet = 0;
    while (buffer_queue.size() > 0 || output_quiet < 100)
      @(posedge tick);
    $display("post_empty: %0d BAD_BUFFER errors for %0d bad buffers posted with desc_tready low", board.bad_seen,
             board.bad_posted);
    if (board.bad_seen != BAD_BURST || board.bad_posted != BAD_BURST)
      fail($sformatf("%0d BAD_BUFFER errors for %0d bad buffers posted with desc_tready low", board.bad_seen,
                     board.bad_posted));
    buffer_auto = 1;
    configure('{read_word(REG_ERRORS)});
    finish_run();
  endtask

  task automatic test_credits();
    smb_message message;
    fragment_source source;
    bit [63:0] words[$];
    bring_up();
    configure('{enable_word(1, 1, 3), enable_word(2, 2, 10), enable_word(3, 3, 255), enable_word(4, 4, 2),
                enable_word(5, 5, 1), enable_word(6, 6, 0)});
    settle();

    // exhaustion with returns held back
    cred_hold = 1;
    repeat (4)
      send_whole(1, small_message());
    send_whole(1, small_message());
    send_whole(3, small_message());
    message = write_message(9000, 64'h0000_0000_0123_0100);
    source = new(4, message);
    send(source.next(1112));
    send(source.next(1000));
    send(source.next(1000));
    send(source.next(1000));
    send(keepalive(5));
    send(keepalive(5, 32));
    send(keepalive(5, 20));
    send_whole(6, small_message());
    send_whole(3, write_message(5000, odd_offset()));
    drain(3000);
    cred_hold = 0;
    settle();

    // ten credits spent, returned, then an eleventh message
    cred_hold = 1;
    for (int i = 0; i < 10; i++)
      send_whole(2, i % 2 ? small_message() : write_message(700, odd_offset()));
    drain(3000);
    wait_cycles(50);
    cred_hold = 0;
    settle();
    wait_cycles(16);
    send_whole(2, write_message(3000, odd_offset()));
    send_whole(2, small_message());
    settle();

    // keep-alives inside a message
    message = new();
    message.command(16'd5, 160);
    message.write(7000, odd_offset(), 1);
    message.align();
    message.command(16'd7, 88, 1);
    source = new(3, message);
    send(keepalive(3));
    send(source.next(600));
    send(keepalive(3));
    send(keepalive(3, 48));
    send(source.next(2000));
    send(keepalive(3, 32));
    send(keepalive(7));
    send(source.next(3000));
    send(keepalive(3, 20));
    send(source.next(message.length()));
    send(keepalive(3));

    // a marked connection recovers on ENABLE
    configure('{enable_word(1, 1, 5), enable_word(4, 4, 5), enable_word(6, 6, 1)});
    send_whole(1, small_message());
    send_whole(4, write_message(5000, odd_offset()));
    send_whole(6, small_message());
    settle();

    // returns taken on slots across the table
    words.delete();
    for (int k = 0; k < 16; k++)
      words.push_back(enable_word(100 + k, 8 * k + k % 8, 10));
    configure(words);
    settle();
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 60; i++) begin
        send(keepalive(100 + k));
        wait_cycles($urandom_range(3, 5));
      end
      settle();
      wait_cycles(16);
      cred_hold = 1;
      for (int i = 0; i < 10; i++)
        send(keepalive(100 + k));
      drain();
      wait_cycles(50);
      cred_hold = 0;
      settle();
      wait_cycles(16);
    end
    configure('{read_word(REG_ERRORS), read_word(REG_DROPS)});
    finish_run();
  endtask

  // marking fault, then both follow-ups
  task automatic mark_case(bit [7:0] connection, int code);
    smb_message message = write_message(9000, {$urandom_range(4095), 12'h010});
    fragment_source source = new(connection, message);
    longint left;
    rx_packet packet;

    send(source.next(1200));
    left = source.left();
    case (code)
      1: packet = transfer(connection, left - 800, 24, message.bytes, source.sent, 500, 800);
      2: begin
        packet = transfer(connection, left - 500, 24, message.bytes, source.sent, 500);
        fill(packet.bytes, 200);
      end
      3: packet = transfer(connection, left - 500, 20, message.bytes, source.sent, 500);
      4: packet = transfer(connection, left - 500, 28, message.bytes, source.sent, 500);
      5: packet = transfer(connection, left - 500, 256, message.bytes, source.sent, 500);
      6: packet = transfer(connection, left - 500 + 8, 24, message.bytes, source.sent, 500);
      7: packet = transfer(connection, 0, 24, message.bytes, source.sent, left, left + 8);
      8: packet = transfer(connection, left - 500 - 8, 24, message.bytes, source.sent, 500);
      default: packet = transfer(connection, left - 500, 24, message.bytes, source.sent, 500);
    endcase
    if (code == 7)
      fill(packet.bytes, 8);
    send(packet);
    send(source.next(500));
    send_whole(60, small_message());
  endtask

  // header fault on a first fragment
  task automatic first_case(bit [7:0] connection, longint data_offset, longint remaining_extra);
    smb_message message = write_message(6000, odd_offset());
    fragment_source source = new(connection, message);
    send(transfer(connection, source.left() - 1000 + remaining_extra, data_offset, message.bytes, 0, 1000));
    source.sent = 1000;
    send(source.next(1000));
    send_whole(61, small_message());
  endtask

  // chain fault, then both follow-ups
  task automatic chain_case(bit [7:0] connection, smb_message message);
    send_whole(connection, message);
    send_whole(connection, small_message());
    send_whole(62, small_message());
  endtask

  task automatic test_errors();
    smb_message message;
    fragment_source source;
    bit [63:0] words[$];
    bring_up();
    enable_range(10, 40);
    configure('{enable_word(60, 60, 255), enable_word(61, 61, 255), enable_word(62, 62, 255)});
    settle();

    // length and header checks in the middle of a WRITE
    for (int code = 1; code <= 8; code++)
      mark_case(10 + code, code);

    // header checks on the first fragment
    first_case(20, 20, 0);
    first_case(21, 36, 0);
    first_case(22, 256, 0);
    first_case(23, 24, 64'd1048576 - 6000 + 1);

    // the largest message is accepted, then cut by a wrong remainder
    message = new();
    message.write(1048576 - 112, {$urandom_range(4095), 12'h000});
    source = new(24, message);
    send(source.next(1500));
    send(transfer(24, source.left() - 400 - 8, 24, message.bytes, source.sent, 400));
    send_whole(61, small_message());
    settle();

    // NextCommand faults
    message = new();
    for (int i = 0; i < 4; i++)
      message.command(16'd8, 120);
    message.set_next(1, 124);
    chain_case(30, message);
    message = new();
    for (int i = 0; i < 4; i++)
      message.command(16'd8, 120);
    message.set_next(0, 64);
    chain_case(31, message);
    message = new();
    message.command(16'd8, 120);
    message.command(16'd8, 120);
    message.set_next(0, 184);
    chain_case(32, message);
    message = new();
    message.command(16'd8, 120);
    message.command(16'd8, 64);
    chain_case(33, message);
    message = new();
    message.command(16'd8, 72);
    message.command(16'd16, 72);
    message.command(16'd8, 64);
    chain_case(34, message);
    message = new();
    fill(message.bytes, 40);
    chain_case(35, message);
    message = new();
    fill(message.bytes, 63);
    chain_case(36, message);

    // WRITE faults
    message = new();
    message.write(500, odd_offset(), 0, random_file_id(), 104);
    chain_case(37, message);
    message = new();
    message.write(501, odd_offset());
    message.align();
    message.command(16'd7, 88);
    message.set_field(0, 68, 4, 509);
    chain_case(38, message);
    message = new();
    message.write(400, odd_offset());
    message.set_field(0, 68, 4, 401);
    chain_case(39, message);
    message = new();
    message.write(400, odd_offset());
    message.align(1);
    message.command(16'd7, 88);
    chain_case(40, message);
    message = new();
    message.write(401, odd_offset());
    message.align();
    message.command(16'd7, 88);
    chain_case(41, message);
    message = new();
    message.command(16'd5, 120);
    message.header(16'd9, 0);
    fill(message.bytes, 16);
    chain_case(42, message);
    message = new();
    message.header(16'd9, 0);
    fill(message.bytes, 16);
    chain_case(44, message);
    message = new();
    message.command(16'd5, 120);
    message.write(300, odd_offset(), 1);
    fill(message.bytes, 30);
    chain_case(43, message);
    settle();

    // marked connections come back with ENABLE
    words.delete();
    for (int c = 11; c <= 24; c++)
      words.push_back(enable_word(c, c - 10, 200));
    configure(words);
    for (int c = 11; c <= 24; c++)
      send_whole(c, c % 2 ? small_message() : write_message(2000, odd_offset()));
    settle();
    configure('{read_word(REG_ERRORS), read_word(REG_DROPS)});
    finish_run();
  endtask

  task automatic test_config();
    smb_message message;
    fragment_source source;
    fragment_source other;
    bring_up();

    // a fragment right behind its ENABLE
    configure('{enable_word(20, 20, 100)});
    send_whole(20, small_message());
    configure('{enable_word(21, 30, 100), enable_word(23, 23, 100), enable_word(24, 24, 100), 64'd0,
                read_word(REG_ID)});
    send_whole(21, write_message(700, odd_offset()));
    send_whole(24, small_message());
    settle();

    // DISABLE and slot reassignment in the middle of a WRITE
    message = write_message(9000, low_offset());
    source = new(21, message);
    send(source.next(1200));
    other = source_for(24, write_message(6000, odd_offset()));
    send(other.next(1300));
    configure('{disable_word(21), enable_word(22, 30, 50)});
    send(source.next(900));
    send_pieces(22, write_message(5000, odd_offset()), 200, 900);
    send(other.next(6000));
    configure('{enable_word(21, 31, 50)});
    send_pieces(21, random_message(3, 100, 6000), 200, 900);
    send_whole(22, small_message());
    settle();

    // ENABLE again in the middle of a WRITE, with a partial line pending
    message = write_message(9000, low_offset());
    source = new(23, message);
    send(source.next(1000));
    configure('{enable_word(23, 23, 80)});
    send_pieces(23, random_message(2, 100, 5000), 200, 1200);
    message = write_message(7000, low_offset());
    source = new(24, message);
    send(source.next(2000 + $urandom_range(31)));
    configure('{enable_word(24, 24, 90), disable_word(77)});
    send(source.next(500));
    send_whole(24, small_message());
    send_whole(77, small_message());
    settle();

    // ENABLE and DISABLE while neighbouring connections hold a page open
    for (int group = 0; group < 2; group++) begin
      bit [7:0] center = group ? 8'd213 : 8'd42;
      fragment_source neighbours[$];
      bit [63:0] words[$];
      for (int b = 0; b < 8; b++)
        words.push_back(enable_word(center ^ (8'd1 << b), 40 + 8 * group + b, 100));
      configure(words);
      for (int b = 0; b < 8; b++) begin
        fragment_source neighbour = source_for(center ^ (8'd1 << b), write_message(6000, low_offset()));
        send(neighbour.next(900 + $urandom_range(200)));
        neighbours.push_back(neighbour);
      end
      configure('{enable_word(center, 60 + group, 100)});
      foreach (neighbours[b])
        send(neighbours[b].next(1200 + $urandom_range(200)));
      configure('{disable_word(center)});
      foreach (neighbours[b])
        send(neighbours[b].next(6000));
      settle();
    end

    // registers and refused commands
    configure('{read_word(REG_ID), write_word(REG_SCRATCH, 32'hA5A5_1234), read_word(REG_SCRATCH),
                write_word(REG_ID, 32'h1), write_word(REG_ERRORS, 32'h2), write_word(REG_DROPS, 32'h3),
                write_word(8'd9, 32'h4), read_word(8'd4), read_word(8'd200), enable_word(255, 5, 10),
                disable_word(255), {56'd0, 8'd6}, {56'd0, 8'd255}, 64'd0, read_word(REG_SCRATCH)}, 5);
    configure('{write_word(REG_SCRATCH, 32'h0BAD_F00D)}, 7);
    configure('{read_word(REG_SCRATCH)});
    send_whole(20, small_message());
    settle();
    configure('{read_word(REG_ERRORS), read_word(REG_DROPS), disable_word(20), disable_word(21)});
    send_whole(20, small_message());
    settle();
    configure('{read_word(REG_DROPS)});
    finish_run();
  endtask

  // The chain is cut after the line of a header in lane 3 and then lane 2, and another connection's
  // beat goes in before the line that holds its NextCommand.
  task automatic split_chain(bit [7:0] connection, bit [7:0] other);
    smb_message message = new();
    fragment_source source;
    fragment_source filler = source_for(other, write_message(400, odd_offset()));
    for (int i = 0; i < 6; i++)
      message.command(16'd10 + 16'(i), 120, i > 1);
    source = new(connection, message);
    send(filler.next(112));
    send(source.next(128));
    send(filler.next(8));
    send(source.next(128));
    send(filler.next(8));
    send(source.next(104));
    send(filler.next(6));
    send(source.next(message.length()));
    send(filler.next(1000));
  endtask

  task automatic test_chains();
    smb_message message;
    fragment_source x;
    fragment_source y;
    bring_up();
    enable_range(30, 8);

    // 120-byte commands put headers in lanes 0, 3, 2 and 1
    message = new();
    for (int i = 0; i < 8; i++)
      message.command(random_code(), 120, $urandom_range(1));
    send_whole(30, message);
    message = new();
    for (int i = 0; i < 9; i++)
      message.command(16'd16, 120, 1);
    send_pieces(31, message, 40, 200);
    split_chain(32, 33);
    split_chain(34, 35);
    settle();

    // related operations
    message = new();
    message.command(16'd5, 120, 1);
    message.command(16'd6, 88, 1);
    message.write(1000, odd_offset(), 1, '1);
    message.align();
    message.write(900, odd_offset(), 0);
    message.align();
    message.write(800, odd_offset(), 1, '1);
    message.align();
    message.command(16'd16, 96, 0);
    message.write(700, odd_offset(), 1, {64'h0123_4567_89AB_CDEF, 64'hFFFF_FFFF_FFFF_FFFF});
    message.align();
    message.write(600, odd_offset(), 1, {64'hFFFF_FFFF_FFFF_FFFF, 64'h0123_4567_89AB_CDEF});
    message.align();
    message.write(0, odd_offset(), 1, '1);
    message.align();
    message.command(16'd7, 88, 1);
    send_pieces(36, message, 100, 700);
    settle();

    // an all-ones FileId prefix cut at every lane and byte
    y = source_for(34, write_message(4000, odd_offset()));
    send(y.next(112));
    for (int lane = 0; lane < 4; lane++) begin
      for (int ones = 1; ones < 8; ones++) begin
        for (int form = 0; form < 2; form++) begin
          bit [63:0] volatile_id = random64();
          longint header;
          for (int j = 0; j < ones; j++)
            volatile_id[8*j +: 8] = 8'hFF;
          volatile_id[8*ones +: 8] = 8'($urandom_range(254));
          message = new();
          message.write(256 + 8 * ((lane + 3) % 4), odd_offset());
          message.align();
          header = message.length();
          message.write(300, odd_offset(), 1, {volatile_id, 64'hFFFF_FFFF_FFFF_FFFF});
          x = new(35, message);
          send(x.next(header + 88 - 8 * form + $urandom_range(ones + 8 * form)));
          send(y.next(8));
          send(x.next(message.length()));
        end
      end
    end
    send(y.next(4000));
    settle();

    // 64 KiB in 1,364-byte fragments on one connection
    message = write_message(65536, odd_offset());
    x = new(37, message);
    while (!x.done())
      send(x.next(1364));
    settle();

    // X, Y, X on slots of both parities
    for (int pair = 0; pair < 2; pair++) begin
      x = source_for(30, write_message(12000, odd_offset()));
      y = source_for(pair ? 32 : 31, write_message(12000, odd_offset()));
      while (!x.done() || !y.done()) begin
        if (!x.done())
          send(x.next(x.pick(200, 1364)));
        if (!y.done())
          send(y.next(y.pick(200, 1364)));
        pace(64);
      end
    end
    settle();

    // message lengths 1 to 8 past a line, whole and split, then silence or another message
    for (int tail = 1; tail <= 8; tail++) begin
      for (int form = 0; form < 3; form++) begin
        longint write_length = 4000 + ((tail - 112 - 4000) % 32 + 32) % 32;
        message = write_message(write_length, {$urandom_range(4095), 12'h000} + 12'($urandom_range(1) * 2048));
        x = new(33, message);
        if (form == 0) begin
          send(x.next(message.length()));
        end else begin
          send(x.next(message.length() - 32 * $urandom_range(1, 60) - $urandom_range(31)));
          send(x.next(message.length()));
        end
        if (form == 2)
          send_whole(33, write_message(100 + tail, odd_offset()));
        settle(3000);
      end
    end
    finish_run();
  endtask

  task automatic test_reset();
    int connections[$] = '{0, 1, 2, 3, 4, 5};
    int stop_at;
    bring_up();
    enable_range(0, 6);

    // reset in the middle of traffic
    pay_ready_percent = 70;
    desc_ready_percent = 80;
    stop_traffic = 0;
    fork
      mix(connections, cycle + 100000, MIX_TRAFFIC, 0);
    join_none
    stop_at = $urandom_range(400, 1500);
    wait_cycles(stop_at);
    stop_traffic = 1;
    enable_range_after_reset(8, connections);
    pay_ready_percent = 100;
    desc_ready_percent = 100;
    mix(connections, cycle + 1200, MIX_TRAFFIC, 0);
    settle();

    // capture mode runs on scan_clk
    in_reset = 1;
    rst_n = 0;
    test_mode = 1;
    scan_en = 0;
    scan_running = 1;
    fork
      while (scan_running) begin
        #5 scan_clk = 1;
        #5 scan_clk = 0;
      end
    join_none
    rx_queue.delete();
    buffer_queue.delete();
    model.reset();
    board.clear();
    pay_waiting = 0;
    desc_waiting = 0;
    cred_waiting = 0;
    repeat (8) @(posedge tick);
    #3;
    rst_n = 1;
    in_reset = 0;
    ready_seen = 0;
    first_transfer_cycle = -1;
    wait_ready();
    enable_range(0, 6);
    mix(connections, cycle + 800, MIX_TRAFFIC, 0);
    settle();
    scan_running = 0;
    #10;

    // leave test mode under reset
    in_reset = 1;
    test_mode = 1;
    scan_en = 1;
    repeat (40) begin
      scan_in = 16'($urandom());
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
    rst_n = 0;
    #5 scan_clk = 1;
    #5 scan_clk = 0;
    scan_en = 0;
    #(period_ns * 0.3);
    test_mode = 0;
    scan_in = 0;
    rx_queue.delete();
    buffer_queue.delete();
    model.reset();
    board.clear();
    pay_waiting = 0;
    desc_waiting = 0;
    cred_waiting = 0;
    repeat (8) @(posedge tick);
    #(period_ns * 0.4);
    rst_n = 1;
    in_reset = 0;
    ready_seen = 0;
    first_transfer_cycle = -1;
    enable_range(0, 6);
    mix(connections, cycle + 1200, MIX_TRAFFIC, 0);
    finish_run();
  endtask

  // minimum reset in traffic
  task automatic enable_range_after_reset(int length, int connections[$]);
    bit [63:0] words[$];
    apply_reset(length);
    while (mixers_running > 0)
      @(posedge tick);
    stop_traffic = 0;
    foreach (connections[i])
      words.push_back(enable_word(connections[i], i, 255));
    configure(words);
    wait_ready();
    @(posedge tick);
    if (first_transfer_cycle != first_ready_cycle)
      fail($sformatf("first beat after reset taken at cycle %0d, rx_tready rose at %0d", first_transfer_cycle,
                     first_ready_cycle));
    drain();
  endtask

  task automatic test_context();
    int connections[$];
    int even[$];
    int odd[$];
    bit [63:0] words[$];
    bring_up();
    enable_range(40, 8, 2);
    configure('{enable_word(50, 9, 255)});

    connections.push_back(50);
    mix(connections, cycle + 600, MIX_ONE_BEAT, 1, 16);
    for (int c = 40; c < 48; c++)
      connections.push_back(c);
    connections.delete(0);
    mix(connections, cycle + 1800, MIX_ONE_BEAT, 1, 16);

    // slots spread over both macros, compound messages
    for (int k = 0; k < 16; k++) begin
      words.push_back(enable_word(60 + k, 18 * (k % 8) + k / 8, 255));
      if (k < 8)
        even.push_back(60 + k);
      else
        odd.push_back(60 + k);
    end
    configure(words);
    mix(even, cycle + 1200, MIX_CHAIN_BEAT, 1, 16);
    mix(odd, cycle + 1200, MIX_CHAIN_BEAT, 1, 16);
    connections = {even, odd};
    mix(connections, cycle + 1500, MIX_CHAIN_BEAT, 1, 16);
    connections.shuffle();
    mix(connections, cycle + 1500, MIX_CHAIN_BEAT, 0, 16);

    context_bursts();
    finish_run();
  endtask

  // Bursts of four one-beat messages on slots that share bit 0, each line a slot change, with
  // twelve keep-alives after each burst, in which the write buffer drains. A burst never has
  // more than four slot changes in flight, which walker_room allows, so rx_tready must not fall.
  task automatic context_bursts();
    int connections[$] = '{41, 42, 43, 44, 45, 46, 47};
    int live = -1;
    longint held_before;
    settle();
    held_before = held_cycles;
    for (int burst = 0; burst < 60; burst++) begin
      connections.shuffle();
      if (connections[0] == live)
        connections.reverse();
      for (int k = 0; k < 4; k++) begin
        smb_message message = new();
        fill(message.bytes, $urandom_range(1, 8));
        send_whole(connections[k], message);
      end
      live = connections[3];
      repeat (12)
        send(keepalive(connections[4]));
    end
    drain();
    $display("context: rx_tready low in %0d cycles of bursts of four slot changes on one context macro",
             held_cycles - held_before);
    if (held_cycles != held_before)
      fail($sformatf("rx_tready low in %0d cycles under bursts of four slot changes", held_cycles - held_before));
  endtask

  // two connections, fragments of two beats
  task automatic test_short_fragments();
    fragment_source sources[2];
    real rx_gbps;
    real payload_gbps;
    real window_ns;
    bring_up();
    enable_range(0, 2);

    // every message a multiple of 40 bytes, so every fragment carries 40
    measure_from = cycle + 500;
    measure_to = measure_from + 4000;
    while (cycle < measure_to + 50) begin
      for (int c = 0; c < 2; c++) begin
        if (!pending(sources[c]))
          sources[c] = source_for(c, write_message(40 * $urandom_range(20, 100) + 8, odd_offset()));
        send(sources[c].next(40));
      end
      pace(32);
    end
    for (int c = 0; c < 2; c++)
      while (pending(sources[c]))
        send(sources[c].next(40));

    window_ns = (measure_to - measure_from) * period_ns;
    rx_gbps = measured_beats * 256.0 / window_ns;
    payload_gbps = measured_payload_bytes * 8.0 / window_ns;
    $display("short_fragments: rx %.3f beats per cycle (%.2f Gb/s), payload %.2f bytes per cycle (%.2f Gb/s)",
             real'(measured_beats) / (measure_to - measure_from), rx_gbps,
             real'(measured_payload_bytes) / (measure_to - measure_from), payload_gbps);
    if (rx_gbps < 268.0)
      fail($sformatf("short fragments accepted at %.2f Gb/s, at least 268 required", rx_gbps));
    finish_run();
  endtask

  // two pages of staging, less the reserve that admission keeps for records in flight
  // (Specification, Size: 2 x RESIDUE_ENTRIES + 78 lines)
  localparam int STAGING_LINES_REQUIRED = 256 - (2 * ENTRIES + 78);

  task automatic test_staging_full();
    localparam int FRAGMENT = 1000;
    localparam int WRITE_LENGTH = 16000;
    fragment_source sources[4];
    int turn;
    pay_hold = 1;
    bring_up();
    enable_range(0, 4);
    settle();
    count_lines = 1;
    for (int c = 0; c < 4; c++)
      sources[c] = source_for(c, write_message(WRITE_LENGTH, odd_offset()));

    // offer until nothing more can enter or leave the pipeline
    turn = 0;
    while (rx_stalled < 100 && !sources[turn % 4].done()) begin
      if (rx_queue.size() < 64) begin
        send(sources[turn % 4].next(FRAGMENT));
        turn++;
      end else begin
        @(posedge tick);
      end
    end
    if (rx_stalled < 100)
      fail("rx_tready still high with every WRITE offered and pay_tready low");
    count_lines = 0;
    $display("staging_full: %0d host lines held with pay_tready low, at least %0d required", held_line.size(),
             STAGING_LINES_REQUIRED);
    $display("FIGURE staging_lines_long %0d", held_line.size());
    if (held_line.size() < STAGING_LINES_REQUIRED)
      shortfall = $sformatf("%0d host lines held with pay_tready low, at least %0d required", held_line.size(),
                            STAGING_LINES_REQUIRED);

    pay_hold = 0;
    for (int c = 0; c < 4; c++)
      while (pending(sources[c])) begin
        send(sources[c].next(FRAGMENT));
        pace(64);
      end
    settle();
    board.final_check();

    // The short_fragments stream, in which every host line follows one of the other connection and
    // starts a run. The lines held are a figure and have no bound.
    pay_hold = 1;
    bring_up();
    enable_range(0, 2);
    settle();
    count_lines = 1;
    sources[0] = null;
    sources[1] = null;
    while (rx_stalled < 100) begin
      if (rx_queue.size() < 64) begin
        for (int c = 0; c < 2; c++) begin
          if (!pending(sources[c]))
            sources[c] = source_for(c, write_message(40 * $urandom_range(20, 100) + 8, odd_offset()));
          send(sources[c].next(40));
        end
      end else begin
        @(posedge tick);
      end
    end
    count_lines = 0;
    $display("staging_full: %0d host lines held with pay_tready low in the short_fragments stream",
             held_line.size());
    $display("FIGURE staging_lines_interleaved %0d", held_line.size());

    pay_hold = 0;
    for (int c = 0; c < 2; c++)
      while (pending(sources[c])) begin
        send(sources[c].next(40));
        pace(64);
      end
    finish_run();
  endtask

  // Interface, Staging capacity: the mean of the host lines held in six rounds of the two-connection
  // interleaved stream, at every accepted size
  localparam int STAGING_INTERLEAVED_REQUIRED = 68;

  // Connections 80 and 81 on slots 0 and 1 alternate 40-byte fragments (DataOffset 24, two beats) of
  // WRITEs of 1,000 to 4,000 bytes at odd file offsets, back to back, so that every host line starts a
  // run. In each of six rounds pay_tready is held low after 300 to 600 cycles of traffic, the input
  // stops once rx_tready has been low for 300 cycles in a row (the beat on rx_ stays valid), pay_tready
  // rises 50 cycles later, and the host lines that then leave on pay_ are the lines held. Traffic
  // resumes once pay_ has been idle for 100 cycles.
  task automatic test_staging_interleaved();
    fragment_source sources[2];
    int held[6];
    int total;
    int lowest;
    longint traffic_end;
    longint beats_before;
    int idle;
    bit [63:0] words[$];
    bring_up();
    words.push_back(enable_word(80, 0, 255));
    words.push_back(enable_word(81, 1, 255));
    configure(words);
    drain();
    settle();
    total = 0;
    lowest = 1 << 30;
    for (int round = 0; round < 6; round++) begin
      traffic_end = cycle + $urandom_range(300, 600);
      while (rx_stalled < 300) begin
        if (cycle >= traffic_end)
          pay_hold = 1;
        if (rx_queue.size() < 8) begin
          for (int c = 0; c < 2; c++) begin
            if (!pending(sources[c]))
              sources[c] = source_for(80 + c, write_message($urandom_range(1000, 4000), odd_offset()));
            send(sources[c].next(40));
          end
        end else begin
          @(posedge tick);
        end
      end
      rx_stop = 1;
      wait_cycles(50);
      beats_before = board.payload_beats;
      pay_hold = 0;
      idle = 0;
      while (idle < 100) begin
        longint seen = board.payload_beats;
        @(posedge tick);
        idle = board.payload_beats == seen ? idle + 1 : 0;
      end
      held[round] = int'(board.payload_beats - beats_before);
      total += held[round];
      if (held[round] < lowest)
        lowest = held[round];
      $display("staging_interleaved: round %0d, %0d host lines held", round, held[round]);
      rx_stop = 0;
    end
    $display("staging_interleaved: %.1f host lines held on average over six rounds, lowest %0d, at least %0d required",
             total / 6.0, lowest, STAGING_INTERLEAVED_REQUIRED);
    $display("FIGURE staging_lines_interleaved_mean %.1f", total / 6.0);
    if (total < 6 * STAGING_INTERLEAVED_REQUIRED)
      shortfall = $sformatf("%.1f host lines held on average in the interleaved stream, at least %0d required",
                            total / 6.0, STAGING_INTERLEAVED_REQUIRED);
    for (int c = 0; c < 2; c++)
      while (pending(sources[c]))
        send(sources[c].next(40));
    finish_run();
  endtask

  // Four connections park all but the last 8 bytes of a dense message, a fifth sends its whole
  // message with DataOffset 32 so that no partial line waits, and then the four tails follow, which
  // gives five records of four (or three) descriptors on consecutive lines.
  task automatic test_descriptor_density(bit crossing, int length);
    fragment_source parked[4];
    fragment_source whole;
    longint stop_cycle;
    bring_up();
    configure('{enable_word(0, 0, 255), enable_word(1, 1, 255), enable_word(2, 2, 255), enable_word(3, 3, 255),
                enable_word(4, 5, 255)});
    settle();

    held_cycles = 0;
    stop_cycle = cycle + length;
    while (cycle < stop_cycle) begin
      for (int c = 0; c < 4; c++) begin
        parked[c] = source_for(c, dense_message(crossing));
        send(parked[c].next(184));
      end
      whole = source_for(4, dense_message(crossing));
      send(whole.next(192, 32));
      for (int c = 0; c < 4; c++)
        send(parked[c].next(8));
      pace(48);
    end
    drain();
    if (held_cycles == 0)
      fail($sformatf("rx_tready never fell under %0d descriptors a line", crossing ? 4 : 3));
    finish_run();
  endtask

  // eight connections park the WRITE header, then eight one-beat tails each open two pages
  task automatic test_post_prefetch();
    fragment_source sources[8];
    longint stop_cycle;
    bring_up();
    enable_range(0, 8);
    settle();

    held_cycles = 0;
    stop_cycle = cycle + 2500;
    while (cycle < stop_cycle) begin
      for (int c = 0; c < 8; c++) begin
        sources[c] = source_for(c, straddle_message());
        send(sources[c].next(120));
      end
      for (int c = 0; c < 8; c++)
        send(sources[c].next(8));
      pace(48);
    end
    finish_run();
  endtask

  // Thirty-two connections on even context slots send chains of 72-byte commands, each as a first
  // fragment of 156 bytes, eight one-beat fragments of 8 bytes and a one-beat tail across a line
  // boundary, which gives two lines. Every round sends the tails, then the one-beat fragments, then
  // new first fragments, each group in a shuffled order of connections.
  task automatic test_walker_buffer_reserve();
    localparam int CONNECTIONS = 32;
    localparam int FIRST = 156;
    localparam int PIECES = 8;
    localparam int LENGTH = FIRST + 8 * (PIECES + 1);
    fragment_source sources[CONNECTIONS];
    int step[CONNECTIONS];
    int order[$];
    longint stop_cycle;
    bring_up();
    enable_range(0, CONNECTIONS, 2);
    settle();

    // stagger the messages so that every round has tails, pieces and starts
    for (int c = 0; c < CONNECTIONS; c++) begin
      sources[c] = null;
      step[c] = c % (PIECES + 2);
      order.push_back(c);
    end

    held_cycles = 0;
    stop_cycle = cycle + 4000;
    while (cycle < stop_cycle) begin
      order.shuffle();
      foreach (order[k])
        if (step[order[k]] == PIECES + 1 && sources[order[k]] != null)
          send(sources[order[k]].next(8));
      foreach (order[k])
        if (step[order[k]] > 0 && step[order[k]] <= PIECES && sources[order[k]] != null)
          send(sources[order[k]].next(8));
      foreach (order[k]) begin
        int c = order[k];
        if (step[c] == 0) begin
          smb_message message = new();
          while (message.length() + 72 <= LENGTH)
            message.command(random_code(), 72, $urandom_range(1));
          fill(message.bytes, LENGTH - message.length());
          sources[c] = source_for(c, message);
          send(sources[c].next(FIRST));
        end
      end
      foreach (step[c])
        step[c] = (step[c] + 1) % (PIECES + 2);
      pace(48);
    end
    foreach (sources[c])
      if (pending(sources[c]))
        send(sources[c].next(LENGTH));
    finish_run();
  endtask

  // Rate streams of Interface, Throughput, each with every output ready and 258 buffers posted.
  // Each must run at one beat or one descriptor a cycle, and the count of cycles with a ready low
  // is the figure.
  localparam int RATE_CYCLES = 3000;
  localparam int RATE_WINDOW_FROM = 300;
  localparam int RATE_WINDOW = 2000;

  longint window_descriptors;

  task automatic rate_bring_up(bit [63:0] words[$]);
    int count = 0;
    buffer_target = 258;
    bring_up();
    configure(words);
    settle();
    while (board.held() < 258) begin
      @(posedge tick);
      if (++count > 1000) begin
        fail($sformatf("%0d buffers held 1000 cycles after bring-up, 258 expected", board.held()));
        return;
      end
    end
    held_cycles = 0;
  endtask

  task automatic rate_window(int delay = RATE_WINDOW_FROM, int length = RATE_WINDOW);
    longint first;
    wait_cycles(delay);
    first = board.descriptors_seen;
    measure_from = cycle;
    measure_to = cycle + length;
    wait_cycles(length);
    window_descriptors = board.descriptors_seen - first;
  endtask

  task automatic rate_verdict(longint stream_cycles);
    real length = measure_to - measure_from;
    $display("%s: rx_tready low in %0d of %0d cycles with a beat offered, %.3f beats and %.3f descriptors a cycle",
             scenario, held_cycles, stream_cycles, measured_beats / length, window_descriptors / length);
    $display("FIGURE %s_held_cycles %0d", scenario, held_cycles);
    if (held_cycles != 0)
      shortfall = $sformatf("rx_tready low in %0d cycles with every output ready", held_cycles);
  endtask

  // discarded buffers offered in every cycle with no receive traffic
  task automatic test_bad_buffer_rate();
    localparam int BUFFERS = 2000;
    longint start;
    int count = 0;
    buffer_auto = 0;
    bring_up(0);
    while (buf_tready !== 1'b1) begin
      @(posedge tick);
      if (++count > 1000) begin
        fail("buf_tready never rose after reset");
        return;
      end
    end

    buf_held_cycles = 0;
    start = cycle;
    repeat (BUFFERS)
      buffer_queue.push_back(new_buffer() | 64'($urandom_range(1, 12'hFFF)));
    fork
      while (buffer_queue.size() > 0)
        @(posedge tick);
      rate_window(100, BUFFERS - 200);
    join
    @(posedge tick);

    $display("%s: buf_tready low in %0d of %0d cycles, %.3f BAD_BUFFER descriptors a cycle", scenario,
             buf_held_cycles, cycle - start, real'(window_descriptors) / (measure_to - measure_from));
    $display("FIGURE %s_held_cycles %0d", scenario, buf_held_cycles);
    if (buf_held_cycles != 0)
      shortfall = $sformatf("buf_tready low in %0d cycles with only discarded buffers offered", buf_held_cycles);
    finish_run();
  endtask

  // whole 8-byte messages, one beat each, alternating between slots 0 and 1
  task automatic test_error_rate();
    longint start;
    longint stop_cycle;
    rate_bring_up('{enable_word(0, 0, 255), enable_word(1, 1, 255)});

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        for (int c = 0; c < 2; c++) begin
          smb_message message = new();
          fill(message.bytes, 8);
          send_whole(c, message);
        end
        pace(32);
      end
      rate_window();
    join
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // Each message is one fragment of eight beats whose WRITE data is 2 bytes at page offset 0xFFF, so
  // line 2 gives CMD and WRITE and line 3 closes two pages.
  task automatic test_descriptor_bursts();
    bit [63:0] words[$];
    longint start;
    longint stop_cycle;
    for (int c = 0; c < ENTRIES; c++)
      words.push_back(enable_word(c, c, 255));
    rate_bring_up(words);

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        for (int c = 0; c < ENTRIES; c++) begin
          smb_message message = new();
          message.write(2, {$urandom_range(4095), 12'hFFF}, 0, random_file_id(), 112);
          fill(message.bytes, 100);
          send_whole(c, message);
        end
        pace(32);
      end
      rate_window();
    join
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // Two WRITEs at page offset 0xFFC whose line 3 opens two pages, cut so that the line 3 of one
  // leaves in the beat before that of the other.
  task automatic test_page_bursts();
    fragment_source first;
    fragment_source second;
    longint start;
    longint stop_cycle;
    rate_bring_up('{enable_word(50, 0, 255), enable_word(51, 1, 255)});

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        first = source_for(50, write_message_at(100, {$urandom_range(4095), 12'hFFC}, 120));
        second = source_for(51, write_message_at(100, {$urandom_range(4095), 12'hFFC}, 120));
        send(first.next(88));
        send(second.next(120));
        send(first.next(40));
        send(second.next(40));
        send(first.next(92));
        send(second.next(60));
        pace(32);
      end
      rate_window();
    join
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // Four connections cut 68-byte messages into fragments of 40, 20 and 8 bytes, and each size is
  // sent by all four in turn. Each closing beat completes a partial line and pushes the 4-byte tail,
  // so the four closing beats in a row push eight lines into the line FIFO.
  task automatic test_line_fifo_bursts();
    fragment_source sources[4];
    longint start;
    longint stop_cycle;
    rate_bring_up('{enable_word(30, 30, 255), enable_word(31, 31, 255), enable_word(32, 32, 255),
                    enable_word(33, 33, 255)});

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        foreach (sources[c]) begin
          smb_message message = new();
          fill(message.bytes, 68);
          sources[c] = source_for(30 + c, message);
        end
        foreach (sources[c])
          send(sources[c].next(40));
        foreach (sources[c])
          send(sources[c].next(20));
        foreach (sources[c])
          send(sources[c].next(8));
        pace(32);
      end
      rate_window();
    join
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // The line_fifo_bursts stream on ENTRIES connections from 30 on slots 0 upward, the most that may
  // hold a partial line, so that ENTRIES closing beats in a row push twice as many lines into the
  // line FIFO.
  task automatic test_closing_bursts();
    fragment_source sources[ENTRIES];
    bit [63:0] words[$];
    longint start;
    longint stop_cycle;
    for (int c = 0; c < ENTRIES; c++)
      words.push_back(enable_word(30 + c, c, 255));
    rate_bring_up(words);

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        foreach (sources[c]) begin
          smb_message message = new();
          fill(message.bytes, 68);
          sources[c] = source_for(30 + c, message);
        end
        foreach (sources[c])
          send(sources[c].next(40));
        foreach (sources[c])
          send(sources[c].next(20));
        foreach (sources[c])
          send(sources[c].next(8));
        pace(32);
      end
      rate_window();
    join
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // Connections 60 to 63 keep 31 bytes of a partial line between fragments, so that a fragment of
  // whole lines completes one line in its first beat and leaves 31 bytes again.
  fragment_source partial_sources[4];

  task automatic send_partial(int index, int lines);
    fragment_source source = partial_sources[index];
    if (!pending(source)) begin
      smb_message message = new();
      message.command(random_code(), 31 + 32 * 60 + 33);
      source = source_for(60 + index, message);
      partial_sources[index] = source;
      send(source.next(31));
    end
    if (source.left() < 32 * lines + 33)
      send(source.next(source.left()));
    else
      send(source.next(32 * lines));
  endtask

  // Every connection is on an even slot. A burst is three 32-byte fragments of the partial
  // connections, each followed by a whole 8-byte message of another connection, which gives two
  // slot changes on one context macro in three cycles. Four 64-byte fragments follow, in which the
  // write buffer drains.
  task automatic test_walker_buffer_bursts();
    bit [63:0] words[$];
    int single = 0;
    int turn = 0;
    longint start;
    longint stop_cycle;
    for (int c = 60; c < 112; c++)
      words.push_back(enable_word(c, 2 * (c - 60), 255));
    rate_bring_up(words);
    foreach (partial_sources[i])
      partial_sources[i] = null;

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        repeat (3) begin
          smb_message message = new();
          send_partial(turn++ % 4, 1);
          fill(message.bytes, 8);
          send_whole(64 + single, message);
          single = (single + 1) % 48;
        end
        repeat (4)
          send_partial(turn++ % 4, 2);
        pace(32);
      end
      rate_window();
    join
    foreach (partial_sources[i])
      if (pending(partial_sources[i]))
        send(partial_sources[i].next(partial_sources[i].left()));
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // Connections 20 to 35 and 40 to 55 send long commands in 32-byte fragments, two beats that
  // give one line in the second. Connections 100 to 115 and 140 to 155 send whole 8-byte messages,
  // one beat each. Connections 20 to 35 and 100 to 115 are on even slots, the others on odd slots.
  fragment_source line_sources[2][16];
  int line_turn[2];
  int single_turn[2];

  task automatic send_line(int parity);
    int index = line_turn[parity];
    fragment_source source = line_sources[parity][index];
    line_turn[parity] = (index + 1) % 16;
    if (!pending(source)) begin
      smb_message message = new();
      message.command(random_code(), 32 * 64);
      source = source_for(20 + 20 * parity + index, message);
      line_sources[parity][index] = source;
    end
    send(source.next(32));
  endtask

  task automatic send_single(int parity);
    smb_message message = new();
    fill(message.bytes, 8);
    send_whole(100 + 40 * parity + single_turn[parity], message);
    single_turn[parity] = (single_turn[parity] + 1) % 16;
  endtask

  // Eight fragments on even slots change slot once in two cycles, and a message of another even
  // slot right after the eighth makes a burst of two. One fragment and four messages that alternate
  // between odd and even slots follow, in which every evicted context is written at once, so the
  // contexts of the burst wait in the write buffer until the run ends.
  task automatic test_context_slot_rate();
    bit [63:0] words[$];
    longint start;
    longint stop_cycle;
    for (int parity = 0; parity < 2; parity++)
      for (int i = 0; i < 16; i++) begin
        words.push_back(enable_word(20 + 20 * parity + i, 2 * i + parity, 255));
        words.push_back(enable_word(100 + 40 * parity + i, 32 + 2 * i + parity, 255));
      end
    rate_bring_up(words);
    foreach (line_sources[parity, i])
      line_sources[parity][i] = null;
    line_turn = '{0, 0};
    single_turn = '{0, 0};

    start = cycle;
    stop_cycle = cycle + RATE_CYCLES;
    fork
      while (cycle < stop_cycle) begin
        repeat (8)
          send_line(0);
        send_single(0);
        send_line(1);
        repeat (2) begin
          send_single(0);
          send_single(1);
        end
        pace(32);
      end
      rate_window();
    join
    foreach (line_sources[parity, i])
      if (pending(line_sources[parity][i]))
        send(line_sources[parity][i].next(line_sources[parity][i].left()));
    drain();
    rate_verdict(cycle - start);
    finish_run();
  endtask

  // random mix
  task automatic test_random();
    int count = 12;
    int slots[$];
    bit [7:0] conns[$];
    fragment_source sources[$];
    longint stop_cycle;
    bit [63:0] words[$];
    bring_up();

    for (int s = 0; s < 128; s++)
      slots.push_back(s);
    slots.shuffle();
    for (int i = 0; i < count; i++) begin
      conns.push_back(8'($urandom_range(i * 20, i * 20 + 19)));
      words.push_back(enable_word(conns[i], slots[i], $urandom_range(120, 255)));
      sources.push_back(null);
    end
    configure(words);
    stop_cycle = cycle + 14000;

    while (cycle < stop_cycle) begin
      int i = $urandom_range(count - 1);
      int choice = $urandom_range(999);
      fragment_source source = sources[i];
      bit open = pending(source);

      if (choice < 20) begin
        pay_ready_percent = $urandom_range(3) == 0 ? $urandom_range(20, 100) : 100;
        desc_ready_percent = $urandom_range(3) == 0 ? $urandom_range(20, 100) : 100;
        cred_ready_percent = $urandom_range(3) == 0 ? $urandom_range(20, 100) : 100;
        rx_idle_percent = $urandom_range(3) == 0 ? $urandom_range(0, 30) : 0;
      end else if (choice < 50) begin
        send(keepalive(conns[i], 20 + 4 * $urandom_range(7)));
      end else if (choice < 60 && !open) begin
        smb_message faulty = random_message($urandom_range(1, 3), 1, 3000);
        case ($urandom_range(3))
          0: faulty.set_next(0, faulty.headers.size() > 1 ? 68 : 0);
          1: faulty.set_next(0, 8 * $urandom_range(9, 40) + 4);
          2: if (faulty.data_start.size() > 0) faulty.set_field(0, 68, 4, 64'd70000);
          default: faulty.set_field(0, 66, 2, 16'd100);
        endcase
        send_whole(conns[i], faulty);
      end else if (choice < 66 && !open) begin
        smb_message message = write_message(2000, odd_offset());
        int offsets[$] = '{20, 36, 252, 256};
        offsets.shuffle();
        if ($urandom_range(3) == 0)
          send(transfer(conns[i], 64'd1048576, 24, message.bytes, 0, 500));
        else
          send(transfer(conns[i], message.length() - 500, offsets[0], message.bytes, 0, 500));
        send(keepalive(conns[i]));
        configure('{enable_word(conns[i], slots[i], $urandom_range(120, 255))});
      end else if (choice < 72 && open && source.message.safe_cut(source.sent, source.sent)) begin
        if ($urandom_range(1))
          configure('{enable_word(conns[i], slots[i], $urandom_range(120, 255))});
        else
          configure('{disable_word(conns[i]), read_word(REG_SCRATCH), enable_word(conns[i], slots[i], 200)});
        sources[i] = null;
      end else if (choice < 76 && open && source.message.safe_cut(source.sent, source.sent + 300)) begin
        rx_packet packet;
        if ($urandom_range(1)) begin
          packet = transfer(conns[i], source.left() - 300, 24, source.message.bytes, source.sent, 250, 300);
        end else begin
          packet = transfer(conns[i], source.left() - 300, 24, source.message.bytes, source.sent, 300);
          fill(packet.bytes, 40);
        end
        send(packet);
        send(keepalive(conns[i]));
        configure('{enable_word(conns[i], slots[i], 200)});
        sources[i] = null;
      end else if (choice < 80) begin
        buffer_queue.push_back(new_buffer() | (64'h1 << $urandom_range(52, 63)));
      end else if (choice < 82) begin
        foreach (sources[k])
          while (pending(sources[k]))
            send(sources[k].next(1000));
        pay_ready_percent = 100;
        desc_ready_percent = 100;
        cred_ready_percent = 100;
        settle();
        configure('{read_word(REG_ERRORS), read_word(REG_DROPS), write_word(REG_SCRATCH, $urandom())});
      end else begin
        if (!open) begin
          sources[i] = source_for(conns[i], random_message($urandom_range(1, 5), 0, 12000, 60));
          source = sources[i];
        end
        send(mix_fragment(MIX_TRAFFIC, source, 0));
      end
      pace(48);
    end

    pay_ready_percent = 100;
    desc_ready_percent = 100;
    cred_ready_percent = 100;
    rx_idle_percent = 0;
    foreach (sources[i])
      while (pending(sources[i]))
        send(sources[i].next(1000));
    finish_run();
  endtask

  initial begin
    string names[$];
    int from;

    model = new();
    board = new(model);
    cycle = 0;
    failure = "";
    in_reset = 1;
    rst_n = 0;
    scan_clk = 0;
    scan_running = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rx_tdata = 0;
    rx_tkeep = 0;
    rx_tlast = 0;
    rx_tuser = 0;
    rx_tvalid = 0;
    buf_tdata = 0;
    buf_tvalid = 0;
    pay_tready = 0;
    desc_tready = 0;
    cred_ready = 0;
    buffer_count = 1;
    mixers_running = 0;
    rx_open = 0;
    rx_stalled = 0;
    output_quiet = 0;
    pay_waiting = 0;
    desc_waiting = 0;
    cred_waiting = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    ready_seen = 0;
    first_ready_cycle = -1;
    first_transfer_cycle = -1;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 7;
    void'($value$plusargs("seed=%d", seed));

    // scenarios joined by + run one after the other, each from its own reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[i]) begin
      scenarios_left = names.size() - 1 - i;
      start_scenario(names[i]);
      case (names[i])
        "workload": test_workload();
        "power_virus": test_power_virus();
        "short_fragments": test_short_fragments();
        "staging_full": test_staging_full();
        "staging_interleaved": test_staging_interleaved();
        "descriptor_density": test_descriptor_density(1, 2500);
        "descriptor_triples": test_descriptor_density(0, 1000);
        "post_prefetch": test_post_prefetch();
        "walker_buffer_reserve": test_walker_buffer_reserve();
        "spill": spill_scenario(ENTRIES);
        "backpressure": test_backpressure();
        "post_empty": test_post_empty();
        "credits": test_credits();
        "errors": test_errors();
        "config": test_config();
        "chains": test_chains();
        "reset": test_reset();
        "random": test_random();
        "context": test_context();
        "bad_buffer_rate": test_bad_buffer_rate();
        "error_rate": test_error_rate();
        "descriptor_bursts": test_descriptor_bursts();
        "page_bursts": test_page_bursts();
        "line_fifo_bursts": test_line_fifo_bursts();
        "closing_bursts": test_closing_bursts();
        "walker_buffer_bursts": test_walker_buffer_bursts();
        "context_slot_rate": test_context_slot_rate();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    end
    wait_cycles(4);
    fail("run ended without a verdict");
  end

endmodule
