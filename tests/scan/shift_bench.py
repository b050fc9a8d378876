#!/usr/bin/env python3
"""Writes the shift testbench of one level from its chain files."""

import argparse
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CHECKED_EDGES = 32


def escaped(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def read_chains(path, scope, offset):
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[3] not in ("register", "lockup") \
                    or fields[5] not in ("yes", "no"):
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            bit, order, name, kind, clock, inverting = fields
            members = chains.setdefault(int(bit) + offset, [])
            if int(order) != len(members):
                sys.exit(f"{path}:{number}: order {order} out of sequence")
            members.append((scope + name, kind, inverting == "yes", clock))
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["sgw_lane", "sgw"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains", help="the lanes' chain file, for the top")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--width", type=int, required=True, help="scan_in and scan_out bits")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains, "", 0)
    if args.top == "sgw":
        if not args.lane_chains:
            sys.exit("the top needs --lane-chains")
        for lane in range(args.lanes):
            lane_chains = read_chains(args.lane_chains, f"u_lane_{lane}.", 4 * lane)
            for bit in lane_chains:
                if bit in chains:
                    sys.exit(f"scan bit {bit} is in two chain files")
            chains.update(lane_chains)
    missing = [bit for bit in range(args.width) if bit not in chains]
    if missing:
        sys.exit(f"no chain on scan bits {missing}")

    longest = max(len(members) for members in chains.values())
    registers = max(sum(member[1] == "register" for member in members) for members in chains.values())
    edges = registers + CHECKED_EDGES

    out = []
    write = out.append
    write("`timescale 1ns/1ps")
    write("module scan_shift_tb;")
    write(f"  localparam int WIDTH = {args.width};")
    write(f"  localparam int LONGEST = {longest};")
    write(f"  localparam int EDGES = {edges};")
    write(f"  localparam int CHECKED = {CHECKED_EDGES};")
    write("")
    write("  logic scan_clk = 1'b0;")
    write("  logic [WIDTH-1:0] scan_in = '0;")
    write("  wire [WIDTH-1:0] scan_out;")
    write("  wire [0:LONGEST-1] state [WIDTH];")
    write("")

    # DESIGN
    if args.top == "sgw_lane":
        # The clock that captures behind a lockup latch arrives 1 ns late, a
        # skew that only the latch survives.
        late = {members[index + 1][3] for members in chains.values()
                for index, member in enumerate(members) if member[1] == "lockup"}
        if len(late) > 1:
            sys.exit(f"lockup latches capture in {sorted(late)}; the bench delays one clock")
        write("  logic clk, clk_q;")
        for clock in ("clk", "clk_q"):
            write(f"  assign #{1 if clock in late else 0} {clock} = scan_clk;")
        write("  sgw_lane dut (.clk(clk), .clk_q(clk_q), .scan_mode(1'b1), .scan_en(1'b1),")
        write("    .scan_in(scan_in), .scan_out(scan_out));")
    else:
        write("  sgw dut (.scan_clk(scan_clk), .clk(1'b0), .pclk(1'b0), .scan_mode(1'b1),")
        write("    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));")
    write("")

    # MEMBER STATES
    for bit in sorted(chains):
        for index, (name, kind, inverting, _) in enumerate(chains[bit]):
            pin = "QN" if inverting else "Q"
            path = ".".join(escaped(part) for part in split_scope(name))
            write(f"  assign state[{bit}][{index}] = dut.{path}.{pin};")
    write("")

    # TABLES
    write("  int length [WIDTH];")
    write("  int stage [WIDTH][LONGEST];")
    write("  bit parity [WIDTH][LONGEST];")
    write("  string names [WIDTH][LONGEST];")
    write("  bit pattern [WIDTH][EDGES+1];")
    write("  int errors [WIDTH];")
    write("")
    write("  initial begin")
    for bit in sorted(chains):
        members = chains[bit]
        write(f"    length[{bit}] = {len(members)};")
        stage = 0
        inversions = 0
        for index, (name, kind, inverting, _) in enumerate(members):
            if kind == "register":
                stage += 1
            inversions += inverting
            write(f"    stage[{bit}][{index}] = {stage}; parity[{bit}][{index}] = {inversions % 2};"
                  f" names[{bit}][{index}] = \"{name}\";")
    write("  end")
    write("")
    out.append(BODY)
    write("endmodule")

    with open(args.out, "w") as bench:
        bench.write("\n".join(out) + "\n")


def split_scope(name):
    # A lane's registers are reached through the lane instance, and every
    # other dot belongs to a flat name.
    match = re.match(r"^(u_lane_\d+)\.(.*)$", name)
    return [match.group(1), match.group(2)] if match else [name]


BODY = """
  // PATTERN
  // Every chain gets its own sequence from a 31-chain LFSR, so that a chain
  // that took another's input or lost a register shows at once.
  initial begin
    for (int chain = 0; chain < WIDTH; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 + 31'(chain) * 31'd7919;
      for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
        pattern[chain][edge_index] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
      errors[chain] = 0;
    end
  end

  function automatic logic expected(int chain, int position, int edge_index);
    return pattern[chain][edge_index - stage[chain][position] + 1] ^ parity[chain][position];
  endfunction

  task automatic fail(int chain, string what, logic value, logic wanted);
    errors[chain]++;
    if (errors[chain] <= 5) begin
      $display("SCAN chain %0d: %s is %b, expected %b", chain, what, value, wanted);
    end
  endtask

  // SHIFT
  // Each cycle drives scan_in while scan_clk is low and samples just before
  // the rising edge, while the lockup latches are open.
  initial begin
    int broken;
    for (int edge_index = 1; edge_index <= EDGES + 1; edge_index++) begin
      #1;
      if (edge_index <= EDGES) begin
        for (int chain = 0; chain < WIDTH; chain++) begin
          scan_in[chain] = pattern[chain][edge_index];
        end
      end
      #3;
      for (int chain = 0; chain < WIDTH; chain++) begin
        int last;
        last = length[chain] - 1;
        if (edge_index - 1 >= stage[chain][last]) begin
          if (scan_out[chain] !== expected(chain, last, edge_index - 1)) begin
            fail(chain, $sformatf("scan_out after %0d edges", edge_index - 1), scan_out[chain],
              expected(chain, last, edge_index - 1));
          end
        end
        if (edge_index - 1 > EDGES - CHECKED) begin
          for (int position = 0; position <= last; position++) begin
            if (state[chain][position] !== expected(chain, position, edge_index - 1)) begin
              fail(chain, $sformatf("order %0d %s after %0d edges", position, names[chain][position],
                edge_index - 1), state[chain][position], expected(chain, position, edge_index - 1));
            end
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    broken = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("SCAN chain %0d: %0d registers, %0d members, %0d mismatches", chain,
        stage[chain][length[chain] - 1], length[chain], errors[chain]);
      if (errors[chain] > 0) begin
        broken++;
      end
    end
    if (broken > 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken or out of order", broken, WIDTH);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
"""

if __name__ == "__main__":
    main()
