#!/bin/bash
# usage: runs/reset_window_probe/run.sh COMMIT NAME [ROUTED_DIR]
# ROUTED_DIR holds 6_final.odb and 6_final.spef of COMMIT. Without it, COMMIT is built through clock tree
# synthesis in build/reset_window_probe/NAME/tree, which a later run for the same commit keeps.
set -euo pipefail
probe=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$probe/../.." && pwd)
commit=$(git -C "$repo" rev-parse "$1")
name=$2
routed=${3:-}
out=${PROBE_BUILD:-$repo/build/reset_window_probe}/$name
cores=${PROBE_CORES:-12,13,14}

if [ "$(cat "$out/commit.txt" 2>/dev/null)" != "$commit" ] || [ ! -f "$out/tree/build/icc/4_cts.odb" -a -z "$routed" ]; then
    rm -rf "$out"
    mkdir -p "$out/tree"
    git -C "$repo" archive "$commit" | tar -x -C "$out/tree"
    if [ -z "$routed" ]; then
        (cd "$out/tree" && taskset -c "$cores" make cts >"$out/flow.log" 2>&1)
    fi
    echo "$commit" >"$out/commit.txt"
fi
rm -f "$out"/notch_*.log "$out"/coef_*.log "$out"/read_*.log "$out/summary.txt"

if [ -n "$routed" ]; then
    odb=$routed/6_final.odb
    spef=$routed/6_final.spef
else
    odb=$out/tree/build/icc/4_cts.odb
    spef=
fi

# netlist and delays
(cd "$out/tree" && PROBE_ODB=$odb PROBE_SPEF=$spef PROBE_OUT=$out \
    taskset -c "$cores" openroad -no_init -no_splash -exit -log "$out/write_sdf.log" "$probe/write_sdf.tcl" >/dev/null)
python3 "$probe/annotate.py" "$out/netlist.v" "$out/netlist.sdf" "$out/icarus.v" >"$out/annotate.log"
python3 "$probe/cell_models.py" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$out/cells.v"

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
taskset -c "$cores" iverilog -g2012 -gspecify -s window_tb -o "$out/window.vvp" \
    "$probe/window_tb.sv" "$out/icarus.v" "$out/cells.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$out/compile.log" 2>&1

# One sweep, then the same again in steps of 1 ps between every two neighbouring points whose outcomes
# differ, since a window can be narrower than a step.
sweep() {
    local point_case=$1
    local anchor=$2
    local core=$3
    local log=$out/${point_case}_$anchor
    taskset -c "$core" vvp -n "$out/window.vvp" +case=$point_case +anchor=$anchor +first=$4 +last=$5 +step=$6 >"$log.log" 2>&1
    grep '^POINT' "$log.log" | awk '{ if (NR > 1 && $NF != outcome) print lead, $4; lead = $4; outcome = $NF }' |
        while read -r from to; do
            taskset -c "$core" vvp -n "$out/window.vvp" +case=$point_case +anchor=$anchor +first=$from +last=$to +step=0.001 \
                >"${log}_fine_$from.log" 2>&1
        done
}

# The reset falls from 1 ns after to 3.5 ns before the port edge that ends the marked cycle, in steps of 20 ps,
# and then up to 100 ns after the edge that starts the transfer's address phase, in steps of 100 ps,
# which moves the clear of the handshake across every cycle of the transfer.
index=1
for point_case in notch coef read; do
    core=$(echo "$cores" | cut -d, -f$index)
    (
        sweep $point_case cycle "$core" -1.0 3.5 0.02
        sweep $point_case address "$core" 0.0 100.0 0.1
    ) &
    index=$((index + 1))
done
wait

# outcomes counted over the points of each sweep
for log in "$out"/notch_*.log "$out"/coef_*.log "$out"/read_*.log; do
    grep -q '^DONE' "$log" || echo "$(basename "$log" .log) did not finish"
    grep -h '^SETUP' "$log" || true
    grep -h '^POINT' "$log" | awk '{ print $NF }' | sort | uniq -c | sed "s/^ */$name $(basename "$log" .log) /"
done | tee "$out/summary.txt"
