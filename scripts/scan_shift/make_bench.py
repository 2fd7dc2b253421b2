#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import json
import sys

HALF_PERIOD_NS = 5.0
CHECKED_BITS = 128


def main():
    parser = argparse.ArgumentParser(description="Write a testbench that shifts a pattern through every traced chain")
    parser.add_argument("--chains", required=True, help="chain summary from the tracer")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value through the run, such as a reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    summary = json.load(open(arguments.chains))

    chains = sorted(summary["chains"], key=lambda chain: chain["index"])
    if not chains:
        sys.exit("bench: no chain to shift")
    count = len(chains)
    if [chain["index"] for chain in chains] != list(range(count)):
        sys.exit("bench: the chains are not numbered 0 to N-1")
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    held = {}
    for entry in arguments.hold:
        port, _, value = entry.partition("=")
        held[port] = value
    clocks = summary["clocks"]
    if not clocks:
        sys.exit("bench: no clock port reaches the chains")

    # Declare a driver for every input and a wire for every output
    lines = []
    connections = []
    for port in summary["ports"]:
        name, direction = port["name"], port["direction"]
        width = "" if port["msb"] is None else f"[{port['msb']}:{port['lsb']}] "
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name == "scan_en":
                value = "1'b1"
            elif name in held:
                value = held.pop(name)
                if port["msb"] is None and value in ("0", "1"):
                    value = f"1'b{value}"
            else:
                value = "'0"
            lines.append(f"  logic {width}{name} = {value};")
            connections.append(f".{name}({name})")
        elif name == "scan_out":
            lines.append(f"  wire {width}{name};")
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}()")
    if held:
        sys.exit(f"bench: no input port {', '.join(held)}")
    names = {port["name"] for port in summary["ports"]}
    if not {"scan_en", "scan_in", "scan_out"} <= names:
        sys.exit("bench: the design lacks scan_en, scan_in or scan_out")

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    toggles = " ".join(f"{clock} = ~{clock};" for clock in clocks)
    ports = ",\n    ".join(connections)
    declarations = "\n".join(lines)

    bench = f"""// Scan shift testbench of {summary['top']}

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

{declarations}

  {summary['top']} dut (
    {ports}
  );

  // Run every clock on the same edges
  always #{HALF_PERIOD_NS} begin
    {toggles}
  end

  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;
  logic [31:0] state;
  logic expected;

  initial begin
    // Draw one bit stream for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h6d2b_79f5 ^ (32'(chain) * 32'h9e37_79b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][cycle] = state[0];
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("shift: %0d chains, %0d cycles at {2 * HALF_PERIOD_NS:g} ns", CHAINS, CYCLES);

    // Present a bit while the clocks are low, then compare the outputs after the edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      @(posedge {clocks[0]});
      #{HALF_PERIOD_NS / 2};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          expected = stream[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("shift: chain %0d after %0d edges: scan_out %b, expected %b",
                       chain, cycle + 1, scan_out[chain], expected);
          end
        end
      end
      if ((cycle + 1) % 500 == 0)
        $display("shift: %0d of %0d cycles", cycle + 1, CYCLES);
      @(negedge {clocks[0]});
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < {CHECKED_BITS})
        failed++;
    end
    if (failed != 0) begin
      $display("SHIFT FAIL: %0d chains", failed);
      $error("scan shift failed");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
"""
    with open(arguments.out, "w") as out:
        out.write(bench)
    print(f"bench: {count} chains, {cycles} cycles, in {arguments.out}")


if __name__ == "__main__":
    main()
