// Filter send queue

module filter_queue #(
  parameter int WIDTH = 108,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  localparam int ADDR_W = $clog2(DEPTH);

  // Synthesis adds no collision logic on the memory, because a read
  // needs a stored record and a write needs a free place, so both never
  // meet at one address.
  (* no_rw_check *)
  logic [WIDTH-1:0]  memory [DEPTH];
  logic [ADDR_W-1:0] write_address;
  logic [ADDR_W-1:0] read_address;
  logic [ADDR_W:0]   stored;
  logic [WIDTH-1:0]  read_data;
  logic              read_valid;
  logic              read_enable;
  logic              advance;

  assign full        = stored == (ADDR_W + 1)'(DEPTH);
  assign advance     = read_valid && (!head_valid || head_pop);
  assign read_enable = stored != '0 && (!read_valid || advance);

  // block RAM with registered read
  always_ff @(posedge clk) begin
    if (write_valid)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

  // head register
  always_ff @(posedge clk)
    if (advance)
      head_data <= read_data;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      read_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      write_address <= write_address + ADDR_W'(write_valid);
      read_address  <= read_address + ADDR_W'(read_enable);
      stored        <= stored + (ADDR_W + 1)'(write_valid) - (ADDR_W + 1)'(read_enable);
      read_valid    <= read_enable || (read_valid && !advance);
      head_valid    <= advance || (head_valid && !head_pop);
    end
  end

endmodule
