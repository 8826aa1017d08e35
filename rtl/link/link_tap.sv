// Delay tap controller

module link_tap (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [6:0] target,
  output logic [6:0] tap,
  output logic       settled,
  output logic       loadn,
  output logic       move,
  output logic       direction
);

  logic loaded;

  // Mirror the DELAYF counter. DIRECTION is changed only while MOVE is low,
  // so the cell never sees both change on one edge.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap <= '0;
      loaded <= 1'b0;
      loadn <= 1'b0;
      move <= 1'b0;
      direction <= 1'b0;
    end else if (load) begin
      tap <= '0;
      loaded <= 1'b0;
      loadn <= 1'b0;
      move <= 1'b0;
      direction <= 1'b0;
    end else begin
      loaded <= 1'b1;
      loadn <= 1'b1;
      if (move) begin
        move <= 1'b0;
        tap <= direction ? tap - 7'd1 : tap + 7'd1;
      end else if (loaded && tap != target) begin
        direction <= target < tap;
        move <= direction == (target < tap);
      end
    end

  // Compare by XOR rather than ==. Synthesis folded the equality into the
  // carry chain of target < tap, and the chain then sat in front of the
  // training's keep step and taps_ready.
  assign settled = loaded && !move && !(|(tap ^ target));

endmodule
