// Torus link port

module link_port
  import halo_pkg::*;
#(
  parameter int FACE = 0
) (
  // side clocks
  input  logic                     eclk,
  input  logic                     sclk,
  input  logic                     sclk_rst,

  // pins, one logical signal per LVDS pair
  output logic [1:0]               tx_data,
  output logic                     tx_clk,
  input  logic [1:0]               rx_data,
  input  logic                     rx_clk,

  // host control, ctrl domain
  input  logic                     ctrl_clk,
  input  logic                     enable,
  input  logic                     retrain,

  // core side
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tx_valid,
  input  record_t                  tx_record,
  output logic                     tx_ready,
  output logic                     rx_valid,
  output record_t                  rx_record,
  input  logic                     rx_ready,
  output logic                     link_up,
  output logic                     peer_ready,

  // statistics, one-cycle pulses in core
  output logic                     stat_frame_sent,
  output logic                     stat_frame_received,
  output logic                     stat_crc_error,
  output logic                     stat_retransmit,
  output logic                     stat_retrain,
  output logic                     stat_credit_stall,
  output logic                     stat_record_sent,
  output logic                     stat_record_received
);

  // Resets seen in the link clock
  logic core_active, core_reset_level, core_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) core_active <= 1'b0;
    else     core_active <= 1'b1;

  assign core_reset_level = !core_active;

  sync_bit #(.STAGES(2)) u_core_reset (.clk(sclk), .d(core_reset_level), .q(core_reset));

  // Host enable and forced retrain in the link clock
  logic enabled, retrain_force;

  sync_bit #(.STAGES(2)) u_enable_sync (.clk(sclk), .d(enable), .q(enabled));

  pulse_sync u_retrain_sync (
    .src_clk   (ctrl_clk),
    .src_rst   (1'b0),
    .src_pulse (retrain),
    .dst_clk   (sclk),
    .dst_rst   (sclk_rst),
    .dst_pulse (retrain_force)
  );

  // Gearing and delays
  logic [2:0][3:0] tx_word, rx_word;
  logic            tap_load;
  logic [2:0][6:0] tap_target, tap;
  logic [2:0]      tap_settled;

  link_phy u_phy (
    .eclk        (eclk),
    .sclk        (sclk),
    .rst         (sclk_rst),
    .tx_data     (tx_data),
    .tx_clk      (tx_clk),
    .rx_data     (rx_data),
    .rx_clk      (rx_clk),
    .tx_word     (tx_word),
    .rx_word     (rx_word),
    .tap_load    (tap_load),
    .tap_target  (tap_target),
    .tap         (tap),
    .tap_settled (tap_settled)
  );

  // Training
  logic       retrain_request, framing_lost, protocol_retrain;
  logic       frame_end, frame_ok;
  logic [7:0] beat;
  logic       aligned, frame_mode, retrain_event;
  logic [3:0] pattern_word;

  assign retrain_request = framing_lost || protocol_retrain;

  link_train u_train (
    .clk             (sclk),
    .rst             (sclk_rst),
    .enable          (enabled),
    .retrain_force   (retrain_force),
    .rx_word         (rx_word),
    .tap             (tap),
    .tap_settled     (tap_settled),
    .tap_load        (tap_load),
    .tap_target      (tap_target),
    .retrain_request (retrain_request),
    .frame_good      (frame_end && frame_ok),
    .beat            (beat),
    .aligned         (aligned),
    .frame_mode      (frame_mode),
    .pattern_word    (pattern_word),
    .retrain_event   (retrain_event)
  );

  // Framing
  logic         frame_start, frame_start_soon, frame_near_end;
  logic [31:0]  tx_header, rx_header;
  logic [2:0]   tx_slot;
  logic [7:0]   replay_address;
  logic [35:0]  replay_data;
  logic         record_valid, record_last;
  logic [107:0] record;

  link_tx_frame u_tx_frame (
    .clk            (sclk),
    .rst            (sclk_rst),
    .frame_mode     (frame_mode),
    .pattern_word   (pattern_word),
    .frame_start    (frame_start),
    .frame_start_soon (frame_start_soon),
    .frame_near_end (frame_near_end),
    .header         (tx_header),
    .slot           (tx_slot),
    .replay_address (replay_address),
    .replay_data    (replay_data),
    .tx_word        (tx_word)
  );

  link_rx_frame u_rx_frame (
    .clk          (sclk),
    .rst          (sclk_rst),
    .aligned      (aligned),
    .frame_mode   (frame_mode),
    .beat         (beat),
    .record_valid (record_valid),
    .record_last  (record_last),
    .record       (record),
    .frame_end    (frame_end),
    .frame_ok     (frame_ok),
    .header       (rx_header),
    .framing_lost (framing_lost)
  );

  // Crossing FIFOs
  logic         send_valid, send_ready;
  logic [107:0] send_record;
  logic         deliver_valid, deliver_ready;
  logic [108:0] deliver_record;
  logic         slot_freed;
  logic         read_valid, read_fire, token_ready;
  logic [108:0] read_record;
  logic         token_data;
  logic         token_push;
  logic         token_room;

  async_fifo #(.WIDTH(REC_W), .DEPTH_LOG2(4)) u_tx_fifo (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_valid (tx_valid),
    .wr_data  (tx_record),
    .wr_ready (tx_ready),
    .rd_clk   (sclk),
    .rd_rst   (sclk_rst),
    .rd_valid (send_valid),
    .rd_data  (send_record),
    .rd_ready (send_ready)
  );

  // Hold 64 records, the receive FIFO slots times the records in a frame
  link_rx_fifo #(.WIDTH(REC_W + 1), .DEPTH_LOG2(6)) u_rx_fifo (
    .wr_clk   (sclk),
    .wr_rst   (sclk_rst),
    .wr_valid (deliver_valid),
    .wr_data  (deliver_record),
    .wr_ready (deliver_ready),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_valid (read_valid),
    .rd_data  (read_record),
    .rd_ready (rx_ready && token_room && !token_push)
  );

  // Return one token for each frame that core has read out. The push and
  // the room check are registered to keep the FIFO compares off the read
  // pointer adders. The link side pops a token in every cycle, so the token
  // FIFO never holds more than a few, and a room check one cycle old is
  // enough. No record is handed out while a push is pending.
  assign read_fire = read_valid && rx_ready && token_room && !token_push;
  assign rx_valid  = read_valid && token_room && !token_push;
  assign rx_record = read_record[REC_W-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      token_push <= 1'b0;
      token_room <= 1'b0;
    end else begin
      token_push <= read_fire && read_record[REC_W];
      token_room <= token_ready;
    end

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) u_token_fifo (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_valid (token_push),
    .wr_data  (1'b1),
    .wr_ready (token_ready),
    .rd_clk   (sclk),
    .rd_rst   (sclk_rst),
    .rd_valid (slot_freed),
    .rd_data  (token_data),
    .rd_ready (1'b1)
  );

  // Protocol
  logic up, peer_ready_link, crc_error, retransmit;

  link_protocol u_protocol (
    .clk             (sclk),
    .rst             (sclk_rst),
    .frame_mode      (frame_mode),
    .core_reset      (core_reset),
    .frame_start     (frame_start),
    .frame_start_soon (frame_start_soon),
    .frame_near_end  (frame_near_end),
    .tx_header       (tx_header),
    .tx_slot         (tx_slot),
    .replay_address  (replay_address),
    .replay_data     (replay_data),
    .record_valid    (record_valid),
    .record_last     (record_last),
    .record          (record),
    .frame_end       (frame_end),
    .frame_ok        (frame_ok),
    .rx_header       (rx_header),
    .send_valid      (send_valid),
    .send_record     (send_record),
    .send_ready      (send_ready),
    .deliver_valid   (deliver_valid),
    .deliver_record  (deliver_record),
    .deliver_ready   (deliver_ready),
    .slot_freed      (slot_freed),
    .up              (up),
    .peer_ready      (peer_ready_link),
    .retrain_request (protocol_retrain),
    .crc_error       (crc_error),
    .retransmit      (retransmit)
  );

  // Status into core
  sync_bit #(.STAGES(2)) u_up_sync    (.clk(clk), .d(up),                     .q(link_up));
  sync_bit #(.STAGES(2)) u_ready_sync (.clk(clk), .d(up && peer_ready_link), .q(peer_ready));

  // Statistics
  // Link events cross as counts, so none merge. The record and stall events
  // are core signals registered once.
  logic       frame_received;
  logic [4:0] link_event, core_event;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) frame_received <= 1'b0;
    else          frame_received <= frame_end && frame_ok && frame_mode;

  assign link_event = {retrain_event, retransmit, crc_error, frame_received, frame_start};

  link_events #(.EVENTS(5)) u_events (
    .sclk       (sclk),
    .link_event (link_event),
    .clk        (clk),
    .rst        (rst),
    .core_event (core_event)
  );

  assign {stat_retrain, stat_retransmit, stat_crc_error, stat_frame_received, stat_frame_sent} = core_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stat_credit_stall <= 1'b0;
      stat_record_sent <= 1'b0;
      stat_record_received <= 1'b0;
    end else begin
      stat_credit_stall <= tx_valid && !tx_ready && link_up;
      stat_record_sent <= tx_valid && tx_ready;
      stat_record_received <= rx_valid && rx_ready;
    end

  logic unused;
  assign unused = ^{FACE, token_data};

endmodule
