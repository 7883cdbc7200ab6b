#!/usr/bin/env python3
"""Static IR drop per rail and level, scaled to 1.25 times peak power, from sign-off's results."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SCALE = 1.25
BLOCK_LIMIT_PCT = 3.0

# Levels from the bumps down. Each level's share of the limit at 1.25 times peak is its sign-off limit at
# the workload's peak, scaled up, so the shares follow the speed grade's configuration.
LEVELS = {
    "sunangel_fe": "top",
    "link_group": "partition",
}
RAILS = {"VDD": "power", "VSS": "ground"}

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM_TEXT = re.compile(
    r"(?P<pct>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.]+) mV at (?P<instance>\S+) "
    r"\((?P<x>-?[0-9.]+), (?P<y>-?[0-9.]+)\)$"
)

# The item rounds its drop to the digits that it prints; the voltage file must agree within half a unit of the
# last one, and a little more for the file's own rounding.
def item_tolerance(text):
    digits = len(text.split(".")[1]) if "." in text else 0
    return 0.5 * 10 ** -digits + 0.001


class InputError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_node(path, kind, supply_mv):
    """Node of the largest drop in one voltage file: (drop in mV, instance, layer, x, y)."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    worst = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: header is {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(VOLTAGE_HEADER)}")
            instance, _, layer, x, y, volts = row
            try:
                x, y, millivolts = float(x), float(y), 1000.0 * float(volts)
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {row}") from None
            drop = supply_mv - millivolts if kind == "power" else millivolts
            if worst is None or drop > worst[0]:
                worst = (drop, instance, layer, x, y)
    if worst is None:
        raise InputError(f"{path} holds no nodes")
    return worst


def peak_limit(path, root):
    """Tightest ir_drop_pct of a sign-off configuration and the files that it includes, None where none sets it."""
    config = tomllib.loads(path.read_text())
    limits = [config.get("limits", {}).get("ir_drop_pct")]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        limits.append(peak_limit(root / name, root))
    limits = [limit for limit in limits if limit is not None]
    return min(limits) if limits else None


def level_share(root, level, suffix):
    """Share of one level at 1.25 times peak, from its sign-off configuration in this grade."""
    path = root / "signoff" / f"{level}{suffix}.toml"
    if not path.is_file():
        raise InputError(f"{level}: no sign-off configuration {path}")
    try:
        limit = peak_limit(path, root)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{level}: {path} can't be read ({error})") from None
    if not isinstance(limit, (int, float)):
        raise InputError(f"{level}: {path} sets no ir_drop_pct")
    return SCALE * limit


def read_level(signoff, root, level, suffix, share):
    """Figures of one level, and the problems found in its inputs."""
    result = {"level": level, "role": LEVELS[level], "share": share, "rails": {}, "notes": [], "layout": [],
              "run": f"{level}{suffix}"}
    problems = []
    folder = signoff / result["run"]
    report_path = folder / "report.json"
    result["report"] = report_path
    if not report_path.is_file():
        return None, [f"{level}: no sign-off results, {report_path} is missing"]
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return None, [f"{level}: {report_path} can't be read ({error})"]
    result["verdict"] = report.get("verdict", "none")
    result["power_mw"] = report.get("figures", {}).get("power_mw")

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        return None, [f"{level}: {report_path} has no ir check"]
    if ir.get("status") not in ("pass", "fail"):
        problems.append(f"{level}: sign-off's ir check ended '{ir.get('status')}'")
    result["notes"] = ir.get("notes", [])

    # Supply of the analysed corner, from the worst rail's figures
    figures = ir.get("figures", {})
    try:
        supply_mv = 100.0 * figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"]
    except (KeyError, TypeError, ZeroDivisionError):
        return None, problems + [f"{level}: the ir check has no ir_drop_mv and ir_drop_pct figures"]
    result["supply_mv"] = supply_mv

    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail, kind in RAILS.items():
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level}: the ir check has no item drop/{rail}")
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if match is None:
            problems.append(f"{level}: item drop/{rail} can't be parsed: '{item.get('text')}'")
            continue
        item_mv = float(match["mv"])
        if abs(float(match["limit"]) - share / SCALE) > 1e-6:
            problems.append(f"{level}: sign-off judged {rail} against {match['limit']}%, "
                            f"but the level's share at peak is {share / SCALE:.2f}%")
        try:
            drop_mv, instance, layer, x, y = worst_node(folder / "ir" / f"{rail}.voltage.csv", kind, supply_mv)
        except InputError as error:
            problems.append(f"{level}: {error}")
            continue
        if abs(drop_mv - item_mv) > item_tolerance(match["mv"]):
            problems.append(f"{level}: {rail}.voltage.csv gives {drop_mv:.3f} mV, the item {match['mv']} mV")
        result["rails"][rail] = {
            "drop_mv": drop_mv,
            "location": f"{instance} {layer} ({x:.3f}, {y:.3f})",
        }

    # The figures must belong to the layout that is handed over
    layouts = [name for name in report.get("inputs", {}) if name.endswith((".def", ".gds"))]
    if not layouts:
        problems.append(f"{level}: {report_path} names no layout among its inputs")
    for name in layouts:
        path = root / name
        if not path.is_file():
            problems.append(f"{level}: layout {path} of the sign-off run is missing")
        elif file_sha256(path) != report["inputs"][name]:
            problems.append(f"{level}: {path} has changed since the sign-off run")
        else:
            result["layout"].append(name)
    return result, problems


def verdict(value, limit):
    return "pass" if value <= limit else "FAIL"


