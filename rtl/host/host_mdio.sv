// MDIO management master

module host_mdio #(
  parameter int HALF_PERIOD = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int FRAME_BITS   = 64;
  localparam int DRIVEN_READ  = 46;
  localparam int PHASE_W      = $clog2(2 * HALF_PERIOD);

  logic [63:0]        frame;
  logic [6:0]         bit_index;
  logic [PHASE_W-1:0] phase;
  logic               reading, mdio_sampled;

  sync_bit mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_sampled));

  // MDC is low for the first half of each bit and high for the second. The
  // master changes MDIO as MDC falls and samples the PHY's bit just before
  // MDC rises, more than 300 ns after the PHY's previous rising edge.
  always_ff @(posedge clk)
    if (rst) begin
      frame       <= '0;
      bit_index   <= '0;
      phase       <= '0;
      reading     <= 1'b0;
      busy        <= 1'b0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_address,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        reading   <= read;
        bit_index <= '0;
        phase     <= '0;
        busy      <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;

      // drive the next bit as MDC falls
      if (phase == '0) begin
        mdc         <= 1'b0;
        mdio_out    <= frame[63];
        mdio_enable <= !reading || bit_index < 7'(DRIVEN_READ);
        frame       <= frame << 1;
      end

      // sample, then raise MDC
      if (phase == PHASE_W'(HALF_PERIOD - 1) && reading && bit_index >= 7'(FRAME_BITS - 16))
        read_data <= {read_data[14:0], mdio_sampled};
      if (phase == PHASE_W'(HALF_PERIOD))
        mdc <= 1'b1;

      // end of the bit
      if (phase == PHASE_W'(2 * HALF_PERIOD - 1)) begin
        phase     <= '0;
        bit_index <= bit_index + 1'b1;
        // end the frame; MDC falls in the next cycle, as at every bit
        if (bit_index == 7'(FRAME_BITS - 1)) begin
          busy        <= 1'b0;
          mdio_enable <= 1'b0;
        end
      end
    end

endmodule
