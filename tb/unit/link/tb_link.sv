`timescale 1ps/1ps
// Link port pair testbench

module tb_link;
  import halo_pkg::*;

  localparam int ECLK_PS = 3334;
  localparam int BIT_PS  = ECLK_PS / 2;

  // Clocks, one edge clock per node from the same reference
  logic pll_a = 1'b0, pll_b = 1'b0;
  logic clk_a = 1'b0, clk_b = 1'b0;
  logic eclk_a, eclk_b, sclk_a, sclk_b;
  logic divider_reset = 1'b1;

  initial begin
    #1200;
    forever #(ECLK_PS / 2) pll_a = ~pll_a;
  end
  initial begin
    #2100;
    forever #(ECLK_PS / 2) pll_b = ~pll_b;
  end
  always #5000 clk_a = ~clk_a;
  always #4990 clk_b = ~clk_b;

  // Control clocks, 50 MHz
  logic ctrl_a = 1'b0, ctrl_b = 1'b0;

  always #10000 ctrl_a = ~ctrl_a;
  always #10030 ctrl_b = ~ctrl_b;

  ECLKSYNCB u_sync_a (.ECLKI(pll_a), .STOP(1'b0), .ECLKO(eclk_a));
  ECLKSYNCB u_sync_b (.ECLKI(pll_b), .STOP(1'b0), .ECLKO(eclk_b));
  CLKDIVF #(.DIV("2.0")) u_div_a (.CLKI(eclk_a), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_a));
  CLKDIVF #(.DIV("2.0")) u_div_b (.CLKI(eclk_b), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_b));

  // Resets
  logic sclk_rst_a = 1'b1, sclk_rst_b = 1'b1;
  logic rst_a = 1'b1, rst_b = 1'b1;

  // Ports
  logic [1:0] a_tx_data, b_tx_data, a_rx_data, b_rx_data;
  logic       a_tx_clk, b_tx_clk, a_rx_clk, b_rx_clk;
  logic       a_tx_valid, a_tx_ready, a_rx_valid, a_rx_ready;
  logic       b_tx_valid, b_tx_ready, b_rx_valid, b_rx_ready;
  record_t    a_tx_record, a_rx_record, b_tx_record, b_rx_record;
  logic       a_link_up, a_peer_ready, b_link_up, b_peer_ready;
  logic       enable_a = 1'b1, enable_b = 1'b1, retrain_a = 1'b0, retrain_b = 1'b0;
  logic [7:0] a_stat, b_stat;

  link_port #(.FACE(1)) u_a (
    .eclk(eclk_a), .sclk(sclk_a), .sclk_rst(sclk_rst_a),
    .tx_data(a_tx_data), .tx_clk(a_tx_clk), .rx_data(a_rx_data), .rx_clk(a_rx_clk),
    .ctrl_clk(ctrl_a), .enable(enable_a), .retrain(retrain_a),
    .clk(clk_a), .rst(rst_a),
    .tx_valid(a_tx_valid), .tx_record(a_tx_record), .tx_ready(a_tx_ready),
    .rx_valid(a_rx_valid), .rx_record(a_rx_record), .rx_ready(a_rx_ready),
    .link_up(a_link_up), .peer_ready(a_peer_ready),
    .stat_frame_sent(a_stat[0]), .stat_frame_received(a_stat[1]), .stat_crc_error(a_stat[2]),
    .stat_retransmit(a_stat[3]), .stat_retrain(a_stat[4]), .stat_credit_stall(a_stat[5]),
    .stat_record_sent(a_stat[6]), .stat_record_received(a_stat[7]));

  link_port #(.FACE(0)) u_b (
    .eclk(eclk_b), .sclk(sclk_b), .sclk_rst(sclk_rst_b),
    .tx_data(b_tx_data), .tx_clk(b_tx_clk), .rx_data(b_rx_data), .rx_clk(b_rx_clk),
    .ctrl_clk(ctrl_b), .enable(enable_b), .retrain(retrain_b),
    .clk(clk_b), .rst(rst_b),
    .tx_valid(b_tx_valid), .tx_record(b_tx_record), .tx_ready(b_tx_ready),
    .rx_valid(b_rx_valid), .rx_record(b_rx_record), .rx_ready(b_rx_ready),
    .link_up(b_link_up), .peer_ready(b_peer_ready),
    .stat_frame_sent(b_stat[0]), .stat_frame_received(b_stat[1]), .stat_crc_error(b_stat[2]),
    .stat_retransmit(b_stat[3]), .stat_retrain(b_stat[4]), .stat_credit_stall(b_stat[5]),
    .stat_record_sent(b_stat[6]), .stat_record_received(b_stat[7]));

  // Statistics pulses
  // The testbench counts every port's link-side events and core pulses. In
  // every core cycle the pulses must equal the steps that core has taken
  // after the link-side count, and that count may run at most five steps
  // ahead of core, two short of wrapping the 3-bit crossing count. A core
  // reset passes no event and moves core to the count at once, so the match
  // starts again two cycles after the reset. At the end, with both ports
  // disabled and quiet, port A's pulses must equal its link-side events.
  localparam int LINK_EVENTS = 5;

  int a_stats [8], b_stats [8];
  int a_events [LINK_EVENTS], b_events [LINK_EVENTS];
  int a_steps [LINK_EVENTS], b_steps [LINK_EVENTS];
  int a_base [LINK_EVENTS], b_base [LINK_EVENTS];
  int a_settle = 2, b_settle = 2;
  int a_in_flight = 0, b_in_flight = 0;
  int stat_errors = 0;
  int a_stall_cycles = 0, b_stall_cycles = 0;
  int a_crc_errors, a_retransmits, a_retrains;
  int b_crc_errors, b_retransmits, b_retrains;

  assign a_crc_errors = a_stats[2];
  assign a_retransmits = a_stats[3];
  assign a_retrains = a_stats[4];
  assign b_crc_errors = b_stats[2];
  assign b_retransmits = b_stats[3];
  assign b_retrains = b_stats[4];

  always @(posedge sclk_a) begin
    if (u_a.u_tx_frame.frame_start) a_events[0]++;
    if (u_a.u_rx_frame.frame_end && u_a.u_rx_frame.frame_ok && u_a.frame_mode) a_events[1]++;
    if (u_a.u_protocol.crc_error) a_events[2]++;
    if (u_a.u_protocol.retransmit) a_events[3]++;
    if (u_a.u_train.retrain_event) a_events[4]++;
  end

  always @(posedge sclk_b) begin
    if (u_b.u_tx_frame.frame_start) b_events[0]++;
    if (u_b.u_rx_frame.frame_end && u_b.u_rx_frame.frame_ok && u_b.frame_mode) b_events[1]++;
    if (u_b.u_protocol.crc_error) b_events[2]++;
    if (u_b.u_protocol.retransmit) b_events[3]++;
    if (u_b.u_train.retrain_event) b_events[4]++;
  end

  task automatic check_stats(string side, ref int stats [8], ref int steps [LINK_EVENTS],
                             ref int base [LINK_EVENTS], ref int settle, ref int in_flight,
                             input logic [LINK_EVENTS-1:0][2:0] count,
                             input logic [LINK_EVENTS-1:0][2:0] seen,
                             input logic [LINK_EVENTS-1:0][2:0] seen_before,
                             input logic reset);
    if (reset) settle = 2;
    for (int e = 0; e < LINK_EVENTS; e++) begin
      int ahead;
      steps[e] += int'(3'(seen[e] - seen_before[e]));
      ahead = int'(3'(count[e] - seen[e]));
      if (ahead > in_flight) in_flight = ahead;
      if (ahead > 5) begin
        if (stat_errors < 5) $display("tb_link: FAIL %s event %0d count %0d ahead of core", side, e, ahead);
        stat_errors++;
      end
      if (settle > 0) begin
        base[e] = steps[e] - stats[e];
      end else if (stats[e] + base[e] != steps[e]) begin
        if (stat_errors < 5)
          $display("tb_link: FAIL %s event %0d: %0d core pulses for %0d steps at %0t",
                   side, e, stats[e], steps[e] - base[e], $time);
        stat_errors++;
        base[e] = steps[e] - stats[e];
      end
    end
    if (!reset && settle > 0) settle--;
  endtask

  logic [LINK_EVENTS-1:0][2:0] a_seen_before = '0, b_seen_before = '0;

  always @(posedge clk_a) begin
    for (int i = 0; i < 8; i++) if (a_stat[i]) a_stats[i]++;
    if (a_tx_valid && !a_tx_ready && a_link_up && !rst_a) a_stall_cycles++;
    check_stats("A", a_stats, a_steps, a_base, a_settle, a_in_flight,
                u_a.u_events.link_count, u_a.u_events.seen, a_seen_before, rst_a);
    a_seen_before = u_a.u_events.seen;
  end

  always @(posedge clk_b) begin
    for (int i = 0; i < 8; i++) if (b_stat[i]) b_stats[i]++;
    if (b_tx_valid && !b_tx_ready && b_link_up && !rst_b) b_stall_cycles++;
    check_stats("B", b_stats, b_steps, b_base, b_settle, b_in_flight,
                u_b.u_events.link_count, u_b.u_events.seen, b_seen_before, rst_b);
    b_seen_before = u_b.u_events.seen;
  end

  // Channel: per-pair skew, common drift, jitter, bit flips and drops
  int  skew_ab [3] = '{0, 700, 300};
  int  skew_ba [3] = '{450, 0, 900};
  int  drift_ab = 0, drift_ba = 0;
  int  jitter_ps = 40;
  bit  dropped = 0;
  bit  flip_ab = 0, flip_ba = 0;
  int  flips_done = 0, flips_done_ba = 0;

  pair_channel u_ab (.in({a_tx_clk, a_tx_data}), .out({b_rx_clk, b_rx_data}));
  pair_channel u_ba (.in({b_tx_clk, b_tx_data}), .out({a_rx_clk, a_rx_data}));

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      u_ab.delay_ps[i] = 2000 + skew_ab[i] + drift_ab;
      u_ba.delay_ps[i] = 2300 + skew_ba[i] + drift_ba;
    end
    u_ab.jitter_ps = jitter_ps;
    u_ba.jitter_ps = jitter_ps;
    u_ab.dropped = dropped;
    u_ba.dropped = dropped;
  end

  // Flip one bit of a random pair, the clock pair included, every few
  // microseconds while enabled, in each direction on its own schedule
  int flip_pair, flip_pair_ba;

  initial forever begin
    #(3_000_000 + $urandom_range(0, 2_000_000));
    if (flip_ab) begin
      flip_pair = $urandom_range(0, 2);
      u_ab.invert[flip_pair] = 1'b1;
      #(BIT_PS);
      u_ab.invert[flip_pair] = 1'b0;
      flips_done++;
    end
  end

  initial forever begin
    #(3_500_000 + $urandom_range(0, 2_000_000));
    if (flip_ba) begin
      flip_pair_ba = $urandom_range(0, 2);
      u_ba.invert[flip_pair_ba] = 1'b1;
      #(BIT_PS);
      u_ba.invert[flip_pair_ba] = 1'b0;
      flips_done_ba++;
    end
  end

  // Traffic, records carry their number number in the atom index
  int  stall_percent = 30;
  bit  scenario_mode = 0;
  bit  drain = 0;
  int  offers = 0, reads = 0;
  int  sent_a = 0, sent_b = 0, got_a = 0, got_b = 0;
  int  last_a = -1, last_b = -1;
  int  gaps_a = 0, gaps_b = 0, errors = 0;
  bit  allow_gaps = 0;
  bit  traffic = 0;

  function automatic record_t make_record(int number, int side);
    record_t r;
    r = '0;
    r[KIND_MSB -: 2] = KIND_ATOM;
    r[X_LSB +: 24] = 24'(number * 7 + side);
    r[Y_LSB +: 24] = 24'(number ^ 24'h5A5A5A);
    r[Z_LSB +: 24] = 24'(~number);
    r[INDEX_LSB +: INDEX_W] = INDEX_W'(number);
    r[TYPE_LSB +: TYPE_W] = 8'(side);
    return r;
  endfunction

  always @(posedge clk_a) begin
    if (a_tx_valid && a_tx_ready) sent_a <= sent_a + 1;
    if (a_tx_valid && a_tx_ready && offers > 0) offers <= offers - 1;
    a_tx_valid <= scenario_mode ? (offers > 0) : traffic && ($urandom_range(0, 99) >= stall_percent);
    a_tx_record <= make_record((a_tx_valid && a_tx_ready) ? sent_a + 1 : sent_a, 1);
    a_rx_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  always @(posedge clk_b) begin
    if (b_tx_valid && b_tx_ready) sent_b <= sent_b + 1;
    if (b_rx_valid && b_rx_ready && reads > 0) reads <= reads - 1;
    b_tx_valid <= traffic && ($urandom_range(0, 99) >= stall_percent);
    b_tx_record <= make_record((b_tx_valid && b_tx_ready) ? sent_b + 1 : sent_b, 2);
    b_rx_ready <= scenario_mode ? (reads > 0 || drain) : $urandom_range(0, 99) >= stall_percent;
  end

  // Check records in order and exactly once
  task automatic check_record(record_t r, int side, ref int last, ref int got, ref int gaps);
    int number;
    number = int'(r[INDEX_LSB +: INDEX_W]);
    if (r != make_record(number, side)) begin
      $display("tb_link: FAIL record from side %0d corrupted, number %0d", side, number);
      errors++;
    end else if (number <= last) begin
      $display("tb_link: FAIL side %0d record %0d after %0d (duplicate or reorder)", side, number, last);
      errors++;
    end else if (number != last + 1) begin
      if (!allow_gaps) begin
        $display("tb_link: FAIL side %0d records %0d to %0d lost", side, last + 1, number - 1);
        errors++;
      end
      gaps++;
    end
    last = number;
    got++;
  endtask

  always @(posedge clk_b)
    if (b_rx_valid && b_rx_ready && !rst_b) check_record(b_rx_record, 1, last_b, got_b, gaps_b);

  always @(posedge clk_a)
    if (a_rx_valid && a_rx_ready && !rst_a) check_record(a_rx_record, 2, last_a, got_a, gaps_a);

  // Helpers
  task automatic wait_up(input string what, input time limit, output time took);
    time start;
    start = $time;
    while (!(a_link_up && b_link_up && a_peer_ready && b_peer_ready) && $time - start < limit)
      #100_000;
    took = $time - start;
    if (!(a_link_up && b_link_up)) begin
      $display("tb_link: FAIL %s, link not up after %0d us", what, took / 1_000_000);
      errors++;
    end else begin
      $display("tb_link: %s, link up after %0.1f us", what, real'(took) / 1.0e6);
    end
  endtask

  task automatic expect_count(input string what, input bit ok);
    if (!ok) begin
      $display("tb_link: FAIL %s", what);
      errors++;
    end
  endtask

  // Wait with traffic running
  task automatic run_for(input time span);
    #(span);
  endtask

  // Record rate into one side over a window without stalls
  task automatic measure_rate(output real rate_ab, output real rate_ba);
    int start_b, start_a;
    stall_percent = 0;
    #20_000_000;
    start_b = got_b;
    start_a = got_a;
    #50_000_000;
    rate_ab = real'(got_b - start_b) / 50.0;
    rate_ba = real'(got_a - start_a) / 50.0;
    stall_percent = 30;
  endtask

  // Protocol scenarios. Each line of a scenario is mapped to the nearest
  // port-level event: a frame that the model loses is corrupted on the wire
  // as the port sends it, a passed frame is waited for, timeouts and link
  // downs are forced for one cycle, and submits and reads move one record.
  typedef enum int { KIND_NONE, KIND_TS1, KIND_TS2, KIND_DATA, KIND_IDLE } frame_kind_t;

  frame_kind_t queue_a [$], queue_b [$];
  int          corrupt_pending [2][5];
  int          frames_seen [2][5];
  int          restarts_a = 0;
  time         ts1_sent_a, ts2_back_a, handshake_time = 0;
  bit          overflow_seen = 0, window_broken = 0;

  function automatic frame_kind_t kind_of(string name);
    if (name == "TS1") return KIND_TS1;
    if (name == "TS2") return KIND_TS2;
    if (name == "DATA") return KIND_DATA;
    if (name == "IDLE") return KIND_IDLE;
    return KIND_NONE;
  endfunction

  function automatic frame_kind_t kind_of_type(logic [3:0] code);
    case (code)
      4'h6: return KIND_TS1;
      4'h9: return KIND_TS2;
      4'h3: return KIND_DATA;
      4'h5: return KIND_IDLE;
      default: return KIND_NONE;
    endcase
  endfunction

  // Watch the frames each port starts and corrupt the armed ones
  always @(posedge sclk_a)
    if (u_a.u_tx_frame.phase == 3'd2 && u_a.u_tx_frame.frame_mode) begin
      automatic frame_kind_t kind = kind_of_type(u_a.tx_header[31:28]);
      frames_seen[0][kind]++;
      if (kind == KIND_TS1) ts1_sent_a = $time;
      if (corrupt_pending[0][kind] > 0) begin
        corrupt_pending[0][kind]--;
        fork begin
          #12_000 u_ab.invert[0] = 1'b1;
          #20_000 u_ab.invert[0] = 1'b0;
        end join_none
      end
    end

  always @(posedge sclk_b)
    if (u_b.u_tx_frame.phase == 3'd2 && u_b.u_tx_frame.frame_mode) begin
      automatic frame_kind_t kind = kind_of_type(u_b.tx_header[31:28]);
      frames_seen[1][kind]++;
      if (kind == KIND_TS2 && handshake_time == 0 && ts1_sent_a != 0) begin
        ts2_back_a = $time;
        handshake_time = ts2_back_a - ts1_sent_a;
      end
      if (corrupt_pending[1][kind] > 0) begin
        corrupt_pending[1][kind]--;
        fork begin
          #12_000 u_ba.invert[0] = 1'b1;
          #20_000 u_ba.invert[0] = 1'b0;
        end join_none
      end
    end

  // Check the window and the receive FIFO in every cycle
  always @(posedge sclk_a)
    if (u_a.u_protocol.state == 2'd2
        && 6'(u_a.u_protocol.pointer - u_a.u_protocol.base) > 6'(u_a.u_protocol.next - u_a.u_protocol.base))
      window_broken = 1;

  always @(posedge sclk_b)
    if (u_b.u_protocol.occupancy > 4'd8) overflow_seen = 1;

  // Check the training flops decided a cycle ahead against their compares
  int early_errors = 0, peer_timeouts = 0;

  task automatic check_early(string side, logic [2:0] state, logic [2:0] blocks_sent,
                             logic blocks_done, logic [15:0] wait_count, logic peer_timeout);
    if (blocks_done != (blocks_sent == 3'd4)
        || (state == 3'd5 && peer_timeout != (wait_count == 16'(u_a.u_train.PEER_TIMEOUT)))) begin
      if (early_errors < 5)
        $display("tb_link: FAIL %s training flop decided ahead differs from its compare", side);
      early_errors++;
    end
    if (state == 3'd5 && peer_timeout) peer_timeouts++;
  endtask

  always @(posedge sclk_a)
    if (!sclk_rst_a)
      check_early("A", u_a.u_train.state, u_a.u_train.blocks_sent, u_a.u_train.blocks_done,
                  u_a.u_train.wait_count, u_a.u_train.peer_timeout);

  always @(posedge sclk_b)
    if (!sclk_rst_b)
      check_early("B", u_b.u_train.state, u_b.u_train.blocks_sent, u_b.u_train.blocks_done,
                  u_b.u_train.wait_count, u_b.u_train.peer_timeout);

  // Wait until an end has started one more frame of a kind than were passed
  int frames_passed [2][5];

  task automatic wait_frame(int side, frame_kind_t kind);
    time start, limit;
    start = $time;
    limit = (kind == KIND_TS1 || kind == KIND_TS2) ? 200_000_000 : 20_000_000;
    while (frames_seen[side][kind] <= frames_passed[side][kind] && $time - start < limit) #200_000;
    frames_passed[side][kind] = frames_seen[side][kind];
    #1_000_000;
  endtask

  task automatic force_for_a_cycle(string what, int side);
    if (what == "replay") begin
      force u_a.u_protocol.timeout_pending = 1'b1;
      @(posedge sclk_a);
      release u_a.u_protocol.timeout_pending;
    end else if (what == "restart") begin
      if (side == 0) begin
        force u_a.u_protocol.restart_timer = 12'd2400;
        @(posedge sclk_a);
        release u_a.u_protocol.restart_timer;
        restarts_a++;
      end else begin
        force u_b.u_protocol.restart_timer = 12'd2400;
        @(posedge sclk_b);
        release u_b.u_protocol.restart_timer;
      end
    end else begin
      if (side == 0) begin
        force u_a.u_protocol.retrain_request = 1'b1;
        @(posedge sclk_a);
        release u_a.u_protocol.retrain_request;
      end else begin
        force u_b.u_protocol.retrain_request = 1'b1;
        @(posedge sclk_b);
        release u_b.u_protocol.retrain_request;
      end
    end
  endtask

  task automatic run_scenario();
    int    file, side, position, fields;
    string line, word, who, kind_name, rest;
    frame_kind_t kind;
    bit    expect_up = 0, expect_order = 0, expect_no_overflow = 0, expect_window = 0, expect_illegal = 0;

    file = $fopen(scenario_file, "r");
    if (file == 0) $fatal(1, "tb_link: FAIL cannot open scenario %s", scenario_file);
    $display("tb_link: scenario %s", scenario_file);
    allow_gaps = 1;

    #20_000 divider_reset = 1'b0;
    #40_000 sclk_rst_a = 1'b0; sclk_rst_b = 1'b0; rst_a = 1'b0; rst_b = 1'b0;

    while ($fgets(line, file)) begin
      word = "";
      who = "";
      position = 0;
      if ($sscanf(line, "%s", word) != 1) continue;
      void'($sscanf(line, "%s %s", word, who));
      void'($sscanf(line, "%s %s %d", word, who, position));
      side = (who == "B") ? 1 : 0;
      if (word == "model" && who == "pipeline") wait_up("pipeline scenario start", 500_000_000, took);
      if (word == "#") begin
        if ($sscanf(line, "# %s sends %s", who, kind_name) == 2) begin
          kind = kind_of(kind_name);
          if (who == "A") queue_a.push_back(kind);
          else            queue_b.push_back(kind);
        end
      end else if (word == "pass") begin
        kind = KIND_NONE;
        if (side == 0 && queue_a.size() > 0) kind = queue_a.pop_front();
        if (side == 1 && queue_b.size() > 0) kind = queue_b.pop_front();
        if (kind != KIND_NONE) wait_frame(side, kind);
      end else if (word == "corrupt" || word == "lose") begin
        kind = side == 0 ? KIND_DATA : KIND_IDLE;
        if (word == "corrupt" && side == 0 && position < queue_a.size()) begin
          kind = queue_a[position];
          queue_a.delete(position);
        end else if (word == "corrupt" && side == 1 && position < queue_b.size()) begin
          kind = queue_b[position];
          queue_b.delete(position);
        end
        corrupt_pending[side][kind]++;
        $display("tb_link: scenario loses the next %s frame of %s", kind.name(), side ? "B" : "A");
        // a training frame that the port has already sent is lost on the
        // next one of its kind, as a train-timeout would resend it

      end else if (word == "submit") begin
        offers++;
        #1_000_000;
      end else if (word == "cycle") begin
        if ($sscanf(line, "cycle header=%d offer=%d timeout=%d", fields, position, side) == 3) begin
          if (position == 1) offers++;
          if (side == 1) force_for_a_cycle("replay", 0);
          #200_000;
        end
      end else if (word == "read") begin
        reads++;
        #1_000_000;
      end else if (word == "replay-timeout") begin
        force_for_a_cycle("replay", 0);
      end else if (word == "train-timeout") begin
        force_for_a_cycle("restart", side);
        #2_000_000;
      end else if (word == "down") begin
        force_for_a_cycle("down", side);
        #2_000_000;
      end else if (word == "reset") begin
        rst_b = (line.substr(8, 13) == "assert");
      end else if (word == "peer-header" || word == "peer-receive") begin
        #500_000;
      end else if (word == "expect") begin
        if (who == "link-up") expect_up = 1;
        if (who == "in-order") expect_order = 1;
        if (who == "no-overflow") expect_no_overflow = 1;
        if (who == "pointer-in-window") expect_window = 1;
        if (who == "illegal") expect_illegal = 1;
      end
    end
    $fclose(file);

    // let the link settle and drain B
    drain = 1;
    rst_b = 0;
    wait_up("scenario", 500_000_000, took);
    #100_000_000;
    $display("tb_link: scenario done, %0d records offered, %0d delivered to B, %0d gaps",
             sent_a, got_b, gaps_b);

    if (expect_up) expect_count("link up after the scenario", a_link_up && b_link_up);
    if (expect_order) expect_count("records in order and never twice", errors == 0);
    if (expect_no_overflow) expect_count("receive FIFO never over its slots", !overflow_seen);
    if (expect_window) expect_count("pointer inside the window", !window_broken);
    if (expect_illegal) begin
      $display("tb_link: training handshake took %0.2f us against a 16 us restart time",
               real'(handshake_time) / 1.0e6);
      expect_count("training restart time above the handshake", handshake_time != 0 && handshake_time < 16_000_000);
    end
    expect_count("statistics crossing", stat_errors == 0);
    expect_count("training flops decided ahead equal their compares", early_errors == 0);
    expect_count("every record delivered when no retrain happened",
                 (got_b == sent_a && gaps_b == 0) || a_retrains != 0 || b_retrains != 0);
    if (errors != 0) $fatal(1, "tb_link: FAIL, %0d errors", errors);
    $display("tb_link: PASS");
    $finish;
  endtask

  // Sequence
  time took;
  int  count_before;
  int  crc_before, retransmit_before, retrains_a, retrains_b, timeouts_before;
  int  crc_before_a, retransmit_before_b, count_before_a;
  int  wide_jitter_ps = 150;
  real rate_ab, rate_ba;
  bit  saw_not_ready, held_in_start, saw_up;
  int  events_before;
  int  frames_sent_a, frames_sent_b, frames_got_a, frames_got_b;
  int  skew_seed;
  string scenario_file;

  initial begin
    a_tx_valid = 0; b_tx_valid = 0; a_rx_ready = 0; b_rx_ready = 0;
    if ($value$plusargs("scenario=%s", scenario_file)) begin
      scenario_mode = 1;
      run_scenario();
    end

    // draw the pair skews of this run
    if ($value$plusargs("skew_seed=%d", skew_seed)) begin
      void'($urandom(skew_seed));
      for (int i = 0; i < 3; i++) begin
        skew_ab[i] = $urandom_range(0, 1200);
        skew_ba[i] = $urandom_range(0, 1200);
      end
    end

    #20_000 divider_reset = 1'b0;
    #40_000 sclk_rst_a = 1'b0; sclk_rst_b = 1'b0; rst_a = 1'b0; rst_b = 1'b0;

    // bring-up
    $display("tb_link: bring-up with pair skews %0d/%0d/%0d and %0d/%0d/%0d ps",
             skew_ab[0], skew_ab[1], skew_ab[2], skew_ba[0], skew_ba[1], skew_ba[2]);
    wait_up("bring-up", 500_000_000, took);
    expect_count("bring-up within 500 us", took <= 500_000_000);
    if (errors != 0) $fatal(1, "tb_link: FAIL, link did not come up");
    retrains_a = a_retrains;
    retrains_b = b_retrains;

    // streaming with random stalls
    traffic = 1;
    run_for(60_000_000);
    $display("tb_link: streaming with stalls, %0d records A to B and %0d B to A", got_b, got_a);
    expect_count("records flow both ways", got_a > 300 && got_b > 300);

    // record rate
    measure_rate(rate_ab, rate_ba);
    $display("tb_link: record rate %0.2f M/s A to B, %0.2f M/s B to A", rate_ab, rate_ba);
    expect_count("record rate at least 10.0 M/s each way", rate_ab >= 10.0 && rate_ba >= 10.0);

    // CRC errors and retransmission in both directions
    crc_before = b_crc_errors;
    retransmit_before = a_retransmits;
    crc_before_a = a_crc_errors;
    retransmit_before_b = b_retransmits;
    flip_ab = 1;
    flip_ba = 1;
    run_for(80_000_000);
    flip_ab = 0;
    flip_ba = 0;
    run_for(20_000_000);
    $display("tb_link: A to B %0d bits flipped, %0d CRC errors at B, %0d retransmissions at A",
             flips_done, b_crc_errors - crc_before, a_retransmits - retransmit_before);
    $display("tb_link: B to A %0d bits flipped, %0d CRC errors at A, %0d retransmissions at B",
             flips_done_ba, a_crc_errors - crc_before_a, b_retransmits - retransmit_before_b);
    expect_count("CRC errors counted at B", b_crc_errors > crc_before);
    expect_count("retransmission by A after CRC errors", a_retransmits > retransmit_before);
    expect_count("CRC errors counted at A", a_crc_errors > crc_before_a);
    expect_count("retransmission by B after CRC errors", b_retransmits > retransmit_before_b);
    expect_count("no retrain for CRC errors", a_retrains == retrains_a && b_retrains == retrains_b);

    // wider jitter, uniform over +-150 ps on every edge of both directions
    void'($value$plusargs("wide_jitter_ps=%d", wide_jitter_ps));
    crc_before = b_crc_errors;
    crc_before_a = a_crc_errors;
    count_before = got_b;
    count_before_a = got_a;
    jitter_ps = wide_jitter_ps;
    run_for(40_000_000);
    jitter_ps = 40;
    run_for(5_000_000);
    $display("tb_link: jitter of +-%0d ps, %0d records A to B and %0d B to A, %0d and %0d CRC errors",
             wide_jitter_ps, got_b - count_before, got_a - count_before_a, b_crc_errors - crc_before, a_crc_errors - crc_before_a);
    expect_count("no CRC error under the wide jitter", b_crc_errors == crc_before && a_crc_errors == crc_before_a);
    expect_count("no retrain under the wide jitter", a_retrains == retrains_a && b_retrains == retrains_b);
    expect_count("records flow under the wide jitter", got_b > count_before + 200 && got_a > count_before_a + 200);

    // phase drift inside the tap range
    for (int step = 1; step <= 100; step++) begin
      drift_ab = step * 6;
      drift_ba = -step * 5;
      #1_000_000;
    end
    run_for(10_000_000);
    $display("tb_link: drift of +600 and -500 ps tracked, taps at B %0d/%0d/%0d, at A %0d/%0d/%0d",
             u_b.tap[0], u_b.tap[1], u_b.tap[2], u_a.tap[0], u_a.tap[1], u_a.tap[2]);
    expect_count("drift tracked without retrain", a_retrains == retrains_a && b_retrains == retrains_b);
    expect_count("link stayed up through drift", a_link_up && b_link_up);

    // drift past the tap range forces a retrain
    allow_gaps = 1;
    for (int step = 1; step <= 100 && b_retrains == retrains_b; step++) begin
      drift_ab = 600 + step * 30;
      #1_000_000;
    end
    $display("tb_link: drift past the tap range at %0d ps", drift_ab);
    expect_count("retrain after drift past the range", b_retrains != retrains_b);
    wait_up("relock after drift", 500_000_000, took);
    expect_count("relock after drift within 500 us", took <= 500_000_000);
    run_for(20_000_000);
    allow_gaps = 0;
    retrains_a = a_retrains;
    retrains_b = b_retrains;

    // drop the link
    allow_gaps = 1;
    count_before = got_b;
    dropped = 1;
    run_for(20_000_000);
    expect_count("link down during drop", !a_link_up && !b_link_up);
    dropped = 0;
    wait_up("relock after drop", 500_000_000, took);
    expect_count("relock after drop within 500 us", took <= 500_000_000);
    expect_count("retrain counted", a_retrains != retrains_a && b_retrains != retrains_b);
    run_for(20_000_000);
    expect_count("records flow after relock", got_b > count_before + 100);
    allow_gaps = 0;

    // lose every DATA frame from A until the replay limit takes the link down
    allow_gaps = 1;
    retrains_a = a_retrains;
    retransmit_before = a_retransmits;
    corrupt_pending[0][KIND_DATA] = 1_000_000;
    for (int wait_step = 0; wait_step < 200 && a_retrains == retrains_a; wait_step++) #1_000_000;
    corrupt_pending[0][KIND_DATA] = 0;
    $display("tb_link: every DATA frame lost, %0d replays before the link went down",
             a_retransmits - retransmit_before);
    expect_count("link down at the replay limit", a_retrains != retrains_a);
    wait_up("relock after the replay limit", 500_000_000, took);
    expect_count("relock after the replay limit within 500 us", took <= 500_000_000);
    run_for(20_000_000);
    allow_gaps = 0;

    // hold core B in reset
    allow_gaps = 1;
    rst_b = 1;
    saw_not_ready = 0;
    for (int wait_step = 0; wait_step < 40; wait_step++) begin
      #1_000_000;
      if (!a_peer_ready && a_link_up) saw_not_ready = 1;
    end
    $display("tb_link: core B in reset, A sees link up %0d, peer ready %0d", a_link_up, a_peer_ready);
    expect_count("not ready while core B is in reset", saw_not_ready && !a_peer_ready && a_link_up);
    count_before = got_b;
    rst_b = 0;
    run_for(20_000_000);
    expect_count("peer ready after core B leaves reset", a_peer_ready);
    expect_count("records flow after core reset", got_b > count_before + 100);
    run_for(10_000_000);
    allow_gaps = 0;

    // burst of link events closer than the synchronizer resolves
    retransmit_before = a_retransmits;
    events_before = a_events[3];
    @(negedge sclk_a);
    force u_a.u_protocol.retransmit = 1'b1;
    repeat (3) @(negedge sclk_a);
    release u_a.u_protocol.retransmit;
    #1_000_000;
    $display("tb_link: burst of %0d retransmit events at A in consecutive sclk cycles, %0d core pulses",
             a_events[3] - events_before, a_retransmits - retransmit_before);
    expect_count("one core pulse for each event of the burst",
                 a_events[3] - events_before >= 3 && a_retransmits - retransmit_before == a_events[3] - events_before);

    // disable A, which must stay in START with its link down, long enough
    // for B to leave WAIT_PEER by its timeout at least once
    allow_gaps = 1;
    timeouts_before = peer_timeouts;
    retrains_a = a_retrains;
    retrains_b = b_retrains;
    enable_a = 0;
    held_in_start = 1;
    saw_up = 0;
    for (int wait_step = 0; wait_step < 300; wait_step++) begin
      #1_000_000;
      if (wait_step >= 2 && (u_a.u_train.state != 3'd0 || u_a.frame_mode)) held_in_start = 0;
      if (wait_step >= 2 && (a_link_up || a_peer_ready)) saw_up = 1;
      if (wait_step == 60) begin
        @(posedge ctrl_a) retrain_a <= 1'b1;
        @(posedge ctrl_a) retrain_a <= 1'b0;
      end
    end
    $display("tb_link: A disabled for 300 us, held in START %0d, link up seen %0d, B link up %0d, retrains A %0d B %0d, WAIT_PEER timeouts %0d",
             held_in_start, saw_up, b_link_up, a_retrains - retrains_a, b_retrains - retrains_b,
             peer_timeouts - timeouts_before);
    expect_count("disabled port held in START without training", held_in_start);
    expect_count("disabled port never up", !saw_up);
    expect_count("peer down while A is disabled", !b_link_up);
    expect_count("no retrain counted at A while disabled, a forced one included", a_retrains == retrains_a);
    expect_count("peer retrains when A is disabled", b_retrains != retrains_b);
    expect_count("peer leaves WAIT_PEER by its timeout while A is disabled", peer_timeouts > timeouts_before);
    enable_a = 1;
    wait_up("relock after enable", 500_000_000, took);
    expect_count("relock after enable within 500 us", took <= 500_000_000);
    run_for(20_000_000);
    allow_gaps = 0;

    // force one retrain at A from the ctrl domain
    allow_gaps = 1;
    retrains_a = a_retrains;
    retrains_b = b_retrains;
    @(posedge ctrl_a) retrain_a <= 1'b1;
    @(posedge ctrl_a) retrain_a <= 1'b0;
    #5_000_000;
    expect_count("link down after a forced retrain", !a_link_up);
    wait_up("relock after a forced retrain", 500_000_000, took);
    expect_count("relock after a forced retrain within 500 us", took <= 500_000_000);
    $display("tb_link: forced retrain, retrains A %0d B %0d", a_retrains - retrains_a, b_retrains - retrains_b);
    expect_count("exactly one retrain at A for one forced retrain", a_retrains == retrains_a + 1);
    expect_count("peer retrains after a forced retrain", b_retrains != retrains_b);
    run_for(20_000_000);
    allow_gaps = 0;

    // clean run, where every frame that one port sends the other receives
    frames_sent_a = a_stats[0];
    frames_sent_b = b_stats[0];
    frames_got_a = a_stats[1];
    frames_got_b = b_stats[1];
    count_before = got_b;
    run_for(30_000_000);
    expect_count("clean run after all faults", got_b > count_before + 100);
    $display("tb_link: clean run, frames A to B %0d sent %0d received, B to A %0d sent %0d received",
             a_stats[0] - frames_sent_a, b_stats[1] - frames_got_b,
             b_stats[0] - frames_sent_b, a_stats[1] - frames_got_a);
    expect_count("frames sent by A received by B within two in flight",
                 (a_stats[0] - frames_sent_a) - (b_stats[1] - frames_got_b) inside {[-2:2]});
    expect_count("frames sent by B received by A within two in flight",
                 (b_stats[0] - frames_sent_b) - (a_stats[1] - frames_got_a) inside {[-2:2]});

    // stop, disable both ports and compare every count once all is quiet
    traffic = 0;
    #2_000_000;
    enable_a = 0;
    enable_b = 0;
    #20_000_000;
    $display("tb_link: A to B %0d records, %0d gaps, B to A %0d records, %0d gaps",
             got_b, gaps_b, got_a, gaps_a);
    $display("tb_link: pulses at A: frames sent %0d received %0d, crc %0d, retransmit %0d, retrain %0d, stall %0d, records sent %0d received %0d",
             a_stats[0], a_stats[1], a_stats[2], a_stats[3], a_stats[4], a_stats[5], a_stats[6], a_stats[7]);
    $display("tb_link: pulses at B: frames sent %0d received %0d, crc %0d, retransmit %0d, retrain %0d, stall %0d, records sent %0d received %0d",
             b_stats[0], b_stats[1], b_stats[2], b_stats[3], b_stats[4], b_stats[5], b_stats[6], b_stats[7]);
    $display("tb_link: link events at A: %0d %0d %0d %0d %0d, at most %0d and %0d steps in flight at A and B",
             a_events[0], a_events[1], a_events[2], a_events[3], a_events[4], a_in_flight, b_in_flight);
    for (int e = 0; e < LINK_EVENTS; e++)
      expect_count($sformatf("A's pulses of link event %0d equal its events", e), a_stats[e] == a_events[e]);
    expect_count("A's record pulses equal the records sent and received", a_stats[6] == sent_a && a_stats[7] == got_a);
    // B's core was reset once in mid-traffic, which can take a pulse of
    // the last cycle before the reset with it
    $display("tb_link: B sent %0d received %0d stalled %0d, pulses %0d %0d %0d",
             sent_b, got_b, b_stall_cycles, b_stats[6], b_stats[7], b_stats[5]);
    expect_count("B's record and stall pulses within one of its own counts",
                 b_stats[6] - sent_b inside {[-1:0]} && b_stats[7] - got_b inside {[-1:0]}
                 && b_stats[5] - b_stall_cycles inside {[-1:0]});
    expect_count("A's stall pulses equal the stalled cycles", a_stats[5] == a_stall_cycles);
    expect_count("statistics crossing", stat_errors == 0);
    $display("tb_link: %0d WAIT_PEER timeouts seen", peer_timeouts);
    expect_count("training flops decided ahead equal their compares", early_errors == 0);

    if (errors == 0) begin
      $display("tb_link: PASS");
      $finish;
    end else begin
      $fatal(1, "tb_link: FAIL, %0d errors", errors);
    end
  end

  initial begin
    #3_000_000_000;
    $fatal(1, "tb_link: FAIL time-out");
  end

endmodule
