#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
export THREADS
BUILD="${BUILD:-build}"
export BUILD
out=$BUILD/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 25 "$out/$name.log"
    echo "ci: $name FAILED, see $out/$name.log"
  fi
}

# run a sign-off command and require its verdict line
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c 'signoff "$@"; status=$?; test $status -eq 0' _ "$@"
}

# function checks of every level
signoff_step top_function run signoff/tru_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
signoff_step rbuf_function run signoff/tru_rbuf.toml --only lock,design,bench,coverage,mutants --out "$out/rbuf_function"
signoff_step drain_function run signoff/tru_drain.toml --only lock,design,bench,coverage,mutants --out "$out/drain_function"

# the stage template reruns a stage that was killed before it ended
step stage_restart bash scripts/stage_restart_test.sh

# the ECO stage runs its sessions one after another
step eco_sessions bash scripts/eco_sessions_test.sh

# flat timing and the clock report pick and check their parasitics
step flat_sta_cases make flat_sta_cases

# synthesis of every level, placement of the return-buffer partition
step synthesis make synth THREADS="$THREADS"
step rbuf_place make tru_rbuf.place THREADS="$THREADS"
step rbuf_floorplan_check make tru_rbuf.check_floorplan THREADS="$THREADS"

# constraints and taps before routing
signoff_step rbuf_early run signoff/tru_rbuf.toml --early "$BUILD/tru_rbuf/place.odb" --out "$out/rbuf_early"
signoff_step drain_early run signoff/tru_drain.toml --early "$BUILD/tru_drain/synth.v" --out "$out/drain_early"
signoff_step top_early run signoff/tru_top.toml --early "$BUILD/tru_top/synth.v" --out "$out/top_early"

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
