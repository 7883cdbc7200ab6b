#!/usr/bin/env python3
"""Run-time cell library for gate-level simulation, built from the kit's RVT models."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--own", action="append", default=[],
                        help="cell whose model the project supplies, such as ICGx1")
    args = parser.parse_args()

    # empty.v holds the tap, fill and decap cells that a placed netlist still lists
    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources or not (args.model_dir / "empty.v").exists():
        sys.exit(f"cell_models: no RVT models in {args.model_dir}")
    sources.append(args.model_dir / "empty.v")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        # Every file repeats the same primitives, so each is kept once.
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    for cell in args.own:
        if cell not in modules:
            sys.exit(f"cell_models: the kit has no {cell} to replace")
        del modules[cell]

    # The kit ships RVT models only. LVT and SLVT cells have the same function and pins.
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavor in FLAVORS:
        for cell, body in sorted(modules.items()):
            lines.append(body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavor}", 1))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVORS)} flavors, "
          f"{len(primitives)} primitives, from {len(sources)} files")


if __name__ == "__main__":
    main()
