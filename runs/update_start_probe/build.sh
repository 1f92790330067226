#!/bin/bash
# usage: runs/update_start_probe/build.sh OUT_DIR DESIGN_JSON [extra verilator flags]
# builds the bench of DESIGN_JSON with us_probe beside it, by the flags that signoff's bench build uses
set -euo pipefail
out=$1
design=$2
shift 2
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
rm -rf "$out"
mkdir -p "$out"
taskset -c 8-11 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" \
    --cc --main --exe --prefix Vbench --top-module probe_top -o bench --x-initial unique --x-assign unique \
    "$@" $(envsubst < runs/update_start_probe/models.txt) $files runs/update_start_probe/us_probe.sv runs/update_start_probe/probe_top.sv >"$out/build.log" 2>&1
taskset -c 8-11 make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >"$out/compile.log" 2>&1
echo "built $out/obj/bench"
