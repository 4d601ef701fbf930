#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PATTERN_CYCLES = 64
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def give_up(message):
    print(f"FAIL scan flush: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            cell_module = cells.get(cell)
            if cell_module is None:
                give_up(f"{module.name}: no model of {cell} ({name})")
            for pin, nets in pins.items():
                for bit, net in netlist.pin_bits(cell_module, pin, nets):
                    base = bit.split("[")[0]
                    direction = cell_module.ports.get(base)
                    if direction is None:
                        give_up(f"{module.name}: {cell} has no pin {pin} ({name})")
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((cell, name, bit))
                    self.pins[(name, bit)] = net
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, ""))
            self.drivers.setdefault(target, []).append(("assign", source, ""))
        self.outputs = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs[bit] = True

    def next_element(self, net, inverted):
        """The next flop, partition chain or output port after a net,
        through buffers, inverters and assigns."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if cell == "assign":
                    pending.append((name, inverted))
                elif BUFFER.fullmatch(cell) and pin == "A":
                    pending.append((self.pins.get((name, "X")), inverted))
                elif INVERTER.fullmatch(cell) and pin == "A":
                    pending.append((self.pins.get((name, "Y")), not inverted))
                elif SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell == "bhs_channel" and pin.startswith("scan_in["):
                    found.append(("partition", (name, pin), inverted))
        return found


def trace(connectivity, chain, partition_chains):
    """Length and inversion of a chain from scan_in[chain] to scan_out[chain]."""
    net = f"scan_in[{chain}]"
    length = 0
    inverted = False
    visited = set()
    while True:
        found = connectivity.next_element(net, inverted)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            return None, f"after {length} flops the chain reaches {what}"
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"after {length} flops the chain ends on {name}"
            drivers = connectivity.drivers.get(name, [])
            if len(drivers) != 1:
                return None, f"after {length} flops, {name} has {len(drivers)} drivers: {drivers[:3]}"
            return (length, inverted), ""
        if kind == "flop":
            if name in visited:
                return None, f"the chain loops back to {name}"
            visited.add(name)
            length += 1
            net = connectivity.pins.get((name, "Q"))
        else:
            instance, pin = name
            index = int(pin[len("scan_in["):-1])
            if partition_chains.get(index) is None:
                return None, f"{instance} chain {index} did not trace"
            part_length, part_inverted = partition_chains[index]
            length += part_length
            inverted ^= part_inverted
            net = connectivity.pins.get((instance, f"scan_out[{index}]"))


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["bhs_channel", "bhs_top"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--channel-netlist", help="the partition's netlist, under the top's u_channel instances")
parser.add_argument("--work", required=True, help="folder for the models, testbench and simulation")
parser.add_argument("--test-mode", type=int, default=1, choices=[0, 1],
                    help="0 leaves the stop hold and the root clock gates to the functional logic, which must fail")
arguments = parser.parse_args()
for path in [arguments.netlist] + ([arguments.channel_netlist] if arguments.channel_netlist else []):
    if not os.path.isfile(path):
        give_up(f"no netlist {path}")
if arguments.level == "bhs_top" and not arguments.channel_netlist:
    give_up("the top needs --channel-netlist")
os.makedirs(arguments.work, exist_ok=True)

# CELL MODELS
# Functional models from the kit's Liberty, with the SRAMs as empty boxes,
# since no SRAM output reaches a chain in shift.
models = os.path.join(arguments.work, "cells.v")
boxes = os.path.join(arguments.work, "srams.v")
for path in (models, boxes):
    if os.path.exists(path):
        os.remove(path)
commands = [f"read_liberty -ignore_miss_func {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
commands += [f"read_liberty -lib {KIT}/sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib" for sram in SRAMS]
commands += [f"write_verilog -noattr {models}", f"write_verilog -noattr -blackboxes {boxes}"]
status = run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(arguments.work, "models.log"))
if status or not os.path.isfile(models) or not os.path.isfile(boxes):
    give_up(f"yosys could not write the cell models, see {arguments.work}/models.log")
gate_models = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gate_cells.v")
cells = netlist.read(models, ports_only=True)
netlist.read(boxes, cells, ports_only=True)
for gate, inputs in {"sg13g2_slgcp_1": ["GATE", "SCE", "CLK"], "sg13g2_lgcp_1": ["GATE", "CLK"]}.items():
    cells[gate] = netlist.Module(gate)
    cells[gate].ports = dict.fromkeys(inputs, "input") | {"GCLK": "output"}

# CHAINS
try:
    design = netlist.read(arguments.netlist)
    partition_chains = {}
    partition_module = None
    if arguments.channel_netlist:
        partition_module = netlist.read(arguments.channel_netlist)["bhs_channel"]
except (ValueError, KeyError, StopIteration) as error:
    give_up(f"netlist not read: {error!r}")
if arguments.level not in design:
    give_up(f"no module {arguments.level} in {arguments.netlist}")

failures = 0
if partition_module:
    inside = Connectivity(partition_module, cells)
    for index in range(len(partition_module.bits("scan_in"))):
        partition_chains[index], problem = trace(inside, index, {})
        if problem:
            print(f"FAIL partition chain {index}: {problem}")
            failures += 1
    cells["bhs_channel"] = partition_module

top = design[arguments.level]
connectivity = Connectivity(top, cells)
chains = {}
for index in range(len(top.bits("scan_in"))):
    result, problem = trace(connectivity, index, partition_chains)
    if problem:
        print(f"FAIL chain {index}: {problem}")
        failures += 1
    else:
        chains[index] = result

flops = sum(1 for cell, _, _ in top.instances if SCAN_FLOP.fullmatch(cell))
if partition_module:
    flops += 4 * sum(1 for cell, _, _ in partition_module.instances if SCAN_FLOP.fullmatch(cell))
on_chains = sum(length for length, _ in chains.values())
if on_chains != flops:
    print(f"FAIL {flops - on_chains} of {flops} scan flops are on no traced chain")
    failures += 1
if not chains:
    give_up(f"no chain traced in {arguments.netlist}")

# TESTBENCH
# Every chain is filled with zeros, then takes the 0101 pattern. A chain
# gets a zero fill one cycle longer than the chain before it, so chains that
# are joined or swapped show up as a pattern at the wrong time.
longest = max(length for length, _ in chains.values())
fill = longest + 8
cycles = fill + len(chains) + PATTERN_CYCLES + longest + 4
clocks = ["ch_clk"] if arguments.level == "bhs_channel" else ["ch_clk0", "ch_clk1", "ch_clk2", "ch_clk3", "fab_clk"]
resets = ["rst_n"] if arguments.level == "bhs_channel" else ["fab_rst_n", "ch0_rst_n", "ch1_rst_n", "ch2_rst_n", "ch3_rst_n"]
width = len(top.bits("scan_in"))
lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
         "  reg clock = 0;", "  reg scan_en = 1;", f"  reg test_mode = {arguments.test_mode};", "  reg toggle = 0;",
         "  integer cycle;", "  integer errors = 0;", f"  reg [{cycles - 1}:0] sent [0:{width - 1}];", ""]
connections = [f".{clock}(clock)" for clock in clocks] + [f".{reset}(1'b1)" for reset in resets]
connections += [".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
if arguments.level == "bhs_channel":
    # The hold toggles through the flush: in test mode it must not reach the
    # datapath resets.
    connections += [".hold(toggle)", ".clk_en(1'b0)"]
for port, direction in top.ports.items():
    named = {connection[1:].split("(")[0] for connection in connections}
    if direction == "input" and port not in named:
        connections.append(f".{port}({len(top.bits(port))}'d0)")
lines.append(f"  {arguments.level} dut ({', '.join(connections)});")
lines += ["", "  always #20 clock = ~clock;", "", "  initial begin", "    scan_in = 0;"]
for index in chains:
    delay = fill + index
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) "
                 f"sent[{index}][cycle] = cycle >= {delay} && cycle < {delay + PATTERN_CYCLES} && (cycle - {delay}) % 2 == 1;")
lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin", "      @(negedge clock);"]
for index, (length, inverted) in chains.items():
    expected = f"sent[{index}][cycle - {length}]" + (" ^ 1'b1" if inverted else "")
    lines.append(f"      if (cycle >= {length} && scan_out[{index}] !== {expected}) begin")
    lines.append(f"        if (errors < 20) $display(\"MISMATCH chain {index} cycle %0d: %b\", cycle, scan_out[{index}]);")
    lines.append("        errors = errors + 1;")
    lines.append("      end")
lines += [f"      scan_in[{index}] = sent[{index}][cycle];" for index in chains]
lines += ["      toggle = ~toggle;", "    end", "    $display(\"FLUSH ERRORS %0d\", errors);", "    $finish;", "  end",
          "endmodule"]
bench = os.path.join(arguments.work, "scan_flush_tb.v")
with open(bench, "w") as output:
    output.write("\n".join(lines) + "\n")

# SIMULATION
sources = [bench, models, boxes, gate_models, arguments.netlist] + ([arguments.channel_netlist] if arguments.channel_netlist else [])
build = os.path.join(arguments.work, "obj")
status = run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb", "--Mdir", build, "-CFLAGS", "-O1", "-o", "flush"] + sources,
             os.path.join(arguments.work, "verilator.log"))
if status:
    give_up(f"Verilator did not build the testbench, see {arguments.work}/verilator.log")
simulation = os.path.join(arguments.work, "simulation.log")
status = run([os.path.join(build, "flush")], simulation)
with open(simulation) as log:
    text = log.read()
print("".join(line + "\n" for line in text.splitlines() if line.startswith("MISMATCH")), end="")
counted = re.search(r"FLUSH ERRORS (\d+)", text)
if status or not counted:
    give_up(f"the simulation did not finish, see {simulation}")

for index, (length, inverted) in chains.items():
    print(f"chain {index}: {length} flops{', inverted' if inverted else ''}")
errors = int(counted.group(1))
summary = (f"{arguments.level}: {len(chains)} chains of {min(l for l, _ in chains.values())} to {longest} flops, "
           f"{errors} mismatches over {cycles} shift cycles at 25 MHz")
if errors or failures:
    print(f"FAIL scan flush {summary}, {failures} tracing faults")
    sys.exit(1)
print(f"PASS scan flush {summary}, the 0101 pattern left every scan_out after exactly its chain length")
