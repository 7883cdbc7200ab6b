#!/usr/bin/env python3
"""Share of SLVT cells in netlists, by the threshold suffix of each cell name."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap carry no logic and are left out of the count. Macros and black boxes are listed as not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(modules, name, cache):
    """Standard cells of one module by flavor, partitions included as often as they are placed."""
    if name in cache:
        return cache[name]
    flavors = collections.Counter()
    for master, _, _ in modules[name].instances:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[match.group(1)] += 1
        elif master in modules and modules[master].instances:
            flavors.update(count(modules, master, cache))
        else:
            flavors["other"] += 1
    cache[name] = flavors
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+",
                        help="LABEL=FILE[,FILE...]: a level's netlist, then those of the partitions that it places")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    rows = []
    for entry in args.netlists:
        label, _, paths = entry.rpartition("=")
        paths = paths.split(",")
        modules = netlist.read(paths[0])
        top = next(iter(modules))
        for path in paths[1:]:
            for name, module in netlist.read(path).items():
                # A black-box stub of a partition must not hide its netlist.
                if name not in modules or module.instances:
                    modules[name] = module
        rows.append((label or paths[0], modules, top))

    failed = False
    print(f"{'netlist':36} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7} {'not counted':>12}")
    for label, modules, top in rows:
        flavors = count(modules, top, {})
        total = flavors["L"] + flavors["R"] + flavors["SL"]
        if total == 0:
            print(f"slvt_share: {label} holds no standard cell")
            failed = True
            continue
        share = 100.0 * flavors["SL"] / total
        verdict = "" if share <= args.limit else f"  over {args.limit:g}%"
        failed |= share > args.limit
        print(f"{label:36} {total:8d} {flavors['L']:8d} {flavors['R']:8d} {flavors['SL']:8d} {share:7.2f} "
              f"{flavors['other']:12d}{verdict}")
    if failed:
        print("slvt_share: FAIL")
        sys.exit(1)
    print(f"slvt_share: PASS, every netlist at most {args.limit:g}% SLVT")


if __name__ == "__main__":
    main()
