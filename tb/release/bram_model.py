#!/usr/bin/env python3
"""Write a behavioural DP16KD for the netlist simulation.

The DP16KD of the installed yosys cells_sim.v declares its ports and
parameters only and drives no output, so every block RAM that synth_ecp5
infers would read as unknown. This model covers what synth_ecp5 writes:
equal widths on both ports (1, 2, 4, 9, 18, or 36 with port A writing and
port B reading), byte enables on the low address bits at 18 and 36, no
output register or one, chip selects matching CSDECODE, and zero INITVAL.
Anything else, or a reset pin going high, stops the simulation.
"""

import sys


def bits(name, width):
    return [f"{name}{index}" for index in range(width - 1, -1, -1)]


def port_block(port):
    """Read and write logic of one port, as Verilog lines."""
    p = port
    return f"""
  // port {p}
  reg  [35:0] read_{p.lower()};
  reg  [35:0] out_{p.lower()};
  reg  [35:0] held_{p.lower()};
  wire        width36_{p.lower()} = DATA_WIDTH_{p} == 36;

  always @(posedge CLK{p}) begin
    integer bit_index, base, word_width, enables;
    if (CE{p} && {{CS{p}2, CS{p}1, CS{p}0}} == chip_select_{p.lower()}) begin
      word_width = DATA_WIDTH_{p};
      base = word_base(DATA_WIDTH_{p}, ad{p.lower()});
      for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
        read_{p.lower()}[bit_index] = bit_index < word_width ? memory[base + bit_index] : 1'b0;
      enables = byte_enables(DATA_WIDTH_{p}, ad{p.lower()});
      if (WE{p})
        for (bit_index = 0; bit_index < word_width; bit_index = bit_index + 1)
          if (enables[bit_index / 9])
            memory[base + bit_index] <= write_word_{p.lower()}[bit_index];
      if (!WE{p} || WRITEMODE_{p} == "READBEFOREWRITE")
        out_{p.lower()} <= read_{p.lower()};
      else if (WRITEMODE_{p} == "WRITETHROUGH")
        out_{p.lower()} <= write_word_{p.lower()};
    end
    if (OCE{p})
      held_{p.lower()} <= out_{p.lower()};
  end

  always @(posedge RST{p}) begin
    $display("DP16KD %m: RST{p} asserted, which the model does not cover");
    $finish;
  end
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bram_model.py OUTPUT.v")
    inputs = []
    for p in "AB":
        inputs += bits("DI" + p, 18) + bits("AD" + p, 14)
        inputs += [f"CE{p}", f"OCE{p}", f"CLK{p}", f"WE{p}", f"CS{p}2", f"CS{p}1", f"CS{p}0", f"RST{p}"]
    outputs = bits("DOA", 18) + bits("DOB", 18)
    init_names = [f"INITVAL_{index:02X}" for index in range(64)]

    lines = ["// DP16KD netlist simulation model, written by tb/release/bram_model.py", "",
             f"module DP16KD ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += ["  parameter DATA_WIDTH_A = 18;", "  parameter DATA_WIDTH_B = 18;",
              '  parameter REGMODE_A = "NOREG";', '  parameter REGMODE_B = "NOREG";',
              '  parameter RESETMODE = "SYNC";', '  parameter ASYNC_RESET_RELEASE = "SYNC";',
              '  parameter CSDECODE_A = "0b000";', '  parameter CSDECODE_B = "0b000";',
              '  parameter WRITEMODE_A = "NORMAL";', '  parameter WRITEMODE_B = "NORMAL";',
              '  parameter CLKAMUX = "CLKA";', '  parameter CLKBMUX = "CLKB";',
              '  parameter GSR = "ENABLED";', '  parameter INIT_DATA = "STATIC";']
    lines += [f"  parameter [319:0] {name} = 320'h0;" for name in init_names]
    lines += ["",
              "  reg memory [0:18431];",
              "  localparam [2:0] chip_select_a = CSDECODE_A == \"0b000\" ? 3'd0 : 3'd7;",
              "  localparam [2:0] chip_select_b = CSDECODE_B == \"0b000\" ? 3'd0 : 3'd7;",
              "",
              "  // check the configuration once",
              "  initial begin : check",
              "    integer index;",
              "    for (index = 0; index < 18432; index = index + 1)",
              "      memory[index] = 1'b0;",
              "    if (DATA_WIDTH_A != DATA_WIDTH_B || CSDECODE_A != \"0b000\" || CSDECODE_B != \"0b000\"",
              "        || CLKAMUX != \"CLKA\" || CLKBMUX != \"CLKB\"",
              f"        || ({' | '.join(init_names)}) != 320'h0) begin",
              '      $display("DP16KD %m: a configuration that the model does not cover");',
              "      $finish;",
              "    end",
              "  end",
              "",
              "  // first bit of the addressed word",
              "  function integer word_base(input integer width, input [13:0] address);",
              "    case (width)",
              "      36:      word_base = address[13:5] * 36;",
              "      18:      word_base = address[13:4] * 18;",
              "      9:       word_base = address[13:3] * 9;",
              "      4:       word_base = address[13:2] * 4;",
              "      2:       word_base = address[13:1] * 2;",
              "      default: word_base = address;",
              "    endcase",
              "  endfunction",
              "",
              "  // byte enables ride on the low address bits at 18 and 36",
              "  function integer byte_enables(input integer width, input [13:0] address);",
              "    case (width)",
              "      36:      byte_enables = address[3:0];",
              "      18:      byte_enables = address[1:0];",
              "      default: byte_enables = 15;",
              "    endcase",
              "  endfunction",
              "",
              f"  wire [17:0] dia = {{{', '.join(bits('DIA', 18))}}};",
              f"  wire [13:0] ada = {{{', '.join(bits('ADA', 14))}}};",
              f"  wire [17:0] dib = {{{', '.join(bits('DIB', 18))}}};",
              f"  wire [13:0] adb = {{{', '.join(bits('ADB', 14))}}};",
              "",
              "  // at 36 port A writes both halves",
              "  wire [35:0] write_word_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};",
              "  wire [35:0] write_word_b = {18'd0, dib};"]
    lines += port_block("A").splitlines()
    lines += port_block("B").splitlines()
    lines += ["",
              "  // at 36 port B reads both halves",
              "  wire [35:0] shown_a = REGMODE_A == \"OUTREG\" ? held_a : out_a;",
              "  wire [35:0] shown_b = REGMODE_B == \"OUTREG\" ? held_b : out_b;",
              f"  assign {{{', '.join(bits('DOA', 18))}}} = DATA_WIDTH_B == 36 ? shown_b[17:0] : shown_a[17:0];",
              f"  assign {{{', '.join(bits('DOB', 18))}}} = DATA_WIDTH_B == 36 ? shown_b[35:18] : shown_b[17:0];",
              "endmodule", ""]
    with open(sys.argv[1], "w") as model:
        model.write("\n".join(lines))


if __name__ == "__main__":
    main()
