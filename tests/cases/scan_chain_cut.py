#!/usr/bin/env python3
# Chain 3 cut in a copy of the netlist: the scan input of the flop that ends it is left open.
import re
import sys

netlist, report, copy = sys.argv[1:4]
CHAIN = "3"

with open(report) as lines:
    header = lines.readline().split()
    rows = [dict(zip(header, line.split())) for line in lines]
last = next(row["last"] for row in rows if row["chain"] == CHAIN)

with open(netlist) as text:
    verilog = text.read()
instance = re.compile(r"(\s\\?" + re.escape(last) + r"\s+\([^;]*?\.SI\()([^)]*)(\))")
verilog, count = instance.subn(r"\1\3", verilog)
if count != 1:
    sys.exit(f"scan_chain_cut: found the scan input of {last} {count} times, not once")

with open(copy, "w") as text:
    text.write(verilog)
print(f"chain {CHAIN} cut at the scan input of {last}")
