#!/usr/bin/env python3
# The core reset input left open in a copy of the netlist: every cell that it reaches reads a
# wire that nothing drives.
import re
import sys

netlist, copy = sys.argv[1:3]
PORT = "core_rst_n"

with open(netlist) as text:
    verilog = text.read()
verilog, count = re.subn(r"(\.\w+\()\s*" + PORT + r"\s*(\))", r"\g<1>" + PORT + r"_open\2", verilog)
if count == 0:
    sys.exit(f"reset_open: no cell pin on {PORT}")
verilog = re.sub(r"(\n\s*input\s+" + PORT + r"\s*;)", r"\1\n wire " + PORT + "_open;", verilog, count=1)

with open(copy, "w") as text:
    text.write(verilog)
print(f"{PORT} left open at {count} cell pin{'s' if count > 1 else ''}")
