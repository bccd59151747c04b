#!/usr/bin/env bash
# Runs every CI check, keeps going after a failure, and fails at the end.
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# Independent steps run side by side, each into its own log, which is
# printed whole once the step ends.
declare -A started
declare -A pids
launch() {
  local name=$1
  shift
  echo "=== $name: started: $*"
  started[$name]=$SECONDS
  "$@" > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

collect() {
  local name status
  for name in "$@"; do
    wait "${pids[$name]}"
    status=$?
    echo "=== $name: log"
    cat "$logs/$name.log"
    record "$name" $status $((SECONDS - started[$name]))
  done
}

step lock signoff lock
step model /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model
step flow-tools /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/flow
step apb-reset make --no-print-directory apb-reset-check
step apb-reset-bad make --no-print-directory apb-reset-check-bad

# The bench, coverage and the mutants use four threads, the slice flow
# eight, and the top's synthesis one.
launch function signoff run signoff/keta_mrp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
launch slice-flow bash .ci/flow.sh
launch top-netlist make top-netlist TOP_CORES=2
collect top-netlist slice-flow

# needs the placed slice and the top's netlist
step top-flow bash .ci/top.sh
collect function

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
