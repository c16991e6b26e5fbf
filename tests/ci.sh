#!/usr/bin/env bash
# Continuous-integration steps, each run even when an earlier one failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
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

# FUNCTION
step lock signoff lock
step bench-top signoff run signoff/eid_top.toml --only lock,design,bench
step bench-tile signoff run signoff/eid_tile.toml --only lock,design,bench
step coverage-top signoff run signoff/eid_top.toml --only coverage -j 12
step coverage-tile signoff run signoff/eid_tile.toml --only coverage -j 12
step engines tests/bench_engines.sh 2 4
step mutants-top signoff run signoff/eid_top.toml --only mutants -j 12
step mutants-tile signoff run signoff/eid_tile.toml --only mutants -j 12

# TILE FLOW THROUGH GLOBAL PLACEMENT
step tile-gpl make tile-gpl
step early-tile signoff run signoff/eid_tile.toml --early build/eid_tile/3_gpl.odb
step top-synth make top-synth
step early-top signoff run signoff/eid_top.toml --early build/eid_top/1_synth.v
step floorplan-tile make check-floorplan-gpl

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
