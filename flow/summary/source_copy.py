#!/usr/bin/env python3
"""Copy of the sources with the ECO's patches applied, and design files that point into it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ("rtl", "model", "tb")
DESIGN_FILES = ["design.json"] + sorted(str(path) for path in Path("designs").glob("*.json"))


def moved(path, out):
    return f"{out}/{path}" if path.split("/")[0] in TREES else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    work = out.with_name(out.name + ".new")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(tree, work / tree)

    # Every hunk must apply exactly, or the copy is not the change that was reviewed.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(work), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"source_copy: {patch} does not apply")

    # The run lists and time limits stay those of the design files; only the source paths move.
    for name in DESIGN_FILES:
        design = json.loads(Path(name).read_text())
        design["files"] = [moved(path, args.out) for path in design["files"]]
        if design.get("bench"):
            design["bench"]["files"] = [moved(path, args.out) for path in design["bench"]["files"]]
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    work.rename(out)
    print(f"source_copy: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
