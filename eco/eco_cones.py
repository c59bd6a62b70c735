#!/usr/bin/env python3
# Changed register cones of an ECO
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402
from netlist_diff import OUTPUT_PINS, Netlist, base_type  # noqa: E402


def plain(name):
    return name.lstrip("\\")


def pair_registers(old, new):
    old_regs = old.registers()
    new_regs = new.registers()
    only_old = sorted(set(old_regs) - set(new_regs))
    only_new = sorted(set(new_regs) - set(old_regs))
    for reg, match in sorted(netlist_diff.pair_unnamed(old, new, only_old, only_new).items()):
        print(f"eco_cones: unnamed {reg} paired with {match}")
        new.alias[reg] = match
        new_regs[match] = new_regs.pop(reg)
    only_old = sorted(set(old_regs) - set(new_regs))
    only_new = sorted(set(new_regs) - set(old_regs))
    return old_regs, new_regs, only_old, only_new


# Describe a cone leaf as the database will find it
def leaf_record(new, old_regs, net, leaf):
    if leaf in ("C0", "C1"):
        return {"kind": "constant", "value": int(leaf == "C1")}
    if leaf.startswith("PI:"):
        return {"kind": "port", "port": leaf[3:]}
    name, pin, bit = new.driver[net]
    if len(new.cells[name]["pins"][pin]) > 1:
        pin = f"{pin}[{bit}]"
    if leaf.startswith("R:"):
        register = leaf.split(":")[1]
        return {"kind": "cell", "instance": plain(old_regs[register]), "pin": pin}
    return {"kind": "cell", "instance": plain(name), "pin": pin}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("patched")
    parser.add_argument("--library", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--patterns", type=int, default=262144)
    args = parser.parse_args()

    functions = netlist_diff.read_functions(args.library)
    old = Netlist(args.original, functions, args.patterns)
    new = Netlist(args.patched, functions, args.patterns)
    print(f"eco_cones: read {len(old.cells)} and {len(new.cells)} instances, "
          f"{args.patterns} random patterns", flush=True)

    old_regs, new_regs, only_old, only_new = pair_registers(old, new)
    if only_old or only_new:
        for reg in only_old:
            print(f"  only in the original: {reg}")
        for reg in only_new:
            print(f"  only in the patched: {reg}")
        print("eco_cones: FAIL: registers are added or removed, which a cone copy cannot make")
        return 1

    # Find the registers whose next-state function changes
    changed = []
    for reg in sorted(set(old_regs) & set(new_regs)):
        before = netlist_diff.register_state(old, old_regs[reg])
        after = netlist_diff.register_state(new, new_regs[reg])
        if before == after:
            continue
        pins = sorted(p for p in set(before) | set(after) if before.get(p) != after.get(p))
        if pins != ["D"]:
            print(f"eco_cones: FAIL: {reg} changes on pins {pins}; only D can be patched")
            return 1
        changed.append(reg)
    print(f"eco_cones: {len(changed)} registers with a changed next-state function", flush=True)
    if not changed:
        print("eco_cones: FAIL: the patched netlist changes no register")
        return 1

    # Collect the patched cones and their leaves
    registers = []
    gates = set()
    roots = set()
    for reg in changed:
        data = dict(new.inputs(new_regs[reg]))["D"]
        cone = new.cone(data)
        gates |= cone
        roots.add(data)
        registers.append({"register": reg, "instance": plain(old_regs[reg]), "pin": "D",
                          "net": data, "cone": len(cone)})
        print(f"  {reg:32s} {len(cone):5d} gates")

    read = set(roots)
    for name in gates:
        read.update(net for _, net in new.inputs(name))
    leaves = {}
    for net in sorted(read):
        leaf = new.leaf(net)
        if leaf is not None:
            leaves[net] = leaf_record(new, old_regs, net, leaf)

    records = []
    for name in sorted(gates):
        cell = new.cells[name]
        outputs = {pin: nets[0] for pin, nets in cell["pins"].items()
                   if pin in OUTPUT_PINS and nets and nets[0] in read}
        records.append({"instance": plain(name), "cell": cell["type"],
                        "inputs": dict(new.inputs(name)), "outputs": outputs})

    kinds = {}
    for net, record in leaves.items():
        kind = record["kind"]
        if kind == "cell":
            kind = base_type(new.cells[new.driver[net][0]]["type"])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(records)} gates to copy, {len(leaves)} leaf nets "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")

    with open(args.output, "w") as f:
        json.dump({"original": os.path.abspath(args.original), "patched": os.path.abspath(args.patched),
                   "registers": registers, "gates": records, "leaves": leaves}, f, indent=1)
    print(f"eco_cones: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
