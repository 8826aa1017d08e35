// Eye scan, word alignment, deskew and delay tracking

module link_train #(
  parameter int SETTLE       = 8,
  parameter int WINDOW       = 48,
  parameter int MIN_EYE      = 20,
  parameter int PEER_TIMEOUT = 22500,
  parameter int CLOCK_LOSS   = 32,
  parameter int VOTES        = 16
) (
  input  logic            clk,
  input  logic            rst,

  // host control, held low keeps the receiver in START
  input  logic            enable,
  input  logic            retrain_force,

  // delays and received words, pairs 0 and 1 data, pair 2 clock
  input  logic [2:0][3:0] rx_word,
  input  logic [2:0][6:0] tap,
  input  logic [2:0]      tap_settled,
  output logic            tap_load,
  output logic [2:0][6:0] tap_target,

  // framer side
  input  logic            retrain_request,
  input  logic            frame_good,
  output logic [7:0]      beat,
  output logic            aligned,
  output logic            frame_mode,
  output logic [3:0]      pattern_word,
  output logic            retrain_event
);

  // Training block: a 32-bit marker, then 16 info bits in Manchester code.
  // The marker starts with 12 ones and a zero, which no Manchester run can
  // form, so it matches at exactly one bit position in the block.
  localparam logic [31:0] MARKER   = 32'hFFF0_00A5;
  localparam logic [11:0] INFO_TAG = 12'hC5A;

  // Steps after each tap's observation window
  localparam logic [7:0] STEP_HOLD    = 8'(SETTLE + WINDOW + 1);
  localparam logic [7:0] STEP_SIZE    = 8'(SETTLE + WINDOW + 2);
  localparam logic [7:0] STEP_COMPARE = 8'(SETTLE + WINDOW + 3);
  localparam logic [7:0] STEP_KEEP    = 8'(SETTLE + WINDOW + 4);

  typedef enum logic [2:0] {
    START, SCAN, CHOOSE, SET, ALIGN, WAIT_PEER, FRAME
  } state_t;

  state_t state;

  // Transmit the training block
  logic [3:0]  block_index;
  logic        info_aligned;
  logic [15:0] info_out;
  logic [31:0] info_code;

  assign info_out = {INFO_TAG, 3'b000, info_aligned};

  always_comb
    for (int i = 0; i < 16; i++)
      info_code[2*i +: 2] = {info_out[i], ~info_out[i]};

  always_ff @(posedge clk or posedge rst)
    if (rst) block_index <= '0;
    else     block_index <= block_index + 4'd1;

  logic [63:0] block;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block <= '0;
      pattern_word <= '0;
    end else begin
      block <= (block_index == 4'd15) ? {MARKER, info_code} : {block[59:0], 4'h0};
      pattern_word <= block[63:60];
    end

  // Find the marker at each bit offset of both data lanes
  // The compares are taken on the history's next value into flops, so that
  // match and its offset follow them by one LUT and keep their timing. The
  // offset has no clear. It is read only with match, and the marker can
  // match at one offset only, because no shift of 1 to 3 bits maps its run
  // of ones onto itself, so an OR of the compares encodes it.
  logic [1:0][35:0] history;
  logic [1:0][3:0]  marker_at;
  logic [1:0]       match;
  logic [1:0][1:0]  match_offset;

  for (genvar lane = 0; lane < 2; lane++) begin : g_marker
    logic [35:0] history_next;

    assign history_next = {history[lane][31:0], rx_word[lane]};

    always_ff @(posedge clk) begin
      history[lane] <= history_next;
      for (int b = 0; b < 4; b++)
        marker_at[lane][b] <= history_next[b +: 32] == MARKER;
      match[lane] <= |marker_at[lane];
      match_offset[lane] <= {marker_at[lane][3] | marker_at[lane][2], marker_at[lane][3] | marker_at[lane][1]};
    end
  end

  // Classify the clock pair
  logic clock_a, clock_b, clock_flat;
  logic [3:0] clock_word;

  always_ff @(posedge clk) begin
    clock_word <= rx_word[2];
    clock_a <= rx_word[2] == 4'b1010;
    clock_b <= rx_word[2] == 4'b0101;
    clock_flat <= rx_word[2] == 4'b0000 || rx_word[2] == 4'b1111;
  end

  // Observation window of one tap
  logic [7:0]       timer;
  logic [1:0][1:0]  seen;
  logic [1:0][1:0]  seen_offset;
  logic [1:0]       seen_bad;
  logic [1:0][3:0]  since_match;
  logic             all_a, all_b;
  logic             observing;

  always_ff @(posedge clk)
    if (!observing) begin
      seen <= '0;
      seen_bad <= '0;
      all_a <= 1'b1;
      all_b <= 1'b1;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        since_match[lane] <= since_match[lane] + 4'd1;
        if (match[lane]) begin
          since_match[lane] <= '0;
          if (seen[lane] != 2'd3) seen[lane] <= seen[lane] + 2'd1;
          if (seen[lane] == 2'd0)
            seen_offset[lane] <= match_offset[lane];
          else if (match_offset[lane] != seen_offset[lane] || since_match[lane] != 4'd15)
            seen_bad[lane] <= 1'b1;
        end
      end
      if (!clock_a) all_a <= 1'b0;
      if (!clock_b) all_b <= 1'b0;
    end

  // Eye runs of the data lanes and edges of the clock pair
  logic [6:0]       scan_tap;
  logic [1:0]       run_open;
  logic [1:0][6:0]  run_start;
  logic [1:0][7:0]  run_origin;
  logic [1:0][1:0]  run_offset;
  logic [1:0][7:0]  best_width;
  logic [1:0]       best_wide;
  logic [1:0][6:0]  best_center;
  logic [1:0]       lane_good;
  logic [1:0]       last_class;     // 0 none, 1 A, 2 B
  logic [6:0]       last_class_tap;
  logic [6:0]       edge_tap;
  logic [7:0]       edge_distance;
  logic             edge_found;
  logic             edge_low_a;
  logic [1:0]       extend, held_good;
  logic [1:0][1:0]  held_offset;
  logic [1:0]       held_class;
  logic [6:0]       candidate;
  logic [7:0]       candidate_distance;
  logic [1:0][7:0]  run_width;
  logic [1:0][6:0]  run_center;
  logic [1:0][7:0]  closing_tap;
  logic [7:0]       previous_tap;
  logic             last_tap;
  logic [1:0]       wider;
  logic             nearer;
  logic             at_hold, at_size, at_compare;

  function automatic logic [7:0] distance_to_middle(input logic [6:0] value);
    return (value >= 7'd64) ? 8'(value - 7'd64) : 8'(7'd64 - value);
  endfunction

  assign lane_good[0] = seen[0] >= 2'd2 && !seen_bad[0];
  assign lane_good[1] = seen[1] >= 2'd2 && !seen_bad[1];

  // Keep the tap below and the end of the scan in flops, so that sizing a
  // run takes one subtraction. A run's origin is the tap before its start.
  always_ff @(posedge clk) begin
    previous_tap <= 8'(scan_tap) - 8'd1;
    last_tap <= scan_tap == 7'd127;
  end

  always_comb
    for (int lane = 0; lane < 2; lane++)
      closing_tap[lane] = extend[lane] ? 8'(scan_tap) : previous_tap;

  // Training sequence
  logic [15:0] wait_count;
  logic [1:0]  found;
  logic [1:0][3:0] found_phase;
  logic [1:0][1:0] lane_offset;
  logic [1:0][1:0] lane_delay;
  logic [3:0]  skew;
  logic [3:0]  phase;
  logic        peer_aligned;
  logic [2:0]  blocks_sent;
  logic        blocks_done, peer_timeout;
  logic        clock_target_move;
  logic        drift_out;
  logic [5:0]  flat_count;
  logic        clock_lost;
  logic [1:0]  hold_off;
  logic        taps_ready;
  logic [1:0][3:0] lane_word;
  logic [1:0][3:0][3:0] lane_line;
  logic [1:0][3:0] lane_out;
  logic signed [5:0] votes;
  logic [6:0]        tracked_clock;
  logic [1:0][6:0]   tracked_data;
  logic signed [1:0] data_lag;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= '0;
    else     phase <= phase + 4'd1;

  assign skew = found_phase[1] - found_phase[0];

  // Classify the lane skew in flops. Both phases are set with their found
  // flags, so ALIGN acts a cycle after both lanes are found.
  logic       lanes_found, skew_early, skew_late;
  logic [1:0] skew_words;

  always_ff @(posedge clk) begin
    lanes_found <= &found;
    skew_early <= skew <= 4'd3;
    skew_late <= skew >= 4'd13;
    skew_words <= (skew <= 4'd3) ? 2'(skew) : 2'(4'd0 - skew);
  end

  // Restart from one flop on a forced retrain or while disabled. A forced
  // retrain counts only while enabled.
  logic restart, forced;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart <= 1'b0;
      forced <= 1'b0;
    end else begin
      restart <= retrain_force || !enable;
      forced <= retrain_force && enable;
    end

  // Register the settled flags before any decision reads them. The tap
  // controllers form them from a compare with tap_target, and that compare
  // in front of the judgement was the longest sclk path. A flag is a cycle
  // old, so it is cleared after a load or a tracking move, and hold_off
  // covers every other target write. Only a rising flag arrives a cycle
  // late, which adds one cycle when SCAN starts and one in SET.
  logic taps_settled, clock_settled;

  always_ff @(posedge clk) begin
    taps_settled <= &tap_settled && !tap_load
                    && !((state == WAIT_PEER || state == FRAME) && clock_target_move);
    clock_settled <= tap_settled[2];
  end

  // Judge the taps from a flop. A written target holds this off for three
  // cycles, which covers the flop and the first MOVE pulse.
  always_ff @(posedge clk)
    taps_ready <= !tap_load && taps_settled && hold_off == 2'd0 && state != CHOOSE
                  && !(state == SCAN && timer == STEP_KEEP);

  // Decide a cycle ahead that the keep step of a tap runs, which is the
  // cycle that taps_ready is high and the timer reaches STEP_KEEP in SCAN,
  // so that the wide enables of the step start at one flop. A cycle that
  // leaves SCAN by a restart is excluded, so keep_step implies SCAN.
  logic keep_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) keep_step <= 1'b0;
    else     keep_step <= taps_ready && timer == STEP_KEEP - 8'd1 && state == SCAN
                          && !tap_load && taps_settled && hold_off == 2'd0 && !restart;

  // Decode the steps from the timer's next value, so that the wide enables
  // of a step start at flops. In SCAN the timer moves only while taps_ready
  // is high, and it enters SCAN from START at zero.
  always_ff @(posedge clk) begin
    at_hold    <= state == SCAN && (taps_ready ? timer == STEP_HOLD - 8'd1 : timer == STEP_HOLD);
    at_size    <= state == SCAN && (taps_ready ? timer == STEP_SIZE - 8'd1 : timer == STEP_SIZE);
    at_compare <= state == SCAN && (taps_ready ? timer == STEP_COMPARE - 8'd1 : timer == STEP_COMPARE);
  end
  assign clock_lost = flat_count >= 6'(CLOCK_LOSS);

  // Judge a tap in three steps, each enabled by its step flop alone. A step
  // flop can be high in cycles where taps_ready is low or the state has
  // left SCAN. While taps_ready is low the timer holds, so the step repeats
  // and its last load is the one that SCAN takes with taps_ready. After a
  // restart the values are loaded again for the first tap of the next scan
  // before any of them is read, because every read is at a later step or
  // at the keep step of the same tap.
  always_ff @(posedge clk) begin
    // hold the verdict of this tap
    if (at_hold) begin
      for (int lane = 0; lane < 2; lane++) begin
        extend[lane] <= lane_good[lane] && run_open[lane] && seen_offset[lane] == run_offset[lane];
        held_good[lane] <= lane_good[lane];
        held_offset[lane] <= seen_offset[lane];
      end
      held_class <= all_a ? 2'd1 : all_b ? 2'd2 : 2'd0;
      candidate <= 7'((8'(last_class_tap) + 8'(scan_tap)) >> 1);
    end

    // size the run that this tap closes
    if (at_size) begin
      for (int lane = 0; lane < 2; lane++) begin
        run_width[lane] <= closing_tap[lane] - run_origin[lane];
        run_center[lane] <= 7'((8'(run_start[lane]) + closing_tap[lane]) >> 1);
      end
      candidate_distance <= distance_to_middle(candidate);
    end

    // compare it with the widest run and the edge nearest the middle
    if (at_compare) begin
      for (int lane = 0; lane < 2; lane++)
        wider[lane] <= (extend[lane] ? last_tap : run_open[lane]) && run_width[lane] > best_width[lane];
      nearer <= held_class != 2'd0 && last_class != 2'd0 && last_class != held_class
                && candidate_distance < edge_distance;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= START;
      tap_load <= 1'b1;
      tap_target <= '0;
      hold_off <= '0;
      timer <= '0;
      observing <= 1'b0;
      scan_tap <= '0;
      run_open <= '0;
      best_width <= '0;
      best_wide <= '0;
      best_center <= '0;
      run_start <= '0;
      run_origin <= '0;
      run_offset <= '0;
      last_class <= '0;
      last_class_tap <= '0;
      edge_found <= 1'b0;
      edge_tap <= '0;
      edge_distance <= '1;
      edge_low_a <= 1'b0;
      wait_count <= '0;
      found <= '0;
      found_phase <= '0;
      lane_offset <= '0;
      lane_delay <= '0;
      info_aligned <= 1'b0;
      frame_mode <= 1'b0;
      aligned <= 1'b0;
      retrain_event <= 1'b0;
    end else begin
      tap_load <= 1'b0;
      retrain_event <= 1'b0;
      if (hold_off != 2'd0) hold_off <= hold_off - 2'd1;

      case (state)
        // restart from tap zero
        START: begin
          tap_load <= 1'b1;
          tap_target <= '0;
          scan_tap <= '0;
          timer <= '0;
          observing <= 1'b0;
          run_open <= '0;
          best_width <= '0;
          best_wide <= '0;
          last_class <= '0;
          edge_found <= 1'b0;
          edge_distance <= '1;
          info_aligned <= 1'b0;
          frame_mode <= 1'b0;
          aligned <= 1'b0;
          found <= '0;
          if (enable) state <= SCAN;
        end

        // step every tap and judge it over one window
        SCAN: begin
          if (taps_ready) begin
            timer <= timer + 8'd1;
            if (timer == 8'(SETTLE)) observing <= 1'b1;
            if (timer == 8'(SETTLE + WINDOW)) observing <= 1'b0;
          end
        end

        // take the widest eyes and the middle clock edge
        CHOOSE: begin
          if (&best_wide && edge_found) begin
            tap_target <= {edge_tap, best_center[1], best_center[0]};
            hold_off <= 2'd3;
            timer <= '0;
            state <= SET;
          end else begin
            state <= START;
          end
        end

        SET: begin
          if (taps_ready) begin
            timer <= timer + 8'd1;
            if (timer == 8'(SETTLE)) begin
              timer <= '0;
              wait_count <= '0;
              state <= ALIGN;
            end
          end
        end

        // find each lane's bit offset and marker phase
        ALIGN: begin
          wait_count <= wait_count + 16'd1;
          for (int lane = 0; lane < 2; lane++)
            if (match[lane] && !found[lane]) begin
              found[lane] <= 1'b1;
              found_phase[lane] <= phase;
              lane_offset[lane] <= match_offset[lane];
            end
          if (lanes_found) begin
            if (skew_early) begin
              lane_delay[0] <= skew_words;
              lane_delay[1] <= '0;
            end else if (skew_late) begin
              lane_delay[0] <= '0;
              lane_delay[1] <= skew_words;
            end
            if (skew_early || skew_late) begin
              info_aligned <= 1'b1;
              aligned <= 1'b1;
              wait_count <= '0;
              state <= WAIT_PEER;
            end else begin
              state <= START;
            end
          end else if (wait_count == 16'd64 && !(&found)) begin
            state <= START;
          end
        end

        // send aligned blocks until the peer is aligned too
        WAIT_PEER: begin
          wait_count <= wait_count + 16'd1;
          if ((peer_aligned || frame_good) && blocks_done) begin
            frame_mode <= 1'b1;
            state <= FRAME;
          end else if (peer_timeout || clock_lost || drift_out) begin
            state <= START;
          end
        end

        FRAME: begin
          if (retrain_request || clock_lost || drift_out) begin
            retrain_event <= 1'b1;
            state <= START;
          end
        end

        default: state <= START;
      endcase

      // keep the widest run and the edge nearest the middle
      if (keep_step) begin
        timer <= '0;
        for (int lane = 0; lane < 2; lane++) begin
          if (wider[lane]) begin
            best_width[lane] <= run_width[lane];
            best_wide[lane] <= run_width[lane] >= 8'(MIN_EYE);
            best_center[lane] <= run_center[lane];
          end
          if (!extend[lane]) begin
            run_open[lane] <= held_good[lane];
            run_start[lane] <= scan_tap;
            run_origin[lane] <= previous_tap;
            run_offset[lane] <= held_offset[lane];
          end
        end

        if (held_class != 2'd0) begin
          if (nearer) begin
            edge_found <= 1'b1;
            edge_tap <= candidate;
            edge_distance <= candidate_distance;
            edge_low_a <= last_class == 2'd1;
          end
          last_class <= held_class;
          last_class_tap <= scan_tap;
        end

        if (last_tap) begin
          state <= CHOOSE;
        end else begin
          scan_tap <= scan_tap + 7'd1;
          tap_target <= {3{scan_tap + 7'd1}};
          hold_off <= 2'd3;
        end
      end

      // restart on a forced retrain, and stay in START while disabled
      if (forced && state != START) retrain_event <= 1'b1;
      if (restart) state <= START;

      // follow drift while aligned
      if ((state == WAIT_PEER || state == FRAME) && clock_target_move) begin
        tap_target[2] <= tracked_clock;
        tap_target[1:0] <= tracked_data;
      end
    end

  // Count aligned blocks sent
  always_ff @(posedge clk)
    if (state != WAIT_PEER)
      blocks_sent <= '0;
    else if (block_index == 4'd15 && blocks_sent != 3'd4)
      blocks_sent <= blocks_sent + 3'd1;

  // Decide the WAIT_PEER exits a cycle ahead into flops
  // blocks_done equals blocks_sent == 4 in every cycle, because it is taken
  // from the count's next value. peer_timeout equals wait_count ==
  // PEER_TIMEOUT in every cycle of WAIT_PEER, because wait_count steps by
  // one in every WAIT_PEER cycle and enters WAIT_PEER at zero, where the
  // flop is low.
  always_ff @(posedge clk) begin
    blocks_done <= state == WAIT_PEER
                   && (blocks_sent == 3'd4 || (block_index == 4'd15 && blocks_sent == 3'd3));
    peer_timeout <= state == WAIT_PEER && wait_count == 16'(PEER_TIMEOUT - 1);
  end

  // Decode the peer's info from lane 0
  logic [31:0] info_in;
  logic [3:0]  info_count;
  logic        info_valid;
  logic [15:0] info_bits;

  always_comb begin
    info_valid = 1'b1;
    for (int i = 0; i < 16; i++) begin
      info_bits[i] = info_in[2*i + 1];
      if (info_in[2*i + 1] == info_in[2*i]) info_valid = 1'b0;
    end
  end

  // Shift the info in every cycle, because only the last eight words are
  // read and a 32-bit enable from the state decode is avoided
  always_ff @(posedge clk)
    info_in <= {info_in[27:0], lane_word[0]};

  always_ff @(posedge clk)
    if (state != WAIT_PEER) begin
      info_count <= '0;
    end else begin
      if (match[0] && match_offset[0] == lane_offset[0])
        info_count <= 4'd1;
      else if (info_count != 4'd0)
        info_count <= info_count + 4'd1;
    end

  // Keep peer_aligned a plain flop behind its own LUT rather than a lone
  // flop with a clear and an enable of its own
  always_ff @(posedge clk)
    peer_aligned <= state == WAIT_PEER
                    && (peer_aligned
                        || (info_count == 4'd8 && info_valid && info_bits[15:4] == INFO_TAG && info_bits[0]));

  // Aligned and deskewed beats

  for (genvar lane = 0; lane < 2; lane++) begin : g_deskew
    always_comb
      case (lane_offset[lane])
        2'd0:    lane_word[lane] = history[lane][3:0];
        2'd1:    lane_word[lane] = history[lane][4:1];
        2'd2:    lane_word[lane] = history[lane][5:2];
        default: lane_word[lane] = history[lane][6:3];
      endcase

    always_ff @(posedge clk) begin
      lane_line[lane] <= {lane_line[lane][2:0], lane_word[lane]};
      case (lane_delay[lane])
        2'd0:    lane_out[lane] <= lane_word[lane];
        2'd1:    lane_out[lane] <= lane_line[lane][0];
        2'd2:    lane_out[lane] <= lane_line[lane][1];
        default: lane_out[lane] <= lane_line[lane][2];
      endcase
    end
  end

  assign beat = {lane_out[0], lane_out[1]};

  // Track the clock edge. Votes are filtered before each step, and a step
  // is taken a cycle after its vote, with the range checked beforehand.
  logic tracking, step_up, step_down, near_top, near_bottom;

  always_ff @(posedge clk) begin
    tracking <= state == WAIT_PEER || state == FRAME;
    near_top <= tap_target[2] >= 7'd125 || tap_target[1] >= 7'd126 || tap_target[0] >= 7'd126;
    near_bottom <= tap_target[2] <= 7'd2 || tap_target[1] <= 7'd1 || tap_target[0] <= 7'd1;
  end

  // Classify each vote a cycle ahead from the clock pair's word. A cycle
  // with a step, a target move or the new target casts no vote, the last
  // because clock_settled still shows the old target in that cycle.
  // edge_low_a changes only in SCAN, so it is the same a cycle later.
  logic vote_open, vote_later, vote_earlier, vote_clear;

  assign vote_open = !(tracking && (votes == 6'(VOTES) || votes == -6'(VOTES)))
                     && !(tracking && (step_up || step_down)) && !clock_target_move;

  always_ff @(posedge clk) begin
    vote_later <= vote_open && rx_word[2] == (edge_low_a ? 4'b1010 : 4'b0101);
    vote_earlier <= vote_open && rx_word[2] == (edge_low_a ? 4'b0101 : 4'b1010);
  end

  // Clear the votes from one flop, set outside tracking and in the cycle
  // that the count reaches a step, so that no compare sits on their D path
  always_ff @(posedge clk)
    vote_clear <= !(state == WAIT_PEER || state == FRAME)
                  || (!vote_clear && clock_settled
                      && ((vote_later && votes == 6'(VOTES - 1)) || (vote_earlier && votes == -6'(VOTES - 1))));

  always_ff @(posedge clk)
    if (vote_clear)
      votes <= '0;
    else if (clock_settled && vote_later)
      votes <= votes + 6'sd1;
    else if (clock_settled && vote_earlier)
      votes <= votes - 6'sd1;

  always_ff @(posedge clk) begin
    step_up <= tracking && votes == 6'(VOTES);
    step_down <= tracking && votes == -6'(VOTES);
  end

  always_ff @(posedge clk)
    if (!tracking) begin
      clock_target_move <= 1'b0;
      data_lag <= '0;
      drift_out <= 1'b0;
    end else begin
      clock_target_move <= step_up || step_down;
      if (step_up || step_down) begin
        if (step_up) begin
          if (data_lag != 2'sd1) data_lag <= data_lag + 2'sd1;
        end else begin
          if (data_lag != -2'sd1) data_lag <= data_lag - 2'sd1;
        end
        if ((step_up && near_top) || (step_down && near_bottom)) drift_out <= 1'b1;
      end
    end

  // Load the tracked taps on a step flop alone. A step that is cleared by
  // the end of tracking loads them too, which is harmless because they are
  // read only on clock_target_move, a cycle after a step taken while
  // tracking, which loads them again.
  always_ff @(posedge clk)
    if (step_up || step_down) begin
      tracked_clock <= step_up ? tap_target[2] + 7'd1 : tap_target[2] - 7'd1;
      tracked_data <= tap_target[1:0];
      if (step_up && data_lag == 2'sd1)
        tracked_data <= {tap_target[1] + 7'd1, tap_target[0] + 7'd1};
      if (step_down && data_lag == -2'sd1)
        tracked_data <= {tap_target[1] - 7'd1, tap_target[0] - 7'd1};
    end

  // Watch the clock pair for transitions
  always_ff @(posedge clk)
    if (!tracking)
      flat_count <= '0;
    else if (!clock_flat)
      flat_count <= '0;
    else if (!clock_lost)
      flat_count <= flat_count + 6'd1;

  logic unused;
  assign unused = ^{clock_word, tap, info_bits[3:1]};

endmodule
