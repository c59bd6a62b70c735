#!/usr/bin/env python3
# ECO netlist against the patched synthesis, by simulation
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402
from netlist_diff import OUTPUT_PINS, net_list, register_name  # noqa: E402

CLOCK_PINS = {"CLK", "clk"}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", re.S)


# Split a pin list into pin names and connection texts
def pin_connections(text):
    pins = {}
    position = 0
    while True:
        found = PIN.search(text, position)
        if not found:
            return pins
        depth = 1
        index = found.end()
        while depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[found.group(1)] = net_list(text[found.end():index - 1])
        position = index


# Read a flat structural netlist in the style of Yosys or OpenROAD
def parse_verilog(path):
    with open(path) as f:
        text = re.sub(r"\(\*.*?\*\)", " ", f.read(), flags=re.S)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    aliases = {}
    ports = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_list(left)[0]] = net_list(right)[0]
            continue
        found = PORT.match(statement)
        if found:
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = INSTANCE.match(statement)
        if not found:
            sys.exit(f"{path}: cannot read '{statement[:80]}'")
        cells[found.group(2)] = {"type": found.group(1), "pins": pin_connections(found.group(3))}
    return cells, aliases, ports


class Netlist(netlist_diff.Netlist):
    def __init__(self, path, functions, width):
        self.cells, self.aliases, self.ports = parse_verilog(path)
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                if pin in OUTPUT_PINS:
                    for bit, net in enumerate(reversed(nets)):
                        self.driver[net] = (name, pin, bit)
                else:
                    for net in nets:
                        self.readers[net].append(name)
        self.alias = {}
        self.memo = {}

    def signal(self, net):
        return self.value(self.aliases.get(net, net))

    # Values of every input bit of a cell but its clock
    def sink_values(self, name):
        values = {}
        for pin, nets in self.cells[name]["pins"].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for bit, net in enumerate(reversed(nets)):
                values[f"{pin}[{bit}]" if len(nets) > 1 else pin] = self.signal(net)
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco")
    parser.add_argument("patched")
    parser.add_argument("--library", required=True)
    parser.add_argument("--patterns", type=int, default=262144)
    args = parser.parse_args()

    functions = netlist_diff.read_functions(args.library)
    eco = Netlist(args.eco, functions, args.patterns)
    patched = Netlist(args.patched, functions, args.patterns)
    print(f"eco_verify: read {len(eco.cells)} and {len(patched.cells)} instances, "
          f"{args.patterns} random patterns", flush=True)

    # Pair the registers, the unnamed ones by the registers they feed
    eco_regs = eco.registers()
    patched_regs = patched.registers()
    only_eco = sorted(set(eco_regs) - set(patched_regs))
    only_patched = sorted(set(patched_regs) - set(eco_regs))
    for reg, match in sorted(netlist_diff.pair_unnamed(eco, patched, only_eco, only_patched).items()):
        print(f"  unnamed {reg} paired with {match}")
        patched.alias[reg] = match
        patched_regs[match] = patched_regs.pop(reg)
    unpaired = sorted(set(eco_regs) ^ set(patched_regs))

    # Pair clock gates and macros by name
    others = {}
    for name, cell in patched.cells.items():
        if patched.is_sequential(name) and not re.match(r"^(DFF|SDF)", cell["type"]):
            if name in eco.cells:
                others[name] = name
            else:
                unpaired.append(register_name(name))
    print(f"eco_verify: {len(patched_regs)} registers and {len(others)} clock gates and macros paired, "
          f"{len(unpaired)} unpaired", flush=True)
    for name in unpaired[:20]:
        print(f"  unpaired: {name}")

    # Compare every data input and output port
    mismatches = []
    compared = 0
    for reg in sorted(set(eco_regs) & set(patched_regs)):
        compared += 1
        if eco.signal(dict(eco.inputs(eco_regs[reg]))["D"]) != \
                patched.signal(dict(patched.inputs(patched_regs[reg]))["D"]):
            mismatches.append(f"{reg} D")
    for name in sorted(others):
        before = patched.sink_values(name)
        after = eco.sink_values(name)
        for pin, value in sorted(before.items()):
            compared += 1
            if after.get(pin) != value:
                mismatches.append(f"{register_name(name)} {pin}")
    for port, direction in sorted(patched.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        compared += 1
        if port not in eco.ports or eco.signal(port) != patched.signal(port):
            mismatches.append(f"output {port}")
    print(f"eco_verify: {compared} points compared, {len(mismatches)} differ")
    for line in mismatches[:20]:
        print(f"  differs: {line}")
    if unpaired or mismatches:
        print("eco_verify: FAIL")
        return 1
    print("eco_verify: PASS (no difference on random patterns; the sign-off equivalence check is the proof)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
