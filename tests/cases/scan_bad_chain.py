#!/usr/bin/env python3
"""Copies a lane netlist with one chain damaged: two scan inputs swapped, or a
lockup latch bypassed."""

import re
import sys


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def read_members(path):
    members = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not line.startswith("#") and len(fields) == 6:
                members.append(fields)
    return members


def connection(text, name, pin):
    start = text.find(f" {escaped(name)} (")
    if start < 0:
        sys.exit(f"no instance {name}")
    end = text.index(";", start)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def swap(text, members):
    # Two registers a few places apart in the second chain: the chain is cut
    # short and the part between them loops on itself.
    bits = sorted({int(fields[0]) for fields in members})
    if len(bits) < 2:
        sys.exit("fewer than two chains")
    chain = [fields[2] for fields in members if int(fields[0]) == bits[1] and fields[3] == "register"]
    if len(chain) < 20:
        sys.exit(f"chain {bits[1]} has too few registers to swap")
    first, second = chain[10], chain[13]
    nets = {name: connection(text, name, "SI") for name in (first, second)}
    for name, other in sorted([(first, second), (second, first)], key=lambda pair: -nets[pair[0]][0]):
        begin, end, _ = nets[name]
        text = text[:begin] + nets[other][2] + text[end:]
    print(f"swapped SI of {first} ({nets[first][2]}) and {second} ({nets[second][2]})")
    return text


def bypass(text, members):
    # The register after the first lockup latch takes the latch's input, so
    # that it samples a register of the other clock tree directly.
    for index, fields in enumerate(members):
        if fields[3] == "lockup":
            latch, following = fields[2], members[index + 1][2]
            break
    else:
        sys.exit("no lockup latch in the chains")
    data = connection(text, latch, "D")[2]
    begin, end, net = connection(text, following, "SI")
    print(f"SI of {following} moved from {net} to {data}, the input of {latch}")
    return text[:begin] + data + text[end:]


def main():
    mode, netlist, chains, out = sys.argv[1:5]
    damage = {"swap": swap, "bypass": bypass}[mode]
    text = damage(open(netlist).read(), read_members(chains))
    with open(out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
