// Link receive crossing FIFO

module link_rx_fifo #(
  parameter int WIDTH      = 109,
  parameter int DEPTH_LOG2 = 6
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] gray(input logic [PW-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Reset both sides as a unit
  // Either reset clears both pointers at once. Each side then waits until the
  // other has left its clear, so neither side moves data until both are up.
  logic any_rst;
  logic wr_clear, rd_clear;
  logic wr_hold, rd_hold;

  assign any_rst = wr_rst | rd_rst;

  reset_sync wr_clear_sync (.clk(wr_clk), .arst(any_rst),            .rst(wr_clear));
  reset_sync rd_clear_sync (.clk(rd_clk), .arst(any_rst),            .rst(rd_clear));
  reset_sync wr_hold_sync  (.clk(wr_clk), .arst(any_rst | rd_clear), .rst(wr_hold));
  reset_sync rd_hold_sync  (.clk(rd_clk), .arst(any_rst | wr_clear), .rst(rd_hold));

  // Storage
  logic [WIDTH-1:0] mem [DEPTH];

  // Pointers, as in async_fifo
  logic [PW-1:0] wr_bin, wr_gray, wr_gray_step, wr_gray_written;
  logic [PW-1:0] rd_gray_wsync, rd_gray_meta, full_match;
  logic          full, full_next, wr_fire;

  logic [PW-1:0]         rd_bin, rd_gray, rd_gray_step;
  logic [PW-1:0]         wr_gray_rsync, wr_gray_meta;
  logic                  rd_fire;

  // Write side
  // full compares the pointer of the next push, which runs a cycle ahead of
  // the memory write, so it is conservative by that cycle.
  assign wr_ready = !wr_hold && !full;
  assign wr_fire  = wr_valid && wr_ready;

  assign full_match = {~rd_gray_wsync[PW-1:PW-2], rd_gray_wsync[PW-3:0]};
  assign full_next  = wr_fire ? wr_gray_step == full_match : wr_gray == full_match;

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_gray_step  <= PW'(1);
      full          <= 1'b0;
      rd_gray_meta  <= '0;
      rd_gray_wsync <= '0;
    end else begin
      full          <= full_next;
      rd_gray_meta  <= rd_gray;
      rd_gray_wsync <= rd_gray_meta;
      if (wr_fire) begin
        wr_bin       <= wr_bin + PW'(1);
        wr_gray      <= wr_gray_step;
        wr_gray_step <= gray(wr_bin + PW'(2));
      end
    end

  // Write register
  // A push is written to the memory a cycle later from flops. Data and
  // address have no reset and no enable, so the block RAMs can be placed
  // far from the write control and the link. The read side sees the write
  // pointer only from the cycle of the memory write, so a word is never
  // announced before it is stored.
  logic [WIDTH-1:0]      write_data;
  logic [DEPTH_LOG2-1:0] write_address;
  logic                  write_enable;

  always_ff @(posedge wr_clk) begin
    write_data    <= wr_data;
    write_address <= wr_bin[DEPTH_LOG2-1:0];
  end

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      write_enable    <= 1'b0;
      wr_gray_written <= '0;
    end else begin
      write_enable    <= wr_fire;
      wr_gray_written <= wr_gray;
    end

  always_ff @(posedge wr_clk)
    if (write_enable) mem[write_address] <= write_data;

  // Read side
  // A word is fetched from the memory into a landing register and then
  // into one of two queue registers, and rd_data selects the older of them
  // by a flop. The memory is read in every cycle at the fetch pointer, and
  // the fetch is decided from registers only, because the block RAMs sit
  // beside the link pins, far from the core logic that takes the words. A
  // fetch needs room in the queue for every word in flight, so no word is
  // lost. The queue registers load by the write slot alone, so the
  // consumer's ready reaches no wide enable. rd_gray still counts the words
  // taken, so the write side reuses a slot only once core has taken its
  // word.
  logic [PW-1:0]    fetch_bin, fetch_gray, fetch_gray_step;
  logic             fetch_ready, fetch;
  logic             fetched, landed;
  logic [WIDTH-1:0] memory_word, landing;
  logic [WIDTH-1:0] queue [2];
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic             write_slot, read_slot;

  assign rd_fire = rd_valid && rd_ready;
  assign rd_data = queue[read_slot];

  assign held_next   = held + 2'(landed) - 2'(rd_fire);
  assign fetch_ready = 3'(held) + 3'(fetched) + 3'(landed) < 3'd2;
  assign fetch       = !rd_hold && fetch_ready && fetch_gray != wr_gray_rsync;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_bin          <= '0;
      rd_gray         <= '0;
      rd_gray_step    <= PW'(1);
      fetch_bin       <= '0;
      fetch_gray      <= '0;
      fetch_gray_step <= PW'(1);
      fetched         <= 1'b0;
      landed          <= 1'b0;
      held            <= '0;
      rd_valid        <= 1'b0;
      write_slot      <= 1'b0;
      read_slot       <= 1'b0;
      wr_gray_meta    <= '0;
      wr_gray_rsync   <= '0;
    end else begin
      wr_gray_meta  <= wr_gray_written;
      wr_gray_rsync <= wr_gray_meta;
      if (rd_fire) begin
        rd_bin       <= rd_bin + PW'(1);
        rd_gray      <= rd_gray_step;
        rd_gray_step <= gray(rd_bin + PW'(2));
        read_slot    <= !read_slot;
      end
      if (fetch) begin
        fetch_bin       <= fetch_bin + PW'(1);
        fetch_gray      <= fetch_gray_step;
        fetch_gray_step <= gray(fetch_bin + PW'(2));
      end
      fetched <= fetch;
      landed  <= fetched;
      if (landed)
        write_slot <= !write_slot;
      held     <= held_next;
      rd_valid <= held_next != '0;
    end

  // Read the memory in every cycle and land the word in a plain register
  // The written pointer passes two read flops before a fetch sees it, so a
  // fetched word was stored two read cycles before its read. A read that
  // meets a write lands a word that is never queued.
  always_ff @(posedge rd_clk) begin
    memory_word <= mem[fetch_bin[DEPTH_LOG2-1:0]];
    landing     <= memory_word;
  end

  always_ff @(posedge rd_clk)
    if (landed)
      queue[write_slot] <= landing;

endmodule
