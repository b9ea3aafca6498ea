module rge_credit
  import rge_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              return_valid,
  input  logic [7:0]        return_conn,
  input  logic [SLOT_W-1:0] return_slot,
  input  logic [15:0]       return_granted,

  input  logic [SLOT_W-1:0] pending_slot,
  input  logic              pending_take,
  output logic [4:0]        pending_count,
  input  logic              pending_clear,
  input  logic [SLOT_W-1:0] pending_clear_slot,

  output logic [31:0]       cred_data,
  output logic              cred_valid,
  input  logic              cred_ready,

  output logic              room,
  output logic              idle
);

  localparam int QUEUE_DEPTH = 16;
  localparam int CAPACITY = QUEUE_DEPTH + 2;
  localparam int RETURNS_IN_FLIGHT = REASSEMBLY_DEPTH + 3;
  localparam int SLOTS = 1 << SLOT_W;

  // counted is cleared when the slot is handed to a new connection, so that a return of the
  // old owner still in the queue does not credit the new one
  typedef struct packed {
    logic              counted;
    logic [SLOT_W-1:0] slot;
    logic [15:0]       granted;
    logic [7:0]        conn;
  } entry_t;

  entry_t            queue [QUEUE_DEPTH];
  logic [3:0]        head;
  logic [3:0]        tail;
  logic [4:0]        queue_count;

  entry_t            out_entry;
  entry_t            spare_entry;
  logic              spare_valid;
  entry_t            head_entry;
  entry_t            new_entry;
  logic              move;
  logic              advance;

  logic              sent_ready;
  logic              sent_valid;
  logic              sent_counted;
  logic [SLOT_W-1:0] sent_slot;
  logic              bump;
  entry_t            out_now;

  logic [4:0]        pending [SLOTS];
  logic [4:0]        bumped;
  logic [SLOTS-1:0]  clear_hit;
  logic [SLOTS-1:0]  take_hit;
  logic [SLOTS-1:0]  bump_hit;

  // return queue
  function automatic entry_t uncount(entry_t entry);
    entry_t result;
    result = entry;
    if (pending_clear && entry.slot == pending_clear_slot) begin
      result.counted = 1'b0;
    end
    return result;
  endfunction

  always_comb begin
    new_entry.counted = 1'b1;
    new_entry.slot = return_slot;
    new_entry.granted = return_granted;
    new_entry.conn = return_conn;
  end

  assign head_entry = uncount(queue[head]);
  assign move = queue_count != '0 && !spare_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (return_valid && tail == 4'(i)) begin
        queue[i] <= uncount(new_entry);
      end else begin
        queue[i] <= uncount(queue[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (return_valid) begin
        tail <= tail + 4'd1;
      end
      if (move) begin
        head <= head + 4'd1;
      end
      queue_count <= queue_count + 5'(return_valid) - 5'(move);
    end
  end

  // output skid
  // cred_ready only selects whether the two skid entries advance, and everything else waits
  // for the registered copy of the handshake
  assign advance = !cred_valid || cred_ready;

  always_ff @(posedge clk) begin
    if (move) begin
      spare_entry <= head_entry;
    end else begin
      spare_entry <= uncount(spare_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_entry <= spare_valid ? uncount(spare_entry) : head_entry;
    end else begin
      out_entry <= out_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cred_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      cred_valid <= spare_valid || move;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || move;
    end
  end

  assign cred_data = {out_entry.granted, 8'd1, out_entry.conn};

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= 32'(queue_count) + 32'(return_valid) + 32'(cred_valid) + 32'(spare_valid)
              < CAPACITY - RETURNS_IN_FLIGHT;
    end
  end

  // an enable waits for this, so that no return of a slot's previous owner is still queued
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_count == '0 && !return_valid && !cred_valid && !spare_valid;
    end
  end

  // transferred returns
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_ready <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      sent_ready <= cred_ready;
      sent_valid <= cred_valid;
    end
  end

  assign out_now = uncount(out_entry);

  always_ff @(posedge clk) begin
    sent_slot <= out_now.slot;
    sent_counted <= out_now.counted;
  end

  assign bump = sent_ready && sent_valid && sent_counted;

  // pending returns per slot
  // a clear wins over a same-cycle increment, because that return belongs to the slot's
  // previous owner, while a take keeps it
  assign bumped = pending[sent_slot] == 5'd31 ? 5'd31 : pending[sent_slot] + 5'd1;
  assign clear_hit = SLOTS'(pending_clear) << pending_clear_slot;
  assign take_hit = SLOTS'(pending_take) << pending_slot;
  assign bump_hit = SLOTS'(bump) << sent_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        pending[i] <= '0;
      end else if (clear_hit[i]) begin
        pending[i] <= '0;
      end else if (take_hit[i]) begin
        pending[i] <= 5'(bump_hit[i]);
      end else if (bump_hit[i]) begin
        pending[i] <= bumped;
      end
    end
  end

  assign pending_count = pending[pending_slot];

endmodule
