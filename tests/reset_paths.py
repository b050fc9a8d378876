#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

# A reset port (rst_n, por_n, presetn) and the output of a register that it
# clears or sets asynchronously are asserted asynchronously. They may reach
# the asynchronous pins of registers, and any pin of a register that the same
# reset clears asynchronously. Elsewhere they may reach only the D input of
# the one register bit of a clock that captures them. Register bits of one
# clock that sample the same asynchronous edge in parallel can take it on
# different edges, so each of them is a fault, as is every other pin reached.
# Without arguments the top and files of design.json are checked.

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Behavioural models of the library cells that the RTL instantiates.
CELL_MODELS = """
module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = !A;
endmodule
module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule
"""

# asynchronous pins of each register type
ASYNC_PINS = {
    "$adff": {"ARST"},
    "$adffe": {"ARST"},
    "$aldff": {"ALOAD", "AD"},
    "$aldffe": {"ALOAD", "AD"},
    "$dffsr": {"SET", "CLR"},
    "$dffsre": {"SET", "CLR"},
    "$adlatch": {"ARST"},
    "$dlatchsr": {"SET", "CLR"},
    "$sr": {"SET", "CLR"},
}
REGISTERS = set(ASYNC_PINS) | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff",
                               "$memwr_v2", "$memwr", "$mem_v2", "$mem"}
CLOCK_PINS = {"CLK", "WR_CLK", "RD_CLK"}


def fail(message):
    print(f"reset_paths: {message}")
    sys.exit(1)


def run_yosys(top, files, json_path):
    sources = " ".join(files)
    script = (f"read_slang {sources} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        fail(f"Yosys failed (exit {result.returncode})")


def is_register(cell):
    if cell["type"] == "$memrd_v2" or cell["type"] == "$memrd":
        return int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0
    return cell["type"] in REGISTERS


def main():
    args = sys.argv[1:]
    if args and args[0] == "--top":
        if len(args) < 3:
            fail("usage: reset_paths.py [--top NAME FILE...]")
        top = args[1]
        files = args[2:]
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        top = design["top"]
        files = design["files"]
    reset_names = ["rst_n", "por_n", "presetn"]

    with tempfile.TemporaryDirectory() as work:
        cells_path = os.path.join(work, "cells.sv")
        with open(cells_path, "w") as handle:
            handle.write(CELL_MODELS)
        json_path = os.path.join(work, "netlist.json")
        run_yosys(top, [cells_path] + files, json_path)
        try:
            with open(json_path) as handle:
                netlist = json.load(handle)
            module = netlist["modules"][top]
            ports = module["ports"]
            cells = module["cells"]
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the netlist: {error}")

    # NAMES AND DRIVERS
    bit_name = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0].count("."))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    reset_bits = {}
    for name in reset_names:
        if name in ports:
            for bit in ports[name]["bits"]:
                reset_bits[bit] = name
    if not reset_bits:
        fail(f"no reset port ({', '.join(reset_names)}) on {top}")

    readers = defaultdict(list)
    for cell_name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        readers[bit].append((cell_name, pin, index))

    # FORWARD CONES
    # Every register pin that a bit reaches through combinational logic.
    def reached_pins(bit):
        pins = []
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            for cell_name, pin, index in readers.get(current, ()):
                cell = cells[cell_name]
                if is_register(cell):
                    pins.append((cell_name, pin, index))
                    continue
                for out_pin, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for downstream in cell["connections"][out_pin]:
                        if isinstance(downstream, int) and downstream not in seen:
                            seen.add(downstream)
                            stack.append(downstream)
        return pins

    def output_bits(cell):
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                return cell["connections"][pin]
        return []

    # ASYNCHRONOUS SIGNALS
    # The reset ports, then the outputs of the registers that they clear or
    # set asynchronously, directly or through such a register.
    source_resets = {bit: {name} for bit, name in reset_bits.items()}
    source_pins = {}
    own_resets = defaultdict(set)
    pending = list(source_resets)
    while pending:
        bit = pending.pop()
        source_pins[bit] = reached_pins(bit)
        for cell_name, pin, index in source_pins[bit]:
            cell = cells[cell_name]
            if pin not in ASYNC_PINS.get(cell["type"], ()):
                continue
            before = set(own_resets[cell_name])
            own_resets[cell_name] |= source_resets[bit]
            if own_resets[cell_name] != before:
                for q in output_bits(cell):
                    if isinstance(q, int):
                        source_resets.setdefault(q, set())
                        source_resets[q] |= own_resets[cell_name]
                        pending.append(q)

    def clock_of(cell):
        for pin in ("CLK", "WR_CLK"):
            if pin in cell["connections"]:
                return tuple(cell["connections"][pin])
        return ("none",)

    # SAMPLING PINS
    # For each asynchronous signal and clock, the register bits whose other
    # pins it reaches.
    samplers = defaultdict(set)
    for bit, pins in source_pins.items():
        resets = frozenset(source_resets[bit])
        for cell_name, pin, index in pins:
            cell = cells[cell_name]
            if pin in ASYNC_PINS.get(cell["type"], ()) or resets <= own_resets[cell_name]:
                continue
            q_bits = output_bits(cell)
            if pin not in CLOCK_PINS and len(q_bits) == len(cell["connections"][pin]):
                register = q_bits[index]
            else:
                register = (cell_name, pin, index)
            samplers[(bit, clock_of(cell))].add((register, cell_name, pin, resets))

    faults = []
    for (bit, clock), sampling in samplers.items():
        parallel = {entry[0] for entry in sampling if entry[2] not in CLOCK_PINS}
        for register, cell_name, pin, resets in sampling:
            if pin == "D" and len(parallel) == 1:
                continue
            if isinstance(register, int):
                register_name = bit_name.get(register, f"{cell_name} bit {register}")
            else:
                register_name = f"{cell_name} {register[1]}[{register[2]}]"
            source_name = reset_bits[bit] if bit in reset_bits else bit_name.get(bit, f"bit {bit}")
            faults.append((register_name, pin, source_name, ", ".join(sorted(resets)), len(parallel)))

    registers = sum(1 for cell in cells.values() if is_register(cell))
    async_registers = sum(1 for name in own_resets if own_resets[name])
    print(f"reset_paths: {top}: {registers} register cells, {async_registers} cleared or set asynchronously")
    if async_registers == 0:
        fail("no register is cleared asynchronously by a reset port, so the netlist cannot be what was read")
    for register_name, pin, source_name, resets, count in sorted(set(faults)):
        print(f"FAULT register {register_name} pin {pin}: {source_name} (asynchronous from {resets}), "
              f"sampled by {count} register bits of its clock")
    if faults:
        print(f"reset_paths: {len(set(faults))} faults")
        sys.exit(1)
    print("reset_paths: no fault")


if __name__ == "__main__":
    main()
