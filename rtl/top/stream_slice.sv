// Registered stream slice

module stream_slice #(
  parameter int WIDTH        = 108,
  parameter bit BACKPRESSURE = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  if (BACKPRESSURE) begin : g_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             in_take, out_free, skid_next;

    assign in_take   = in_valid && in_ready;
    assign out_free  = out_ready || !out_valid;
    assign skid_next = !out_free && (skid_valid || in_take);

    // Control
    always_ff @(posedge clk)
      if (rst) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
        in_ready   <= 1'b0;
      end else begin
        if (out_free)
          out_valid <= skid_valid || in_take;
        skid_valid <= skid_next;
        in_ready   <= !skid_next;
      end

    // Data
    // The skid register loads every cycle it is empty, so the input valid
    // never reaches a data enable. Only the value loaded in the cycle that
    // sets skid_valid is ever used.
    always_ff @(posedge clk) begin
      if (out_free)
        out_data <= skid_valid ? skid_data : in_data;
      if (!skid_valid)
        skid_data <= in_data;
    end
  end else begin : g_register
    // A consumer that is ready in every cycle outside its reset needs
    // neither the skid register nor its multiplexer.
    always_ff @(posedge clk)
      if (rst) begin
        out_valid <= 1'b0;
        in_ready  <= 1'b0;
      end else begin
        out_valid <= in_valid && in_ready;
        in_ready  <= 1'b1;
      end

    always_ff @(posedge clk)
      out_data <= in_data;

`ifndef SYNTHESIS
    // Stop on a stall, which would lose the record
    always @(posedge clk)
      if (!rst && out_valid && !out_ready) begin
        $display("ERROR: %m: consumer stalled a slice built without backpressure");
        $fatal(1, "stream_slice: stall without backpressure");
      end
`endif
  end

endmodule
