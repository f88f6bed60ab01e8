#!/usr/bin/env python3
"""Enabled clock edges of each macro pair in the workload run, and the workload power that
gated pairs give on a sign-off folder of ungated ones.

Usage: macro_enables.py LOG [--baseline DIR --liberty-dir DIR --limits TOML]
"""
import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SIDES = ("replay", "receive")
PAIRS = 4
MACRO = "fakeram7_64x256"
INSTANCE = {"replay": "u_replay_buffer.g_channel[{}].u_{}.u_macro",
            "receive": "u_rx_buffer.g_channel[{}].u_{}.u_macro"}
CORE_PERIOD_NS = 1.25
GATE = ("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "ICGx2_ASAP7_75t_R")
TAP = ("asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "BUFx12_ASAP7_75t_L")
SLEW_PS = 20.0
MARGIN_MW = 2.0
ENABLES = re.compile(r"^ENABLES (\w+) (\d) edges (\d+) enabled (\d+) passed (\d+) end_ns (\S+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"macro_enables: {message}")


# MONITOR LOG
def read_log(path):
    lines = Path(path).read_text().splitlines()
    last = [line for line in lines if not line.startswith(("- ", "ENABLES "))]
    if not last or last[-1] != "BENCH PASS" or any(re.search(r"BENCH FAIL|BENCH ERROR|%Error", line) for line in lines):
        fail(f"{path}: the workload run did not end in BENCH PASS")
    counts = {side: {"edges": set(), "enabled": [None] * PAIRS, "passed": [None] * PAIRS} for side in SIDES}
    end_ns = set()
    for line in lines:
        match = ENABLES.match(line)
        if not match:
            continue
        side, pair = match.group(1), int(match.group(2))
        if side not in counts or pair >= PAIRS:
            fail(f"{path}: unknown pair in '{line}'")
        counts[side]["edges"].add(int(match.group(3)))
        counts[side]["enabled"][pair] = int(match.group(4))
        counts[side]["passed"][pair] = int(match.group(5))
        end_ns.add(float(match.group(6)))
    for side in SIDES:
        entry = counts[side]
        if None in entry["enabled"] or len(entry["edges"]) != 1:
            fail(f"{path}: the {side} pairs are not all counted once")
        entry["edges"] = entry["edges"].pop()
        for pair in range(PAIRS):
            if entry["passed"][pair] != entry["enabled"][pair]:
                fail(f"{path}: {side} pair {pair} gate passed {entry['passed'][pair]} edges, "
                     f"its enable was 1 at {entry['enabled'][pair]}")
    if len(end_ns) != 1:
        fail(f"{path}: the pairs' counts end at different times")
    return counts, end_ns.pop()


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*[;\n]|(\w+)\s*\(([^)]*)\)\s*;?)')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"Liberty text not understood at '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip('"')
        else:
            stack[-1].attributes[match.group(6)] = match.group(7).strip()
    return root


def read_cell(path, cell):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    first = re.search(r"\bcell\s*\(", text)
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        fail(f"{path}: no cell {cell}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    library = parse_liberty(text[:first.start()] + "}")
    cells = parse_liberty(text[start.start():end + 1]).find("cell", cell)
    if not library.groups or not cells:
        fail(f"{path}: cell {cell} not read")
    attributes = library.groups[0].attributes
    capacitance = re.match(r"\s*1\s*,\s*(\w+)", attributes.get("capacitive_load_unit", ""))
    voltage = re.match(r"1(m?)V$", attributes.get("voltage_unit", ""))
    if not (capacitance and voltage and "nom_voltage" in attributes):
        fail(f"{path}: no capacitance or voltage unit")
    farad = {"ff": 1e-15, "pf": 1e-12}[capacitance.group(1).lower()]
    volt = 1e-3 if voltage.group(1) else 1.0
    return cells[0], farad, farad * volt, float(attributes["nom_voltage"]) * volt


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"]+", text) if value]


