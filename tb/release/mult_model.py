#!/usr/bin/env python3
"""Write a behavioural MULT18X18D for the netlist simulation.

The ECP5 simulation library of yosys has no model of the multiplier, and
synth_ecp5 leaves every register of the ones it infers bypassed, so the model
is combinational and stops the simulation if a register is enabled.
"""

import sys


def bits(name, width):
    return [f"{name}{index}" for index in range(width - 1, -1, -1)]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: mult_model.py OUTPUT.v")
    inputs = (bits("A", 18) + bits("B", 18) + bits("C", 18)
              + ["SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"]
              + bits("CLK", 4) + bits("CE", 4) + bits("RST", 4) + bits("SRIA", 18) + bits("SRIB", 18))
    outputs = (bits("SROA", 18) + bits("SROB", 18) + bits("ROA", 18) + bits("ROB", 18)
               + bits("ROC", 18) + bits("P", 36) + ["SIGNEDP"])
    registers = ["REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK",
                 "REG_OUTPUT_CLK"]

    lines = ["// MULT18X18D netlist simulation model, written by tb/release/mult_model.py", "",
             f"module MULT18X18D ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f'  parameter {name} = "NONE";' for name in registers]
    lines += ['  parameter CLK0_DIV = "ENABLED";', '  parameter CLK1_DIV = "ENABLED";',
              '  parameter CLK2_DIV = "ENABLED";', '  parameter CLK3_DIV = "ENABLED";',
              '  parameter HIGHSPEED_CLK = "NONE";', '  parameter GSR = "ENABLED";',
              '  parameter CAS_MATCH_REG = "FALSE";', '  parameter MULT_BYPASS = "DISABLED";',
              '  parameter RESETMODE = "SYNC";', ""]
    lines += ["  initial begin"]
    for name in registers:
        lines += [f'    if ({name} != "NONE") begin',
                  f'      $display("MULT18X18D %m: {name} is %s, and the model has no registers", {name});',
                  "      $finish;",
                  "    end"]
    lines += ["  end", ""]
    lines += [f"  wire [17:0] a = {{{', '.join(bits('A', 18))}}};",
              f"  wire [17:0] b = {{{', '.join(bits('B', 18))}}};",
              "  wire signed [18:0] a_extended = {SIGNEDA & a[17], a};",
              "  wire signed [18:0] b_extended = {SIGNEDB & b[17], b};",
              "  wire signed [37:0] product = a_extended * b_extended;", ""]
    lines += [f"  assign {{{', '.join(bits('P', 36))}}} = product[35:0];",
              "  assign SIGNEDP = SIGNEDA | SIGNEDB;",
              f"  assign {{{', '.join(bits('ROA', 18))}}} = a;",
              f"  assign {{{', '.join(bits('ROB', 18))}}} = b;",
              f"  assign {{{', '.join(bits('ROC', 18))}}} = {{{', '.join(bits('C', 18))}}};",
              f"  assign {{{', '.join(bits('SROA', 18))}}} = 18'd0;",
              f"  assign {{{', '.join(bits('SROB', 18))}}} = 18'd0;",
              "endmodule", ""]
    with open(sys.argv[1], "w") as model:
        model.write("\n".join(lines))


if __name__ == "__main__":
    main()
