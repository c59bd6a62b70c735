#!/usr/bin/env python3
# Netlist comparison for an ECO
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = {"TIEHI": "C1", "TIELO": "C0"}
NET = re.compile(r"\\\S+(?:\s\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+")


def base_type(cell):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    return re.sub(r"x(p\d+|\d+(p\d+)?)$", "", name)


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def net_list(expression):
    return [n.replace(" ", "") for n in NET.findall(expression)]


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith("  (*") or not line.strip():
                continue
            head = re.match(r"^  ([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*)\s*\($", line.rstrip())
            if head and head.group(1) not in ("wire", "input", "output", "assign"):
                current = {"type": head.group(1), "pins": {}}
                cells[head.group(2)] = current
                continue
            pin = re.match(r"^    \.(\w+)\((.*)\),?$", line.rstrip())
            if current is not None and pin:
                current["pins"][pin.group(1)] = net_list(pin.group(2))
                continue
            if line.startswith("  );"):
                current = None
            elif line.startswith("  assign"):
                sys.exit(f"{path}: assign statements are not handled")
    return cells


def read_functions(library_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(library_dir, "*_SS_*.lib*"))):
        if "SEQ" in path or "SRAM" in path or "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as f:
            for line in f:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    functions[(cell, pin)] = (names, eval("lambda " + ",".join(names) + ": " + text))
    if not functions:
        sys.exit(f"no cell functions found in {library_dir}")
    return functions


