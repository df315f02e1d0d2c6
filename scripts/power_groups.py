#!/usr/bin/env python3
"""Power by unit and register group

Usage: power_groups.py INSTANCES_TSV ACTIVITY_TCL NETLIST OUT_FOLDER

INSTANCES_TSV is the sign-off power check's table of every instance,
ACTIVITY_TCL the activity that it was computed with, and NETLIST the final
netlist. The script writes into OUT_FOLDER:

  units.tsv    power by unit and cell class; a logic cell counts to the unit
               of the nearest register or macro that it drives, and a clock
               buffer to the unit of the sinks below it
  groups.tsv   every register group, with its flops, power and output
               toggles per clock cycle
  gates.tsv    every clock gate, with the duty of its enable and the flops
               and macros that it clocks
  summary.tsv  the flops and macros behind a gate, and the power by class
"""

import collections
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
CLASSES = ["macro", "register", "clock_gate", "clock_tree", "logic"]


def unit_of(name):
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", first)


def group_of(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"S?DFF|SDF", cell):
        return "register"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock_tree"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "filler"
    return "logic"


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_groups: no activity read from {path}")
    return activity


def read_netlist(path):
    """Return each instance's cell, its output nets and its input nets."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+.*?;(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"power_groups: no module in {path}")
    cells = {}
    outputs = {}
    inputs = {}
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(module.group(1)):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        outputs[name] = []
        inputs[name] = []
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                inputs[name].append((pin, net))
    if not cells:
        sys.exit(f"power_groups: no instances in {path}")
    return cells, outputs, inputs


def attribute(cells, outputs, inputs):
    """Give every instance a unit: registers, macros and gates by name, logic
    by the nearest register or macro that it drives, and clock buffers by
    the sinks below them."""
    drivers = {}
    for name, nets in outputs.items():
        for net in nets:
            drivers[net] = name
    units = {}
    frontier = []
    for name, cell in cells.items():
        if cell_class(name, cell) in ("register", "macro", "clock_gate"):
            units[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in inputs[name]:
                source = drivers.get(net)
                if source is None or source in units:
                    continue
                if cell_class(source, cells[source]) in ("register", "macro"):
                    continue
                units[source] = units[name]
                following.append(source)
        frontier = following
    return units


def gate_loads(cells, outputs, inputs):
    """Count the flops and macros below each clock gate, through buffers."""
    loads = collections.defaultdict(list)
    for name, pins in inputs.items():
        for pin, net in pins:
            loads[net].append((name, pin))
    result = {}
    for gate, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        flops = macros = 0
        nets = list(outputs[gate])
        while nets:
            net = nets.pop()
            for name, pin in loads[net]:
                kind = cell_class(name, cells[name])
                if kind == "register" and pin == "CLK":
                    flops += 1
                elif kind == "macro" and pin == "clk":
                    macros += 1
                elif kind in ("clock_tree", "logic") and re.match(r"(BUF|INV|HB|CKINV)", cells[name]):
                    nets.extend(outputs[name])
                elif kind == "clock_gate" and pin == "CLK":
                    continue
        result[gate] = (flops, macros)
    return result


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    instances, activity_file, netlist, out = sys.argv[1:5]
    os.makedirs(out, exist_ok=True)

    # Read the activity and the netlist
    print(f"power_groups: reading {activity_file}")
    activity = read_activity(activity_file)
    print(f"power_groups: reading {netlist}")
    cells, outputs, inputs = read_netlist(netlist)
    owners = attribute(cells, outputs, inputs)
    loads = gate_loads(cells, outputs, inputs)
    clock_period_ns = 2.0 / activity["clk"][0] * 1e9

    # Sum the instances by unit and class, and the registers by group
    print(f"power_groups: reading {instances}")
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    classes = collections.defaultdict(float)
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "toggles": [], "unit": ""})
    gates = []
    count = 0
    with open(instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_groups: {instances} has no instance table header")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            name, cell = fields[0], fields[1]
            power = float(fields[column]) * 1e3
            kind = cell_class(name, cell)
            count += 1
            classes[kind] += power
            if kind == "filler":
                continue
            if name not in cells:
                sys.exit(f"power_groups: {name} is in the power table but not in {netlist}")
            units[owners.get(name, "unattributed")][kind] += power
            if kind == "register":
                group = groups[group_of(name)]
                group["flops"] += 1
                group["power"] += power
                group["unit"] = unit_of(name)
                for pin in ("QN", "Q"):
                    if f"{name}.{pin}" in activity:
                        group["toggles"].append(activity[f"{name}.{pin}"][0] * clock_period_ns * 1e-9)
                        break
                else:
                    sys.exit(f"power_groups: no activity on the output of {name}")
            if kind == "clock_gate":
                enable = activity.get(f"{name}.ENA")
                if enable is None:
                    sys.exit(f"power_groups: no activity on the enable of clock gate {name}")
                gates.append((name, enable[1], power, *loads[name]))
    if count == 0:
        sys.exit(f"power_groups: no instances in {instances}")

    # Units
    with open(os.path.join(out, "units.tsv"), "w") as stream:
        stream.write("unit\t" + "\t".join(f"{kind}_mw" for kind in CLASSES) + "\ttotal_mw\n")
        for unit in sorted(units, key=lambda name: -sum(units[name].values())):
            row = [units[unit][kind] for kind in CLASSES]
            stream.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in row) + f"\t{sum(row):.3f}\n")

    # Register groups
    with open(os.path.join(out, "groups.tsv"), "w") as stream:
        stream.write("group\tunit\tflops\tpower_mw\tmean_toggles\tmax_toggles\n")
        for name in sorted(groups, key=lambda group: -groups[group]["power"]):
            group = groups[name]
            toggles = group["toggles"]
            stream.write(f"{name}\t{group['unit']}\t{group['flops']}\t{group['power']:.3f}\t"
                         f"{sum(toggles) / len(toggles):.4f}\t{max(toggles):.4f}\n")

    # Clock gates
    with open(os.path.join(out, "gates.tsv"), "w") as stream:
        stream.write("gate\tenable_duty\tpower_mw\tflops\tmacros\n")
        for name, duty, power, flops, macros in sorted(gates):
            stream.write(f"{name}\t{duty:.4f}\t{power:.4f}\t{flops}\t{macros}\n")

    # Summary
    flops = sum(group["flops"] for group in groups.values())
    gated = sum(gate[3] for gate in gates)
    macros = sum(1 for cell in cells.values() if cell.startswith("fakeram"))
    gated_macros = sum(gate[4] for gate in gates)
    with open(os.path.join(out, "summary.tsv"), "w") as stream:
        stream.write("item\tvalue\n")
        stream.write(f"flops\t{flops}\nflops_gated\t{gated}\nflops_gated_pct\t{100.0 * gated / flops:.1f}\n")
        stream.write(f"macros\t{macros}\nmacros_gated\t{gated_macros}\nclock_gates\t{len(gates)}\n")
        for kind in CLASSES:
            stream.write(f"{kind}_mw\t{classes[kind]:.3f}\n")
    print(f"power_groups: {count} instances, {flops} flops in {len(groups)} groups, "
          f"{len(gates)} clock gates with {gated} flops ({100.0 * gated / flops:.1f}%) and {gated_macros} of {macros} macros behind them")


if __name__ == "__main__":
    main()
