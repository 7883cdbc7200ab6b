#!/usr/bin/env python3
"""Sign-off configurations of release 1.3, written from release 1.2's with the ECO's files and its [frozen] table."""

import sys
from pathlib import Path

GRADES = {"": "build", "_1500": "build/1500"}
HEADER = ("# Written by flow/summary/signoff_configs.py from signoff/{base}.toml; edit that script, not this file.\n"
          "# Release 1.3, the link summary registers: the same limits as release 1.2, the ECO's sources and\n"
          "# layout, and the frozen check against release 1.2's start as this checkout rebuilds it.\n")

FAULTS = [
    ("sync_bit_stuck", "a SYNC summary bit stuck at 1"),
    ("groups_exchanged", "two groups' summary bits exchanged"),
    ("loss_count_ored", "the last group's loss count ORed into the summary"),
    ("write_accepted", "a write to a summary register answered without error"),
]


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"signoff_configs: {name}: expected one line with {old!r}")
    return text.replace(old, new)


def top(base, build, suffix):
    text = Path(f"signoff/{base}.toml").read_text()
    text = text[text.index("\n") + 1:]
    name = f"sunangel_fe_summary{suffix}"
    design = "design.json" if not suffix else f"designs/sunangel_fe{suffix}.json"
    text = replace_once(text, f'design = "{design}"', f'design = "build/summary/src/{design}"', name)
    text = replace_once(text, f'synth = "{build}/sunangel_fe/synth/sunangel_fe.v"',
                        f'synth = "{build}/summary/synth/sunangel_fe.v"', name)
    text = replace_once(text, f'def = "{build}/sunangel_fe/final.def"', f'def = "{build}/summary/final.def"', name)
    text = replace_once(text, f'gds = "{build}/sunangel_fe/results/asap7/sunangel_fe/base/6_final.gds"',
                        f'gds = "{build}/sunangel_fe/results/asap7/sunangel_fe/summary/6_final.gds"', name)
    group_lib = f'lib = {{ slow = "{build}/link_group/views/link_group_slow.lib"'
    report = f'report = "build/signoff/link_group{suffix}/report.json"\n'
    if report in text:
        text = replace_once(text, report, f'report = "build/signoff/link_group_summary{suffix}/report.json"\n', name)
    else:
        line = next(line for line in text.splitlines(keepends=True) if line.startswith(group_lib))
        text = replace_once(text, line, line + f'report = "build/signoff/link_group_summary{suffix}/report.json"\n', name)
    text += f"""
# The ECO keeps the top's ports, cells and their places, clock tree, pins and outline. The start is the routed
# top before fill, so fill may differ and new cells take free sites.
[frozen]
start = "{build}/summary/start/sunangel_fe_routed.def"
keep = ["ports", "placement", "clock_tree", "pins", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
"""
    for fault, says in FAULTS:
        text += f"""
# Planted in the new decode: {says}
[[fault]]
patch = "tests/cases/summary_faults/{fault}.patch"
fails = "bench"
"""
    return name, HEADER.format(base=base) + text


def partition(base, build, suffix):
    text = Path(f"signoff/{base}.toml").read_text()
    text = text[text.index("\n") + 1:]
    name = f"link_group_summary{suffix}"
    design = f"designs/link_group{suffix}.json"
    text = replace_once(text, f'design = "{design}"', f'design = "build/summary/src/{design}"', name)
    text += f"""
# The partition is release 1.2's layout, unchanged: its netlist, cells, wires and fill.
[frozen]
start = "{build}/summary/start/link_group.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
"""
    return name, HEADER.format(base=base) + text


def main():
    written = []
    for suffix, build in GRADES.items():
        for maker, base in ((top, f"sunangel_fe{suffix}"), (partition, f"link_group{suffix}")):
            name, text = maker(base, build, suffix)
            path = Path(f"signoff/{name}.toml")
            if path.exists() and path.read_text() == text:
                continue
            path.write_text(text)
            written.append(str(path))
    print(f"signoff_configs: {len(written)} written" + (": " + " ".join(written) if written else ""))


if __name__ == "__main__":
    main()
