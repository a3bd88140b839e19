#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 LEVEL NETLIST CHAINS OUTPUT [PART_NETLIST PART_CHAINS]"
  exit 1
fi
level=$1
netlist=$2
chains=$3
output=$4
part_netlist=${5:-}
part_chains=${6:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() { echo "scan shift $level: ERROR, $1"; exit 1; }

for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$output"
mkdir -p "$output"

# TRACE AND BENCH
part_options=()
netlists=("$netlist")
if [ -n "$part_netlist" ]; then
  part_options=(--part-netlist "$part_netlist" --part-chains "$part_chains")
  netlists+=("$part_netlist")
fi
python3 "$here/scan_shift.py" prepare --level "$level" --netlist "$netlist" --chains "$chains" \
  "${part_options[@]}" --platform "$platform" --output "$output" \
  --macro fakeram_256x128 --macro fakeram7_256x32 --macro fakeram7_256x256 --macro fakeram7_2048x39 \
  --external ICGx2_ASAP7_75t_L --external ICGx4_ASAP7_75t_L --external ICGx4_ASAP7_75t_SL \
  || fail "trace or bench generation failed"

# BUILD
# C++ is compiled without optimization, since the build takes minutes and the shift seconds.
start=$(date +%s)
verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$output/obj" -j 4 -I"$output" \
  "$output/cells.v" "$root"/tb/cells/*.sv "$root"/rtl/macros/*.sv \
  "${netlists[@]}" "$here/scan_shift_tb.sv" > "$output/build.log" 2>&1 \
  || { tail -n 20 "$output/build.log"; fail "verilator build failed"; }
echo "scan shift $level: built in $(( $(date +%s) - start )) s"

# SHIFT
start=$(date +%s)
timeout 3600 "$output/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$output/shift.log" 2>&1
status=$?
echo "scan shift $level: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || { tail -n 20 "$output/shift.log"; fail "simulation ended with status $status"; }

python3 "$here/scan_shift.py" report --output "$output" --log "$output/shift.log"
