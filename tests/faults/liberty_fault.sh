#!/bin/bash
# usage: tests/faults/liberty_fault.sh [CORNER]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${ICC_BUILD:-build/icc}
corner=${1:-slow}
model=$build/handoff/icc_$corner.lib
figures=$build/handoff_check/block_$corner.txt
port='smp_data[0]'
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "FAIL $*"
    exit 1
}

[ -f "$model" ] || fail "no timing model $model"
[ -f "$figures" ] || fail "no block figures $figures, run the model comparison first"

compare() {
    ICC_CORNER=$corner ICC_MODEL=$1 sta -no_init -no_splash -exit scripts/handoff_model_paths.tcl >"$1.log" 2>&1
}

# The intact model must have no miss on the port, or a miss on the damaged copy would prove nothing.
cp "$model" "$work/intact.lib"
compare "$work/intact.lib"
awk -v corner=$corner -v port=$port '$1 == corner && $2 == port && $3 == "setup" { found = 1 } END { exit !found }' \
    "$work/intact.lib.log" || {
    cat "$work/intact.lib.log"
    fail "the intact model already differs on $port setup"
}

# The setup check of the port against clk is made 20 ps longer in a copy.
awk -v pin="pin(\"$port\")" '
    index($0, pin) { inside = 1 }
    inside && /^ *pin\(/ && !index($0, pin) { inside = 0 }
    inside && /timing_type : / { setup = /setup_rising/ }
    inside && setup && /values\("/ {
        match($0, /"[^"]*"/)
        value = substr($0, RSTART + 1, RLENGTH - 2) + 0.020
        $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
        changed++
    }
    { print }
    END { exit changed != 2 }
' "$model" >"$work/damaged.lib" || fail "no setup arc of $port in $model"

if compare "$work/damaged.lib"; then
    cat "$work/damaged.lib.log"
    fail "the model comparison passed a model with a damaged arc"
fi
awk -v corner=$corner -v port=$port '$1 == "MISS" && $2 == corner && $3 == port && $4 == "setup" { print; found = 1 } END { exit !found }' \
    "$work/damaged.lib.log" || {
    cat "$work/damaged.lib.log"
    fail "the model comparison did not report $port setup"
}
echo "liberty fault found: $port setup 20 ps longer at $corner"
