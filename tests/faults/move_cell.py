"""Deliberate test damage: moves one sg13g2_nand2_1 of the top cell a site (0.48 um) east.

usage: $PYTHON_EXE tests/faults/move_cell.py GDS_IN GDS_OUT

GDS_OUT may be GDS_IN: the copy is written beside it and renamed over it, so a file that is hard-linked
elsewhere keeps its content there.
"""
import os
import sys

import klayout.db as db

DESIGN = "icc"
MASTER = "sg13g2_nand2_1"
SITE_UM = 0.48


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(DESIGN)
    if top is None:
        print(f"FAIL {source} holds no cell {DESIGN}")
        return 1
    for instance in top.each_inst():
        if instance.cell.name == MASTER:
            before = instance.trans
            instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
            print(f"moved {MASTER} from {before} to {instance.trans}")
            break
    else:
        print(f"FAIL no {MASTER} in the top cell of {source}")
        return 1
    partial = f"{target}.moving.gds"
    layout.write(partial)
    os.replace(partial, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
