#!/usr/bin/env bash
# Usage: gds.sh LEVEL BUILD_DIR [BLOCK_GDS...]
# Streams BUILD_DIR/final.def to BUILD_DIR/final.gds with the cells' and
# blocks' layouts merged in. BUILD_DIR/final_lefs.txt lists the LEF files.
set -euo pipefail

level=$1
build=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
tech=$build/gds
mkdir -p "$tech"

# TECHNOLOGY
# The LEF paths in the .lyt count from the DEF's folder.
mapfile -t lefs < "$build/final_lefs.txt"
[[ ${#lefs[@]} -gt 1 ]] || { echo "gds.sh: no LEF files listed" >&2; exit 1; }
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$tech/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build"
# Only the listed LEF files: the partition's build folder also holds its own
# abstracts, which KLayout would otherwise read beside the DEF.
sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' "$tech/klayout.lyt"
grep -q '<read-lef-with-def>false' "$tech/klayout.lyt" || { echo "gds.sh: LEF reading not set" >&2; exit 1; }

# CELL LAYOUTS
# One GDS for each threshold flavour whose cell LEF the level read (LVT, and
# SLVT for the clock tree).
cells=()
for lef in "${lefs[@]}"; do
  if [[ $(basename "$lef") =~ ^asap7sc7p5t_28_([A-Z]+)_1x_220121a\.lef$ ]]; then
    cells+=("$platform/gds/asap7sc7p5t_28_${BASH_REMATCH[1]}_220121a.gds")
  fi
done
[[ ${#cells[@]} -gt 0 ]] || { echo "gds.sh: no cell LEF listed" >&2; exit 1; }
for file in "${cells[@]}"; do
  [[ -f $file ]] || { echo "gds.sh: $file is missing" >&2; exit 1; }
done

# MERGE
# The SRAM models have no layout of their own.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" \
  -rd in_def="$build/final.def" \
  -rd in_files="${cells[*]} $*" \
  -rd seal_file="" -rd out_file="$build/final.gds" \
  -rd tech_file="$tech/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
