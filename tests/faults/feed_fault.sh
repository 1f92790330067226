#!/bin/bash
# usage: tests/faults/feed_fault.sh [DEF [FEED]]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${ICC_BUILD:-build/icc}
layout=${1:-$build/6_final.def}
feed=${2:-signoff/icc_feed.toml}
[ -f "$layout" ] || { echo "FAIL no layout $layout"; exit 1; }
[ -f "$feed" ] || { echo "FAIL no feed points $feed"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "FAIL $*"
    exit 1
}

run_check() {
    "$PYTHON_EXE" scripts/check_feed.py "$layout" --feed "$1" >"$1.log" 2>&1
}

# The intact copy must pass both crossing checks, or a miss on the damaged copies would prove nothing.
cp "$feed" "$work/intact.toml"
run_check "$work/intact.toml"
for net in VDD VSS; do
    grep -q "^pass $net crossings:" "$work/intact.toml.log" || {
        cat "$work/intact.toml.log"
        fail "the intact feed points already miss on $net"
    }
done

# damage NET ACTION COPY removes the first source of NET or moves it 10 um north
damage() {
    awk -v net="$1" -v action="$2" -v point="$3.point" '
        /^sources\./ { inside = ($1 == "sources." net) }
        inside && !done && /^ *\["TopMetal1",/ {
            split($0, fields, ",")
            x = fields[2] + 0
            y = fields[3] + 0
            printf "(%.3f, %.3f)\n", x, y > point
            done = 1
            if (action == "remove")
                next
            printf "    [\"TopMetal1\", %.3f, %.3f],\n", x, y + 10.0
            next
        }
        { print }
        END { exit !done }
    ' "$feed" >"$3" || fail "no $1 source to $2 in $feed"
}

# expect_miss COPY NET TEXT... holds when the check fails and its line on NET's crossings shows every TEXT
expect_miss() {
    local copy=$1 net=$2 text
    shift 2
    if run_check "$copy"; then
        cat "$copy.log"
        fail "the feed check passed $copy"
    fi
    for text in "$@"; do
        grep "^MISS $net crossings:" "$copy.log" | grep -qF "$text" || {
            cat "$copy.log"
            fail "the feed check did not report \"$text\" on $net"
        }
    done
    grep "^MISS $net crossings:" "$copy.log"
}

damage VSS remove "$work/removed.toml"
expect_miss "$work/removed.toml" VSS "crossings without a source: 1, such as $(cat "$work/removed.toml.point")"

damage VDD move "$work/moved.toml"
expect_miss "$work/moved.toml" VDD "sources at no crossing: 1" \
    "crossings without a source: 1, such as $(cat "$work/moved.toml.point")"

echo "feed fault found: a removed and a moved source"
