"""Deliberate test damage: connects the input of COUNT spare inverters that a netlist leaves tied to nets of
their own, as if a revision had used them.

usage: $PYTHON_EXE tests/faults/use_spares.py NETLIST_IN NETLIST_OUT COUNT

NETLIST_OUT may be NETLIST_IN: the copy is written beside it and renamed over it, so a file that is
hard-linked elsewhere keeps its content there.
"""
import os
import re
import sys

# an unused spare inverter: its only input is still on its cluster's tie net
TIED_INVERTER = re.compile(r"(sg13g2_inv_1\s+spare_(\d+)_(\d+)_inv_\d+\s*\(\s*\.A\()(spare_\2_\3_(?:low|high))(\s*\)\s*\);)")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()
    changed = []

    def rewire(match):
        if len(changed) >= count:
            return match.group(0)
        net = f"fault_spare_net_{len(changed)}"
        changed.append((match.group(0).split()[1], match.group(4), net))
        return f"{match.group(1)}{net}{match.group(5)}"

    text = TIED_INVERTER.sub(rewire, text)
    if len(changed) < count:
        print(f"FAIL only {len(changed)} tied spare inverters in {source}, {count} asked for")
        return 1
    partial = f"{target}.rewired.v"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, target)
    for name, before, after in changed:
        print(f"rewired {name} A from {before} to {after}")
    print(f"{len(changed)} spare inverters rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
