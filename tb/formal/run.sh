#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

output=build/formal
mutants="part95 part99 top13 top95 top105"
time_limit=1200

# The self-test clears update_index to 1 instead of 0 in the top 95 mutant, which the heads
# then store, so its proof has to fail.
self_test=""
if [ "${1:-}" = "--self-test" ]; then
  self_test="s/update_index <= '0;/update_index <= 5'd1;/"
  mutants="top95"
elif [ $# -gt 0 ]; then
  mutants="$*"
fi
for mutant in $mutants; do
  [ -f "$here/$mutant/mutation.patch" ] || { echo "usage: $0 [--self-test | MUTANT...]"; exit 1; }
done

fail() { echo "formal: ERROR, $1"; exit 1; }

for tool in yosys sby yosys-smtbmc yices-smt2 python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

section() {
  awk -v name="[$1]" '$0 == name { inside = 1; next } /^\[/ { inside = 0 } inside && NF' "$2"
}

# A miter's file is its own, the mutated copy, or a design file or cell model of that name.
locate() {
  local name=$1 folder=$2 build=$3
  local found
  found=$(ls "$folder/$name" "$build/$name" rtl/*/"$name" tb/cells/"$name" 2>/dev/null)
  [ "$(echo "$found" | grep -c .)" = 1 ] || return 1
  echo "$found"
}

# MUTATED COPY
mutate() {
  local folder=$1 build=$2
  local file module copy
  file=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$folder/mutation.patch")
  module=$(basename "$file" .sv)
  copy=$build/${module}_mutant.sv
  [ -f "$file" ] || return 1
  patch --silent -o - "$file" "$folder/mutation.patch" > "$copy" 2> "$build/patch.log" || return 1
  sed -i "s/^module $module\([ (#]\)/module ${module}_mutant\1/" "$copy"
  grep -q "^module ${module}_mutant[ (#]" "$copy" || return 1
  if [ -n "$self_test" ]; then
    sed -i "$self_test" "$copy"
    grep -q "update_index <= 5'd1;" "$copy" || return 1
  fi
}

# ONE MITER
# Prints a summary of one .sby file, logs the reason of a failure, and returns 0 only for a proof.
prove() {
  local folder=$1 build=$2 sby=$3
  local stem stage name source top qualified status start seconds engine depth detail
  stem=$(basename "$sby" .sby)
  stage=$build/$stem
  mkdir -p "$stage"
  cp "$sby" "$stage/"

  for name in $(section files "$sby"); do
    case $name in
      registers.svh | share.ys) : > "$stage/$name" ;;
      *)
        source=$(locate "$name" "$folder" "$build") || { echo "$stem no unique source for $name"; return 1; }
        cp "$source" "$stage/"
        ;;
    esac
  done

  # Register list and macro sharing, from the miter elaborated without them
  { section script "$sby"; echo "write_json state.json"; } > "$stage/state.ys"
  top=$(sed -n 's/^hierarchy -top \([^ ]*\).*/\1/p' "$stage/state.ys")
  (cd "$stage" && yosys -q -l state.log -s state.ys > /dev/null 2>&1) \
    || { echo "$stem elaboration failed"; return 1; }
  qualified=""
  [ -f "$folder/$stem.qualified" ] && qualified=$(cat "$folder/$stem.qualified")
  python3 "$here/state.py" "$stage/state.json" "$top" "$stage/registers.svh" "$stage/share.ys" $qualified \
    > "$stage/state.out" 2>&1 || { echo "$stem $(tail -n 1 "$stage/state.out")"; return 1; }

  # Proof
  start=$(date +%s)
  (cd "$stage" && timeout $time_limit sby -f -d proof "$stem.sby" > sby.log 2>&1)
  status=$?
  seconds=$(( $(date +%s) - start ))
  engine=$(section engines "$sby" | head -n 1)
  depth=$(section options "$sby" | sed -n 's/^depth //p')
  detail="$engine, depth $depth, $seconds s"
  grep -o 'failed assertion .*' "$stage/proof/logfile.txt" > "$stage/failed.log" 2>/dev/null
  [ -s "$stage/failed.log" ] && detail="$detail, first failed assertion at $(head -n 1 "$stage/failed.log" | sed 's/.* at //')"
  case $status in
    0) echo "$stem proved by $detail"; return 0 ;;
    2) echo "$stem counterexample from reset, $detail" ;;
    4) echo "$stem induction failed, $detail" ;;
    124) echo "$stem undecided after $time_limit s, $engine, depth $depth" ;;
    *) echo "$stem sby status $status, $detail" ;;
  esac
  return 1
}

# MUTANTS
mkdir -p "$output"
failures=0
for mutant in $mutants; do
  folder=$here/$mutant
  build=$output/$mutant
  rm -rf "$build"
  mkdir -p "$build"

  verdict=PROVED
  : > "$build/result.log"
  if ! mutate "$folder" "$build"; then
    echo "mutation does not apply" > "$build/result.log"
    verdict=FAILED
  else
    for sby in "$folder"/*.sby; do
      prove "$folder" "$build" "$sby" >> "$build/result.log" || verdict=FAILED
    done
  fi

  echo "$mutant $verdict: $(paste -sd ';' "$build/result.log" | sed 's/;/; /g')"
  [ $verdict = PROVED ] || failures=$((failures + 1))
done

[ $failures -eq 0 ] || exit 1
