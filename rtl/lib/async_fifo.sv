// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH      = 108,
  parameter int DEPTH_LOG2 = 4,
  parameter bit REGISTERED = 1'b0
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

  // Pointers
  // Each side keeps the Gray code of its pointer plus one (wr_gray_step,
  // rd_gray_step) beside the Gray pointer. A move loads the Gray pointer from
  // it, so the flags compare registers only and every adder works from a
  // register, away from the flag loop.
  logic [PW-1:0] wr_bin, wr_gray, wr_gray_step;
  logic [PW-1:0] rd_gray_wsync, rd_gray_meta, full_match;
  logic          full, full_next, wr_fire;

  logic [PW-1:0]         rd_bin, rd_gray, rd_gray_step;
  logic [PW-1:0]         wr_gray_rsync, wr_gray_meta;
  logic [DEPTH_LOG2-1:0] rd_addr;
  logic                  present, rd_fire, rd_load, rd_fetch;

  // Write side
  // full is registered from the next write pointer and a read pointer that
  // is up to a cycle old, so it can only stay set a cycle too long.
  assign wr_ready = !wr_hold && !full;
  assign wr_fire  = wr_valid && wr_ready;

  assign full_match = {~rd_gray_wsync[PW-1:PW-2], rd_gray_wsync[PW-3:0]};
  assign full_next  = wr_fire ? wr_gray_step == full_match : wr_gray == full_match;

  always_ff @(posedge wr_clk)
    if (wr_fire) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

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

  // Read side
  // With REGISTERED set, the memory output (mem_valid, mem_data) passes one
  // more fabric register before rd_data, so that the block RAM's slow clock
  // to output drives only a register input.
  logic             mem_valid, mem_ready;
  logic [WIDTH-1:0] mem_data;

  // mem_data holds the head word and is reloaded whenever it is empty or being
  // taken. rd_addr points one past the head while mem_valid is high and at
  // the head otherwise, so the memory is always read at a register.
  // mem_valid is the registered not-empty flag of the word being loaded,
  // from the next read pointer and the synchronized write pointer.
  assign rd_fire = mem_valid && mem_ready;
  assign rd_load = !mem_valid || mem_ready;

  assign present  = !rd_hold && (rd_fire ? rd_gray_step != wr_gray_rsync
                                         : rd_gray != wr_gray_rsync);
  assign rd_fetch = rd_load && present;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_gray_step  <= PW'(1);
      rd_addr       <= '0;
      mem_valid     <= 1'b0;
      wr_gray_meta  <= '0;
      wr_gray_rsync <= '0;
    end else begin
      mem_valid     <= present;
      wr_gray_meta  <= wr_gray;
      wr_gray_rsync <= wr_gray_meta;
      if (rd_fire) begin
        rd_bin       <= rd_bin + PW'(1);
        rd_gray      <= rd_gray_step;
        rd_gray_step <= gray(rd_bin + PW'(2));
      end
      if (rd_fetch) rd_addr <= rd_addr + 1'b1;
    end

  // Load the memory output register
  // A word is written in the write cycle that moves the pointer over it, and
  // the pointer passes two read flops before the flag sees it, so a word
  // loaded with mem_valid high was written two read cycles before the load.
  // A load with mem_valid low can catch a word in mid-write, and it is never
  // presented.
  always_ff @(posedge rd_clk)
    if (rd_load) mem_data <= mem[rd_addr];

  // Present the head word
  if (REGISTERED) begin : g_output_register
    assign mem_ready = !rd_valid || rd_ready;

    always_ff @(posedge rd_clk or posedge rd_clear)
      if (rd_clear)
        rd_valid <= 1'b0;
      else if (mem_ready)
        rd_valid <= mem_valid;

    always_ff @(posedge rd_clk)
      if (mem_ready) rd_data <= mem_data;
  end else begin : g_output_direct
    assign mem_ready = rd_ready;
    assign rd_valid  = mem_valid;
    assign rd_data   = mem_data;
  end

endmodule