class Netlist:
    def __init__(self, path, functions, width):
        self.cells = read_netlist(path)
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

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, nets[0]) for pin, nets in sorted(cell["pins"].items())
                if pin not in OUTPUT_PINS and len(nets) == 1]

    def leaf(self, net):
        if re.match(r"^\d+'", net):
            return "C" + ("1" if net.endswith("1") else "0")
        if net not in self.driver:
            return "PI:" + net
        name, pin, bit = self.driver[net]
        kind = base_type(self.cells[name]["type"])
        if kind in TIE:
            return TIE[kind]
        if self.is_sequential(name):
            register = register_name(name)
            return f"R:{self.alias.get(register, register)}:{pin}:{bit}"
        return None

    def leaf_value(self, key):
        if key == "C0":
            return 0
        if key == "C1":
            return self.mask
        return random.Random(key).getrandbits(self.width)

    # Simulate a net on random leaf values
    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin, _ = self.driver[top]
            pins = dict(self.inputs(name))
            pending = [n for n in pins.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell_type = self.cells[name]["type"]
            if (cell_type, pin) not in self.functions:
                sys.exit(f"no function for {cell_type} pin {pin}")
            names, function = self.functions[(cell_type, pin)]
            self.memo[top] = function(*(self.memo[pins[n]] for n in names)) & self.mask
            stack.pop()
        return self.memo[net]

    def output(self, name):
        for pin, nets in self.cells[name]["pins"].items():
            if pin in OUTPUT_PINS and nets:
                return nets[0]
        return None

    def logic_cells(self):
        return [n for n in self.cells
                if not self.is_sequential(n) and base_type(self.cells[n]["type"]) not in TIE]

    def registers(self):
        return {register_name(n): n for n in self.cells
                if re.match(r"^(DFF|SDF)", self.cells[n]["type"])}

    def cone(self, net):
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if self.leaf(top) is not None:
                continue
            name = self.driver[top][0]
            if name in seen:
                continue
            seen.add(name)
            stack.extend(n for _, n in self.inputs(name))
        return seen

    def downstream(self, name):
        found = set()
        seen = set()
        stack = [self.output(name)]
        while stack:
            net = stack.pop()
            for reader in self.readers.get(net, []):
                if reader in seen:
                    continue
                seen.add(reader)
                if self.is_sequential(reader):
                    found.add(register_name(reader))
                elif self.output(reader):
                    stack.append(self.output(reader))
        return found


def register_state(netlist, instance):
    return {pin: netlist.value(net) for pin, net in netlist.inputs(instance)}


def pair_unnamed(old, new, only_old, only_new):
    pairs = {}
    for reg in only_new:
        reach = new.downstream(new.registers()[reg])
        best = None
        for candidate in only_old:
            if candidate in pairs.values():
                continue
            other = old.downstream(old.registers()[candidate])
            score = len(reach & other) / max(1, len(reach | other))
            if best is None or score > best[0]:
                best = (score, candidate)
        if best and best[0] > 0.5:
            pairs[reg] = best[1]
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("patched")
    parser.add_argument("--library", required=True)
    parser.add_argument("--database-instances", type=int, required=True)
    parser.add_argument("--limit-percent", type=float, default=3.0)
    parser.add_argument("--patterns", type=int, default=262144)
    parser.add_argument("--expect", default="u_engine.u5_allocate[")
    args = parser.parse_args()

    functions = read_functions(args.library)
    print(f"netlist_diff: {len(functions)} cell functions, {args.patterns} random patterns", flush=True)
    old = Netlist(args.original, functions, args.patterns)
    new = Netlist(args.patched, functions, args.patterns)
    print(f"netlist_diff: read {len(old.cells)} and {len(new.cells)} instances", flush=True)

    # Pair registers by name, then unnamed ones by the registers they feed
    old_regs = old.registers()
    new_regs = new.registers()
    only_old = sorted(set(old_regs) - set(new_regs))
    only_new = sorted(set(new_regs) - set(old_regs))
    pairs = pair_unnamed(old, new, only_old, only_new)
    for reg, match in sorted(pairs.items()):
        print(f"  unnamed {reg} paired with {match}")
        new.alias[reg] = match
        new_regs[match] = new_regs.pop(reg)
    only_old = sorted(set(old_regs) - set(new_regs))
    only_new = sorted(set(new_regs) - set(old_regs))
    print(f"registers: {len(old_regs)} original, {len(new_regs)} patched, "
          f"{len(only_old)} unpaired in original, {len(only_new)} unpaired in patched")
    for reg in only_old:
        print(f"  unpaired in original: {reg}")
    for reg in only_new:
        print(f"  unpaired in patched: {reg}")

    # Compare the next-state function of every paired register
    changed = [reg for reg in sorted(set(old_regs) & set(new_regs))
               if register_state(old, old_regs[reg]) != register_state(new, new_regs[reg])]
    print(f"registers whose next-state logic changes: {len(changed)}")
    old_cone = set()
    new_cone = set()
    print(f"  {'register':32s} {'cone before':>11s} {'cone after':>10s}")
    for reg in changed:
        before = set()
        after = set()
        for _, net in old.inputs(old_regs[reg]):
            before |= old.cone(net)
        for _, net in new.inputs(new_regs[reg]):
            after |= new.cone(net)
        old_cone |= before
        new_cone |= after
        print(f"  {reg:32s} {len(before):11d} {len(after):10d}")
    print(f"  {'union':32s} {len(old_cone):11d} {len(new_cone):10d}")

    # Index every net of each netlist by its simulated function
    old_nets = collections.defaultdict(set)
    new_nets = set()
    for net in list(old.driver) + list(old.readers):
        old_nets[old.value(net)]
    for name in old.logic_cells():
        old_nets[old.value(old.output(name))].add(old.cells[name]["type"])
    for net in list(new.driver) + list(new.readers):
        new_nets.add(new.value(net))

    # Classify the cells of the patched cones against the original nets
    added = resized = reused = 0
    for name in new_cone:
        function = new.value(new.output(name))
        cell_type = new.cells[name]["type"]
        if function not in old_nets:
            added += 1
        elif old_nets[function] and cell_type not in old_nets[function] and \
                base_type(cell_type) in {base_type(t) for t in old_nets[function]}:
            resized += 1
        else:
            reused += 1
    removed = sum(1 for name in old_cone if old.value(old.output(name)) not in new_nets)

    # Count differences outside the cones, which an ECO would not make
    elsewhere = sum(1 for name in new.logic_cells()
                    if name not in new_cone and new.value(new.output(name)) not in old_nets)
    print(f"cells: {len(old.logic_cells())} original, {len(new.logic_cells())} patched "
          "(logic only, flops, clock gates, ties and SRAMs left out)")
    print(f"patched cones: {added} added, {resized} resized, {reused} reused as they are")
    print(f"original cones: {removed} removed")
    print(f"outside the cones: {elsewhere} patched cells with no counterpart in the original")

    eco = added + resized
    limit = args.limit_percent / 100.0 * args.database_instances
    share = 100.0 * eco / args.database_instances
    print(f"ECO estimate: {added} added + {resized} resized = {eco} instances, "
          f"{share:.2f}% of {args.database_instances} placed instances "
          f"(limit {args.limit_percent:g}%, {limit:.0f} instances), {removed} removed")
    print(f"bound with the patched cones rebuilt whole: {len(new_cone)} added, "
          f"{100.0 * len(new_cone) / args.database_instances:.2f}%, {len(old_cone)} removed")
    unexpected = [r for r in changed if not r.startswith(args.expect)]
    for reg in unexpected[:20]:
        print(f"  unexpected change: {reg}")
    if only_old or only_new or unexpected:
        print(f"ECO scope: FAIL (registers other than {args.expect}...] change)")
        return 1
    print(f"ECO scope: PASS (only {args.expect}...] change)")
    if eco > limit:
        print("ECO size: FAIL (over the limit)")
        return 1
    print("ECO size: PASS (within the limit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
