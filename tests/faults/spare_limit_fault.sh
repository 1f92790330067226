#!/bin/bash
# usage: tests/faults/spare_limit_fault.sh [A0_NETLIST [B0_NETLIST]]
set -uo pipefail
cd "$(dirname "$0")/../.."

a0=${1:-build/icc/6_final.v}
b0=${2:-build/b0/6_final.v}
[ -f "$a0" ] || { echo "FAIL no netlist $a0"; exit 1; }
[ -f "$b0" ] || { echo "FAIL no netlist $b0"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "FAIL $*"
    exit 1
}

# The count must pass at its own limit, or a failure at the lower one would prove nothing.
"$PYTHON_EXE" scripts/count_spares_used.py "$a0" "$b0" >"$work/limit_30.log" 2>&1 || {
    cat "$work/limit_30.log"
    fail "the spare count already fails at its limit of 30"
}
used=$(sed -n 's/^spares: \([0-9]*\) used.*/\1/p' "$work/limit_30.log")
[ "${used:-0}" -gt 1 ] || fail "B0 uses ${used:-no} spare cells, too few to exceed a limit of 1"

if "$PYTHON_EXE" scripts/count_spares_used.py "$a0" "$b0" --limit 1 >"$work/limit_1.log" 2>&1; then
    cat "$work/limit_1.log"
    fail "the spare count passed $used spare cells at a limit of 1"
fi
grep -qx "FAIL $used spare cells used, over the limit of 1" "$work/limit_1.log" || {
    cat "$work/limit_1.log"
    fail "the spare count failed for another reason"
}
echo "spare count fault found: $used spare cells against a limit of 1"
