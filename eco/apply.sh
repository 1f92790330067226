#!/bin/sh
# Usage: eco/apply.sh DEST, with DEST a folder below the repository root given relative to it (build/b0/src).
# DEST is emptied, filled with the revision A0 sources and patched to revision B0.
set -eu

dest=${1:?usage: eco/apply.sh DEST}
case $dest in
  /* | ../* | */../* | . | ./ )
    echo "apply.sh: DEST must be a folder below the repository root, given relative to it" >&2
    exit 2
    ;;
esac
dest=${dest%/}

cd "$(dirname "$0")/.."

rm -rf "$dest"
mkdir -p "$dest/tests"
cp -R rtl tb model design.json "$dest/"
cp -R tests/cases "$dest/tests/"

# no fuzz, so a patch that no longer fits its context fails instead of landing in the wrong place
for change in eco/b0_rtl.patch eco/b0_model.diff eco/b0_bench.patch; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d "$dest" -i "$PWD/$change"; then
    echo "apply.sh: $change does not apply to the sources in $dest" >&2
    exit 1
  fi
done

# The copy's design.json names files from the repository root, where signoff runs, and the bench
# reads its cases from the copy.
python3 - "$dest" <<'EOF'
import json
import sys

dest = sys.argv[1]
path = f'{dest}/design.json'
with open(path) as handle:
    design = json.load(handle)
bench = design['bench']
design['files'] = [f'{dest}/{name}' for name in design['files']]
design['model'] = f'{dest}/{design["model"]}'
bench['files'] = [f'{dest}/{name}' for name in bench['files']]
bench['data'] = [f'{dest}/{name}' for name in bench['data']]
bench['plusargs'] = [f'{plusargs} +cases={dest}/tests/cases' for plusargs in bench['plusargs']]
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
EOF

echo "revision B0 sources in $dest"
