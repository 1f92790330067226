"""Summary of the per-sink clk arrivals that scripts/clock_branches.tcl writes: skew overall, by root branch,
and with the sinks behind far-sink buffers and the spare flops set apart.

usage: python3 scripts/clock_branches.py build/icc/6_final_clock_sinks_slow.txt
"""
import collections
import statistics
import sys


def spread(rows):
    arrivals = [row["arrival"] for row in rows]
    return (f"{len(arrivals)} sinks, {min(arrivals):.3f} to {max(arrivals):.3f} ns, mean {statistics.mean(arrivals):.3f},"
            f" skew {max(arrivals) - min(arrivals):.3f} ns")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    rows = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                print(f"FAIL line {number} of {sys.argv[1]} has {len(fields)} fields, not 7")
                return 1
            pin, root, depth, arrival, x, y, leaf = fields
            rows.append({"pin": pin, "root": root, "depth": int(depth), "arrival": float(arrival),
                         "leaf": leaf.split(":")[-1]})
    if not rows:
        print(f"FAIL no sinks in {sys.argv[1]}")
        return 1
    print(f"all: {spread(rows)}")
    branches = collections.defaultdict(list)
    for row in rows:
        branches[row["root"]].append(row)
    for root, members in sorted(branches.items(), key=lambda item: -len(item[1])):
        print(f"branch {root}: {spread(members)}")
    far = [row for row in rows if "_far_" in row["leaf"]]
    if far:
        print(f"behind far-sink buffers: {spread(far)}")
        for row in sorted(far, key=lambda row: -row["arrival"])[:4]:
            print(f"  {row['pin']} {row['arrival']:.3f} ns behind {row['leaf']}")
    rest = [row for row in rows if "_far_" not in row["leaf"] or row["pin"].split("/")[-1] not in ("CLK",)]
    print(f"without the flops behind far-sink buffers: {spread(rest)}")
    logic = [row for row in rest if not row["pin"].startswith("spare_")]
    print(f"and without the spare flops: {spread(logic)}")
    for label, chosen in (("earliest", sorted(rows, key=lambda row: row["arrival"])[:3]),
                          ("latest", sorted(rows, key=lambda row: -row["arrival"])[:3])):
        for row in chosen:
            print(f"{label} {row['pin']} {row['arrival']:.3f} ns, branch {row['root']}, leaf {row['leaf']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
