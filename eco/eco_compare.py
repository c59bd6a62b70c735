#!/usr/bin/env python3
# ECO layout against the original
import argparse
import collections
import sys

# Master types that are not counted as standard cells
UNCOUNTED = {"BLOCK", "CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


def read_summary(path):
    summary = {"outline": [], "pins": [], "insts": {}}
    with open(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("die", "core"):
                summary["outline"].append(tuple(fields))
            elif fields[0] == "pin":
                summary["pins"].append(tuple(fields[1:]))
            elif fields[0] == "inst":
                name, master, kind, status, x, y, orient = fields[1:]
                summary["insts"][name] = (master, kind, status, int(x), int(y), orient)
    if not summary["outline"] or not summary["insts"]:
        sys.exit(f"eco_compare: {path} holds no layout summary")
    return summary


def counted(record):
    master, kind, status = record[:3]
    return kind not in UNCOUNTED and not kind.startswith("ENDCAP") and status in PLACED


# Order the signal pins along each edge of the die
def pin_order(summary):
    die = [int(v) for v in summary["outline"][0][1:]]
    x_min, y_min, x_max, y_max = die
    edges = collections.defaultdict(list)
    for name, direction, layer, *box in summary["pins"]:
        left, bottom, right, top = (int(v) for v in box[:4])
        if top == y_max:
            edges["north"].append(((left + right) / 2, name))
        elif bottom == y_min:
            edges["south"].append(((left + right) / 2, name))
        elif left == x_min:
            edges["west"].append((-(bottom + top) / 2, name))
        elif right == x_max:
            edges["east"].append((-(bottom + top) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def report(label, differences):
    if differences:
        print(f"{label}: FAIL ({len(differences)} differences)")
        for line in differences[:10]:
            print(f"  {line}")
        return 1
    print(f"{label}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("eco")
    parser.add_argument("--limit-percent", type=float, default=3.0)
    args = parser.parse_args()

    base = read_summary(args.original)
    eco = read_summary(args.eco)
    failures = 0

    # Compare outline, pins and macros
    outline = [f"{a} against {b}" for a, b in zip(base["outline"], eco["outline"]) if a != b]
    failures += report("outline", outline)
    before = collections.Counter(base["pins"])
    after = collections.Counter(eco["pins"])
    pins = [f"only in the original: {' '.join(p)}" for p in before - after]
    pins += [f"only in the ECO: {' '.join(p)}" for p in after - before]
    failures += report(f"pins ({len(base['pins'])} shapes)", pins)
    order_before = pin_order(base)
    order_after = pin_order(eco)
    order = [f"{edge} edge differs" for edge in sorted(set(order_before) | set(order_after))
             if order_before.get(edge) != order_after.get(edge)]
    sides = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(order_before.items()))
    failures += report(f"pin order ({sides})", order)
    macros = []
    for name, record in sorted(base["insts"].items()):
        if record[1] != "BLOCK":
            continue
        other = eco["insts"].get(name)
        if other != record:
            macros.append(f"{name}: {' '.join(map(str, record))} against {other and ' '.join(map(str, other))}")
    for name, record in eco["insts"].items():
        if record[1] == "BLOCK" and name not in base["insts"]:
            macros.append(f"{name}: only in the ECO")
    count = sum(1 for record in base["insts"].values() if record[1] == "BLOCK")
    failures += report(f"macro placement ({count} macros)", macros)

    # Count the changed standard cells
    old = {name: record for name, record in base["insts"].items() if counted(record)}
    new = {name: record for name, record in eco["insts"].items() if counted(record)}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = set(old) & set(new)
    resized = sorted(name for name in kept if old[name][0] != new[name][0])
    moved = sorted(name for name in kept if old[name][0] == new[name][0] and old[name][3:5] != new[name][3:5])
    changed = len(added) + len(resized) + len(removed)
    share = 100.0 * changed / len(old)
    print(f"standard cells: {len(old)} original, {len(new)} ECO")
    print(f"  added    {len(added):6d}")
    print(f"  resized  {len(resized):6d}")
    print(f"  removed  {len(removed):6d}")
    print(f"  moved    {len(moved):6d} (unchanged master, not counted)")
    prefixes = collections.Counter(name.rstrip("0123456789") for name in added)
    print("  added by name: " + ", ".join(f"{n} {p}*" for p, n in prefixes.most_common(8)))
    size = "PASS" if share <= args.limit_percent else "FAIL"
    print(f"ECO size: {size} ({changed} changed of {len(old)}, {share:.2f}% against {args.limit_percent:g}%)")
    if size == "FAIL":
        failures += 1
    print("eco_compare: " + ("PASS" if failures == 0 else f"FAIL ({failures} checks)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
