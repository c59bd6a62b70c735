#!/usr/bin/env python3
"""Unchanged-wire check of an ECO"""

import argparse
import hashlib
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# Parse the NETS section of a DEF into pins and wiring per net
def read_nets(path):
    nets = {}
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^NETS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END NETS"):
                inside = False
                break
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                name, record = parse_net(" ".join(statement), path)
                if name in nets:
                    sys.exit(f"wire_check: {path}: net {name} is written twice")
                nets[name] = record
                statement = []
    if declared is None:
        sys.exit(f"wire_check: {path} has no NETS section")
    if inside or statement:
        sys.exit(f"wire_check: {path}: the NETS section ends early")
    if len(nets) != declared:
        sys.exit(f"wire_check: {path} declares {declared} nets and holds {len(nets)}")
    return nets


def parse_net(text, path):
    match = re.match(r"^-\s+(\S+)\s*(.*);$", text)
    if not match:
        sys.exit(f"wire_check: {path}: cannot read '{text[:80]}'")
    name = match.group(1).replace("\\", "")
    body = match.group(2)
    parts = re.split(r"\s\+\s*(?=[A-Z])", " " + body)
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])))
    wiring = []
    for part in parts[1:]:
        keyword = part.split()[0]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.extend(canonical_wiring(part[len(keyword):], keyword, path, name))
        elif keyword not in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP"):
            sys.exit(f"wire_check: {path}: net {name} has an unread attribute '{keyword}'")
    digest = hashlib.sha1("\n".join(sorted(wiring)).encode()).hexdigest() if wiring else ""
    return name, {"pins": pins, "wire": digest, "elements": len(wiring)}


# Spell out each wire element with its starred coordinates filled in
def canonical_wiring(text, keyword, path, name):
    elements = []
    for piece in re.split(r"\bNEW\b", text):
        piece = piece.strip()
        if not piece:
            continue
        tokens = piece.split()
        layer = tokens[0]
        rest = piece[len(layer):]
        points = []
        previous = None
        for match in POINT.finditer(rest):
            x, y, extension = match.groups()
            if x == "*" or y == "*":
                if previous is None:
                    sys.exit(f"wire_check: {path}: net {name} starts a wire with '*'")
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
            previous = (x, y)
            points.append(f"{x},{y}" + (f",{extension}" if extension else ""))
        tail = POINT.sub(" ", rest)
        tail = " ".join(tail.split())
        elements.append(f"{keyword} {layer} {' '.join(points)} {tail}".strip())
    return elements


def read_names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Compare each net's wires before and after an ECO")
    parser.add_argument("original", help="DEF of the original routed block")
    parser.add_argument("eco", help="DEF of the ECO's routed block")
    parser.add_argument("--touched", required=True, help="nets that the ECO touched, one a line")
    parser.add_argument("--released", help="untouched nets whose wires the route destroyed to clear "
                        "router markers, one a line; counted apart")
    parser.add_argument("--report", help="list of nets by class")
    args = parser.parse_args()

    print(f"wire_check: reading {args.original}")
    before = read_nets(args.original)
    print(f"wire_check: reading {args.eco}")
    after = read_nets(args.eco)
    touched = read_names(args.touched)
    released = read_names(args.released) - touched if args.released else set()

    classes = {"rerouted": [], "kept": [], "touched_kept": [], "new": [], "removed": [],
               "released_rerouted": [], "released_kept": [],
               "untouched_changed": [], "untouched_new": [], "untouched_removed": [],
               "pins_changed_untouched": []}
    for name in sorted(set(before) | set(after)):
        is_touched = name in touched
        if name in released and name in before and name in after:
            if before[name]["pins"] != after[name]["pins"]:
                classes["pins_changed_untouched"].append(name)
            same = before[name]["wire"] == after[name]["wire"]
            classes["released_kept" if same else "released_rerouted"].append(name)
            continue
        if name not in before:
            classes["new" if is_touched else "untouched_new"].append(name)
            continue
        if name not in after:
            classes["removed" if is_touched else "untouched_removed"].append(name)
            continue
        same_wire = before[name]["wire"] == after[name]["wire"]
        if not is_touched and before[name]["pins"] != after[name]["pins"]:
            classes["pins_changed_untouched"].append(name)
        if same_wire:
            classes["touched_kept" if is_touched else "kept"].append(name)
        elif is_touched:
            classes["rerouted"].append(name)
        else:
            classes["untouched_changed"].append(name)

    unknown = (touched | released) - set(before) - set(after)
    print(f"wire_check: {len(before)} nets before, {len(after)} after, {len(touched)} touched, "
          f"{len(released)} released")
    for key, names in classes.items():
        print(f"wire_check: {key:24s} {len(names)}")
    if args.report:
        with open(args.report, "w") as handle:
            for key, names in classes.items():
                for name in names:
                    handle.write(f"{key} {name}\n")
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} touched or released nets are in neither DEF, such as {sorted(unknown)[0]}")
    lost = [name for name in released if name in before and name not in after]
    if lost:
        failures.append(f"{len(lost)} released nets are gone, such as {sorted(lost)[0]}")
    for key in ("untouched_changed", "untouched_new", "untouched_removed", "pins_changed_untouched"):
        if classes[key]:
            failures.append(f"{len(classes[key])} {key.replace('_', ' ')} nets, such as {classes[key][0]}")
    if failures:
        for failure in failures:
            print(f"wire_check: FAIL {failure}")
        return 1
    if released:
        print(f"wire_check: PASS every untouched net keeps its wires but the {len(released)} released")
    else:
        print("wire_check: PASS every untouched net keeps its wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
