// Link event counts into core

module link_events #(
  parameter int EVENTS = 5
) (
  input  logic              sclk,
  input  logic [EVENTS-1:0] link_event,

  input  logic              clk,
  input  logic              rst,
  output logic [EVENTS-1:0] core_event
);

  // Each kind of event advances a 3-bit count, carried into core in Gray
  // code. Core follows the count one step a cycle and gives one pulse a
  // step, so events closer together than the synchronizer can resolve are
  // still passed on one by one. The link side is never reset, so a reset of
  // either side alone makes no event.
  logic [EVENTS-1:0][2:0] link_count, link_gray;
  logic [EVENTS-1:0][2:0] core_gray, core_count, seen;

  initial begin
    link_count = '0;
    link_gray = '0;
  end

  // Take the count as it is through a reset and one cycle after, from a
  // flop, so that the reset itself is used only asynchronously
  logic in_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_reset <= 1'b1;
    else     in_reset <= 1'b0;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [2:0] count_next;

    // Count on the link side
    assign count_next = link_count[e] + 3'd1;

    always_ff @(posedge sclk)
      if (link_event[e]) begin
        link_count[e] <= count_next;
        link_gray[e] <= count_next ^ (count_next >> 1);
      end

    // Synchronize the Gray count
    for (genvar b = 0; b < 3; b++) begin : g_bit
      sync_bit #(.STAGES(2)) u_sync (.clk(clk), .d(link_gray[e][b]), .q(core_gray[e][b]));
    end

    assign core_count[e] = {core_gray[e][2],
                            ^core_gray[e][2:1],
                            ^core_gray[e][2:0]};

    // Step after the count, taking it as it is while core is in reset
    always_ff @(posedge clk)
      if (in_reset)                      seen[e] <= core_count[e];
      else if (seen[e] != core_count[e]) seen[e] <= seen[e] + 3'd1;

    always_ff @(posedge clk or posedge rst)
      if (rst) core_event[e] <= 1'b0;
      else     core_event[e] <= !in_reset && seen[e] != core_count[e];
  end

endmodule
