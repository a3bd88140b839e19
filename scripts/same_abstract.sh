#!/usr/bin/env bash
# Usage: same_abstract.sh PLACED.lef LATER.lef
# Fails unless two abstracts of a level are the same, apart from the SLVT
# implant layers (SLVTN, SLVTP) in their obstructions: the clock tree's SLVT
# cells come after placement, so only the later abstracts occupy those
# layers, which neither the top's placer nor its router reads.
set -euo pipefail
[[ $# -eq 2 ]] || { echo "usage: same_abstract.sh PLACED.lef LATER.lef" >&2; exit 2; }
strip() {
  awk '
    /^[ \t]*LAYER SLVT[NP] ;/ { skip = 1; next }
    skip && /^[ \t]*RECT / { next }
    { skip = 0; print }
  ' "$1"
}
for file in "$@"; do
  [[ -s $file ]] || { echo "same_abstract.sh: $file is missing or empty" >&2; exit 1; }
done
if ! diff <(strip "$1") <(strip "$2") > /dev/null; then
  echo "same_abstract.sh: $2 differs from $1 beyond the SLVT implant layers:" >&2
  diff <(strip "$1") <(strip "$2") | head -20 >&2
  exit 1
fi
echo "same_abstract.sh: $2 equals $1 apart from the SLVT implant layers"
