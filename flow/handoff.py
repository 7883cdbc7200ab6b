#!/usr/bin/env python3
"""Hand-off checks: the handed-over layout against sign-off's record, the standalone SDC against the project's,
and the SRAM power table of the grid."""

import argparse
import csv
import difflib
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

# Timing sessions of the SDC check
MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\b|(Warning|Error)\b)")
BUS_BIT = re.compile(r"\[\d+\]$")
SLACK_COLUMNS = ["port", "direction", "setup_ps", "hold_ps"]
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
LIBRARY = re.compile(r" -library \S+")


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
    for source, copy in arguments.derived:
        name = project_path(source, root)
        if name not in inputs:
            problems.append(f"{copy.name}: sign-off did not read its source {name}")
        elif not source.is_file() or file_sha256(source) != inputs[name]:
            problems.append(f"{copy.name}: its source {name} has changed since the sign-off run")
        elif not copy.is_file():
            problems.append(f"{copy.name} is missing")
        else:
            lines.append(f"  {copy.name}  written from {name} as sign-off read it")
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


def read_session(base):
    """Markers, messages, check_setup lines, constraints as read and port slacks of one SDC check session
    (BASE.log, BASE.sdc, BASE.csv)."""
    session = {"problems": [], "setup": [], "constraints": [], "pins": {}, "slacks": {}}
    log = Path(f"{base}.log")
    if not log.is_file():
        session["problems"].append(f"{log} is missing")
        return session
    place = "before"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("sdc_check: reading"):
            place = "reading"
        elif line.startswith("sdc_check: read failed:"):
            session["problems"].append(f"read_sdc failed: {line.split(':', 2)[2].strip()}")
            place = "failed"
        elif line == "sdc_check: read":
            place = "read"
        elif line == "sdc_check: check_setup":
            place = "setup"
        elif line == "sdc_check: end of check_setup":
            place = "timed"
        elif line == "sdc_check: done":
            place = "done"
        elif place == "reading" and MESSAGE.match(line):
            session["problems"].append(f"read_sdc: {line}")
        elif place == "setup":
            session["setup"].append(line)
    if place == "before":
        session["problems"].append(f"{log}: the session ended before read_sdc")
    elif place not in ("done", "failed"):
        session["problems"].append(f"{log}: the session ended before its port slacks")
    if place != "done":
        return session
    for suffix in (".sdc", ".csv"):
        if not Path(f"{base}{suffix}").is_file():
            session["problems"].append(f"{base}{suffix} is missing")
    if session["problems"]:
        return session

    # Constraints as the session holds them, with every reference pin and library name taken out
    for line in Path(f"{base}.sdc").read_text().splitlines():
        if line.startswith("#"):
            continue
        clock = CLOCK.search(line)
        for pin in REFERENCE_PIN.findall(line):
            session["pins"].setdefault(clock[1] if clock else "no clock", set()).add(pin)
        session["constraints"].append(LIBRARY.sub("", REFERENCE_PIN.sub("-reference_pin PIN", line)))

    table = Path(f"{base}.csv")
    with open(table, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != SLACK_COLUMNS:
            session["problems"].append(f"{table}:1: columns other than {SLACK_COLUMNS}")
            return session
        for number, row in enumerate(reader, start=2):
            if len(row) != len(SLACK_COLUMNS):
                session["problems"].append(f"{table}:{number}: {len(row)} fields")
                continue
            try:
                session["slacks"][row[0]] = [float(value) for value in row[2:]]
            except ValueError:
                session["problems"].append(f"{table}:{number}: not a number in {row}")
    if not session["slacks"]:
        session["problems"].append(f"{table} has no ports")
    return session


def slack_text(value):
    return f"{value:.1f}" if value != float("inf") else "inf"


def sdc_check(arguments):
    """A standalone SDC must read cleanly in a plain session and hold the project's constraints."""
    problems = []
    lines = [f"Standalone SDC {arguments.sdc}, {arguments.level} in mode {arguments.mode}", "",
             "Each session read the Liberty of one corner, the routed netlist, its extracted parasitics where given",
             "and one SDC. The standalone SDC was read without GRADE and with source refused, the project's SDC as",
             "sign-off reads it after the clock tree. Each session wrote the constraints as it held them, which",
             "must agree but for the reference pins.", ""]
    if not arguments.sdc.is_file():
        problems.append(f"{arguments.sdc} is missing")
    groups = {}
    for corner in arguments.corners:
        standalone = read_session(arguments.sessions / f"{corner}.standalone")
        project = read_session(arguments.sessions / f"{corner}.project")
        problems += [f"{corner}: {problem}" for problem in standalone["problems"]]
        problems += [f"{corner}, project SDC: {problem}" for problem in project["problems"]]
        if standalone["problems"] or project["problems"]:
            lines.append(f"Corner {corner}: FAIL")
            continue

        same_setup = standalone["setup"] == project["setup"]
        if not same_setup:
            extra = [line for line in standalone["setup"] if line not in project["setup"]]
            missing = [line for line in project["setup"] if line not in standalone["setup"]]
            problems.append(f"{corner}: check_setup differs from the project SDC's, "
                            f"only here: {extra[:3]}, only there: {missing[:3]}")
        differences = [line for line in difflib.unified_diff(project["constraints"], standalone["constraints"],
                                                             lineterm="", n=0)
                       if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        if differences:
            problems.append(f"{corner}: the constraints differ from the project SDC's in {len(differences)} lines, "
                            f"such as {differences[:2]}")
        if set(standalone["slacks"]) != set(project["slacks"]):
            problems.append(f"{corner}: the sessions time other ports "
                            f"({len(standalone['slacks'])} against {len(project['slacks'])})")
            continue
        lines.append(f"Corner {corner}: read_sdc without warnings or errors; check_setup "
                     f"{'as' if same_setup else 'other than'} with the project SDC ({len(standalone['setup'])} lines); "
                     f"{len(standalone['constraints'])} constraint lines, "
                     f"{'the same' if not differences else 'other'} but for the reference pins; "
                     f"{len(standalone['slacks'])} ports timed")
        for kind, session in (("standalone", standalone), ("project", project)):
            pins = "; ".join(f"{clock} {', '.join(sorted(names))}" for clock, names in sorted(session["pins"].items()))
            lines.append(f"  reference pins of the {kind} SDC: {pins or 'none'}")

        for port, own in standalone["slacks"].items():
            group = groups.setdefault((BUS_BIT.sub("", port), corner), {"own": [], "theirs": []})
            group["own"].append(own)
            group["theirs"].append(project["slacks"][port])
    lines.append("")

    # Worst slack by bus, where the reference pins and the pessimism removed along their clock paths differ
    if groups:
        lines.append("Worst slack through the ports in ps, with the standalone and the project SDC")
        header = f"{'Ports':<22}{'Corner':<8}{'Setup':>9}{'Project':>9}{'Hold':>9}{'Project':>9}"
        lines += [header, "-" * len(header)]
        for (name, corner), group in sorted(groups.items()):
            figures = [min(slacks[index] for slacks in group[side]) for index in (0, 1) for side in ("own", "theirs")]
            lines.append(f"{name:<22}{corner:<8}" + "".join(f"{slack_text(value):>9}" for value in figures))
        lines.append("")

    if problems:
        lines.append("Problems")
        lines += [f"- {problem}" for problem in problems]
        lines.append("")
    lines.append(f"sdc_check {arguments.level} {arguments.mode}: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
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
    check.add_argument("--derived", type=pair, action="append", default=[], metavar="SOURCE=COPY",
                       help="hand-off file written from SOURCE, which must be as sign-off read it")
    check.add_argument("--database", default="routed database", help="name of the handed-over database")
    check.add_argument("--database-def", type=pair, action="append", default=[], metavar="SOURCE=DEF",
                       help="DEF written from the handed-over database, against the DEF that sign-off read")
    check.add_argument("--output", type=Path, required=True)

    table = commands.add_parser("macro-power", help="write the SRAM power that the grid assumes")
    table.add_argument("--config", type=Path, required=True, help="sign-off configuration of the partition")
    table.add_argument("--partition", type=Path, required=True, help="netlist of the partition")
    table.add_argument("--top", type=Path, required=True, help="netlist of the top")
    table.add_argument("--output", type=Path, required=True)

    sdc = commands.add_parser("sdc-check", help="judge the sessions that read a standalone SDC")
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--sdc", type=Path, required=True, help="the standalone SDC")
    sdc.add_argument("--sessions", type=Path, required=True,
                     help="folder of CORNER.standalone and CORNER.project, each .log, .sdc and .csv")
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--output", type=Path, required=True)

    arguments = parser.parse_args()
    commands = {"judged": judged, "macro-power": macro_power, "sdc-check": sdc_check}
    return commands[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
