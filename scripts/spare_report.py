#!/usr/bin/env python3
import argparse
import math
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
DRIVE = re.compile(r"x\d+(p\d+)?f?$")


def read_components(path):
    with open(path) as text:
        definition = text.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", definition, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", definition, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"FAIL {path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not fields:
            raise SystemExit(f"FAIL {path}: cannot read the component entry {entry[:80]!r}")
        name, master, rest = fields.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        status = place.group(1) if place else "UNPLACED"
        x = int(place.group(2)) / scale if place else None
        y = int(place.group(3)) / scale if place else None
        components.append((name.replace("\\", ""), master, status, x, y))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"FAIL {path}: {len(components)} components read, the section gives {section.group(1)}")
    return components


def kind(master):
    return DRIVE.sub("", FLAVOUR.sub("", master))


# Distance from each logic cell to the nearest and the third nearest of the clusters given.
def largest_distances(cells, clusters):
    nearest = third = 0.0
    worst = None
    for x, y, name in cells:
        distances = sorted(math.hypot(x - cx, y - cy) for cx, cy in clusters)
        if distances[0] > nearest:
            nearest, worst = distances[0], name
        third = max(third, distances[min(2, len(distances) - 1)])
    return nearest, third, worst


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed DEF by kind and place.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    components = read_components(args.def_file)
    spares = [c for c in components if c[0].startswith("spare_")]
    logic = [(x, y, name) for name, master, status, x, y in components
             if not name.startswith("spare_") and not FILL.match(master) and not master.startswith("fakeram")
             and status != "UNPLACED"]
    if not spares:
        print(f"FAIL {args.def_file}: no spare cells (no component named spare_*)")
        return 1
    if not logic:
        print(f"FAIL {args.def_file}: no placed logic cells")
        return 1
    unplaced = [c[0] for c in spares if c[2] != "FIXED"]
    if unplaced:
        print(f"FAIL {args.def_file}: {len(unplaced)} spare cells are not fixed, {unplaced[0]} the first")
        return 1

    # CLUSTERS
    # A cluster is named spare_COLUMN_ROW_, and stands at the mean place of its cells.
    clusters = {}
    kinds = {}
    for name, master, status, x, y in spares:
        cluster = re.match(r"spare_(\d+)_(\d+)_", name)
        if not cluster:
            print(f"FAIL {args.def_file}: spare cell {name} names no cluster")
            return 1
        clusters.setdefault(cluster.group(0), []).append((x, y))
        kinds.setdefault(kind(master), {}).setdefault(cluster.group(0), []).append((name, master, x, y))
    centres = {key: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for key, places in clusters.items()}

    print(f"Spare cells of {args.def_file}: {len(spares)} in {len(clusters)} clusters, "
          f"against {len(logic)} placed logic cells")
    print()
    print(f"{'kind':8s} {'spares':>6s} {'clusters':>8s} {'nearest':>8s} {'third':>8s}  logic cell farthest from one")
    rows = []
    measured = {}
    for name in sorted(kinds):
        holding = tuple(sorted(kinds[name]))
        if holding not in measured:
            measured[holding] = largest_distances(logic, [centres[key] for key in holding])
        nearest, third, worst = measured[holding]
        count = sum(len(cells) for cells in kinds[name].values())
        rows.append(f"{name:8s} {count:6d} {len(holding):8d} {nearest:8.1f} {third:8.1f}  {worst}")
    print("\n".join(rows))
    print()
    print("Distances in um, the largest from any placed logic cell to the nearest and to the third")
    print("nearest cluster that holds the kind.")
    print()
    print(f"{'spare cell':32s} {'master':24s} {'x':>8s} {'y':>8s}")
    for name in sorted(kinds):
        for cluster in sorted(kinds[name]):
            for spare, master, x, y in kinds[name][cluster]:
                print(f"{spare:32s} {master:24s} {x:8.3f} {y:8.3f}")
    print()
    print(f"PASS spare cells: {len(spares)} in {len(clusters)} clusters, {len(kinds)} kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
