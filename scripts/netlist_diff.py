"""Difference of two flat gate netlists: cells added and removed, and pins moved.

Fill, decap and tap cells are left out.

Usage: netlist_diff.py BEFORE.v AFTER.v

A pin is moved when the net on it differs. Nets are compared by their drivers, so a pin
whose net was only renamed is not listed.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "L", "H"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
# Fill, decap and tap cells have no function and are placed afresh after every change.
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"{path}: no cells read")
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driven[net] = f"{name}/{pin}"
    return driven


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    driven_before, driven_after = drivers(before), drivers(after)

    def source(net, driven):
        return driven.get(net, net)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = []
    for name in sorted(set(before) & set(after)):
        pins_before, pins_after = before[name][1], after[name][1]
        for pin in sorted(set(pins_before) | set(pins_after)):
            if pin in OUTPUTS:
                continue
            old = source(pins_before.get(pin, "-"), driven_before)
            new = source(pins_after.get(pin, "-"), driven_after)
            if old != new:
                moved.append(f"{name}/{pin}: {old} -> {new}")

    print(f"cells before {len(before)}, after {len(after)}, added {len(added)}, removed {len(removed)}, "
          f"input pins moved {len(moved)}")
    for master, count in sorted(Counter(after[name][0] for name in added).items()):
        print(f"added {count:5d} {master}")
    for master, count in sorted(Counter(before[name][0] for name in removed).items()):
        print(f"removed {count:3d} {master}")
    for line in moved:
        print(f"moved {line}")
    for name in added:
        print(f"cell added {name} {after[name][0]}")
    for name in removed:
        print(f"cell removed {name} {before[name][0]}")


if __name__ == "__main__":
    main()
