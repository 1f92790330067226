#!/bin/bash
# usage: runs/update_start_probe/table.sh LOG...; one row per update start, from the probe's PROBE lines
printf '%-14s %3s %6s %4s %5s %7s %7s %7s %7s %4s %4s %4s %4s %5s %s\n' run k act_k+1 D r P_r A_r S F S-P F-P S-A F-A bench note
for log in "$@"; do
    run=$(basename $(dirname $log))/$(basename $log .log)
    grep '^PROBE [0-9]' $log | while read -r _ k act d r p a s f sp fp sa fa bench spacing last; do
        note=""
        if [ "$last" -lt "$r" ]; then note="sample r not taken before the start (input stopped or gap), not nominal"; p=-; a=-; sp=-; fp=-; sa=-; fa=-; bench=-
        elif [ "$spacing" -ne 8 ]; then note="gap of $spacing cycles, not nominal"
        elif [ "$bench" != "$p" ]; then note="bench accept_edge differs"; fi
        printf '%-14s %3s %6s %4s %5s %7s %7s %7s %7s %4s %4s %4s %4s %5s %s\n' $run $k $act $d $r $p $a $s $f $sp $fp $sa $fa "$([ "$bench" = "$p" ] && echo same || echo $bench)" "$note"
    done
done
