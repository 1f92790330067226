#!/bin/bash
# Rebuilds the probe beside the bench of A0 and of B0 and reruns five bench runs, writing build/update_start_probe/;
# the one-cycle update_start strobe is read by hierarchical reference, so the probe is not part of the bench.
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/update_start_probe
eco/apply.sh build/update_start_probe/b0_src
runs/update_start_probe/build.sh build/update_start_probe/a0 design.json
runs/update_start_probe/build.sh build/update_start_probe/b0 build/update_start_probe/b0_src/design.json -DPROBE_B0
for test in delay workload; do
    taskset -c 8-11 build/update_start_probe/a0/obj/bench +verilator+seed+1 +test=$test >build/update_start_probe/a0/$test.log 2>&1
done
taskset -c 8-11 build/update_start_probe/b0/obj/bench +verilator+seed+1 +test=delay +cases=build/update_start_probe/b0_src/tests/cases >build/update_start_probe/b0/delay.log 2>&1
taskset -c 8-11 build/update_start_probe/b0/obj/bench +verilator+seed+1 +test=sticky +then=elimit +cases=build/update_start_probe/b0_src/tests/cases >build/update_start_probe/b0/sticky.log 2>&1
taskset -c 8-11 build/update_start_probe/b0/obj/bench +verilator+seed+1 +test=workload +cases=build/update_start_probe/b0_src/tests/cases >build/update_start_probe/b0/workload.log 2>&1
grep -H "BENCH" build/update_start_probe/a0/*.log build/update_start_probe/b0/*.log
runs/update_start_probe/table.sh build/update_start_probe/a0/delay.log build/update_start_probe/a0/workload.log build/update_start_probe/b0/delay.log build/update_start_probe/b0/sticky.log build/update_start_probe/b0/workload.log >build/update_start_probe/table.txt
