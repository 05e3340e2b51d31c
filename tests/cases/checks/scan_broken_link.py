#!/usr/bin/env python3
# copy of a netlist in which one scan flop of a chain is bypassed, so the chain is one flop short
import re
import sys

netlist, chain_file, copy = sys.argv[1:4]
chain, position = 7, 300

with open(chain_file) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")][1:]
names = {int(row[1]): row[3].replace("\\[", "[").replace("\\]", "]") for row in rows if int(row[0]) == chain}
bypassed, receiver = names[position - 1], names[position]

with open(netlist) as handle:
    text = handle.read()


def scan_input(name):
    match = re.search(r"^\s*SDFH\S+\s+\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\((\\\S+ |[^)\s]+)\)", text, re.M)
    return match.span(1), match.group(1)


(begin, end), _ = scan_input(receiver)
_, source = scan_input(bypassed)
with open(copy, "w") as handle:
    handle.write(text[:begin] + source + text[end:])
print(f"chain {chain}: {receiver} now shifts from the input of {bypassed}")
