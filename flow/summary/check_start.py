#!/usr/bin/env python3
"""Start of the summary-register ECO: release 1.2's layouts as the release commit builds them, by hash."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def body_hash(path):
    # The writers put their version on the first lines, so only the body counts.
    lines = Path(path).read_bytes().splitlines(keepends=True)
    while lines and (lines[0].startswith(b"#") or lines[0].startswith(b"//")):
        lines.pop(0)
    if not lines:
        sys.exit(f"check_start: {path} is empty")
    return hashlib.sha256(b"".join(lines)).hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--hashes", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="sources and scripts that build the start")
    parser.add_argument("--write", action="store_true", help="write the hash file from this build")
    parser.add_argument("--labels", default="", help="check only the files whose label starts with this")
    parser.add_argument("--files", nargs="+", required=True, help="LABEL=PATH of each database file")
    args = parser.parse_args()

    # The start is release 1.2 only if its inputs are the release commit's.
    if git("rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}").returncode != 0:
        sys.exit(f"check_start: release commit {args.commit} is not in this checkout, so the start can't be "
                 "shown to be release 1.2")
    changed = git("diff", "--name-only", args.commit, "--", *args.inputs)
    if changed.returncode != 0:
        sys.exit(f"check_start: git diff failed: {changed.stderr.strip()}")
    if changed.stdout.strip():
        sys.exit("check_start: inputs of the start differ from release commit "
                 f"{args.commit}:\n{changed.stdout}")

    measured = {}
    for entry in args.files:
        label, _, path = entry.partition("=")
        if not label.startswith(args.labels):
            continue
        if not path or not Path(path).is_file():
            sys.exit(f"check_start: {label}: no file {path}")
        measured[label] = body_hash(path)

    if args.write and args.labels:
        sys.exit("check_start: --write takes every file")
    if args.write:
        text = "".join(f"{digest}  {label}\n" for label, digest in measured.items())
        Path(args.hashes).write_text(text)
        print(f"check_start: wrote {len(measured)} hashes to {args.hashes}")
        return

    committed = {}
    for line in Path(args.hashes).read_text().splitlines():
        if line.strip():
            digest, label = line.split()
            if label.startswith(args.labels):
                committed[label] = digest
    if set(committed) != set(measured):
        sys.exit(f"check_start: {args.hashes} lists {sorted(committed)}, the build gives {sorted(measured)}")
    wrong = [label for label in measured if measured[label] != committed[label]]
    for label in measured:
        print(f"{label}: {measured[label]} {'differs' if label in wrong else 'matches'}")
    if wrong:
        sys.exit(f"check_start: {len(wrong)} of {len(measured)} start files differ from release 1.2: "
                 f"{' '.join(wrong)}; the ECO stops here")
    print(f"check_start: all {len(measured)} start files match release 1.2 (commit {args.commit})")


if __name__ == "__main__":
    main()
