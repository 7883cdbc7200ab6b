#!/usr/bin/env bash
# Proves one level's netlist equal to its RTL (tools/equiv.sh FOLDER, with the EQUIV_* variables of equiv.mk)
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"

# eqcheck refuses a path through a link, and build/ is one.
folder=$(realpath "$1")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# Reference from the RTL
options=()
for lib in $EQUIV_LIBS; do
    options+=(--lib "$lib")
done
for box in $EQUIV_BLACKBOXES; do
    options+=(--blackbox "$box")
done
for port in $EQUIV_DROPPED_OUTPUTS; do
    options+=(--remove-port "$port")
done
"${SYNTH_EXE:-gatesyn}" ref --top "$EQUIV_TOP" "${options[@]}" --findings "$folder/in/findings.txt" \
    -o "$folder/in/ref.v" $EQUIV_FILES > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# Netlist without the scan outputs, which the RTL ties low
options=()
for port in $EQUIV_DROPPED_OUTPUTS; do
    options+=(--drop-output "$port")
done
if [ -n "${EQUIV_CHANGE_GATE:-}" ]; then
    options+=(--change-gate $EQUIV_CHANGE_GATE)
fi
python3 "$tools/netlist_copy.py" --top "$EQUIV_TOP" "${options[@]}" "$EQUIV_NETLIST" "$folder/in/netlist.v"

# Synthesis stages as hints
cp -r "$EQUIV_HINTS" "$folder/in/stages"

# Job
list() {
    local item text=""
    for item in "$@"; do
        text+="${text:+, }'$item'"
    done
    echo "$text"
}
constants=""
for constant in $EQUIV_CONSTANTS; do
    constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
done
control_rule=on
if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
    control_rule=off
fi
sed -e "s|@TOP@|$EQUIV_TOP|g" \
    -e "s|@LIBERTY@|$(list $EQUIV_LIBS)|" \
    -e "s|@CLOCKS@|$(list $EQUIV_CLOCKS)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" \
    "$tools/equiv_job.yaml" > "$folder/job.yaml"

# Proof, in the level's own folder with the inputs one below
cd "$folder"
start=$(date +%s)
status=0
"${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 < /dev/null || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
echo "$EQUIV_TOP: exit $status after $seconds s in $folder"
echo "${verdict:-no verdict in eqcheck.out}"

# Exit 0 alone is a proof. 2 is no answer, which is not a pass either.
expected=${EQUIV_EXPECT:-0}
if [ "$status" -ne "$expected" ]; then
    case $status in
        0) echo "$EQUIV_TOP: proved equal, but the netlist was changed to differ" ;;
        1) grep -m 5 'Found difference\|suspect:' eqcheck.out | cut -c1-200 || true ;;
        2) echo "$EQUIV_TOP: no answer, which fails as well" ;;
        *) tail -20 eqcheck.out | cut -c1-300 ;;
    esac
    exit 1
fi
