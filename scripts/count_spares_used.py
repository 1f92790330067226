import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_\d+_")
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


# pins of every spare and the nets driven by tie cells, from a written netlist
def read_netlist(path):
    spares = {}
    tied = set()
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if master in TIE_CELLS:
            tied.update(net for net in pins.values() if net)
        elif SPARE.match(name.lstrip("\\")):
            spares[name.strip()] = (master, pins)
    return spares, tied


def main():
    parser = argparse.ArgumentParser(description="spare cells that revision B0 takes from revision A0")
    parser.add_argument("a0", help="netlist of revision A0")
    parser.add_argument("b0", help="netlist of revision B0")
    parser.add_argument("--limit", type=int, default=30)
    options = parser.parse_args()

    a0_spares, a0_tied = read_netlist(options.a0)
    b0_spares, b0_tied = read_netlist(options.b0)
    if not a0_spares:
        print(f"FAIL no spare cells in {options.a0}")
        return 1

    # A spare is used once a pin that A0 ties is no longer tied, or a pin that A0 leaves open is connected.
    used = []
    for name, (master, a0_pins) in sorted(a0_spares.items()):
        if name not in b0_spares:
            print(f"FAIL spare {name} is missing in {options.b0}")
            return 1
        b0_master, b0_pins = b0_spares[name]
        if b0_master != master:
            print(f"FAIL spare {name} changed from {master} to {b0_master}")
            return 1
        changed = []
        for pin in sorted(set(a0_pins) | set(b0_pins)):
            before = a0_pins.get(pin, "")
            after = b0_pins.get(pin, "")
            if (before in a0_tied and after not in b0_tied) or (not before and after):
                changed.append(pin)
        if changed:
            used.append((name, master, changed))

    for name, master, pins in used:
        print(f"used {name} {master} {' '.join(pins)}")
    flops = sum(1 for name, master, pins in used if name.endswith("_flop"))
    print(f"spares: {len(used)} used of {len(a0_spares)} ({flops} flops), limit {options.limit}")
    if len(used) > options.limit:
        print(f"FAIL {len(used)} spare cells used, over the limit of {options.limit}")
        return 1
    print("pass spare count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
