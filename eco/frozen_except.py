#!/usr/bin/env python3
"""Writes the ECO's removed cells into the [frozen] table of its sign-off
configuration.

The ECO stage lists in build/eco/pd/tage_eco.removed.txt every start cell
that is gone (the gates that the patched cones leave without loads, swept)
or stands elsewhere (a resized cell moved by legalisation). Sign-off's
frozen placement check counts each as a change, so each is listed under
`except`. This script replaces the `except = [...]` line of the [frozen]
table with that list, and fails if the table or the line is missing or if
the list is empty.

    python3 eco/frozen_except.py build/eco/pd/tage_eco.removed.txt signoff/tage_eco.toml
    python3 eco/frozen_except.py ... --check   (exit 1 if the file would change)
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("removed")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.removed) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    if not names:
        sys.exit(f"frozen_except: {args.removed} lists no cell")
    with open(args.config) as handle:
        text = handle.read()

    match = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not match:
        sys.exit(f"frozen_except: {args.config} has no [frozen] table")
    table = match.group(1)
    lines = [line for line in table.split("\n") if line.startswith("except = ")]
    if len(lines) != 1:
        sys.exit(f"frozen_except: the [frozen] table of {args.config} needs one 'except = ' line, "
                 f"not {len(lines)}")
    line = "except = " + json.dumps(names)
    new = text[:match.start(1)] + table.replace(lines[0], line) + text[match.end(1):]
    if args.check:
        if new != text:
            sys.exit(f"frozen_except: {args.config} does not list the {len(names)} removed cells "
                     f"of {args.removed}")
        print(f"frozen_except: {args.config} lists the {len(names)} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(new)
    print(f"frozen_except: {len(names)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
