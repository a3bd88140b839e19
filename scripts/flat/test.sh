set -u
folder=build/checks_flat/test
mkdir -p $folder
result=0

expect() {
  local summary=$1 pattern=$2
  if grep -E -- "$pattern" $summary > $folder/found.txt; then
    echo "failed as expected:"
    sed 's/^ */  /' $folder/found.txt
  else
    echo "expected failure not seen: $pattern"
    result=1
  fi
}

run() {
  local name=$1
  shift
  rm -rf $folder/$name
  if make --no-print-directory flat-timing FLAT_SOURCE=$FLAT_SOURCE FLAT_DIR=$folder/$name FLAT_CORNERS=slow "$@" \
      > $folder/$name.log 2>&1; then
    echo "$name: passed, but must fail"
    result=1
  fi
}

# MISSING PARASITICS
echo "missing top SPEF"
run missing FLAT_TOP_SPEF=$folder/absent.spef
expect $folder/missing/summary.txt "sta ended with status [1-9].*missing input"

# DELAYED PARTITION PINS
# Four buffers on the clock pin of u_part2 spread the partition pins, and
# ten on its lkq_credit input stretch the top's share of that port.
echo "u_part2 clock and lkq_credit delayed in the top"
python3 scripts/flat/delay_pin.py $FLAT_TOP_NETLIST $folder/sce_top.v u_part2/clk:4 u_part2/lkq_credit:10
run delayed FLAT_TOP_NETLIST=$folder/sce_top.v
expect $folder/delayed/summary.txt "(setup|hold) WNS at SS"
expect $folder/delayed/summary.txt "spread of the partition clock pins is"
expect $folder/delayed/summary.txt "u_part2: top share .* on lkq_credit"

exit $result
