// Link protocol pipeline replay
`timescale 1ps/1ps

module tb_link_pipeline;
  localparam int PEER_SLOTS = 3;
  localparam int WIRE_CAP   = 2;
  localparam int WORDS      = 3;
  localparam int MODEL_SEQ  = 4;

  logic clk = 1'b0, rst = 1'b1;

  always #3333 clk = ~clk;

  logic         frame_mode = 1'b0, core_reset = 1'b0;
  logic         frame_start = 1'b0, frame_start_soon = 1'b0, frame_near_end = 1'b0;
  logic [31:0]  tx_header;
  logic [2:0]   tx_slot;
  logic [7:0]   replay_address = '0;
  logic [35:0]  replay_data;
  logic         frame_end = 1'b0, frame_ok = 1'b0;
  logic [31:0]  rx_header = '0;
  logic         send_valid = 1'b0;
  logic [107:0] send_record = '0;
  logic         send_ready;
  logic         deliver_valid;
  logic [108:0] deliver_record;
  logic         up, peer_ready, retrain_request, crc_error, retransmit;

  // The window matches the model's. The slot count and the credit check
  // keep their port values, because the slot count table has eight entries.
  link_protocol #(.SLOTS(8), .WINDOW(2)) u_dut (
    .clk, .rst, .frame_mode, .core_reset,
    .frame_start, .frame_start_soon, .frame_near_end, .tx_header, .tx_slot,
    .replay_address, .replay_data,
    .record_valid(1'b0), .record_last(1'b0), .record('0),
    .frame_end, .frame_ok, .rx_header,
    .send_valid, .send_record, .send_ready,
    .deliver_valid, .deliver_record, .deliver_ready(1'b1), .slot_freed(1'b0),
    .up, .peer_ready, .retrain_request, .crc_error, .retransmit
  );

  typedef struct packed {
    logic                   data;
    logic [5:0]             seq;
    logic [3:0]             count;
    logic [WORDS-1:0][35:0] word;
    logic [WORDS-1:0]       torn;
  } frame_t;

  typedef struct packed {
    logic [5:0] ack;
    logic [5:0] limit;
    logic       retx;
  } header_t;

  // Model the peer at the message level
  frame_t     on_wire [$];
  header_t    back [$];
  logic [5:0] expected = '0;
  int         occupancy = 0;
  int         next_record = 0;
  int         nak = 0;   // 0 none, 1 want, 2 sent

  int errors = 0;
  int cycles = 0;

  task automatic fail(string what);
    errors++;
    $display("tb_link_pipeline: FAIL at cycle %0d, %s", cycles, what);
  endtask

  // Read the scenario
  string lines [$];
  string scenario_file;

  task automatic load(string name);
    int    file;
    string line;

    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "tb_link_pipeline: FAIL cannot open scenario %s", name);
    while ($fgets(line, file)) lines.push_back(line);
    $fclose(file);
  endtask

  function automatic bit is_cycle(string line);
    return line.len() > 6 && line.substr(0, 5) == "cycle ";
  endfunction

  function automatic int field(string line, string name);
    int position = 0;
    int value = 0;
    for (int i = 0; i + name.len() + 1 < line.len(); i++)
      if (line.substr(i, i + name.len()) == {name, "="}) begin
        position = i + name.len() + 1;
        void'($sscanf(line.substr(position, line.len() - 1), "%d", value));
        return value;
      end
    return -1;
  endfunction

  // Bring the link to UP with TS1 out, the peer's TS2 in and TS2 out
  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      frame_start = 1'b0;
      frame_end = 1'b0;
      frame_ok = 1'b0;
      @(posedge clk);
    end
  endtask

  task automatic bring_up();
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    @(negedge clk) frame_mode = 1'b1;
    idle(2);
    @(negedge clk) frame_start = 1'b1;
    idle(4);
    @(negedge clk);
    frame_end = 1'b1;
    frame_ok = 1'b1;
    rx_header = {4'h9, 4'd0, 20'd0, 2'd0, u_dut.own_id};
    @(posedge clk);
    idle(5);
    @(negedge clk) frame_start = 1'b1;
    idle(6);
    if (!up || u_dut.ts1_pending || u_dut.ts2_pending || u_dut.next != 0 || u_dut.base != 0)
      $fatal(1, "tb_link_pipeline: FAIL the link did not come up for the replay");
    $display("tb_link_pipeline: link up, replay starts");
  endtask

  // Apply a peer event between cycles
  task automatic peer_event(string word, string who);
    header_t h;
    frame_t  f;

    if (word == "peer-header") begin
      h.ack = expected;
      h.limit = 6'(expected + 6'(PEER_SLOTS) - 6'(occupancy));
      h.retx = nak == 1;
      if (nak == 1) nak = 2;
      back.push_back(h);
    end else if (word == "peer-receive") begin
      if (on_wire.size() == 0) begin
        fail("the peer receives a frame that the port never sent");
        return;
      end
      f = on_wire.pop_front();
      if (f.seq == expected) begin
        if (f.count != 4'd1) fail($sformatf("accepted frame %0d carries %0d records", f.seq, f.count));
        for (int w = 0; w < WORDS; w++)
          if (f.torn[w] || f.word[w] != 36'(next_record + 1))
            fail($sformatf("accepted frame %0d has word %0d %s, record %0d expected", f.seq, w,
                           f.torn[w] ? "read while written" : $sformatf("of record %0d", f.word[w]),
                           next_record + 1));
        if (occupancy >= PEER_SLOTS) fail("receive FIFO overflow");
        occupancy++;
        expected++;
        next_record++;
        nak = 0;
        $display("tb_link_pipeline: peer accepts frame %0d", f.seq);
      end else begin
        if (nak == 0) nak = 1;
        $display("tb_link_pipeline: peer drops frame %0d, expects %0d", f.seq, expected);
      end
    end else if (word == "lose") begin
      if (who == "A" && on_wire.size() > 0) void'(on_wire.pop_front());
      if (who == "B" && back.size() > 0) void'(back.pop_front());
    end else if (word == "read") begin
      if (occupancy > 0) occupancy--;
    end
  endtask

  // Run one scenario cycle of the port
  frame_t sending;
  bit     reading = 1'b0;
  int     step = 0;
  bit     start_next = 1'b0;
  int     records_offered = 0;

  task automatic run_cycle(string line, bit offer_next);
    bit header, timeout, close, soon;
    logic [7:0] address;
    header_t h;

    header = field(line, "header") == 1;
    timeout = field(line, "timeout") == 1;
    close = field(line, "close") == 1;
    soon = field(line, "soon") == 1;

    @(negedge clk);
    frame_start = start_next;
    frame_start_soon = soon;
    frame_near_end = close;
    start_next = soon;
    frame_end = header;
    frame_ok = header;
    if (header) begin
      if (back.size() == 0) $fatal(1, "tb_link_pipeline: FAIL the scenario takes a header that the peer never sent");
      h = back.pop_front();
      rx_header = {4'h5, 4'd0, 6'd0, h.ack, h.limit, 1'b1, h.retx, 4'd0};
    end

    // Hand over the record a cycle before its build starts. Records count
    // from 1 because the replay RAM starts at zero.
    send_valid = offer_next;
    send_record = {3{36'(records_offered + 1)}};
    if (offer_next) begin
      if (!send_ready) fail("the port does not take the record that the build starts on");
      records_offered++;
    end

    if (timeout) begin
      if (!u_dut.timeout_clear) fail("the replay timeout is held off where the model takes it");
      force u_dut.timeout_pending = 1'b1;
    end

    // read one replay word as the RAM holds it before this edge
    if (reading && sending.data) begin
      address = {tx_slot, 3'd0, 2'(step)};
      replay_address = address;
      sending.word[step] = u_dut.u_replay.array[address];
      sending.torn[step] = u_dut.replay_write && u_dut.write_address == address;
    end

    @(posedge clk);
    #1;
    cycles++;
    if (timeout) begin
      release u_dut.timeout_pending;
      u_dut.timeout_pending = 1'b0;
    end

    // take the header loaded at the frame start
    if (frame_start) begin
      if (reading) fail("a frame starts while the last one is read");
      reading = 1'b1;
      step = 0;
      sending.data = tx_header[31:28] == 4'h3;
      sending.seq = tx_header[23:18];
      sending.count = tx_header[27:24];
      $display("tb_link_pipeline: port starts %0s frame %0d", sending.data ? "a DATA" : "an IDLE",
               sending.seq);
    end else if (reading) begin
      if (step == WORDS - 1) begin
        reading = 1'b0;
        if (sending.data && on_wire.size() < WIRE_CAP) on_wire.push_back(sending);
      end else begin
        step++;
      end
    end

    if (u_dut.state != 2'd2) fail("the link left UP");
    if (retrain_request) fail("the port takes the link down on a header the peer sent");
    if (6'(u_dut.pointer - u_dut.base) > 6'(u_dut.next - u_dut.base))
      fail($sformatf("pointer %0d outside the window, base %0d, next %0d", u_dut.pointer, u_dut.base,
                     u_dut.next));
    $display("tb_link_pipeline: cycle %0d base %0d next %0d pointer %0d limit %0d", cycles,
             u_dut.base, u_dut.next, u_dut.pointer, u_dut.limit);
  endtask

  // Compare the sender registers with the model's after the cycle
  int followed = 0;

  task automatic follow(string line);
    int base, next, pointer, limit;

    if ($sscanf(line, "# model base=%d next=%d pointer=%d limit=%d", base, next, pointer, limit) != 4)
      $fatal(1, "tb_link_pipeline: FAIL cannot read the model line %s", line);
    if (int'(u_dut.base) % MODEL_SEQ != base || int'(u_dut.next) % MODEL_SEQ != next
        || int'(u_dut.pointer) % MODEL_SEQ != pointer || int'(u_dut.limit) % MODEL_SEQ != limit)
      fail($sformatf("the port leaves the model's trace, base %0d next %0d pointer %0d limit %0d against %0d %0d %0d %0d",
                     u_dut.base, u_dut.next, u_dut.pointer, u_dut.limit, base, next, pointer, limit));
    followed++;
  endtask

  initial begin
    string word, who;
    bit    offer_next;

    if (!$value$plusargs("scenario=%s", scenario_file))
      $fatal(1, "tb_link_pipeline: FAIL no +scenario given");
    load(scenario_file);
    $display("tb_link_pipeline: scenario %s, %0d lines", scenario_file, lines.size());
    bring_up();
    force u_dut.caught_up = 1'b1;

    // add a cycle in front when the first cycle starts a build
    offer_next = 1'b0;
    foreach (lines[i])
      if (is_cycle(lines[i])) begin
        offer_next = field(lines[i], "offer") == 1;
        break;
      end
    if (offer_next) run_cycle("cycle header=0 offer=0 timeout=0 close=0 soon=0", 1'b1);

    foreach (lines[i]) begin
      word = "";
      who = "";
      void'($sscanf(lines[i], "%s %s", word, who));
      if (is_cycle(lines[i])) begin
        offer_next = 1'b0;
        for (int j = i + 1; j < lines.size(); j++)
          if (is_cycle(lines[j])) begin
            offer_next = field(lines[j], "offer") == 1;
            break;
          end
        run_cycle(lines[i], offer_next);
      end else if (word == "#" && who == "model") begin
        follow(lines[i]);
      end else if (word != "" && word.substr(0, 0) != "#" && word != "model" && word != "expect") begin
        peer_event(word, who);
      end
    end

    // finish the frame in progress
    while (reading) run_cycle("cycle header=0 offer=0 timeout=0 close=0 soon=0", 1'b0);
    $display("tb_link_pipeline: %0d cycles, %0d of them compared with the model, %0d records offered, %0d accepted by the peer",
             cycles, followed, records_offered, next_record);
    if (errors != 0) $fatal(1, "tb_link_pipeline: FAIL, %0d errors", errors);
    $display("tb_link_pipeline: PASS");
    $finish;
  end

endmodule
