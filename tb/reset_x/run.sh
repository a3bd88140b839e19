#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL OUTPUT [REPLACEMENT_DESIGN_FILE...]"
  exit 1
fi
level=$1
output=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

fail() { echo "reset-x $level: ERROR, $1"; exit 1; }

for tool in python3 yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$output"
mkdir -p "$output"

# SOURCES
# A file given on the command line replaces the design file of the same name.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$level.json) || fail "designs/$level.json is unreadable"
for override in "$@"; do
  [ -f "$override" ] || fail "$override is missing"
  replaced=$(echo " $files " | sed "s| [^ ]*/$(basename "$override") | $override |")
  [ "$replaced" != " $files " ] || fail "$override replaces no design file"
  files=$replaced
done
macros=$(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("fakeram")))' \
  designs/$level.json)
models=""
blackboxes=""
for macro in $macros ICGx2_ASAP7_75t_L; do
  model=$(ls rtl/macros/$macro.sv tb/cells/$macro.sv 2>/dev/null | head -n 1)
  [ -n "$model" ] || fail "no simulation model of $macro"
  models="$models $model"
  blackboxes="$blackboxes --blackboxed-module $macro"
done

# ELABORATION
# Icarus does not parse the RTL's SystemVerilog, so slang elaborates it as synthesis does. Every
# process becomes flops and multiplexers, and case trees and register files are mapped the same
# way, so that an unknown select spreads as it would through gates. The SRAM models and the clock
# gate stay as written.
yosys -q -l "$output/elaborate.log" -p "read_slang --top $level $blackboxes $files $models; \
  hierarchy -top $level; proc; memory_map; pmuxtree; bwmuxmap; bmuxmap; demuxmap; \
  write_verilog -noattr $output/${level}_rtl.v" > /dev/null 2>&1 \
  || { tail -n 20 "$output/elaborate.log"; fail "elaboration failed"; }
grep -q '^Warning' "$output/elaborate.log" && fail "elaboration warned, see $output/elaborate.log"
grep -q '^ *\\\$' "$output/${level}_rtl.v" && fail "elaborated RTL still holds internal cells"

# SIMULATION
start=$(date +%s)
iverilog -g2012 -o "$output/sim.vvp" -s ${level}_reset_x_tb "$output/${level}_rtl.v" $models \
  "$here/${level}_reset_x_tb.sv" > "$output/compile.log" 2>&1 \
  || { cat "$output/compile.log"; fail "iverilog failed"; }
grep -qi 'sorry\|warning' "$output/compile.log" && { cat "$output/compile.log"; fail "iverilog warned"; }
timeout 3600 vvp -n "$output/sim.vvp" > "$output/sim.log" 2>&1
status=$?
grep "reset-x $level" "$output/sim.log"
echo "reset-x $level: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "reset-x $level: PASS" "$output/sim.log" || fail "no verdict in the simulation log"
