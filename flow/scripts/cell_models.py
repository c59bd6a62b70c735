#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VTS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^primitive\b.*?^endprimitive\s*\n`endif", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule\b)", re.S | re.M)
DELAYED_DECL = re.compile(r"^(\s*)wire\s+(delayed_[^;]*);\s*$", re.M)
OUTPUT_BUF = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def ports_of(module):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)
    if not header:
        return set()
    return {name.strip() for name in header.group(1).split(",")}


def adapt(module, base, clock_to_q):
    # Drive the delayed nets from their pins, since the timing section whose
    # checks normally drive them is removed.
    module = TIMING.sub("", module)
    ports = ports_of(module)

    def drive(match):
        indent, names = match.groups()
        lines = [match.group(0)]
        for name in (n.strip() for n in names.split(",")):
            pin = name[len("delayed_"):]
            if pin in ports:
                lines.append(f"{indent}assign {name} = {pin};")
        return "\n".join(lines)

    module = DELAYED_DECL.sub(drive, module)

    # Delay flop and latch outputs (never a clock gate's) so that a clock
    # arriving a few zero-delay gates later still samples the old data.
    if not base.startswith("ICG") and "altos_" in module:
        module = OUTPUT_BUF.sub(lambda m: f"{m.group(1)}buf #({clock_to_q}) ({m.group(2)}, {m.group(3)});", module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--clock-to-q", default="0.01", help="ns")
    parser.add_argument("--netlist", type=pathlib.Path, action="append", default=[],
                        help="fail when this netlist uses a cell without a model")
    args = parser.parse_args()

    primitives = []
    modules = {}
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell models: missing {path}")
        text = path.read_text()
        primitives += PRIMITIVE.findall(text)
        for match in MODULE.finditer(text):
            base = match.group(1)
            modules[base] = adapt(match.group(0), base, args.clock_to_q)

    if not modules:
        sys.exit(f"cell models: no modules found under {args.kit}")

    # Write one copy of each cell per threshold voltage
    out = ["`timescale 1ns/10ps", ""]
    out += primitives
    names = set()
    for base, module in sorted(modules.items()):
        for vt in VTS:
            name = f"{base}_ASAP7_75t_{vt}"
            names.add(name)
            out.append("`celldefine")
            out.append(module.replace(f"{base}_ASAP7_75t_R", name, 1))
            out.append("`endcelldefine")
            out.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print(f"cell models: {len(modules)} cells in {len(VTS)} threshold voltages, {len(primitives)} primitives, to {args.out}")

    # Check the netlists' cells
    missing = set()
    for netlist in args.netlist:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
        missing |= used - names
        print(f"cell models: {netlist} uses {len(used)} kinds of cell")
    if missing:
        sys.exit(f"cell models: no model for {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
