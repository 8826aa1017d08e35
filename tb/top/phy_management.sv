// PHY management model

module phy_management #(
  parameter int NODE = 0
) (
  input  logic active,
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n,

  // taps for the power-on hold, counted in ctrl cycles
  input  logic ctrl_clk,
  input  logic ctrl_rst
);
  import "DPI-C" function void tb_phy_reset(input int node, input longint now_ps, input int level,
                                            input longint ctrl_cycles);
  import "DPI-C" function void tb_phy_frame(input int node, input longint now_ps, input int read,
                                            input int phy, input int register_address, input int data,
                                            input int answered);
  import "DPI-C" function int tb_phy_plant(input int node);
  import "DPI-C" function void tb_phy_error(input int node, input longint now_ps, input string text);
  import "DPI-C" function void tb_phy_timing(input int node, input int rising_edges,
                                             input longint period_min, input longint period_max,
                                             input longint high_min, input longint high_max,
                                             input longint low_min, input longint low_max,
                                             input longint setup_min, input longint hold_min,
                                             input int high_min_bit);

  // The PHY answers at address 1 and drives each bit at the latest time that
  // clause 22 allows, 300 ns after MDC rises, so a master that samples early
  // reads the previous bit.
  localparam int     PHY_ADDRESS     = 1;
  localparam longint OUTPUT_DELAY_PS = 300_000;

  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;
  pullup (mdio);

  // registers and their reset values
  logic [15:0] registers [32];

  function automatic logic [15:0] reset_value(input int index);
    case (index)
      0:       return 16'h1140;
      1:       return 16'h796D;
      2:       return 16'h4248;
      3:       return 16'h4D10;
      4:       return 16'h01E1;
      9:       return 16'h0300;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic writable(input int index);
    return index == 0 || index == 4 || index == 9;
  endfunction

  task automatic reset_registers();
    for (int index = 0; index < 32; index++)
      registers[index] = reset_value(index);
  endtask

  initial reset_registers();

  // count ctrl cycles since ctrl left reset
  longint ctrl_cycles = 0;

  always @(posedge ctrl_clk)
    if (ctrl_rst) ctrl_cycles = 0;
    else ctrl_cycles++;

  // report the reset pin, its level at the start and every change, and
  // take a planted bad input for one of the checks below
  int plant = 0;

  initial begin
    #1;
    if (active) begin
      tb_phy_reset(NODE, $time, int'(reset_n), ctrl_cycles);
      plant = tb_phy_plant(NODE);
    end
  end

  always @(reset_n) begin
    if (active && $time > 1) tb_phy_reset(NODE, $time, int'(reset_n), ctrl_cycles);
    if (!reset_n) begin
      drive = 1'b0;
      reset_registers();
    end
  end

  // MDC period and high and low times within a frame, and the setup and
  // hold of the master's MDIO changes around MDC rising. A change made by
  // this model, or by its release to the pull-up, is not the master's.
  longint last_rise = -1, last_fall = -1, last_change = -1, own_change = -1;
  int     rising_edges = 0, frame_edges = 0;
  longint period_min = 64'h7FFF_FFFF_FFFF_FFFF, period_max = 0;
  longint high_min = 64'h7FFF_FFFF_FFFF_FFFF, high_max = 0;
  int     high_min_bit = -1;
  longint low_min = 64'h7FFF_FFFF_FFFF_FFFF, low_max = 0;
  longint setup_min = 64'h7FFF_FFFF_FFFF_FFFF, hold_min = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic time_rising_edge();
    if (frame_edges > 0) begin
      if ($time - last_rise < period_min) period_min = $time - last_rise;
      if ($time - last_rise > period_max) period_max = $time - last_rise;
      if ($time - last_fall < low_min) low_min = $time - last_fall;
      if ($time - last_fall > low_max) low_max = $time - last_fall;
    end
    if (last_change >= 0 && $time - last_change < setup_min) setup_min = $time - last_change;
    last_rise = $time;
    rising_edges++;
    frame_edges++;
  endtask

  always @(negedge mdc)
    if (last_rise >= 0) begin
      if ($time - last_rise < high_min) begin
        high_min     = $time - last_rise;
        high_min_bit = frame_edges == 0 ? 63 : frame_edges - 1;
      end
      if ($time - last_rise > high_max) high_max = $time - last_rise;
      last_fall = $time;
    end

  always @(mdio)
    if (!drive && $time != own_change && $time > 1) begin
      if (last_rise > last_change && $time - last_rise < hold_min) hold_min = $time - last_rise;
      last_change = $time;
    end

  // drive one bit after the output delay
  task automatic drive_later(input logic enable, input logic value);
    fork begin
      #(OUTPUT_DELAY_PS);
      if (reset_n) begin
        own_change  = $time;
        drive_value = value;
        drive       = enable;
      end
    end join_none
  endtask

  // Clause 22 frame, taken on MDC rising edges
  int          ones = 0;
  int          field_bits = 0;
  logic [13:0] header;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic        in_frame = 1'b0, reading = 1'b0, answering = 1'b0, answered = 1'b0;

  int frames = 0;

  function automatic logic planted_flip();
    if (frames != 0) return 1'b0;
    return (plant == 2 && !in_frame && ones == 9) || (plant == 3 && in_frame && field_bits == 1) ||
           (plant == 4 && in_frame && field_bits == 2) || (plant == 5 && in_frame && field_bits == 14);
  endfunction

  always @(posedge mdc) begin
    automatic logic value = mdio ^ planted_flip();
    automatic logic expected_drive = drive_value ^ (plant == 1);
    time_rising_edge();
    if (!in_frame) begin
      if (value) begin
        ones++;
      end else if (ones >= 32) begin
        in_frame   = 1'b1;
        field_bits = 1;
        header     = '0;
        answered   = reset_n;
      end else begin
        tb_phy_error(NODE, $time, $sformatf("a frame starts after %0d preamble ones, clause 22 needs 32", ones));
        ones = 0;
      end
    end else begin
      field_bits++;

      // start, opcode, PHY and register address
      if (field_bits <= 14) begin
        header = {header[12:0], value};
        if (field_bits == 2 && !value)
          tb_phy_error(NODE, $time, "start field 00, expected 01");
        if (field_bits == 4) begin
          reading = header[1:0] == 2'b10;
          if (header[1:0] != 2'b10 && header[1:0] != 2'b01)
            tb_phy_error(NODE, $time, $sformatf("opcode %b", header[1:0]));
        end
        if (field_bits == 14)
          answering = reading && answered && reset_n && header[9:5] == 5'(PHY_ADDRESS);
      end

      // turnaround
      else if (field_bits <= 16) begin
        turnaround = {turnaround[0], value};
        if (reading && field_bits == 15 && !value)
          tb_phy_error(NODE, $time, "MDIO low in the first turnaround bit of a read, the master still drives it");
        if (answering && field_bits == 15)
          drive_later(1'b1, 1'b0);
        if (answering && field_bits == 16) begin
          if (value != expected_drive) tb_phy_error(NODE, $time, "turnaround bit 2 of a read is not the PHY's 0");
          drive_later(1'b1, registers[header[4:0]][15]);
        end
        if (!reading && field_bits == 16 && turnaround != 2'b10)
          tb_phy_error(NODE, $time, $sformatf("write turnaround %b, expected 10", turnaround));
      end

      // data
      else begin
        data = {data[14:0], value};
        if (answering && value != expected_drive)
          tb_phy_error(NODE, $time, $sformatf("data bit %0d reads %b while the PHY drives %b",
                                              32 - field_bits, value, expected_drive));
        if (answering && field_bits < 32)
          drive_later(1'b1, registers[header[4:0]][32 - field_bits - 1]);
        if (field_bits == 32) begin
          if (answering) drive_later(1'b0, 1'b1);
          answered = answered && reset_n && header[9:5] == 5'(PHY_ADDRESS);
          if (!reading && answered && writable(int'(header[4:0])))
            registers[header[4:0]] = data;
          if (active)
            tb_phy_frame(NODE, $time, int'(reading), int'(header[9:5]), int'(header[4:0]), int'(data),
                         int'(answered));
          frames++;
          in_frame    = 1'b0;
          answering   = 1'b0;
          ones        = 0;
          frame_edges = 0;
        end
      end
    end
  end

  final
    if (active)
      tb_phy_timing(NODE, rising_edges, period_min, period_max, high_min, high_max, low_min, low_max,
                    setup_min, hold_min, high_min_bit);
endmodule
