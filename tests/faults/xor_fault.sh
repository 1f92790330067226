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
"$PYTHON_EXE" - "$a0" "$work/moved.gds" >"$work/move.log" 2>&1 <<'PYTHON' || { cat "$work/move.log"; fail "no cell could be moved"; }
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("icc")
for instance in top.each_inst():
    if instance.cell.name == "sg13g2_nand2_1":
        before = instance.trans
        instance.transform(db.Trans(round(0.48 / layout.dbu), 0))
        print(f"moved sg13g2_nand2_1 from {before} to {instance.trans}")
        break
else:
    sys.exit("no sg13g2_nand2_1 in the top cell")
layout.write(sys.argv[2])
PYTHON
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
