#!/usr/bin/env python3
# usage: scan_break_chain.py NETLIST CHAINS CHAIN POSITION OUTPUT
import re
import sys

netlist, chains, chain, position, output = sys.argv[1:]

instance = None
with open(chains) as entries:
    for line in entries:
        fields = line.split()
        if fields[:2] == [chain, position]:
            instance = fields[2]
if instance is None:
    sys.exit(f"scan_break_chain: {chains} has no position {position} in chain {chain}")

# The database escapes brackets in a name, and Verilog writes such a name as
# an escaped identifier that ends at a space.
plain = instance.replace("\\", "")
names = [re.escape("\\" + plain + " "), re.escape(plain) + r"\s"]
text = open(netlist).read()
cell = None
for name in names:
    cell = re.search(r"^\s*\S+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if cell:
        break
if cell is None:
    sys.exit(f"scan_break_chain: {instance} is not in {netlist}")

# An open scan input is modelled by tying it low.
pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", cell.group(1))
if count != 1:
    sys.exit(f"scan_break_chain: {instance} has no scan input")
with open(output, "w") as broken:
    broken.write(text[:cell.start(1)] + pins + text[cell.end(1):])
print(f"scan_break_chain: scan input of {plain} (chain {chain}, position {position}) tied low")
