#!/usr/bin/env bash
# Runs every CI check in turn, keeps going after a failure, and fails at the end.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step lock signoff lock
step model /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model
step function signoff run signoff/keta_mrp.toml --only lock,design,bench --out build/signoff/ci-function
step slice-flow bash .ci/flow.sh
step top-flow bash .ci/top.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
