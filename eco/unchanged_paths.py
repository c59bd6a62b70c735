#!/usr/bin/env python3
# Unchanged path slacks before and after an ECO
import argparse
import sys


def read_paths(path):
    paths = {}
    with open(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "check" or len(fields) < 7:
                continue
            check, rank, start, end, edge, slack, note = fields[:7]
            try:
                float(slack)
            except ValueError:
                if slack != "untimed":
                    sys.exit(f"unchanged_paths: FAIL ({path}: slack '{slack}' of {start} -> {end} is no number)")
            paths[(check, start, end, edge)] = {"slack": slack, "note": note}
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, default=0.1)
    args = parser.parse_args()

    before = read_paths(args.before)
    after = read_paths(args.after)
    if not before:
        print(f"unchanged_paths: FAIL ({args.before} lists no path)")
        return 1

    # Compare each path of the earlier run
    rows = []
    off = untimed = rerouted = crossing = 0
    worst = 0.0
    for key in before:
        check, start, end, edge = key
        old = float(before[key]["slack"])
        record = after.get(key)
        if record is None or record["slack"] == "untimed":
            untimed += 1
            rows.append((check, start, end, f"{old:.2f}", "untimed", "", "FAIL: not timed after"))
            continue
        new = float(record["slack"])
        difference = new - old
        worst = max(worst, abs(difference))
        note = record["note"]
        rerouted += "new route" in note
        crossing += "through" in note
        if abs(difference) > args.limit_ps + 1e-9:
            off += 1
            note = f"FAIL: {note}"
        rows.append((check, start, end, f"{old:.2f}", f"{new:.2f}", f"{difference:+.2f}", note))
    extra = sorted(set(after) - set(before))

    # Print the table
    header = ("check", "startpoint", "endpoint", "before", "after", "difference", "note")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(6)]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2])]
        cells += [row[i].rjust(widths[i]) for i in range(3, 6)]
        print("  ".join(cells + [row[6]]).rstrip())
    for check, start, end, edge in extra:
        print(f"FAIL: {check} {start} -> {end} ({edge}) is in {args.after} only")

    # Sum up
    failed = off + untimed + len(extra)
    figures = (f"{len(rows)} paths, worst difference {worst:.2f} ps against {args.limit_ps:g} ps, "
               f"{rerouted} on a new route, {crossing} through changed logic")
    if failed:
        print(f"unchanged_paths: FAIL ({off} off by more than {args.limit_ps:g} ps, {untimed} untimed, "
              f"{len(extra)} unmatched; {figures})")
        return 1
    print(f"unchanged_paths: PASS ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
