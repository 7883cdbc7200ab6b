#!/usr/bin/env bash
# Versions of the team's tools, and a failure where one is missing
set -uo pipefail

status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" > /dev/null; then
        echo "$tool: $("$tool" --version 2>&1 < /dev/null | head -1)"
    else
        echo "$tool: not installed"
        status=1
    fi
done
exit $status
