// Snapshot buffer and output stage

module snapshot_stream
  import halo_pkg::*;
#(
  parameter int DEPTH_LOG2 = 10
) (
  // core side
  input  logic    clk,
  input  logic    rst,
  input  logic    in_valid,
  input  record_t in_record,
  output logic    in_ready,
  output logic    delivered,
  output logic    tx_down,

  // rgmii_tx side, whose reset also asserts the buffer's reset synchronizers
  input  logic    tx_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic    tx_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic    snap_valid,
  output record_t snap_record,
  input  logic    snap_ready
);

  localparam logic [1:0] OUTCOME_ABORTED = 2'd2;

  // Snapshot buffer
  logic    buffer_valid;
  record_t buffer_record;
  logic    buffer_ready;

  async_fifo #(.WIDTH(REC_W), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED(1'b1)) buffer (
    .wr_clk(clk), .wr_rst(rst), .wr_valid(in_valid), .wr_data(in_record), .wr_ready(in_ready),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(buffer_valid), .rd_data(buffer_record),
    .rd_ready(buffer_ready)
  );

  // Resets seen by the other side
  logic core_down;

  reset_sync core_reset_tx (.clk(tx_clk), .arst(rst),    .rst(core_down));
  reset_sync tx_reset_core (.clk(clk),    .arst(tx_rst), .rst(tx_down));

  // Output stage
  // The buffer's output register and then the hold register stand between
  // the block RAM and any logic, because the block RAM output is slow. A
  // core reset empties the buffer, so a snapshot whose begin has gone out is
  // closed here with an aborted end that counts the atoms sent. After its
  // own reset the stage drops records until the next begin.
  logic              hold_valid;
  record_t           hold_record;
  logic              stream_open;
  logic              skip;
  logic              close_pending;
  logic [STEP_W-1:0] open_step;
  logic [COUNT_W-1:0] sent;
  logic              out_free;
  logic              move;
  logic              end_sent;
  logic              out_end;
  kind_t             hold_kind;
  logic              abort_ready;
  logic              abort_send;
  record_t           abort_record;

  logic              emit;
  logic              abort_emit;
  logic              hold_next;
  logic              close_next;

  assign hold_kind    = rec_kind(hold_record);
  assign out_free     = !snap_valid || snap_ready;
  assign move         = hold_valid && out_free;
  assign emit         = move && (!skip || hold_kind == KIND_BEGIN);

  // The aborted end is decided a cycle ahead (abort_ready), so the output
  // record's load select is a flop.
  assign abort_send   = abort_ready && out_free && !core_down;
  assign abort_emit   = !move && abort_send && stream_open;
  assign abort_record = make_control(KIND_END, open_step, sent, '0, '0, STATUS_W'(OUTCOME_ABORTED));

  assign hold_next    = (hold_valid && !out_free) || (buffer_valid && buffer_ready);
  assign close_next   = core_down || (close_pending && !(!move && abort_send));

  // Update the valid flags and the buffer's ready
  // These flags are written as next-state logic under tx_rst alone. Written
  // as a clear, synthesis made the clear condition the flop's own LSR, which
  // gave hold_valid a control set of its own that placement could only meet
  // far from the stream. buffer_ready is a register, loaded from the next
  // hold and close flags, so the buffer's read logic starts at a flop. It
  // stays high in the cycle in which core_down rises, which takes nothing,
  // because the same core reset clears the buffer's output flags at once.
  always_ff @(posedge tx_clk) begin
    end_sent <= snap_valid && snap_ready && out_end && !tx_rst;
    if (tx_rst) begin
      hold_valid   <= 1'b0;
      snap_valid   <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      hold_valid   <= hold_next;
      snap_valid   <= (snap_valid && !snap_ready) || emit || abort_emit;
      buffer_ready <= !hold_next && !close_next;
    end
  end

  always_ff @(posedge tx_clk)
    if (emit || abort_emit)
      out_end <= emit && hold_kind == KIND_END;

  // Follow the stream
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      stream_open   <= 1'b0;
      skip          <= 1'b1;
      close_pending <= 1'b0;
      abort_ready   <= 1'b0;
      sent          <= '0;
    end else begin
      abort_ready <= close_pending && !core_down && !hold_valid && !abort_send;

      if (emit) begin
        skip <= 1'b0;
        case (hold_kind)
          KIND_BEGIN: begin
            stream_open <= 1'b1;
            open_step   <= rec_step(hold_record);
            sent        <= '0;
          end
          KIND_ATOM: sent <= sent + COUNT_W'(1);
          KIND_END: stream_open <= 1'b0;
          default: ;
        endcase
      end else if (!move && abort_send) begin
        stream_open <= 1'b0;
      end

      close_pending <= close_next;
    end
  end

  // Output records, without a reset
  // The hold register loads whenever it is empty, and the output register
  // whenever it is free, so neither load depends on the take decision. The
  // aborted end is selected with masks rather than a multiplexer, so that
  // its constant fields do not become a shared LSR net driven by
  // abort_ready.
  always_ff @(posedge tx_clk) begin
    if (!hold_valid)
      hold_record <= buffer_record;
    if (out_free)
      snap_record <= (abort_record & {REC_W{abort_ready}}) | (hold_record & {REC_W{!abort_ready}});
  end

  // Tell core when an end from the buffer has been taken
  pulse_sync end_crossing (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_pulse(end_sent),
    .dst_clk(clk), .dst_rst(rst), .dst_pulse(delivered)
  );

endmodule
