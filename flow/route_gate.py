#!/usr/bin/env python3
"""Gate of the flow after detailed routing: router violations and slack, against pending rows route-gate-LEVEL-ITEM."""

import json
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, item):
    key = f"route-gate-{level}-{item.split('/')[0]}"
    return key if key in keys else None


def slacks(log):
    found = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^worst slack (max|min) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        raise ValueError(f"{log}: no worst slack lines")
    return found


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit("usage: route_gate.py LEVEL ROUTE_METRICS SLOW_LOG FAST_LOG PENDING [ECO_LOG]")
    level, metrics, slow_log, fast_log, pending = sys.argv[1:6]
    keys = pending_keys(pending)
    failures = 0

    def judge(area, item, figure, bad):
        nonlocal failures
        key = listed(keys, level, item)
        if not bad:
            verdict = "pass"
        elif key:
            verdict = f"open, listed as {key}"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{level} {area} {item}: {figure} {verdict}")

    route = json.loads(Path(metrics).read_text())
    count = route.get("detailedroute__route__drc_errors")
    if count is None:
        sys.exit(f"{metrics}: no violation count of the router")
    # The ECO routes its edits again, and its router's last count is the one that stands.
    if len(sys.argv) == 7:
        counts = re.findall(r"Number of violations = (\d+)\.", Path(sys.argv[6]).read_text())
        if not counts:
            sys.exit(f"{sys.argv[6]}: no violation count of the router")
        count = int(counts[-1])
    judge("routing", "drc", f"{count} violations", count != 0)

    slow = slacks(slow_log)
    fast = slacks(fast_log)
    judge("slack", "setup/slow", f"{slow['max']:+.1f} ps", slow["max"] < 0)
    judge("slack", "hold/slow", f"{slow['min']:+.1f} ps", slow["min"] < 0)
    judge("slack", "hold/fast", f"{fast['min']:+.1f} ps", fast["min"] < 0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
