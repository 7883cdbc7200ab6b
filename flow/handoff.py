#!/usr/bin/env python3
"""Hand-off checks: the handed-over layout against sign-off's record, and the SRAM power table of the grid."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# Function of each SRAM in the block, for the power table
MACRO_USES = {
    "fakeregfile_128x64": "deskew FIFO",
    "fakeram7_256x32": "slot table",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_body_sha256(path):
    """Hash of a DEF without its leading comment lines, which name the writing program's session."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        line = stream.readline()
        while line.startswith(b"#"):
            line = stream.readline()
        digest.update(line)
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into.setdefault(key, value)


def read_config(path, root):
    """A sign-off configuration together with the files that it includes."""
    config = tomllib.loads(path.read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, read_config(root / name, root))
    return config


def pair(text):
    source, _, copy = text.partition("=")
    if not source or not copy:
        raise argparse.ArgumentTypeError(f"'{text}' is not SOURCE=COPY")
    return Path(source), Path(copy)


# Paths are compared as written, since the build folder may be a link to another disk.
def project_path(path, root):
    return os.path.relpath(os.path.abspath(path), os.path.abspath(root))


def judged(arguments):
    """The hand-off's layouts and the build's files that sign-off read must be the ones it judged."""
    root = arguments.root
    problems = []
    report_path = arguments.report
    if not report_path.is_file():
        print(f"handoff: no sign-off record, {report_path} is missing")
        return 1
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    config = read_config(arguments.config, root)

    lines = [f"Sign-off record {report_path}, sha256 {file_sha256(report_path)}",
             f"Verdict {report.get('verdict', 'none')}", ""]

    for key, name in sorted(config.get("files", {}).items()):
        if name not in inputs:
            problems.append(f"sign-off did not read {name}, which [files] names as {key}")

    # Files of the build that sign-off read
    lines.append("Build files as sign-off read them")
    build = arguments.build.rstrip("/") + "/"
    for name, digest in sorted(inputs.items()):
        if not name.startswith(build):
            continue
        path = root / name
        if not path.is_file():
            problems.append(f"{name} of the sign-off run is missing")
            continue
        if file_sha256(path) != digest:
            problems.append(f"{name} has changed since the sign-off run")
            continue
        lines.append(f"  {digest}  {name}")
    lines.append("")

    # Handed-over copies, and the DEF written from the handed-over database
    lines.append("Hand-off files taken from them")
    for source, copy in arguments.copy:
        name = project_path(source, root)
        if name not in inputs:
            problems.append(f"{copy.name}: sign-off did not read its source {name}")
        elif not copy.is_file() or file_sha256(copy) != inputs[name]:
            problems.append(f"{copy.name} is not the {name} that sign-off judged")
        else:
            lines.append(f"  {copy.name}  same as {name}")
    for source, written in arguments.database_def:
        name = project_path(source, root)
        if name not in inputs:
            problems.append(f"{written.name}: sign-off did not read {name}")
        elif not source.is_file() or file_sha256(source) != inputs[name]:
            problems.append(f"{arguments.database} can't be compared with {name}, which has changed")
        elif not written.is_file() or def_body_sha256(written) != def_body_sha256(source):
            problems.append(f"{arguments.database} writes a DEF other than the {name} that sign-off judged")
        else:
            lines.append(f"  {arguments.database}  writes the DEF of {name}")
    lines.append("")

    if problems:
        lines.append("Problems")
        lines += [f"- {problem}" for problem in problems]
        lines.append("")
    lines.append(f"handoff {arguments.level}: {'FAIL' if problems else 'PASS'}, "
                 f"layouts {'other than' if problems else 'as'} sign-off judged them")
    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


def instance_counts(path):
    """Instances of each master in a netlist, and the name of its last module."""
    counts = {}
    module = None
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                module = match[1]
                continue
            match = INSTANCE.match(line)
            if match and match[1] not in ("input", "output", "inout", "wire", "assign"):
                counts[match[1]] = counts.get(match[1], 0) + 1
    return counts, module


def macro_power(arguments):
    """SRAM power of the partition's sign-off configuration, counted over the partitions of the top."""
    config = read_config(arguments.config, arguments.root)
    figures = config.get("power", {}).get("macro_mw", {})
    macros = [macro["name"] for macro in config.get("macro", [])]
    partition_counts, partition = instance_counts(arguments.partition)
    top_counts, _ = instance_counts(arguments.top)
    partitions = top_counts.get(partition, 0)

    problems = []
    if partitions == 0:
        problems.append(f"{arguments.top} has no instance of {partition}")
    rows = []
    total_count = 0
    total_mw = 0.0
    for name in macros + [name for name in figures if name not in macros]:
        count = partition_counts.get(name, 0)
        if name not in figures:
            problems.append(f"{arguments.config} gives sign-off no power for {name}")
            continue
        if count == 0:
            problems.append(f"{arguments.partition} has no instance of {name}, which has a power figure")
            continue
        block_count = count * partitions
        rows.append([name, MACRO_USES.get(name, ""), count, block_count,
                     f"{figures[name]:.3f}", f"{block_count * figures[name]:.3f}"])
        total_count += block_count
        total_mw += block_count * figures[name]
    if problems:
        for problem in problems:
            print(f"macro power: {problem}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["macro", "use", f"per_{partition}", "in_block", "mw_each", "mw_in_block"])
        writer.writerows(rows)
        writer.writerow(["total", "", "", total_count, "", f"{total_mw:.3f}"])
    sys.stdout.write(arguments.output.read_text())
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="project root that sign-off's paths count from")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("judged", help="compare the hand-off's layouts with sign-off's record")
    check.add_argument("--level", required=True)
    check.add_argument("--config", type=Path, required=True, help="sign-off configuration of the level")
    check.add_argument("--report", type=Path, required=True, help="report.json of the level's sign-off run")
    check.add_argument("--build", default="build", help="build folder, relative to the root")
    check.add_argument("--copy", type=pair, action="append", default=[], metavar="SOURCE=COPY")
    check.add_argument("--database", default="routed database", help="name of the handed-over database")
    check.add_argument("--database-def", type=pair, action="append", default=[], metavar="SOURCE=DEF",
                       help="DEF written from the handed-over database, against the DEF that sign-off read")
    check.add_argument("--output", type=Path, required=True)

    table = commands.add_parser("macro-power", help="write the SRAM power that the grid assumes")
    table.add_argument("--config", type=Path, required=True, help="sign-off configuration of the partition")
    table.add_argument("--partition", type=Path, required=True, help="netlist of the partition")
    table.add_argument("--top", type=Path, required=True, help="netlist of the top")
    table.add_argument("--output", type=Path, required=True)

    arguments = parser.parse_args()
    return judged(arguments) if arguments.command == "judged" else macro_power(arguments)


if __name__ == "__main__":
    sys.exit(main())
