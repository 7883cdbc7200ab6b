#!/usr/bin/env python3
"""The ECO's netlist patch as a Tcl dict, which the layout scripts source (they have no JSON reader)."""

import json
import sys


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(int(value)) if isinstance(value, bool) else str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"patch_tcl: {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patch_tcl.py PATCH.json PATCH.tcl")
    with open(sys.argv[1]) as source:
        patch = json.load(source)
    with open(sys.argv[2], "w") as target:
        target.write(f"# Written by flow/summary/patch_tcl.py from {sys.argv[1]}\n")
        target.write(f"set patch {tcl(patch)}\n")


if __name__ == "__main__":
    main()
