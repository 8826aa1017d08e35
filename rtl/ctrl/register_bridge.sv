// Register bridge from ctrl to core

module register_bridge #(
  parameter int TIMEOUT_CYCLES = 1024,
  parameter int ANSWER_GAP     = 16
) (
  // ctrl side, one request outstanding
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_response,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_bus_request,
  output logic        core_bus_write,
  output logic [15:0] core_bus_address,
  output logic [31:0] core_bus_write_data,
  input  logic        core_bus_response,
  input  logic [31:0] core_bus_read_data,
  input  logic        core_bus_error
);

  localparam int TIMER_W = $clog2(TIMEOUT_CYCLES);
  localparam int GAP_W   = $clog2(ANSWER_GAP + 1);

  // The request and answer words change only together with their toggles and
  // are read two synchronizer stages after the toggle, so they cross as
  // plain multi-bit registers. The toggles and words have no reset, so a
  // reset of either side alone never makes a toggle edge.
  logic        request_toggle;
  logic [3:0]  request_tag;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  logic        answer_toggle;
  logic [3:0]  answer_tag;
  logic [31:0] answer_data;
  logic        answer_error;

  initial begin
    request_toggle  = 1'b0;
    request_tag     = '0;
    request_write   = 1'b0;
    request_address = '0;
    request_data    = '0;
    answer_toggle   = 1'b0;
    answer_tag      = '0;
    answer_data     = '0;
    answer_error    = 1'b0;
  end

  // Ctrl side
  logic               answer_level, answer_seen, answer_edge;
  logic               waiting;
  logic [TIMER_W-1:0] timer;

  sync_bit answer_sync (.clk(ctrl_clk), .d(answer_toggle), .q(answer_level));

  assign answer_edge = answer_level != answer_seen;

  // launch a request with a new tag
  always_ff @(posedge ctrl_clk)
    if (bus_request && !ctrl_rst) begin
      request_toggle  <= !request_toggle;
      request_tag     <= request_tag + 4'd1;
      request_write   <= bus_write;
      request_address <= bus_address;
      request_data    <= bus_write_data;
    end

  // answer with core's word for the current tag, or with an error on timeout
  always_ff @(posedge ctrl_clk)
    if (ctrl_rst) begin
      answer_seen   <= answer_level;
      waiting       <= 1'b0;
      timer         <= '0;
      bus_response  <= 1'b0;
      bus_read_data <= '0;
      bus_error     <= 1'b0;
    end else begin
      answer_seen  <= answer_level;
      bus_response <= 1'b0;
      if (bus_request) begin
        waiting <= 1'b1;
        timer   <= '0;
      end else if (waiting) begin
        timer <= timer + 1'b1;
        if (answer_edge && answer_tag == request_tag) begin
          waiting       <= 1'b0;
          bus_response  <= 1'b1;
          bus_read_data <= answer_data;
          bus_error     <= answer_error;
        end else if (timer == TIMER_W'(TIMEOUT_CYCLES - 2)) begin
          waiting       <= 1'b0;
          bus_response  <= 1'b1;
          bus_read_data <= '0;
          bus_error     <= 1'b1;
        end
      end
    end

  // Core side
  logic             request_level, request_seen;
  logic             busy;
  logic [3:0]       busy_tag;
  logic [GAP_W-1:0] gap;

  sync_bit request_sync (.clk(core_clk), .d(request_toggle), .q(request_level));

  // A request that core has not taken when it leaves reset is dropped, by
  // taking the toggle's level during reset, so a timed-out write is never
  // done late.
  always_ff @(posedge core_clk)
    if (core_rst) begin
      request_seen        <= request_level;
      busy                <= 1'b0;
      busy_tag            <= '0;
      gap                 <= '0;
      core_bus_request    <= 1'b0;
      core_bus_write      <= 1'b0;
      core_bus_address    <= '0;
      core_bus_write_data <= '0;
    end else begin
      core_bus_request <= 1'b0;
      if (gap != '0)
        gap <= gap - 1'b1;

      // take a new request
      if (!busy && gap == '0 && request_level != request_seen) begin
        request_seen        <= request_level;
        busy                <= 1'b1;
        busy_tag            <= request_tag;
        core_bus_request    <= 1'b1;
        core_bus_write      <= request_write;
        core_bus_address    <= request_address;
        core_bus_write_data <= request_data;
      end

      // Return the answer and hold off the next one, because two toggle
      // edges closer than the ctrl synchronizer can see would cancel.
      if (busy && core_bus_response) begin
        busy <= 1'b0;
        gap  <= GAP_W'(ANSWER_GAP);
      end
    end

  always_ff @(posedge core_clk)
    if (busy && core_bus_response && !core_rst) begin
      answer_toggle <= !answer_toggle;
      answer_tag    <= busy_tag;
      answer_data   <= core_bus_read_data;
      answer_error  <= core_bus_error;
    end

endmodule
