module rge
  import rge_pkg::*;
#(
  parameter int RESIDUE_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [7:0]   rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  input  logic [63:0]  buf_tdata,
  input  logic         buf_tvalid,
  output logic         buf_tready,

  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic [46:0]  pay_tuser,
  output logic         pay_tlast,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  input  logic         desc_tready,

  output logic [31:0]  cred_data,
  output logic         cred_valid,
  input  logic         cred_ready,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_clk;
  logic rst;

  // clock and reset
  rge_clock_mux u_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .core_clk (core_clk)
  );

  rge_sync u_reset_sync (
    .clk      (core_clk),
    .test_mode(test_mode),
    .rst_n    (rst_n),
    .rst      (rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // every clock gate is open during shift
  logic test_enable;

  assign test_enable = scan_en;

  logic              sweep_active;
  logic [6:0]        sweep_row;

  logic              s1_valid;
  beat_t             s1_beat;
  logic              config_beat_valid;
  beat_t             config_beat;
  logic              config_hold;

  logic              reassembly_room;
  logic              walker_room;
  logic              splitter_room;
  logic              outq_room;
  logic              credit_room;
  logic              post_room;

  logic              line_valid;
  line_t             line;
  logic              walk_valid;
  walk_t             walk;

  logic              return_valid;
  logic [7:0]        return_conn;
  logic [SLOT_W-1:0] return_slot;
  logic [15:0]       return_granted;
  logic [SLOT_W-1:0] pending_slot;
  logic              pending_take;
  logic [4:0]        pending_count;

  logic [1:0]        post_count;
  logic [39:0]       post_frame_0;
  logic [39:0]       post_frame_1;
  logic [1:0]        post_take;
  logic              bad_buffer;
  logic              bad_room;

  logic [1:0]        host_line_valid;
  host_line_t        host_line_0;
  host_line_t        host_line_1;
  logic [3:0]        split_desc_valid;
  logic [127:0]      split_desc_0;
  logic [127:0]      split_desc_1;
  logic [127:0]      split_desc_2;
  logic [127:0]      split_desc_3;

  logic              response_valid;
  logic [127:0]      response;
  logic [1:0]        error_count;
  logic              drop_event;

  logic              reassembly_idle;
  logic              walker_idle;
  logic              splitter_idle;
  logic              credit_idle;

  logic              conn_command_valid;
  logic [1:0]        conn_command;
  logic [7:0]        conn_command_conn;
  logic [SLOT_W-1:0] conn_command_slot;
  logic [7:0]        conn_command_credits;
  logic              context_clear;
  logic [SLOT_W-1:0] context_clear_slot;
  logic              page_clear;
  logic [7:0]        page_clear_conn;
  logic              pending_clear;
  logic [SLOT_W-1:0] pending_clear_slot;

  // units
  rge_ingress u_ingress (
    .clk              (core_clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .rx_tdata         (rx_tdata),
    .rx_tkeep         (rx_tkeep),
    .rx_tlast         (rx_tlast),
    .rx_tuser         (rx_tuser),
    .rx_tvalid        (rx_tvalid),
    .rx_tready        (rx_tready),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .reassembly_room  (reassembly_room),
    .walker_room      (walker_room),
    .splitter_room    (splitter_room),
    .outq_room        (outq_room),
    .credit_room      (credit_room),
    .post_room        (post_room),
    .config_hold      (config_hold),
    .s1_valid         (s1_valid),
    .s1_beat          (s1_beat),
    .config_beat_valid(config_beat_valid),
    .config_beat      (config_beat)
  );

  rge_reassembly #(
    .RESIDUE_ENTRIES(RESIDUE_ENTRIES)
  ) u_reassembly (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .s1_valid            (s1_valid),
    .s1_beat             (s1_beat),
    .return_valid        (return_valid),
    .return_conn         (return_conn),
    .return_slot         (return_slot),
    .return_granted      (return_granted),
    .pending_slot        (pending_slot),
    .pending_take        (pending_take),
    .pending_count       (pending_count),
    .line_valid          (line_valid),
    .line                (line),
    .room                (reassembly_room),
    .idle                (reassembly_idle),
    .drop_event          (drop_event),
    .conn_command_valid  (conn_command_valid),
    .conn_command        (conn_command),
    .conn_command_conn   (conn_command_conn),
    .conn_command_slot   (conn_command_slot),
    .conn_command_credits(conn_command_credits)
  );

  rge_credit u_credit (
    .clk               (core_clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .return_valid      (return_valid),
    .return_conn       (return_conn),
    .return_slot       (return_slot),
    .return_granted    (return_granted),
    .pending_slot      (pending_slot),
    .pending_take      (pending_take),
    .pending_count     (pending_count),
    .pending_clear     (pending_clear),
    .pending_clear_slot(pending_clear_slot),
    .cred_data         (cred_data),
    .cred_valid        (cred_valid),
    .cred_ready        (cred_ready),
    .room              (credit_room),
    .idle              (credit_idle)
  );

  rge_walker #(
    .RESIDUE_ENTRIES(RESIDUE_ENTRIES)
  ) u_walker (
    .clk               (core_clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .line_valid        (line_valid),
    .line              (line),
    .walk_valid        (walk_valid),
    .walk              (walk),
    .room              (walker_room),
    .idle              (walker_idle),
    .context_clear     (context_clear),
    .context_clear_slot(context_clear_slot)
  );

  rge_splitter #(
    .RESIDUE_ENTRIES(RESIDUE_ENTRIES)
  ) u_splitter (
    .clk             (core_clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .walk_valid      (walk_valid),
    .walk            (walk),
    .post_count      (post_count),
    .post_frame_0    (post_frame_0),
    .post_frame_1    (post_frame_1),
    .post_take       (post_take),
    .host_line_valid (host_line_valid),
    .host_line_0     (host_line_0),
    .host_line_1     (host_line_1),
    .desc_valid      (split_desc_valid),
    .desc_0          (split_desc_0),
    .desc_1          (split_desc_1),
    .desc_2          (split_desc_2),
    .desc_3          (split_desc_3),
    .room            (splitter_room),
    .idle            (splitter_idle),
    .page_clear      (page_clear),
    .page_clear_conn (page_clear_conn)
  );

  rge_postq #(
    .RESIDUE_ENTRIES(RESIDUE_ENTRIES)
  ) u_postq (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .sweep_active(sweep_active),
    .buf_tdata   (buf_tdata),
    .buf_tvalid  (buf_tvalid),
    .buf_tready  (buf_tready),
    .post_count  (post_count),
    .post_frame_0(post_frame_0),
    .post_frame_1(post_frame_1),
    .post_take   (post_take),
    .room        (post_room),
    .bad_buffer  (bad_buffer),
    .bad_room    (bad_room)
  );

  rge_outq #(
    .RESIDUE_ENTRIES(RESIDUE_ENTRIES)
  ) u_outq (
    .clk            (core_clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .host_line_valid(host_line_valid),
    .host_line_0    (host_line_0),
    .host_line_1    (host_line_1),
    .desc_valid     (split_desc_valid),
    .desc_0         (split_desc_0),
    .desc_1         (split_desc_1),
    .desc_2         (split_desc_2),
    .desc_3         (split_desc_3),
    .response_valid (response_valid),
    .response       (response),
    .bad_buffer     (bad_buffer),
    .pay_tdata      (pay_tdata),
    .pay_tkeep      (pay_tkeep),
    .pay_tuser      (pay_tuser),
    .pay_tlast      (pay_tlast),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tready    (desc_tready),
    .room           (outq_room),
    .bad_room       (bad_room),
    .error_count    (error_count)
  );

  rge_config u_config (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .config_beat_valid   (config_beat_valid),
    .config_beat         (config_beat),
    .config_hold         (config_hold),
    .reassembly_idle     (reassembly_idle),
    .walker_idle         (walker_idle),
    .splitter_idle       (splitter_idle),
    .credit_idle         (credit_idle),
    .conn_command_valid  (conn_command_valid),
    .conn_command        (conn_command),
    .conn_command_conn   (conn_command_conn),
    .conn_command_slot   (conn_command_slot),
    .conn_command_credits(conn_command_credits),
    .context_clear       (context_clear),
    .context_clear_slot  (context_clear_slot),
    .page_clear          (page_clear),
    .page_clear_conn     (page_clear_conn),
    .pending_clear       (pending_clear),
    .pending_clear_slot  (pending_clear_slot),
    .response_valid      (response_valid),
    .response            (response),
    .error_count         (error_count),
    .drop_event          (drop_event)
  );

endmodule