def lookup(table, slew, load):
    """A table's value, linearly interpolated and held at its edges."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    first = numbers(table.attributes["index_1"])
    second = numbers(table.attributes.get("index_2", "0"))
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]

    def place(index, value):
        value = min(max(value, index[0]), index[-1])
        for low in range(len(index) - 1):
            if value <= index[low + 1]:
                return low, (value - index[low]) / (index[low + 1] - index[low])
        return 0, 0.0

    row, row_weight = place(first, slew) if len(first) > 1 else (0, 0.0)
    column, column_weight = place(second, load) if len(second) > 1 else (0, 0.0)

    def at(r, c):
        return rows[min(r, len(first) - 1)][min(c, len(second) - 1)]

    near = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    far = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return near + row_weight * (far - near)


def cycle_energy(cell, pins, slew, load):
    """Internal energy of one clock cycle (a rise and a fall) on the pins, in the library's unit.

    Each pin's energy is the largest over its conditions, for each supply pin, which makes
    the figure an upper bound."""
    total = 0.0
    for pin_name in pins:
        pins_found = cell.find("pin", pin_name)
        if not pins_found:
            fail(f"{cell.name}: no pin {pin_name}")
        largest = {}
        for power in pins_found[0].find("internal_power"):
            energy = sum(lookup(table, slew, load) for kind in ("rise_power", "fall_power")
                         for table in power.find(kind))
            supply = power.attributes.get("related_pg_pin", "")
            largest[supply] = max(largest.get(supply, energy), energy)
        if not largest:
            fail(f"{cell.name}: pin {pin_name} has no internal power")
        total += sum(largest.values())
    return total


def pin_capacitance(cell, pin):
    found = cell.find("pin", pin)
    if not found or "capacitance" not in found[0].attributes:
        fail(f"{cell.name}: no capacitance of pin {pin}")
    return float(found[0].attributes["capacitance"])


# SIGN-OFF FOLDER
def read_baseline(folder):
    folder = Path(folder)
    for name in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (folder / name).is_file():
            fail(f"{folder}: no {name}")
    figures = json.loads((folder / "report.json").read_text())["checks"]["power"]["figures"]
    figures = {name: entry["value"] for name, entry in figures.items()}
    macros = {}
    for line in (folder / "power/instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] == MACRO:
            macros[fields[0]] = [float(value) for value in fields[2:6]]
    activity = {}
    for line in (folder / "activity/activity.tcl").read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return figures, macros, activity


def instances():
    for side in SIDES:
        for pair in range(PAIRS):
            for half in ("low", "high"):
                yield side, pair, INSTANCE[side].format(pair, half)


def cross_check(counts, activity, workload_ns):
    """The counts against the activity that the sign-off's power check used.

    A receive enable changes only at core edges, so its time high is a whole number of
    cycles. The replay enable rises at the core edge halfway through the flit cycle, when the
    packer register loads, so its time high is about half of its enabled cycles, and each
    enabled cycle is one pulse on ce_in instead."""
    problems = []
    for side, pair, name in instances():
        entry = counts[side]
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity:
                fail(f"the activity has no {name}.{pin}")
        clock_edges = activity[f"{name}.clk"][0] * workload_ns * 1e-9 / 2
        rate, duty = activity[f"{name}.ce_in"]
        if side == "receive":
            enabled = duty * workload_ns / CORE_PERIOD_NS
        else:
            enabled = rate * workload_ns * 1e-9 / 2
        for what, seen, counted in (("clock edges", clock_edges, entry["edges"]),
                                    ("enabled edges", enabled, entry["enabled"][pair])):
            if abs(seen - counted) > 0.05:
                problems.append(f"{name}: {what} {seen:.2f} in the activity, {counted} in the run")
    if problems:
        fail("the run and the activity differ\n  " + "\n  ".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the workload run's log with the monitor's ENABLES lines")
    parser.add_argument("--baseline", help="sign-off folder of the ungated layout")
    parser.add_argument("--liberty-dir", help="the kit's NLDM folder, with the macro's Liberty")
    parser.add_argument("--limits", help="sign-off limits, for the power added to each macro")
    arguments = parser.parse_args()

    counts, end_ns = read_log(arguments.log)
    print("pair         clock edges  enabled  share")
    for side in SIDES:
        for pair in range(PAIRS):
            entry = counts[side]
            print(f"{side:8} {pair}   {entry['edges']:11d}  {entry['enabled'][pair]:7d}  "
                  f"{entry['enabled'][pair] / entry['edges']:5.1%}")
    print(f"run length {end_ns:.2f} ns")
    if not arguments.baseline:
        return
    if not (arguments.liberty_dir and arguments.limits):
        fail("--baseline needs --liberty-dir and --limits")

    figures, macros, activity = read_baseline(arguments.baseline)
    workload_ns = figures["workload_ns"]
    if abs(workload_ns - end_ns) > 0.01:
        fail(f"the run lasts {end_ns} ns and the baseline's workload {workload_ns} ns")
    cross_check(counts, activity, workload_ns)
    print("run and activity agree on every pair's clock and enabled edges")

    # SPLIT OF THE BASELINE
    library = Path(arguments.liberty_dir)
    macro, macro_farad, energy_unit, _ = read_cell(library / f"{MACRO}.lib", MACRO)
    clock_tables = [numbers(table.attributes["values"]) for power in macro.find("pin", "clk")[0].find("internal_power")
                    for table in power.groups]
    edge_energy = {value for table in clock_tables for value in table}
    if len(edge_energy) != 1:
        fail(f"{MACRO}: the clock pin's energy is not one value for both edges")
    edge_joule = edge_energy.pop() * energy_unit
    macro_mw = tomllib.loads(Path(arguments.limits).read_text())["power"]["macro_mw"][MACRO]

    names = [name for _, _, name in instances()]
    if sorted(names) != sorted(macros):
        fail("the baseline's macros are not the sixteen of the pairs")
    clock_pins = sum(edge_joule * activity[f"{name}.clk"][0] for name in names) * 1e3
    macro_cells = sum(internal + switching for internal, switching, _, _ in macros.values()) * 1e3
    leakage = sum(values[2] for values in macros.values()) * 1e3
    limits = macro_mw * len(names)
    split = [("macro clock pins", clock_pins), ("macro data pins", macro_cells - clock_pins),
             ("macro leakage", leakage), (f"limits, {macro_mw:g} mW a macro", limits),
             ("clock tree", figures["clock_power_mw"]),
             ("the rest", figures["power_mw"] - figures["macro_power_mw"] - figures["clock_power_mw"])]
    print(f"\nbaseline {figures['power_mw']:.3f} mW over {workload_ns} ns")
    for label, value in split:
        print(f"  {label:22} {value:7.3f} mW")

    # GATED PAIRS
    # The taps' outputs are left out, because the clock tree, taken as it is, still charges
    # the macros' clock pins at every edge.
    gate, farad, joule, volts = read_cell(library / GATE[0], GATE[1])
    tap, tap_farad, tap_joule, _ = read_cell(library / TAP[0], TAP[1])
    macro_load = 2 * pin_capacitance(macro, "clk") * macro_farad / tap_farad
    switched = pin_capacitance(gate, "CLK") * farad + pin_capacitance(tap, "A") * tap_farad
    gate_cycle = (cycle_energy(gate, ("GCLK", "CLK"), SLEW_PS, pin_capacitance(tap, "A") * tap_farad / farad) * joule
                  + cycle_energy(tap, ("Y",), SLEW_PS, macro_load) * tap_joule
                  + switched * volts * volts)
    gated_clock = gates = 0.0
    for side in SIDES:
        entry = counts[side]
        # both edges of an enabled cycle, at both macros of the pair
        gated_clock += sum(2 * 2 * edge_joule * enabled for enabled in entry["enabled"]) / (workload_ns * 1e-9) * 1e3
        gates += PAIRS * gate_cycle * entry["edges"] / (workload_ns * 1e-9) * 1e3
    derived = figures["power_mw"] - clock_pins + gated_clock + gates
    goal = math.floor((derived + MARGIN_MW) * 10 + 1e-9) / 10
    print(f"\ngated macro clock pins {gated_clock:7.3f} mW")
    print(f"gates and taps         {gates:7.3f} mW ({gate_cycle * 1e15:.2f} fJ a pair and cycle)")
    print(f"saving                 {clock_pins - gated_clock - gates:7.3f} mW")
    print(f"derived power          {derived:7.3f} mW")
    print(f"goal                   {goal:5.1f} mW, {figures['power_mw'] - goal:.1f} mW below the baseline")


if __name__ == "__main__":
    main()
