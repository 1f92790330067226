#!/bin/bash
# usage: tests/faults/xor_fault.sh [A0_GDS]
set -uo pipefail
cd "$(dirname "$0")/../.."

a0=${1:-build/icc/6_final.gds}
[ -f "$a0" ] || { echo "FAIL no layout $a0"; exit 1; }
mkdir -p build
work=$(mktemp -d build/xor_fault.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "FAIL $*"
    exit 1
}

# one NAND2 of the top cell moved a site (0.48 um) east in a copy of A0
"$PYTHON_EXE" tests/faults/move_cell.py "$a0" "$work/moved.gds" >"$work/move.log" 2>&1 || { cat "$work/move.log"; fail "no cell could be moved"; }
cat "$work/move.log"

if "$PYTHON_EXE" scripts/xor_layers.py "$a0" "$work/moved.gds" >"$work/xor.log" 2>&1; then
    cat "$work/xor.log"
    fail "the XOR passed a layout with a moved cell"
fi
cat "$work/xor.log"
for layer in Activ.drawing Cont.drawing; do
    grep -q "^xor $layer [0-9/]* differences: [1-9]" "$work/xor.log" || fail "the XOR missed the moved cell on $layer"
done
echo "XOR fault found: one moved cell"