def write_report(levels, results, shares, problems, only, suffix):
    lines = ["Static IR drop per rail at 1.25 times peak power", ""]
    lines.append(f"Limit {BLOCK_LIMIT_PCT:.1f}% of the supply per rail at {SCALE} x peak, shared as "
                 + ", ".join(f"{LEVELS[level]} {share:.2f}%" for level, share in shares.items())
                 + ". Sign-off analyses the workload's peak, where the shares are "
                 + ", ".join(f"{share / SCALE:.2f}%" for share in shares.values()) + ", the limits of "
                 + " and ".join(f"signoff/{level}{suffix}.toml" for level in shares) + ".")
    lines.append("")

    header = (f"{'Level':<13}{'Rail':<6}{'Supply mV':>10}{'Peak mV':>10}{'Peak %':>9}{'1.25x mV':>10}"
              f"{'1.25x %':>9}{'Share %':>9}  {'Verdict':<9}Worst node")
    lines += [header, "-" * len(header)]
    for level in levels:
        result = results.get(level)
        for rail in RAILS:
            figures = result["rails"].get(rail) if result else None
            if figures is None:
                lines.append(f"{level:<13}{rail:<6}{'':>10}{'missing':>10}")
                continue
            supply = result["supply_mv"]
            peak_pct = 100.0 * figures["drop_mv"] / supply
            scaled_pct = SCALE * peak_pct
            figures["scaled_pct"] = scaled_pct
            lines.append(f"{level:<13}{rail:<6}{supply:>10.1f}{figures['drop_mv']:>10.3f}{peak_pct:>9.4f}"
                         f"{SCALE * figures['drop_mv']:>10.3f}{scaled_pct:>9.4f}{result['share']:>9.2f}  "
                         f"{verdict(scaled_pct, result['share']):<9}{figures['location']}")
            if scaled_pct > result["share"]:
                problems.append(f"{level}: {rail} drops {scaled_pct:.3f}% at {SCALE} x peak, "
                                f"over the {LEVELS[level]}'s share of {result['share']:.2f}%")
    lines.append("")

    # A partition's cells see the top's drop at its pins and its own on top of that.
    lines.append("Block, top and partition added per rail")
    if only:
        lines.append(f"Not judged: only {only} was asked for.")
    else:
        supplies = {round(results[level]["supply_mv"], 1) for level in levels if results.get(level)}
        if len(supplies) > 1:
            problems.append(f"the levels were analysed at different supplies ({sorted(supplies)} mV)")
        for rail in RAILS:
            parts = [results[level]["rails"].get(rail) if results.get(level) else None for level in levels]
            if None in parts:
                lines.append(f"{rail:<6}not judged: a level's figure is missing")
                problems.append(f"block: {rail} can't be added up, a level's figure is missing")
                continue
            total = sum(part["scaled_pct"] for part in parts)
            terms = " + ".join(f"{part['scaled_pct']:.4f}%" for part in parts)
            lines.append(f"{rail:<6}{terms} = {total:.4f}% at {SCALE} x peak, limit {BLOCK_LIMIT_PCT:.1f}%: "
                         f"{verdict(total, BLOCK_LIMIT_PCT)}")
            if total > BLOCK_LIMIT_PCT:
                problems.append(f"block: {rail} drops {total:.3f}% at {SCALE} x peak, over {BLOCK_LIMIT_PCT:.1f}%")
    lines.append("")

    lines.append("Sign-off results read")
    for level in levels:
        result = results.get(level)
        if result is None:
            lines.append(f"{level}: none")
            continue
        power = result["power_mw"]
        lines.append(f"{level}: run {result['run']}, {result['report']}, verdict {result['verdict']}, "
                     + (f"{power:.2f} mW" if isinstance(power, (int, float)) else "power not given"))
        lines += [f"  layout unchanged since: {name}" for name in result["layout"]]
        lines += [f"  note: {note}" for note in result["notes"]]
    lines.append("")

    if problems:
        lines.append("Problems")
        lines += [f"- {problem}" for problem in problems]
        lines.append("")
    lines.append(f"ir_report: {'FAIL' if problems else 'PASS'}" + (f", {only} alone" if only else ""))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"),
                        help="folder holding RUN/report.json and RUN/ir/ of each level's run")
    parser.add_argument("--suffix", default="",
                        help="speed grade's suffix of the run folders and configurations (RUN = LEVEL + suffix, "
                             "configuration signoff/RUN.toml), empty for the 1410 grade")
    parser.add_argument("--root", type=Path, default=Path("."),
                        help="project root that the reports' input paths count from")
    parser.add_argument("--only", choices=sorted(LEVELS), help="judge this level alone, without the block sum")
    parser.add_argument("--output", type=Path, default=Path("build/handoff/ir_report.txt"))
    arguments = parser.parse_args()

    levels = [arguments.only] if arguments.only else list(LEVELS)
    results = {}
    shares = {}
    problems = []
    for level in LEVELS:
        try:
            shares[level] = level_share(arguments.root, level, arguments.suffix)
        except InputError as error:
            problems.append(str(error))
    if len(shares) == len(LEVELS) and sum(shares.values()) > BLOCK_LIMIT_PCT + 1e-9:
        problems.append(f"the shares add up to {sum(shares.values()):.2f}%, over the block's {BLOCK_LIMIT_PCT:.1f}%")
    for level in levels:
        if level not in shares:
            continue
        result, found = read_level(arguments.signoff, arguments.root, level, arguments.suffix, shares[level])
        problems += found
        if result is not None:
            results[level] = result

    text = write_report(levels, results, shares, problems, arguments.only, arguments.suffix)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
