#!/bin/bash
# Landing test sequence
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   passed"
    passed=$((passed + 1))
  else
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# start sign-off's bench and mutants beside the flow
echo "== signoff bench (background)"
signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci > build/ci/signoff.log 2>&1 &
signoff_pid=$!

step model_tests python3 -m pytest -q model
step flow_to_global_place_and_floorplan_targets make ci-place THREADS=${THREADS:-8}
step early_signoff signoff run signoff/mpc.toml --early build/mpc/place_global.odb --out build/signoff/early

# pin the reduced outline's floorplan and compare its pins with the full one's
step narrow_floorplan_pins bash -c "make OUTLINE=narrow BUILD_DIR=build/mpc_narrow THREADS=${THREADS:-8} floorplan && python3 scripts/compare_pins.py build/mpc/floorplan.def build/mpc_narrow/floorplan.def"

echo "== signoff bench (waiting)"
if wait $signoff_pid && tail -n 1 build/ci/signoff.log | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'; then
  echo "   passed"
  passed=$((passed + 1))
else
  echo "   FAILED, last lines of build/ci/signoff.log:"
  tail -n 40 build/ci/signoff.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
