#!/usr/bin/env python3
"""Power report of a signed-off level, by group, unit, clock-tree level and gate.

Reads the final flat netlist, the per-instance power table that `signoff run`
writes for its power check (power/instances.tsv) and the workload activity it
annotated (activity/activity.tcl), and prints:
  - power by cell class (registers, clock tree, clock gates, hold cells, reset
    tree, port buffers, other buffers, logic, SRAMs), with cell counts and area;
  - power by unit (the first instance name of the path);
  - the clock network by level below each clock port;
  - registers by clock gate (gated or not) and by how often their output
    changes on the workload, and the ungated registers that change least,
    grouped by register name, as candidates for a clock gate;
  - the instances that draw most.
It computes nothing that sign-off judges: the power figures are sign-off's own,
only regrouped.

usage: power_report.py NETLIST SIGNOFF_DIR PERIOD_NS [--top N] [--clock PORT ...]
"""
import argparse
import collections
import csv
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_s?df|sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read_netlist(path):
    """Flat netlist: {instance: (cell, {pin: net})}, assigns as net aliases."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    body = text.split(";")
    inst_re = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for statement in body:
        s = statement.strip()
        if not s or s.startswith(("module", "input", "output", "wire", "endmodule", "inout")):
            if s.startswith("endmodule"):
                pass
            continue
        if s.startswith("assign"):
            m = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", s)
            if m:
                aliases[m.group(1)] = m.group(2)
            continue
        m = inst_re.match(s)
        if not m:
            continue
        cell, name, pins = m.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in pin_re.findall(pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, connections)
    return instances, aliases


def read_power(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                      float(row["switching_w"]), float(row["leakage_w"]),
                                      float(row["total_w"]))
    return table


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            m = line_re.match(line)
            if m:
                name = m.group(1).replace("\\", "")
                activity[name] = (float(m.group(2)), float(m.group(3)))
    return activity


def read_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if m:
                cell = m.group(1)
                continue
            m = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if m and cell and cell not in areas:
                areas[cell] = float(m.group(1))
    return areas


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("signoff_dir", help="build/signoff/NAME of a full sign-off run")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--liberty", help="standard-cell Liberty, for cell areas")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default: *clk*)")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--root-gate", default="root_gate", help="regex of gates that gate a whole level")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    power = read_power(f"{args.signoff_dir}/power/instances.tsv")
    activity = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    areas = read_areas(args.liberty) if args.liberty else {}
    if not instances or not power or not activity:
        sys.exit("power_report: empty netlist, power table or activity")

    def canon(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = collections.defaultdict(list)   # net: [(instance, pin)]
    driver = {}                            # net: (instance, pin)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = canon(net)
            if pin in ("X", "Y", "Q", "Q_N", "GCLK") or re.fullmatch(r"(Q|A_DOUT|B_DOUT)\w*", pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CLOCK NETWORK: cells reached from each clock port through buffers,
    # inverters and clock gates, with their level.
    clock_ports = args.clock or sorted({net for net in loads if re.fullmatch(r"\w*clk\w*", net) and net not in driver})
    clock_level = {}
    clock_root = {}
    gate_of = {}
    for port in clock_ports:
        frontier = [(canon(port), 0, None)]
        while frontier:
            net, level, gate = frontier.pop()
            for inst, pin in loads.get(net, []):
                cell = instances[inst][0]
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    clock_level[inst] = level + 1
                    clock_root[inst] = port
                    gate_of[inst] = gate
                    out = canon(instances[inst][1].get("GCLK", ""))
                    # A root gate (the whole level's clock enable) gates no unit.
                    inner = gate if re.search(args.root_gate, inst) else inst
                    frontier.append((out, level + 1, inner))
                elif BUFFER.match(cell) and pin == "A":
                    clock_level[inst] = level + 1
                    clock_root[inst] = port
                    out = canon(instances[inst][1].get("X", instances[inst][1].get("Y", "")))
                    frontier.append((out, level + 1, gate))
                elif SEQUENTIAL.match(cell) and pin in ("CLK", "GATE", "GATE_N"):
                    gate_of[inst] = gate
                    clock_level[inst] = level + 1
                    clock_root[inst] = port
                elif cell.startswith("RM_") and "CLK" in pin:
                    gate_of[inst] = gate
                    clock_level[inst] = level + 1
                    clock_root[inst] = port

    # RESET TREE: buffers reached from a reset port through buffers only,
    # and through gates that drive RESET_B pins.
    reset = set()
    for port in [n for n in loads if re.fullmatch(r"\w*rst\w*", n) and n not in driver]:
        frontier = [canon(port)]
        while frontier:
            net = frontier.pop()
            for inst, pin in loads.get(net, []):
                cell = instances[inst][0]
                if inst in reset or SEQUENTIAL.match(cell) or inst in clock_level:
                    continue
                if BUFFER.match(cell) or "rst" in inst or "reset" in inst:
                    reset.add(inst)
                    for out_pin in ("X", "Y"):
                        if out_pin in instances[inst][1]:
                            frontier.append(canon(instances[inst][1][out_pin]))

    def klass(name, cell):
        if cell.startswith("RM_"):
            return "SRAM"
        if re.match(r"sg13g2_(fill|decap|antenna)", cell):
            return "filler, diode"
        if CLOCK_GATE.match(cell):
            return "clock gate"
        if SEQUENTIAL.match(cell):
            return "register"
        if name in clock_level:
            return "clock tree"
        if name.startswith("hold"):
            return "hold delay"
        if name in reset:
            return "reset tree"
        if re.match(r"(input|output)\d+$", name):
            return "port buffer"
        if BUFFER.match(cell) and re.match(r"sg13g2_(buf|dlygate)", cell):
            return "other buffer"
        if cell.startswith("sg13g2_tie"):
            return "tie"
        return "logic"

    def unit(name):
        first = name.split(".")[0]
        return first if first.startswith("u_") and "." in name else "(own)"

    total = sum(entry[4] for entry in power.values())
    print(f"Total {mw(total)} mW over {len(power)} instances; netlist {len(instances)} instances")
    missing = [n for n in power if n not in instances and not re.match(r"(FILLER|TAP|ANTENNA|PHY)", n)]
    if missing:
        print(f"  {len(missing)} instances of the power table not in the netlist, e.g. {missing[:3]}")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    cells_by_class = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, tot) in power.items():
        k = klass(name, cell)
        entry = by_class[k]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += tot
        entry[4] += areas.get(cell, 0.0)
        cells_by_class[k][cell] += 1
        if k not in ("filler, diode",):
            u = by_unit[unit(name)]
            u[0] += 1
            u[1] += tot
            u[2] += areas.get(cell, 0.0)

    print("\nBY CLASS              cells  internal switching    total (mW)    area (um2)  most used cells")
    for k, e in sorted(by_class.items(), key=lambda item: -item[1][3]):
        common = ", ".join(f"{c.replace('sg13g2_', '')} {n}" for c, n in cells_by_class[k].most_common(3))
        print(f"  {k:17s} {e[0]:7d} {mw(e[1])} {mw(e[2])} {mw(e[3])}  {e[4]:12.0f}  {common}")

    print("\nBY UNIT               cells  total (mW)   area (um2)")
    for u, e in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {u:17s} {e[0]:7d} {mw(e[1])}  {e[2]:11.0f}")

    print("\nCLOCK NETWORK BY LEVEL (cells below each clock port; level 1 drives from the port)")
    levels = collections.defaultdict(lambda: [0, 0.0, collections.Counter(), 0])
    for name, level in clock_level.items():
        cell = instances[name][0]
        kind = "sink" if (SEQUENTIAL.match(cell) or cell.startswith("RM_")) else "node"
        key = (clock_root[name], level, kind)
        e = levels[key]
        e[0] += 1
        e[1] += power.get(name, (0, 0, 0, 0, 0))[4]
        e[2][cell.replace("sg13g2_", "")] += 1
    for (root, level, kind), e in sorted(levels.items()):
        print(f"  {root:10s} level {level:2d} {kind:4s} {e[0]:6d} {mw(e[1])} mW  "
              + ", ".join(f"{c} {n}" for c, n in e[2].most_common(4)))

    # REGISTERS
    frequency = 1e9 / args.period_ns
    registers = [n for n, (c, _) in instances.items() if SEQUENTIAL.match(c)]
    print(f"\nREGISTERS: {len(registers)}; output change per clock cycle on the workload")
    buckets = [(0.0, "never"), (0.01, "< 1%"), (0.05, "1-5%"), (0.20, "5-20%"), (1.01, ">= 20%")]

    def bucket(rate):
        if rate == 0:
            return "never"
        for limit, label in buckets[1:]:
            if rate < limit:
                return label
        return ">= 20%"

    table = collections.defaultdict(lambda: [0, 0.0])
    candidates = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name in registers:
        rate = activity.get(f"{name}.Q", (0.0, 0.0))[0] / frequency
        gated = "gated" if gate_of.get(name) else "ungated"
        e = table[(gated, bucket(rate))]
        e[0] += 1
        e[1] += power.get(name, (0, 0, 0, 0, 0))[4]
        if gated == "ungated":
            base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            c = candidates[base]
            c[0] += 1
            c[1] += power.get(name, (0, 0, 0, 0, 0))[4]
            c[2] = max(c[2], rate)
            c[3].add(instances[name][1].get("D", "?"))
    print("  clock      change      count   power (mW)")
    for gated in ("ungated", "gated"):
        for _, label in buckets:
            e = table.get((gated, label))
            if e:
                print(f"  {gated:8s}  {label:8s} {e[0]:7d} {mw(e[1])}")
    gates = collections.Counter(g for r, g in gate_of.items() if g and r in registers)
    sizes = sorted(gates.values())
    if sizes:
        print(f"  {len(gates)} clock gates drive {sum(sizes)} registers; per gate min {sizes[0]} median {sizes[len(sizes)//2]} max {sizes[-1]}")
    gate_duty = []
    for g in gates:
        out = instances[g][1].get("GCLK")
        rate = activity.get(f"{g}.GCLK", (0.0, 0.0))[0] / (2 * frequency)
        gate_duty.append((rate, g, gates[g]))
    if gate_duty:
        gate_duty.sort()
        print("  gated clock pulses per cycle, lowest and highest: "
              + ", ".join(f"{g} {r:.3f} ({n} regs)" for r, g, n in gate_duty[:3] + gate_duty[-3:]))

    print(f"\nUNGATED REGISTER GROUPS THAT CHANGE LEAST (largest first; max change per cycle below 5%)")
    rows = [(c[0], base, c[1], c[2]) for base, c in candidates.items() if c[2] < 0.05]
    rows.sort(key=lambda r: (-r[0], r[1]))
    print(f"  {sum(r[0] for r in rows)} registers in {len(rows)} groups, {mw(sum(r[2] for r in rows))} mW")
    for count, base, pw, rate in rows[:args.top * 2]:
        print(f"  {count:5d} {mw(pw)} mW  max {rate:.4f}  {base}")

    print(f"\nINSTANCES THAT DRAW MOST")
    for name, entry in sorted(power.items(), key=lambda item: -item[1][4])[:args.top]:
        print(f"  {mw(entry[4])} mW  {entry[0]:24s} {klass(name, entry[0]):13s} {name}")


if __name__ == "__main__":
    main()
