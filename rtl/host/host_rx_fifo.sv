// Receive frame FIFO

module host_rx_fifo #(
  parameter int DEPTH_LOG2 = 11
) (
  // write side, one frame at a time, with no byte in the two cycles from
  // wr_commit on
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [7:0]  wr_data,
  input  logic        wr_commit,
  input  logic [15:0] wr_length,
  input  logic        wr_abort,
  input  logic        wr_start,
  output logic        wr_overflow,

  // read side, each frame as its 16-bit length then its bytes
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [7:0]  rd_data,
  input  logic        rd_ready,
  output logic        rd_flush
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] gray(input logic [PW-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Reset both sides as a unit
  logic any_rst;
  logic wr_clear, rd_clear;
  logic wr_hold, rd_hold;

  assign any_rst = wr_rst | rd_rst;

  reset_sync wr_clear_sync (.clk(wr_clk), .arst(any_rst),            .rst(wr_clear));
  reset_sync rd_clear_sync (.clk(rd_clk), .arst(any_rst),            .rst(rd_clear));
  reset_sync wr_hold_sync  (.clk(wr_clk), .arst(any_rst | rd_clear), .rst(wr_hold));
  reset_sync rd_hold_sync  (.clk(rd_clk), .arst(any_rst | wr_clear), .rst(rd_hold));

  logic [7:0] mem [DEPTH];

  // Read pointers
  logic [PW-1:0]         rd_bin, rd_gray, rd_gray_step;
  logic [PW-1:0]         wr_gray_meta, wr_gray_rsync;
  logic [DEPTH_LOG2-1:0] rd_addr;
  logic                  present, rd_fire, rd_load, rd_fetch;

  // Write side
  // Bytes go to the speculative pointer, which starts two places past the
  // committed pointer to leave room for the length. A good frame writes its
  // length in the two cycles after its end and then moves the committed
  // pointer. A bad or overflowed frame only moves the speculative pointer
  // back, so the reader never sees a part of a frame.
  logic [PW-1:0] commit_ptr, spec_ptr, publish_ptr, publish_gray;
  logic [PW-1:0] rd_gray_meta, rd_gray_wsync, rd_bin_wsync, used;
  logic [7:0]    length_low;
  logic          length_pending;
  logic          room, mem_we;
  logic [DEPTH_LOG2-1:0] mem_waddr;
  logic [7:0]    mem_wdata;

  assign used = spec_ptr - rd_bin_wsync;
  assign room = !used[PW-1] && !wr_hold;

  always_comb begin
    mem_we    = 1'b0;
    mem_waddr = spec_ptr[DEPTH_LOG2-1:0];
    mem_wdata = wr_data;
    if (wr_valid) begin
      mem_we    = room && !wr_overflow;
    end else if (wr_commit) begin
      mem_we    = 1'b1;
      mem_waddr = commit_ptr[DEPTH_LOG2-1:0];
      mem_wdata = wr_length[15:8];
    end else if (length_pending) begin
      mem_we    = 1'b1;
      mem_waddr = commit_ptr[DEPTH_LOG2-1:0] + 1'b1;
      mem_wdata = length_low;
    end
  end

  // Register the write port, so the frame checks and the address choice
  // are a cycle ahead of the block RAM. The read side sees an entry at
  // least three write cycles after its write.
  logic                  mem_we_held;
  logic [DEPTH_LOG2-1:0] mem_waddr_held;
  logic [7:0]            mem_wdata_held;

  always_ff @(posedge wr_clk) begin
    mem_we_held    <= mem_we;
    mem_waddr_held <= mem_waddr;
    mem_wdata_held <= mem_wdata;
    if (mem_we_held) mem[mem_waddr_held] <= mem_wdata_held;
  end

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      commit_ptr     <= '0;
      spec_ptr       <= PW'(2);
      publish_ptr    <= '0;
      publish_gray   <= '0;
      length_low     <= '0;
      length_pending <= 1'b0;
      wr_overflow    <= 1'b1;
      rd_gray_meta   <= '0;
      rd_gray_wsync  <= '0;
      rd_bin_wsync   <= '0;
    end else begin
      rd_gray_meta  <= rd_gray;
      rd_gray_wsync <= rd_gray_meta;
      for (int bit_index = 0; bit_index < PW; bit_index++)
        rd_bin_wsync[bit_index] <= ^(rd_gray_wsync >> bit_index);

      // A clear marks the frame in progress overflowed, so its tail is never
      // committed, and the next SFD starts afresh.
      if (wr_start) wr_overflow <= 1'b0;

      // take a byte or mark the frame overflowed
      if (wr_valid && !wr_overflow) begin
        if (room) spec_ptr    <= spec_ptr + 1'b1;
        else      wr_overflow <= 1'b1;
      end

      // finish the frame
      length_pending <= wr_commit;
      if (wr_commit) length_low <= wr_length[7:0];
      if (length_pending) begin
        commit_ptr  <= spec_ptr;
        spec_ptr    <= spec_ptr + PW'(2);
        wr_overflow <= 1'b0;
      end
      if (wr_abort) begin
        spec_ptr    <= commit_ptr + PW'(2);
        wr_overflow <= 1'b0;
      end

      // Publish one entry a cycle, so the Gray pointer moves by one bit at
      // a time. A frame of n bytes adds n + 2 entries and takes at least
      // n + 20 cycles on the wire, so the published pointer keeps up.
      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= gray(publish_ptr + 1'b1);
      end
    end

  // Read side

  // The reader drops any frame it is in while the FIFO is cleared
  assign rd_flush = rd_hold;

  assign rd_fire  = rd_valid && rd_ready;
  assign rd_load  = !rd_valid || rd_ready;
  assign present  = !rd_hold && (rd_fire ? rd_gray_step != wr_gray_rsync
                                         : rd_gray != wr_gray_rsync);
  assign rd_fetch = rd_load && present;

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_gray_step  <= PW'(1);
      rd_addr       <= '0;
      rd_valid      <= 1'b0;
      wr_gray_meta  <= '0;
      wr_gray_rsync <= '0;
    end else begin
      rd_valid      <= present;
      wr_gray_meta  <= publish_gray;
      wr_gray_rsync <= wr_gray_meta;
      if (rd_fire) begin
        rd_bin       <= rd_bin + PW'(1);
        rd_gray      <= rd_gray_step;
        rd_gray_step <= gray(rd_bin + PW'(2));
      end
      if (rd_fetch) rd_addr <= rd_addr + 1'b1;
    end

  // load the output register
  always_ff @(posedge rd_clk)
    if (rd_load) rd_data <= mem[rd_addr];

endmodule
