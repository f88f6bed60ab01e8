#!/usr/bin/env python3
# A copy of a layout's DEF without its spare cells: the spare_* components, their nets and
# their pins on other nets (the spare flops' clock pins) are taken out.
import re
import sys

source, copy = sys.argv[1:3]
with open(source) as text:
    definition = text.read()


def strip_section(definition, section, keep):
    match = re.search(rf"^{section}\s+(\d+)\s*;\n(.*?)^END {section}", definition, re.M | re.S)
    if not match:
        sys.exit(f"spare_cells_removed: no {section} section in {source}")
    entries = [entry for entry in re.split(r"(?<=;)\n", match.group(2)) if entry.strip()]
    kept = [entry for entry in (keep(entry) for entry in entries) if entry is not None]
    body = "".join(entry if entry.endswith("\n") else entry + "\n" for entry in kept)
    replaced = f"{section} {len(kept)} ;\n{body}END {section}"
    return definition[:match.start()] + replaced + definition[match.end():], len(entries) - len(kept)


def component(entry):
    return None if re.match(r"\s*-\s+spare_", entry) else entry


def net(entry):
    if re.match(r"\s*-\s+spare_", entry):
        return None
    return re.sub(r"\(\s*spare_\S+\s+\S+\s*\)\s*", "", entry)


definition, components = strip_section(definition, "COMPONENTS", component)
definition, nets = strip_section(definition, "NETS", net)
if not components:
    sys.exit(f"spare_cells_removed: {source} has no spare cells to remove")
with open(copy, "w") as text:
    text.write(definition)
print(f"{components} spare cells and {nets} spare nets removed from {source}")
