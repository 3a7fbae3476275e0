#!/bin/bash
# ============================================================================
# run_case.sh : run one receiver testbench case and judge it
# ============================================================================
# usage: run_case.sh BUILD_DIR build:test[:first:steps] or build:test:plant
set -u
build_dir=$1
IFS=: read -r variant test third fourth <<< "$2"

args="+test=$test"
name="$variant-$test"
expect=PASS
if [ "$test" = sweep ]; then
  args="$args +first=$third +steps=$fourth"
  name="$name-$third"
elif [ -n "${third:-}" ]; then
  args="$args +plant=$third"
  name="$name-plant-$third"
  expect=FAILED
fi

log=$build_dir/runs/$name.log
timeout 900 "$build_dir/$variant/Vtb_adc" $args > "$log" 2>&1
status=$?

if [ "$expect" = PASS ]; then
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "pass   $name" > "$build_dir/runs/$name.summary"
    exit 0
  fi
else
  # a planted fault must be caught by a check, not by a crash or a time-out
  if [ $status -ne 0 ] && grep -q "FAILED $test" "$log" && grep -q "^FAIL " "$log" \
     && ! grep -q "simulation time limit" "$log"; then
    echo "caught $name: $(grep -m1 '^FAIL ' "$log")" > "$build_dir/runs/$name.summary"
    exit 0
  fi
fi
echo "MISS   $name (exit $status, see $log)" > "$build_dir/runs/$name.summary"
grep -E "^(FAIL|PASS|FAILED)" "$log" | head -5
exit 1
